// ============================================================================
// hfe_hash.sv : two-stage 64-bit key mix and bank select
// ============================================================================

module hfe_hash (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         cross_beat,
  input  logic [255:0] cross_keys,
  input  logic [15:0]  cross_features,
  input  logic [23:0]  cross_time,
  input  logic [3:0]   cross_ticks,
  output logic         hash_beat,
  output logic [255:0] hash_values,
  output logic [15:0]  hash_features,
  output logic [23:0]  hash_time,
  output logic [3:0]   hash_ticks
);

  localparam logic [63:0] MIX_C0 = 64'h9E37_79B9_7F4A_7C15;
  localparam logic [63:0] MIX_C1 = 64'hC2B2_AE3D_27D4_EB4F;

  logic         first_beat;
  logic [255:0] first_values;
  logic [15:0]  first_features;
  logic [23:0]  first_time;
  logic [3:0]   first_ticks;
  logic [255:0] first_mix;
  logic [255:0] second_mix;
  logic [255:0] second_values;
  logic         first_clk;
  logic         second_clk;

  // ==========================================================================
  // Stage 1: t3 = t2 ^ (t2 >> 31), t2 = t1 + rotl(t1, 25), t1 = k ^ C0
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_first
    logic [63:0] t1;
    logic [63:0] t2;

    assign t1 = cross_keys[64*lane +: 64] ^ MIX_C0;
    assign t2 = t1 + {t1[38:0], t1[63:39]};

    assign first_mix[64*lane +: 64] = t2 ^ (t2 >> 31);
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      first_beat  <= 1'b0;
      first_ticks <= '0;
    end else if (advance) begin
      first_beat  <= cross_beat;
      first_ticks <= cross_ticks;
    end
  end

  hfe_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (advance & cross_beat),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_values   <= first_mix;
    first_features <= cross_features;
    first_time     <= cross_time;
  end

  // ==========================================================================
  // Stage 2: t4 = (t3 ^ C1) + rotl(t3, 47)
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_second
    logic [63:0] t3;

    assign t3 = first_values[64*lane +: 64];

    assign second_mix[64*lane +: 64] = (t3 ^ MIX_C1) + {t3[16:0], t3[63:17]};
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      hash_beat  <= 1'b0;
      hash_ticks <= '0;
    end else if (advance) begin
      hash_beat  <= first_beat;
      hash_ticks <= first_ticks;
    end
  end

  hfe_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (advance & first_beat),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_values <= second_mix;
    hash_features <= first_features;
    hash_time     <= first_time;
  end

  // h = t4 ^ (t4 >> 29) ^ (t4 << 11)
  // The final shift and XOR follow the stage-2 register, because a 64-bit
  // add at SS leaves no room for them in the same cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_final
    logic [63:0] t4;

    assign t4 = second_values[64*lane +: 64];

    assign hash_values[64*lane +: 64] = t4 ^ (t4 >> 29) ^ (t4 << 11);
  end

endmodule
