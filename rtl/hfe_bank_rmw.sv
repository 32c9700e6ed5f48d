// ============================================================================
// hfe_bank_rmw.sv : read-modify-write stage of four rows and stamps
// ============================================================================

module hfe_bank_rmw (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  flag_clear,

  // Keys from the second row-hash cycle
  input  logic                  in_valid,
  input  logic [3:0]            in_ticks,
  input  logic [4:0][6:0]       in_word,
  input  logic [3:0][6:0]       in_counter,
  input  logic [1:0]            in_slot,
  input  logic [7:0]            in_epoch,
  input  logic [15:0]           in_time,
  input  logic [3:0]            in_feature,
  input  logic [6:0]            in_tag,
  input  logic [1:0]            in_lane,

  // Macros
  input  logic [3:0][63:0]      row_read_data,
  output logic [3:0]            row_write_enable,
  output logic [3:0][6:0]       row_write_addr,
  output logic [3:0][63:0]      row_write_data,
  input  logic [63:0]           stamp_read_data,
  output logic                  stamp_write_enable,
  output logic [6:0]            stamp_write_addr,
  output logic [63:0]           stamp_write_data,
  output logic [63:0]           stamp_write_mask,

  // Keys to the minimum stage
  output logic                  out_valid,
  output logic [3:0][7:0]       out_count,
  output logic [15:0]           out_stamp,
  output logic                  out_stamp_live,
  output logic                  out_forward,
  output logic [15:0]           out_time,
  output logic [3:0]            out_feature,
  output logic [6:0]            out_tag,
  output logic [1:0]            out_lane
);

  logic            stage_valid;
  logic [3:0]      stage_ticks;
  logic [4:0][6:0] stage_word;
  logic [3:0][6:0] stage_counter;
  logic [1:0]      stage_slot;
  logic [7:0]      stage_epoch;
  logic [15:0]     stage_time;
  logic [3:0]      stage_feature;
  logic [6:0]      stage_tag;
  logic [1:0]      stage_lane;
  logic [3:0]      stage_forward;
  logic            stage_forward_stamp;
  logic [2:0]      stage_forward_shift;
  logic            stage_forward_old;

  logic [3:0]      next_forward;
  logic            next_forward_stamp;
  logic [7:0]      epoch_step;
  logic [3:0][7:0] count;
  logic [15:0]     stamp;
  logic            stamp_live;

  // Forward decisions against the key now in this stage
  always_comb begin
    for (int r = 0; r < 4; r++)
      next_forward[r] = in_valid && stage_valid && in_word[r] == stage_word[r];
  end

  assign next_forward_stamp = in_valid && stage_valid && in_word[4] == stage_word[4] && in_slot == stage_slot;
  assign epoch_step         = in_epoch - stage_epoch;

  // Stage registers
  always_ff @(posedge clk) begin
    if (flush) begin
      stage_valid <= 1'b0;
      stage_ticks <= 4'd0;
    end else begin
      stage_valid <= in_valid;
      stage_ticks <= in_ticks;
    end
  end

  always_ff @(posedge clk) begin
    stage_word          <= in_word;
    stage_counter       <= in_counter;
    stage_slot          <= in_slot;
    stage_epoch         <= in_epoch;
    stage_time          <= in_time;
    stage_feature       <= in_feature;
    stage_tag           <= in_tag;
    stage_lane          <= in_lane;
    stage_forward       <= next_forward;
    stage_forward_stamp <= next_forward_stamp;
    stage_forward_shift <= epoch_step[2:0];
    stage_forward_old   <= epoch_step[7:3] != 5'd0;
  end

  // Sketch rows
  for (genvar r = 0; r < 4; r++) begin : g_row
    hfe_bank_sketch_row u_row (
      .clk           (clk),
      .flag_clear    (flag_clear),
      .key_valid     (stage_valid),
      .ticks         (stage_ticks[1:0]),
      .word          (stage_word[r]),
      .counter       (stage_counter[r]),
      .epoch         (stage_epoch),
      .forward       (stage_forward[r]),
      .forward_shift (stage_forward_shift),
      .forward_old   (stage_forward_old),
      .read_data     (row_read_data[r]),
      .write_enable  (row_write_enable[r]),
      .write_addr    (row_write_addr[r]),
      .write_data    (row_write_data[r]),
      .count         (count[r])
    );
  end

  // Timestamp table
  // The forwarded stamp is the previous key's time, which has just moved
  // into the output registers.
  hfe_bank_stamp u_stamp (
    .clk           (clk),
    .flag_clear    (flag_clear),
    .key_valid     (stage_valid),
    .ticks         (stage_ticks[3:2]),
    .word          (stage_word[4]),
    .slot          (stage_slot),
    .time_now      (stage_time),
    .forward       (stage_forward_stamp),
    .forward_stamp (out_time),
    .read_data     (stamp_read_data),
    .write_enable  (stamp_write_enable),
    .write_addr    (stamp_write_addr),
    .write_data    (stamp_write_data),
    .write_mask    (stamp_write_mask),
    .last_stamp    (stamp),
    .live          (stamp_live)
  );

  // Output registers
  always_ff @(posedge clk) begin
    if (flush) begin
      out_valid   <= 1'b0;
      out_forward <= 1'b0;
    end else begin
      out_valid   <= stage_valid;
      out_forward <= stage_valid && (stage_forward != 4'd0 || stage_forward_stamp);
    end
  end

  always_ff @(posedge clk) begin
    out_count      <= count;
    out_stamp      <= stamp;
    out_stamp_live <= stamp_live;
    out_time       <= stage_time;
    out_feature    <= stage_feature;
    out_tag        <= stage_tag;
    out_lane       <= stage_lane;
  end

endmodule
