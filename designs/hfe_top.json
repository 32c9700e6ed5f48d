{
  "top": "hfe_top",
  "files": [
    "rtl/hfe_axil_slave.sv",
    "rtl/hfe_bank.sv",
    "rtl/hfe_bank_expiry.sv",
    "rtl/hfe_bank_min.sv",
    "rtl/hfe_bank_queue.sv",
    "rtl/hfe_bank_regs.sv",
    "rtl/hfe_bank_result_fifo.sv",
    "rtl/hfe_bank_rmw.sv",
    "rtl/hfe_bank_row_hash.sv",
    "rtl/hfe_bank_row_index.sv",
    "rtl/hfe_bank_sketch_row.sv",
    "rtl/hfe_bank_stamp.sv",
    "rtl/hfe_bist_sequencer.sv",
    "rtl/hfe_clock_divider.sv",
    "rtl/hfe_clock_gate.sv",
    "rtl/hfe_clock_mux.sv",
    "rtl/hfe_cross_builder.sv",
    "rtl/hfe_dispatcher.sv",
    "rtl/hfe_hash.sv",
    "rtl/hfe_input_slice.sv",
    "rtl/hfe_lane_merge.sv",
    "rtl/hfe_mbist.sv",
    "rtl/hfe_output_stage.sv",
    "rtl/hfe_reg_bridge.sv",
    "rtl/hfe_register_file.sv",
    "rtl/hfe_reorder.sv",
    "rtl/hfe_reset_gen.sv",
    "rtl/hfe_sram_128x64.sv",
    "rtl/hfe_statistics.sv",
    "rtl/hfe_sync.sv",
    "rtl/hfe_tap.sv",
    "rtl/hfe_tick_generator.sv",
    "rtl/hfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hfe_tb",
    "files": [
      "tb/hfe_tb_model_pkg.sv",
      "tb/hfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=hazards",
      "+test=time",
      "+test=backpressure",
      "+test=config",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+11",
      "+test=power_on +verilator+rand+reset+2 +verilator+seed+5",
      "+test=mbist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hfe_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "hfe_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/hfe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_keys_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
