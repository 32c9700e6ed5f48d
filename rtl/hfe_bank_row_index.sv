// ============================================================================
// hfe_bank_row_index.sv : hashed or shared embedding row of a key
// ============================================================================

module hfe_bank_row_index (
  input  logic        clk,
  input  logic        flush,

  // Keys from the second row-hash cycle, with their table size
  input  logic [23:0] in_slice,
  input  logic [3:0]  in_feature,
  input  logic [23:0] in_size,

  // Table lookups
  output logic [3:0]  base_feature,
  input  logic [39:0] base,
  output logic [3:0]  shared_feature,
  input  logic [39:0] shared,

  // Keys from the minimum stage
  input  logic        key_valid,
  input  logic [7:0]  key_count,
  input  logic [15:0] key_age,
  input  logic        key_admitted,
  input  logic [6:0]  key_tag,
  input  logic [1:0]  key_lane,

  // Results to the FIFO
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [6:0]  out_tag,
  output logic [1:0]  out_lane
);

  // The multiply runs alongside the read-modify-write and minimum stages.
  // Synthesis maps every path of this module to about the delay of its
  // longest one, and takes the base from the register file as arriving at
  // the clock edge. Each cycle is therefore built from short pieces that
  // start at this module's own registers: four 24 x 6 partial products, a
  // sum that keeps only bits 47:24, and a base add whose upper 16 bits are
  // chosen by the carry out of bit 23.
  logic [23:0]      slice;
  logic [23:0]      size;
  logic [3:0]       size_feature;
  logic [3:0][29:0] partial;
  logic [3:0]       product_feature;
  logic [47:0]      product;
  logic [23:0]      scaled;
  logic [39:0]      scaled_base;
  logic [15:0]      base_next;
  logic [3:0]       scaled_feature;
  logic [24:0]      hashed_low;
  logic [39:0]      hashed;
  logic [3:0]       hashed_feature;
  logic             row_valid;
  logic [7:0]       row_count;
  logic [15:0]      row_age;
  logic             row_admitted;
  logic [6:0]       row_tag;
  logic [1:0]       row_lane;
  logic [39:0]      row;

  // Operands
  always_ff @(posedge clk) begin
    slice        <= in_slice;
    size         <= in_size;
    size_feature <= in_feature;
  end

  // Partial products, cycle 4
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      partial[p] <= 30'(slice) * 30'(size[6*p +: 6]);
    product_feature <= size_feature;
  end

  // Product bits 47:24, cycle 5
  assign product = 48'(partial[0])
                 + (48'(partial[1]) << 6)
                 + (48'(partial[2]) << 12)
                 + (48'(partial[3]) << 18);
  assign base_feature = product_feature;

  always_ff @(posedge clk) begin
    scaled         <= product[47:24];
    scaled_base    <= base;
    scaled_feature <= product_feature;
  end

  // Base offset, cycle 6
  // The scaled product has 24 bits, so bits 39:24 of the sum are the base's
  // own bits or those plus one.
  assign hashed_low = 25'(scaled_base[23:0]) + 25'(scaled);
  assign base_next  = scaled_base[39:24] + 16'd1;

  always_ff @(posedge clk) begin
    hashed         <= {hashed_low[24] ? base_next : scaled_base[39:24], hashed_low[23:0]};
    hashed_feature <= scaled_feature;
  end

  // Row choice, cycle 7
  always_ff @(posedge clk) begin
    if (flush)
      row_valid <= 1'b0;
    else
      row_valid <= key_valid;
  end

  always_ff @(posedge clk) begin
    row_count    <= key_count;
    row_age      <= key_age;
    row_admitted <= key_admitted;
    row_tag      <= key_tag;
    row_lane     <= key_lane;
  end

  assign shared_feature = hashed_feature;
  assign row            = row_admitted ? hashed : shared;

  assign out_valid = row_valid;
  assign out_data  = {row_age, row_count, row};
  assign out_tag   = row_tag;
  assign out_lane  = row_lane;

endmodule
