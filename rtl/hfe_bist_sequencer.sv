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
  logic [3:0]  bank_done_q;
  logic [19:0] bank_fail_q;
  logic        top_done_q;
  logic [3:0]  top_fail_q;

  // The controllers' done and fail bits are registered once here before
  // they are used. The lower banks' bits cross the upper banks and the
  // channel, where the top has no rows for buffers, and the band to this
  // unit: the register gives that wire a cycle of its own. Done and fail
  // are registered in the same cycle, so they stay consistent, and the
  // copies are cleared while no run is going, so that a new run never ends
  // on the last run's done.
  always_ff @(posedge clk) begin
    if (!test_reset_n || !running) begin
      bank_done_q <= '0;
      bank_fail_q <= '0;
      top_done_q  <= 1'b0;
      top_fail_q  <= '0;
    end else begin
      bank_done_q <= bank_done;
      bank_fail_q <= bank_fail;
      top_done_q  <= top_done;
      top_fail_q  <= top_fail;
    end
  end

  // A run ends when every controller reports done. The fail bits are
  // captured then, because the controllers drop done once run falls.
  always_ff @(posedge clk) begin
    if (!test_reset_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      fail    <= '0;
    end else if (running) begin
      if ((&bank_done_q) & top_done_q) begin
        running <= 1'b0;
        done    <= 1'b1;
        fail    <= {top_fail_q, bank_fail_q};
      end
    end else if (start) begin
      running <= 1'b1;
      done    <= 1'b0;
      fail    <= '0;
    end
  end

  assign status = {fail, running, done};

endmodule
