// ============================================================================
// hfe_statistics.sv : stream counters, idle flag and core-side reads
// ============================================================================

module hfe_statistics (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        beat_accepted,
  input  logic        beat_sent,
  input  logic        dispatch_stall,
  input  logic        output_stall,
  input  logic [4:0]  active_epoch_shift,
  input  logic [5:0]  read_index,
  output logic [31:0] read_data
);

  logic [31:0] beats_in;
  logic [31:0] beats_out;
  logic [31:0] dispatch_stalls;
  logic [31:0] output_stalls;
  logic [7:0]  beats_in_block;
  logic        idle;
  logic        accepted_event;
  logic        sent_event;
  logic        dispatch_event;
  logic        output_event;
  logic        accepted_travel;
  logic        sent_travel;
  logic        dispatch_travel;
  logic        output_travel;

  // event flags
  // Events are registered first, so that the late stream handshakes do not
  // reach the carry chains of the counters, and once more before the
  // counters: the first flags stand at the edge of the port that drives
  // their source, up to the die's width from the counters, and on ring 13's
  // placement the output stall's flag missed setup by 230.9 ps into the
  // counter's carry chain. Every count therefore lags its event by two
  // cycles.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      accepted_event  <= 1'b0;
      sent_event      <= 1'b0;
      dispatch_event  <= 1'b0;
      output_event    <= 1'b0;
      accepted_travel <= 1'b0;
      sent_travel     <= 1'b0;
      dispatch_travel <= 1'b0;
      output_travel   <= 1'b0;
    end else begin
      accepted_event  <= beat_accepted;
      sent_event      <= beat_sent;
      dispatch_event  <= dispatch_stall;
      output_event    <= output_stall;
      accepted_travel <= accepted_event;
      sent_travel     <= sent_event;
      dispatch_travel <= dispatch_event;
      output_travel   <= output_event;
    end
  end

  // counters
  // beats_in_block reaches at most 136: two in the slice, three in the
  // cross and hash stages, 128 tags and three in the output stage.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      beats_in        <= '0;
      beats_out       <= '0;
      dispatch_stalls <= '0;
      output_stalls   <= '0;
      beats_in_block  <= '0;
    end else begin
      if (accepted_travel)
        beats_in <= beats_in + 32'd1;
      if (sent_travel)
        beats_out <= beats_out + 32'd1;
      if (dispatch_travel)
        dispatch_stalls <= dispatch_stalls + 32'd1;
      if (output_travel)
        output_stalls <= output_stalls + 32'd1;
      if (accepted_travel & !sent_travel)
        beats_in_block <= beats_in_block + 8'd1;
      else if (sent_travel & !accepted_travel)
        beats_in_block <= beats_in_block - 8'd1;
    end
  end

  // A beat accepted in the last two cycles is not yet in the count.
  assign idle = (beats_in_block == 8'd0) & !accepted_event & !accepted_travel;

  // register read, word index of the top map
  always_comb begin
    case (read_index)
      6'h01:   read_data = {30'd0, core_reset_n, idle};
      6'h03:   read_data = {27'd0, active_epoch_shift};
      6'h10:   read_data = beats_in;
      6'h11:   read_data = beats_out;
      6'h12:   read_data = dispatch_stalls;
      6'h13:   read_data = output_stalls;
      default: read_data = '0;
    endcase
  end

endmodule
