# ============================================================================
# unmatched_name.tcl : planted fault, a constraint on a misspelt port
# ============================================================================

proc hfe_fault_constraints {} {
  hfe_guard_queries
  set_load 6 [get_ports res_vaild]
  hfe_release_queries
}
