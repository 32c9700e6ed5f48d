// ============================================================================
// hfe_clock_mux.sv : configuration clock select for scan shift
// ============================================================================

module hfe_clock_mux (
  input  logic clk,
  input  logic divided_clk,
  input  logic test_mode,
  output logic mux_clk
);

  logic test_mode_n;

  // Kit cells are instantiated by name so that synthesis keeps one known
  // glitch-free gate on the clock path, and the generated clock is defined
  // on u_select/Y.
  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (clk),
    .A2 (test_mode),
    .B1 (divided_clk),
    .B2 (test_mode_n),
    .Y  (mux_clk)
  );

endmodule
