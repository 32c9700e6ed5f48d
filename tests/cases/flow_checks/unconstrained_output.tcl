# ============================================================================
# unconstrained_output.tcl : planted fault, an output without a budget
# ============================================================================

proc hfe_fault_constraints {} {
  unset_output_delay -clock clk [get_ports res_valid]
}
