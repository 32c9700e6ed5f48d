// ============================================================================
// hfe_preset_tb.sv : top-level testbench with counter presets
// ============================================================================

`timescale 1ns/1ps

module hfe_preset_tb;

  hfe_tb bench ();

  // Presets
  // Each request adds the bench's amounts to C and to every bank's KEYS and
  // ADMITTED. The assignments are nonblocking and made between clock edges,
  // so every register counts on from its new value at the next edge.
  always @(bench.preset_count) begin
    bench.dut.u_tick_generator.cycle_count <= bench.dut.u_tick_generator.cycle_count + 24'(bench.preset_cycles);

    bench.dut.u_bank0.u_regs.keys     <= bench.dut.u_bank0.u_regs.keys     + 32'(bench.preset_keys);
    bench.dut.u_bank1.u_regs.keys     <= bench.dut.u_bank1.u_regs.keys     + 32'(bench.preset_keys);
    bench.dut.u_bank2.u_regs.keys     <= bench.dut.u_bank2.u_regs.keys     + 32'(bench.preset_keys);
    bench.dut.u_bank3.u_regs.keys     <= bench.dut.u_bank3.u_regs.keys     + 32'(bench.preset_keys);

    bench.dut.u_bank0.u_regs.admitted <= bench.dut.u_bank0.u_regs.admitted + 32'(bench.preset_admitted);
    bench.dut.u_bank1.u_regs.admitted <= bench.dut.u_bank1.u_regs.admitted + 32'(bench.preset_admitted);
    bench.dut.u_bank2.u_regs.admitted <= bench.dut.u_bank2.u_regs.admitted + 32'(bench.preset_admitted);
    bench.dut.u_bank3.u_regs.admitted <= bench.dut.u_bank3.u_regs.admitted + 32'(bench.preset_admitted);

    bench.preset_applied = bench.preset_count;
  end

endmodule
