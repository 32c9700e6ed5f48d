# ============================================================================
# fill.tcl : filler cells in every free site
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

# Fill is a stage of its own, so that a failure here never costs the
# detailed route before it.
hfe_load_stage $::env(HFE_FROM_STAGE) ss

filler_placement [hfe_setting FILL_CELLS]
check_placement -verbose
global_connect

hfe_save_stage fill
