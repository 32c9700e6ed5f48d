// ============================================================================
// hfe_bank_expiry.sv : current and previous window flags of one table
// ============================================================================

module hfe_bank_expiry #(
  parameter int ENTRIES    = 128,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  clear,
  input  logic [1:0]            ticks,
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] index,
  output logic                  live
);

  localparam int LOW_BITS   = 4;
  localparam int HIGH_BITS  = INDEX_BITS - LOW_BITS;
  localparam int LOW_LINES  = 2**LOW_BITS;
  localparam int HIGH_LINES = 2**HIGH_BITS;

  logic [ENTRIES-1:0]        current;
  logic [ENTRIES-1:0]        previous;
  logic [ENTRIES-1:0]        hit;
  logic [LOW_LINES-1:0]      low_select;
  logic [HIGH_LINES-1:0]     high_select;
  logic                      one_tick;
  logic                      two_ticks;
  logic                      keep;
  logic                      shift;

  // Tick counts are 0, 1 or 2 (saturated), and two ticks clear both flags.
  assign one_tick  = ticks == 2'd1;
  assign two_ticks = ticks[1];

  // Write decode, in two predecoded halves
  assign low_select  = LOW_LINES'(1) << index[LOW_BITS-1:0];
  assign high_select = write && !clear ? HIGH_LINES'(1) << index[INDEX_BITS-1:LOW_BITS] : '0;

  for (genvar w = 0; w < ENTRIES; w++) begin : g_hit
    assign hit[w] = high_select[w / LOW_LINES] && low_select[w % LOW_LINES];
  end

  // Flags after this slot's ticks, before its own write
  assign live = !two_ticks && (current[index] || (!one_tick && previous[index]));

  // Window shift and write
  // The clear is folded into two shared enables, so each flag needs a
  // single AND-OR gate in front of its flop.
  assign keep  = !clear && ticks == 2'd0;
  assign shift = !clear && one_tick;

  always_ff @(posedge clk) begin
    current  <= ({ENTRIES{keep}} & current) | hit;
    previous <= ({ENTRIES{shift}} & current) | ({ENTRIES{keep}} & previous);
  end

endmodule
