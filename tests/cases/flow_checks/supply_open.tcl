# ============================================================================
# supply_open.tcl : planted fault, a macro's VDD pin on no net
# ============================================================================

proc hfe_fault_database {} {
  [[[ord::get_db_block] findInst u_row0_sram/u_macro] findITerm VDD] disconnect
}
