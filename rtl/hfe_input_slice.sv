// ============================================================================
// hfe_input_slice.sv : two-entry input slice with tick accumulation
// ============================================================================

module hfe_input_slice (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [23:0]  cycle_count,
  input  logic         epoch_tick,
  input  logic         stamp_tick,
  input  logic         advance,
  output logic         accepted,
  output logic         slice_beat,
  output logic [255:0] slice_fields,
  output logic [23:0]  slice_time,
  output logic [3:0]   slice_ticks
);

  logic         slice_valid;
  logic         skid_valid;
  logic [255:0] skid_fields;
  logic [23:0]  skid_time;
  logic [3:0]   skid_ticks;
  logic [3:0]   held_ticks;
  logic [3:0]   pending_ticks;
  logic         main_free;
  logic         load_main;
  logic         load_skid;
  logic         skid_next;
  logic         main_clk;
  logic         skid_clk;

  function automatic logic [1:0] add_tick(input logic [1:0] count, input logic tick);
    if (tick && count != 2'd2)
      return count + 2'd1;
    else
      return count;
  endfunction

  // ticks of this cycle
  // Ticks go with the beat accepted in the same cycle, else they are held
  // and ride on the next item. Two ticks of a kind clear every flag, so the
  // counts saturate at 2.
  assign pending_ticks = {add_tick(held_ticks[3:2], stamp_tick),
                          add_tick(held_ticks[1:0], epoch_tick)};

  // handshake
  assign accepted  = s_axis_tvalid & s_axis_tready;
  assign main_free = !slice_valid | advance;
  assign load_main = main_free & (skid_valid | accepted);
  assign load_skid = !main_free & accepted;
  assign skid_next = (skid_valid & !main_free) | load_skid;

  // control
  // A tick bubble, an item with ticks and no keys, enters only when the
  // main register would otherwise be empty, so it never holds a beat back.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slice_valid   <= 1'b0;
      slice_beat    <= 1'b0;
      slice_ticks   <= '0;
      skid_valid    <= 1'b0;
      skid_ticks    <= '0;
      held_ticks    <= '0;
      s_axis_tready <= 1'b0;
    end else begin
      if (main_free) begin
        slice_valid <= skid_valid | accepted | (pending_ticks != 4'd0);
        slice_beat  <= skid_valid | accepted;
        if (skid_valid)
          slice_ticks <= skid_ticks;
        else
          slice_ticks <= pending_ticks;
      end

      if (load_skid)
        skid_ticks <= pending_ticks;
      skid_valid <= skid_next;

      if (accepted | (main_free & !skid_valid))
        held_ticks <= '0;
      else
        held_ticks <= pending_ticks;

      s_axis_tready <= !skid_next;
    end
  end

  // main register
  hfe_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      slice_fields <= skid_fields;
      slice_time   <= skid_time;
    end else begin
      slice_fields <= s_axis_tdata;
      slice_time   <= cycle_count;
    end
  end

  // skid register
  hfe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (load_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_fields <= s_axis_tdata;
    skid_time   <= cycle_count;
  end

endmodule
