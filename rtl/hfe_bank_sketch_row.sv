// ============================================================================
// hfe_bank_sketch_row.sv : sketch row read-modify-write with forwarding
// ============================================================================

module hfe_bank_sketch_row (
  input  logic        clk,
  input  logic        flag_clear,
  input  logic        key_valid,
  input  logic [1:0]  ticks,
  input  logic [6:0]  word,
  input  logic [6:0]  counter,
  input  logic [7:0]  epoch,
  input  logic        forward,
  input  logic [2:0]  forward_shift,
  input  logic        forward_old,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,
  output logic [7:0]  count
);

  logic [63:0] last_word;
  logic [63:0] source;
  logic [7:0]  memory_age;
  logic [2:0]  shift;
  logic        old;
  logic        live;
  logic        clear;
  logic [7:0]  selected;
  logic [7:0]  selected_decayed;
  logic [7:0]  increment;
  logic [55:0] counters;

  // Expiry flags
  hfe_bank_expiry #(
    .ENTRIES (128)
  ) u_expiry (
    .clk   (clk),
    .clear (flag_clear),
    .ticks (ticks),
    .write (key_valid),
    .index (word),
    .live  (live)
  );

  // Word source and decay amount
  // The forwarded word's epoch difference comes precomputed, so the macro
  // data only passes through the subtract on its own leg.
  assign source     = forward ? last_word : read_data;
  assign memory_age = epoch - read_data[63:56];
  assign shift      = forward ? forward_shift : memory_age[2:0];
  assign old        = forward ? forward_old : (memory_age[7:3] != 5'd0);
  assign clear      = !live || old;

  // Key's counter: select, decay, saturating increment
  always_comb begin
    selected = 8'd0;
    for (int j = 0; j < 7; j++) begin
      if (counter[j])
        selected = selected | source[8*j +: 8];
    end
  end

  assign selected_decayed = clear ? 8'd0 : selected >> shift;
  assign increment        = selected_decayed == 8'hFF ? 8'hFF : selected_decayed + 8'd1;

  // Merge
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      if (counter[j])
        counters[8*j +: 8] = increment;
      else if (clear)
        counters[8*j +: 8] = 8'd0;
      else
        counters[8*j +: 8] = source[8*j +: 8] >> shift;
    end
  end

  assign write_enable = key_valid;
  assign write_addr   = word;
  assign write_data   = {epoch, counters};
  assign count        = increment;

  // Forward source for the next key
  always_ff @(posedge clk) begin
    last_word <= write_data;
  end

endmodule
