// ============================================================================
// fakeregfile_128x64.sv : simulation model of the 128x64 1R1W macro
// ============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import hfe_sram_fault_pkg::*;

  logic [63:0] memory [128];
  string       instance_key;

  initial instance_key = macro_key($sformatf("%m"));

  function automatic logic [63:0] sensed(input logic [6:0] addr);
    logic [63:0] word;
    word = memory[addr];
    if (int'(addr) == stuck_addr && stuck_macros.num() != 0 && stuck_macros.exists(instance_key))
      word[stuck_bit[5:0]] = stuck_value;
    return word;
  endfunction

  // Read port
  // A write to the same address at the same edge lands after this sample,
  // so the read returns the old word as the macro does.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= sensed(raddr_in);
  end

  // Write port
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
