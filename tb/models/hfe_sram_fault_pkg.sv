// ============================================================================
// hfe_sram_fault_pkg.sv : stuck-at fault controls for the macro model
// ============================================================================

package hfe_sram_fault_pkg;

  string stuck_path  = "";
  int    stuck_addr  = 0;
  int    stuck_bit   = 0;
  bit    stuck_value = 0;

endpackage
