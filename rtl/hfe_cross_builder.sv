// ============================================================================
// hfe_cross_builder.sv : per-lane key from a field or a pair
// ============================================================================

module hfe_cross_builder (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         slice_beat,
  input  logic [255:0] slice_fields,
  input  logic [23:0]  slice_time,
  input  logic [3:0]   slice_ticks,
  input  logic [7:0]   lane_first,
  input  logic [7:0]   lane_second,
  input  logic [3:0]   lane_pair,
  input  logic [15:0]  lane_feature,
  input  logic [255:0] lane_salt,
  output logic         cross_beat,
  output logic [255:0] cross_keys,
  output logic [15:0]  cross_features,
  output logic [23:0]  cross_time,
  output logic [3:0]   cross_ticks
);

  logic [3:0][63:0] field;
  logic [255:0]     keys;
  logic             data_clk;

  for (genvar index = 0; index < 4; index++) begin : g_field
    assign field[index] = slice_fields[64*index +: 64];
  end

  // key per lane
  // Fields are picked by one-hot selects from the static lane control, and
  // the second select is empty unless the lane forms a pair.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0]  first_select;
    logic [3:0]  second_select;
    logic [63:0] first_field;
    logic [63:0] second_field;

    always_comb begin
      first_field  = '0;
      second_field = '0;
      for (int index = 0; index < 4; index++) begin
        first_select[index]  = (lane_first[2*lane +: 2] == 2'(index));
        second_select[index] = (lane_second[2*lane +: 2] == 2'(index)) & lane_pair[lane];
        first_field  = first_field | ({64{first_select[index]}} & field[index]);
        second_field = second_field | ({64{second_select[index]}} & field[index]);
      end
    end

    assign keys[64*lane +: 64] = first_field ^ {second_field[31:0], second_field[63:32]}
                               ^ lane_salt[64*lane +: 64];
  end

  // item control
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      cross_beat  <= 1'b0;
      cross_ticks <= '0;
    end else if (advance) begin
      cross_beat  <= slice_beat;
      cross_ticks <= slice_ticks;
    end
  end

  // key register
  hfe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (advance & slice_beat),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    cross_keys     <= keys;
    cross_features <= lane_feature;
    cross_time     <= slice_time;
  end

endmodule
