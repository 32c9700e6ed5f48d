// ============================================================================
// hfe_bank_row_hash.sv : seeded row hashes, words, counters and slot
// ============================================================================

module hfe_bank_row_hash (
  input  logic             clk,
  input  logic             flush,
  input  logic [4:0][15:0] seed,
  input  logic [4:0]       epoch_shift,

  // Dequeued keys
  input  logic             in_valid,
  input  logic [3:0]       in_ticks,
  input  logic [15:0]      in_fold,
  input  logic [23:0]      in_slice,
  input  logic [6:0]       in_tag,
  input  logic [3:0]       in_feature,
  input  logic [23:0]      in_time,
  input  logic [1:0]       in_lane,

  // Hashed keys, second cycle
  output logic             out_valid,
  output logic [3:0]       out_ticks,
  output logic [4:0][6:0]  out_word,
  output logic [3:0][6:0]  out_counter,
  output logic [1:0]       out_slot,
  output logic [7:0]       out_epoch,
  output logic [15:0]      out_time,
  output logic [23:0]      out_slice,
  output logic [3:0]       out_feature,
  output logic [6:0]       out_tag,
  output logic [1:0]       out_lane
);

  logic [4:0][15:0] row_hash;
  logic [4:0][15:0] hash;
  logic [7:0]       epoch;

  // Seeded multiply of the fold
  // The constant is written in signed digits, 0x9E37 = 2^15 + 2^13 - 2^9 +
  // 2^6 - 2^4 + 2^3 - 1, which gives seven partial products instead of ten.
  for (genvar r = 0; r < 5; r++) begin : g_hash
    logic [31:0] seeded;
    logic [31:0] product;

    assign seeded      = 32'(in_fold ^ seed[r]);
    assign product     = (seeded << 15) + (seeded << 13) + (seeded << 6) + (seeded << 3)
                       - (seeded << 9) - (seeded << 4) - seeded;
    assign row_hash[r] = product[31:16] ^ product[15:0];
  end

  assign epoch = 8'(in_time >> epoch_shift);

  // First-cycle registers
  always_ff @(posedge clk) begin
    if (flush) begin
      out_valid <= 1'b0;
      out_ticks <= 4'd0;
    end else begin
      out_valid <= in_valid;
      out_ticks <= in_ticks;
    end
  end

  always_ff @(posedge clk) begin
    hash        <= row_hash;
    out_epoch   <= epoch;
    out_time    <= in_time[15:0];
    out_slice   <= in_slice;
    out_feature <= in_feature;
    out_tag     <= in_tag;
    out_lane    <= in_lane;
  end

  // Word, counter and slot
  // The counter is (g[15:7] * 7) >> 9, taken as (8g - g) >> 9.
  for (genvar r = 0; r < 5; r++) begin : g_word
    assign out_word[r] = hash[r][6:0];
  end

  for (genvar r = 0; r < 4; r++) begin : g_counter
    logic [11:0] scaled;

    assign scaled         = {hash[r][15:7], 3'd0} - {3'd0, hash[r][15:7]};
    assign out_counter[r] = 7'd1 << scaled[11:9];
  end

  assign out_slot = hash[4][8:7];

endmodule
