// ============================================================================
// hfe_clock_divider.sv : divide-by-2 configuration clock and aclken
// ============================================================================

module hfe_clock_divider (
  input  logic clk,
  input  logic hold,
  input  logic cfg_reset_request,
  output logic divided_clk,
  output logic cfg_phase,
  output logic aclken
);

  // divider and its data copy
  // The phase flop repeats the divider so that no data logic loads the
  // clock net.
  always_ff @(posedge clk) begin
    if (hold) begin
      divided_clk <= 1'b0;
      cfg_phase   <= 1'b0;
    end else begin
      divided_clk <= !divided_clk;
      cfg_phase   <= !cfg_phase;
    end
  end

  // s_axil_aclken, one cycle early
  // cfg_phase high now means that the next core cycle ends at a rising
  // cfg_clk edge, and the reset request is the value that the configuration
  // reset register takes at this same edge.
  always_ff @(posedge clk) begin
    aclken <= cfg_phase & !cfg_reset_request;
  end

endmodule
