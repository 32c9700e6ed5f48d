# ============================================================================
# macro_off_track.tcl : planted fault, a macro half a track off the grid
# ============================================================================

# A FIRM macro does not move, so the fault takes it to PLACED first.
proc hfe_fault_database {} {
  set inst [[ord::get_db_block] findInst u_stamp_sram/u_macro]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + 24}]
}
