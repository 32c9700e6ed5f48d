// ============================================================================
// hfe_bist_sequencer.sv : memory BIST run control and status
// ============================================================================

module hfe_bist_sequencer (
  input  logic        clk,
  input  logic        test_reset_n,
  input  logic        start,
  input  logic [3:0]  bank_done,
  input  logic [19:0] bank_fail,
  input  logic        top_done,
  input  logic [3:0]  top_fail,
  output logic        running,
  output logic [25:0] status
);

  logic        done;
  logic [23:0] fail;

  // A run ends when every controller reports done. The fail bits are
  // captured then, because the controllers drop done once run falls.
  always_ff @(posedge clk) begin
    if (!test_reset_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= '0;
    end else if (running) begin
      if ((&bank_done) & top_done) begin
        running <= 1'b0;
        done    <= 1'b1;
        fail    <= {top_fail, bank_fail};
      end
    end else if (start) begin
      running <= 1'b1;
      done    <= 1'b0;
      fail    <= '0;
    end
  end

  assign status = {fail, running, done};

endmodule
