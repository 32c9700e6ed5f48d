// ============================================================================
// hfe_bank_stamp.sv : last-seen timestamp read-modify-write with forwarding
// ============================================================================

module hfe_bank_stamp (
  input  logic        clk,
  input  logic        flag_clear,
  input  logic        key_valid,
  input  logic [1:0]  ticks,
  input  logic [6:0]  word,
  input  logic [1:0]  slot,
  input  logic [15:0] time_now,
  input  logic        forward,
  input  logic [15:0] forward_stamp,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_addr,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  output logic [15:0] last_stamp,
  output logic        live
);

  // Expiry flags, one pair per entry
  hfe_bank_expiry #(
    .ENTRIES (512)
  ) u_expiry (
    .clk   (clk),
    .clear (flag_clear),
    .ticks (ticks),
    .write (key_valid),
    .index ({word, slot}),
    .live  (live)
  );

  assign last_stamp   = forward ? forward_stamp : read_data[16*slot +: 16];

  // Slot write
  assign write_enable = key_valid;
  assign write_addr   = word;
  assign write_data   = {4{time_now}};
  assign write_mask   = {48'd0, 16'hFFFF} << (16 * slot);

endmodule
