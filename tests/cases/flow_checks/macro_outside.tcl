# ============================================================================
# macro_outside.tcl : planted fault, a macro past the east edge
# ============================================================================

# A FIRM macro does not move, so the fault takes it to PLACED first.
proc hfe_fault_database {} {
  set block [ord::get_db_block]
  set inst  [$block findInst u_stamp_sram/u_macro]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {[[$block getDieArea] xMax] - 4000}] $y
}
