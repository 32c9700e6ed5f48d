// ============================================================================
// hfe_bank_row_index.sv : hashed or shared embedding row of a key
// ============================================================================

module hfe_bank_row_index (
  input  logic              clk,
  input  logic              flush,
  output logic [3:0]        feature,
  input  logic [39:0]       base,
  input  logic [39:0]       shared,

  // Keys from the minimum stage
  input  logic              in_valid,
  input  logic [7:0]        in_count,
  input  logic [15:0]       in_age,
  input  logic              in_admitted,
  input  logic [23:0]       in_slice,
  input  logic [23:0]       in_size,
  input  logic [3:0]        in_feature,
  input  logic [6:0]        in_tag,
  input  logic [1:0]        in_lane,

  // Results to the FIFO
  output logic              out_valid,
  output logic [63:0]       out_data,
  output logic [6:0]        out_tag,
  output logic [1:0]        out_lane
);

  logic [23:0] product;
  logic        scaled_valid;
  logic [23:0] scaled;
  logic [7:0]  scaled_count;
  logic [15:0] scaled_age;
  logic        scaled_admitted;
  logic [3:0]  scaled_feature;
  logic [6:0]  scaled_tag;
  logic [1:0]  scaled_lane;
  logic [39:0] hashed;
  logic [39:0] row;

  // Slice times table size
  assign product = 24'((48'(in_slice) * 48'(in_size)) >> 24);

  always_ff @(posedge clk) begin
    if (flush)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    scaled          <= product;
    scaled_count    <= in_count;
    scaled_age      <= in_age;
    scaled_admitted <= in_admitted;
    scaled_feature  <= in_feature;
    scaled_tag      <= in_tag;
    scaled_lane     <= in_lane;
  end

  // Base offset and row choice
  assign feature = scaled_feature;
  assign hashed  = base + 40'(scaled);
  assign row     = scaled_admitted ? hashed : shared;

  assign out_valid = scaled_valid;
  assign out_data  = {scaled_age, scaled_count, row};
  assign out_tag   = scaled_tag;
  assign out_lane  = scaled_lane;

endmodule
