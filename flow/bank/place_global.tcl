# ============================================================================
# place_global.tcl : timing-driven global placement and chain stitching
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl
source $::env(HFE_ROOT)/flow/common/scan.tcl

hfe_load_stage scan ss

# Buffers come from the cells that synthesis may use. Without this the
# placer's and the resizer's buffering took HB delay cells (90 to 140 ps
# each at SS), which then stood on the request queue's paths.
set_dont_use $::env(HFE_DONT_USE)
hfe_read_sdc $::env(HFE_ROOT)/constraints/hfe_bank.func.sdc
source $::env(HFE_ROOT)/flow/bank/ideal_clock.tcl

global_placement -timing_driven -density $::env(BANK_PLACE_DENSITY)

hfe_scan_stitch $::env(BANK_SCAN_CHAINS)

# Cells added by the placer's and the resizer's repairs join the supply nets.
global_connect

hfe_save_stage place_global
write_def $::env(HFE_STAGE_DIR)/place_global.def
