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

  // The multiply runs alongside the read-modify-write and minimum stages,
  // split so that each cycle holds at most one carry chain.
  logic [23:0] slice;
  logic [23:0] size;
  logic [3:0]  size_feature;
  logic [23:0] low_product;
  logic [35:0] high_product;
  logic [3:0]  product_feature;
  logic [35:0] product_sum;
  logic [23:0] scaled;
  logic [39:0] scaled_base;
  logic [3:0]  scaled_feature;
  logic [39:0] hashed;
  logic [3:0]  hashed_feature;
  logic        row_valid;
  logic [7:0]  row_count;
  logic [15:0] row_age;
  logic        row_admitted;
  logic [6:0]  row_tag;
  logic [1:0]  row_lane;
  logic [39:0] row;

  // Half products, cycle 4
  always_ff @(posedge clk) begin
    slice        <= in_slice;
    size         <= in_size;
    size_feature <= in_feature;
  end

  always_ff @(posedge clk) begin
    low_product     <= 24'((36'(slice) * 36'(size[11:0])) >> 12);
    high_product    <= 36'(slice) * 36'(size[23:12]);
    product_feature <= size_feature;
  end

  // Product bits 47:24, cycle 5
  // Bits 11:0 of the low half product never carry into bit 12, so only its
  // upper bits are kept to meet the high half product.
  assign product_sum  = 36'(low_product) + high_product;
  assign base_feature = product_feature;

  always_ff @(posedge clk) begin
    scaled         <= product_sum[35:12];
    scaled_base    <= base;
    scaled_feature <= product_feature;
  end

  // Base offset, cycle 6
  always_ff @(posedge clk) begin
    hashed         <= scaled_base + 40'(scaled);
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
