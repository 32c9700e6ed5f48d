# ============================================================================
# scan.tcl : bank scan flop swap
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl
source $::env(HFE_ROOT)/flow/common/scan.tcl

hfe_load_stage pdn ss

hfe_scan_swap scan_en
global_connect

hfe_save_stage scan
