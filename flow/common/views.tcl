# ============================================================================
# views.tcl : abstract LEF and timing model at one corner
# ============================================================================

source $::env(HFE_ROOT)/flow/common/setup.tcl

# Only this corner's libraries are read. With several corners in one
# session, every view would take the slow clock-to-output.
set corner $::env(HFE_VIEW_CORNER)
set design $::env(HFE_VIEW_DESIGN)
set views  $::env(HFE_VIEW_DIR)

hfe_load_stage $::env(HFE_VIEW_STAGE) [list $corner]

# The SDC has no driving cell, which the model would otherwise count into
# every arc from an input.
hfe_read_sdc $::env(HFE_VIEW_SDC)
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
