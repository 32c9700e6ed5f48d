# ============================================================================
# macro_overlap.tcl : planted fault, two macros on one another
# ============================================================================

# A FIRM macro does not move, so the fault takes it to PLACED first.
proc hfe_fault_database {} {
  set block [ord::get_db_block]
  lassign [[$block findInst u_row3_sram/u_macro] getLocation] x y
  set stamp [$block findInst u_stamp_sram/u_macro]
  $stamp setPlacementStatus PLACED
  $stamp setLocation [expr {$x + 4000}] $y
}
