# ============================================================================
# scan.tcl : hfe_top flops swapped to scan flops
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl
source $::env(HFE_ROOT)/flow/common/scan.tcl
source $::env(HFE_ROOT)/flow/top/top_setup.tcl

hfe_top_load_stage pdn

# SI stays open until the chains are stitched by location after global
# placement, through the banks.
hfe_scan_swap scan_en
global_connect

hfe_save_stage scan
