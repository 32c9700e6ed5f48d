# ============================================================================
# views.tcl : abstract LEF and timing model at one corner
# ============================================================================

source $::env(HFE_ROOT)/flow/common/stages.tcl

# Only this corner's libraries are read. With several corners in one
# session, every view would take the slow clock-to-output.
set corner $::env(HFE_VIEW_CORNER)
set design $::env(HFE_VIEW_DESIGN)
set views  $::env(HFE_VIEW_DIR)

hfe_load_stage $::env(HFE_VIEW_STAGE) [list $corner]

# The SDC has no driving cell, which the model would otherwise count into
# every arc from an input. A routed stage has its tree and its extracted
# parasitics, so its clocks are propagated.
if {[info exists ::env(HFE_VIEW_SPEF)]} {
  hfe_read_routed_timing $::env(HFE_VIEW_SDC) $::env(HFE_VIEW_SPEF)
} else {
  hfe_read_sdc $::env(HFE_VIEW_SDC)
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design [file join $views ${design}_$corner.lib]

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
}
