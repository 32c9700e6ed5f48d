// ============================================================================
// hfe_register_file.sv : top configuration registers on cfg_clk
// ============================================================================

module hfe_register_file (
  input  logic         cfg_clk,
  input  logic         cfg_reset_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [5:0]   write_index,
  input  logic [31:0]  write_data,
  input  logic [5:0]   read_index,
  output logic [31:0]  read_data,
  output logic [4:0]   epoch_shift,
  output logic [7:0]   lane_first,
  output logic [7:0]   lane_second,
  output logic [3:0]   lane_pair,
  output logic [15:0]  lane_feature,
  output logic [255:0] lane_salt
);

  localparam logic [31:0] BLOCK_ID = 32'h4846_4531;

  localparam logic [5:0] INDEX_ID          = 6'h00;
  localparam logic [5:0] INDEX_EPOCH_SHIFT = 6'h02;
  localparam logic [5:0] INDEX_LANE_CTRL   = 6'h04;
  localparam logic [5:0] INDEX_LANE_SALT   = 6'h08;

  localparam logic [4:0] SHIFT_MIN = 5'd7;
  localparam logic [4:0] SHIFT_MAX = 5'd16;

  // epoch shift, clamped on write
  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n)
      epoch_shift <= SHIFT_MIN;
    else if (write_enable && write_index == INDEX_EPOCH_SHIFT) begin
      if (write_data[4:0] < SHIFT_MIN)
        epoch_shift <= SHIFT_MIN;
      else if (write_data[4:0] > SHIFT_MAX)
        epoch_shift <= SHIFT_MAX;
      else
        epoch_shift <= write_data[4:0];
    end
  end

  // lane control
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_ctrl
    always_ff @(posedge cfg_clk) begin
      if (!cfg_reset_n) begin
        lane_first[2*lane +: 2]   <= 2'(lane);
        lane_second[2*lane +: 2]  <= 2'd0;
        lane_pair[lane]           <= 1'b0;
        lane_feature[4*lane +: 4] <= 4'(lane);
      end else if (write_enable && write_index == INDEX_LANE_CTRL + 6'(lane)) begin
        lane_first[2*lane +: 2]   <= write_data[1:0];
        lane_second[2*lane +: 2]  <= write_data[3:2];
        lane_pair[lane]           <= write_data[4];
        lane_feature[4*lane +: 4] <= write_data[11:8];
      end
    end
  end

  // lane salts, low word then high word per lane
  for (genvar word = 0; word < 8; word++) begin : g_salt
    logic        salt_clk;
    logic [31:0] salt_word;

    hfe_clock_gate u_salt_gate (
      .clk         (cfg_clk),
      .enable      (!cfg_reset_n | (write_enable && write_index == INDEX_LANE_SALT + 6'(word))),
      .test_enable (scan_en),
      .gated_clk   (salt_clk)
    );

    always_ff @(posedge salt_clk) begin
      if (!cfg_reset_n)
        salt_word <= '0;
      else
        salt_word <= write_data;
    end

    assign lane_salt[32*word +: 32] = salt_word;
  end

  // read
  always_comb begin
    read_data = '0;
    if (read_index == INDEX_ID)
      read_data = BLOCK_ID;
    else if (read_index == INDEX_EPOCH_SHIFT)
      read_data = {27'd0, epoch_shift};
    else if (read_index[5:2] == 4'h1)
      read_data = {20'd0, lane_feature[4*read_index[1:0] +: 4], 3'd0,
                   lane_pair[read_index[1:0]], lane_second[2*read_index[1:0] +: 2],
                   lane_first[2*read_index[1:0] +: 2]};
    else if (read_index[5:3] == 3'h1)
      read_data = lane_salt[32*read_index[2:0] +: 32];
  end

endmodule
