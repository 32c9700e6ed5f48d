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

# The abstract is written over the old one only when its content changed,
# so that a level that reads it is not placed again for a new date alone.
if {$corner eq "ss"} {
  set lef [file join $views $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef.new
  set same 0
  if {[file exists $lef]} {
    set old_handle [open $lef r]
    set new_handle [open $lef.new r]
    set same [expr {[read $old_handle] eq [read $new_handle]}]
    close $old_handle
    close $new_handle
  }
  if {$same} {
    file delete $lef.new
    puts "HFE-VIEWS $lef unchanged"
  } else {
    file rename -force $lef.new $lef
    puts "HFE-VIEWS $lef written"
  }
}
