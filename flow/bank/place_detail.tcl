# ============================================================================
# place_detail.tcl : legalization and placement checks
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

hfe_load_stage repair ss

detailed_placement
optimize_mirroring
check_placement -verbose

# Cells added by the placer's and the resizer's repairs join the supply nets.
global_connect

hfe_save_stage place_detail
write_def $::env(HFE_STAGE_DIR)/place_detail.def
