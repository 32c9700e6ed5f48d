// ============================================================================
// hfe_reorder.sv : present bits and in-order head read
// ============================================================================

module hfe_reorder (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [3:0]  write_valid,
  input  logic [27:0] write_tag,
  input  logic        output_room,
  output logic        read_enable,
  output logic [6:0]  read_tag
);

  logic [127:0] head_select;
  logic [127:0] after_head_select;
  logic [127:0] clear;
  logic [3:0]   head_present;

  // head decode, shared by the lanes
  always_comb begin
    for (int slot = 0; slot < 128; slot++)
      head_select[slot] = (read_tag == 7'(slot));
  end

  assign after_head_select = {head_select[126:0], head_select[127]};
  assign clear             = {128{read_enable}} & head_select;

  // present bits
  // A lane's bit for a tag is set when its result is written into the macro
  // and cleared when the beat is read. A tag is reused only after its read,
  // so a set and a clear never meet on one bit.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [127:0] present;
    logic [127:0] set;
    logic         at_head;
    logic         after_head;

    always_comb begin
      for (int slot = 0; slot < 128; slot++)
        set[slot] = write_valid[lane] & (write_tag[7*lane +: 7] == 7'(slot));
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n)
        present <= '0;
      else
        present <= set | (present & ~clear);
    end

    // head check, one cycle ahead
    // The bit of the next head is registered, for the current head and for
    // the one after it, so that the wide select stays off the read path. A
    // write of this cycle is compared by tag, apart from the wide select.
    assign at_head    = (|(present & head_select))
                      | (write_valid[lane] & (write_tag[7*lane +: 7] == read_tag));
    assign after_head = (|(present & after_head_select))
                      | (write_valid[lane] & (write_tag[7*lane +: 7] == read_tag + 7'd1));

    always_ff @(posedge clk) begin
      if (!core_reset_n)
        head_present[lane] <= 1'b0;
      else if (read_enable)
        head_present[lane] <= after_head;
      else
        head_present[lane] <= at_head;
    end
  end

  // head read
  assign read_enable = (&head_present) & output_room;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      read_tag <= '0;
    else if (read_enable)
      read_tag <= read_tag + 7'd1;
  end

endmodule
