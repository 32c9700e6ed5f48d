// ============================================================================
// hfe_tick_generator.sv : cycle counter, expiry ticks and epoch shift
// ============================================================================

module hfe_tick_generator (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_hold,
  input  logic        cfg_domain_reset,
  input  logic [4:0]  epoch_shift_register,
  input  logic        input_ready,
  output logic [23:0] cycle_count,
  output logic        epoch_tick,
  output logic        stamp_tick,
  output logic [4:0]  active_epoch_shift
);

  localparam logic [4:0] DEFAULT_EPOCH_SHIFT = 5'd7;

  logic        started;
  logic        counting;
  logic [21:0] epoch_mask;

  // active epoch shift
  // The last load is at the edge where the core reset or BIST request
  // ends, one cycle before the banks leave reset.
  always_ff @(posedge clk) begin
    if (core_hold) begin
      if (cfg_domain_reset)
        active_epoch_shift <= DEFAULT_EPOCH_SHIFT;
      else
        active_epoch_shift <= epoch_shift_register;
    end
  end

  // epoch window mask
  always_comb begin
    for (int bit_index = 0; bit_index < 22; bit_index++)
      epoch_mask[bit_index] = (6'(bit_index) < {1'b0, active_epoch_shift} + 6'd6);
  end

  // cycle counter C
  // C holds 0 until the first cycle with s_axis_tready high.
  assign counting = started | input_ready;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      started     <= 1'b0;
      cycle_count <= '0;
    end else begin
      started <= counting;
      if (counting)
        cycle_count <= cycle_count + 24'd1;
    end
  end

  // ticks
  // Each tick flag is set in the cycle in which C reaches a multiple of its
  // window. A wrap of C to 0 is a multiple as well, because the windows
  // divide 2^24.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      epoch_tick <= 1'b0;
      stamp_tick <= 1'b0;
    end else begin
      epoch_tick <= counting & ((cycle_count[21:0] & epoch_mask) == epoch_mask);
      stamp_tick <= counting & (cycle_count[14:0] == 15'h7FFF);
    end
  end

endmodule
