// ============================================================================
// hfe_tb.sv : self-checking top-level testbench of hfe_top
// ============================================================================

`timescale 1ns/1ps

module hfe_tb;

  import hfe_tb_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         rst_n          = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic [255:0] s_axis_tdata   = '0;
  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready  = 1'b0;
  logic [15:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [15:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic         s_axil_aclken;
  logic         tck            = 1'b0;
  logic         tms            = 1'b1;
  logic         tdi            = 1'b0;
  logic         tdo;
  logic         test_mode      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;

  hfe_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_aclken  (s_axil_aclken),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================

  string  test_name     = "";
  int     seed_value    = 1;
  real    period_ns     = 0.8889;
  real    clock_high_ns = 0.444;
  real    clock_low_ns  = 0.445;
  longint cycle_limit   = 64'd400000;

  // register addresses
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_STATUS        = 16'h0004;
  localparam logic [15:0] ADDR_EPOCH_SHIFT   = 16'h0008;
  localparam logic [15:0] ADDR_ACTIVE_SHIFT  = 16'h000C;
  localparam logic [15:0] ADDR_LANE_CTRL     = 16'h0010;
  localparam logic [15:0] ADDR_LANE_SALT     = 16'h0020;
  localparam logic [15:0] ADDR_BEATS_IN      = 16'h0040;
  localparam logic [15:0] ADDR_BEATS_OUT     = 16'h0044;
  localparam logic [15:0] ADDR_DISPATCH      = 16'h0048;
  localparam logic [15:0] ADDR_OUTPUT_STALLS = 16'h004C;
  localparam logic [15:0] BANK_KEYS          = 16'h0020;
  localparam logic [15:0] BANK_ADMITTED      = 16'h0024;
  localparam logic [15:0] BANK_FORWARDS      = 16'h0028;
  localparam logic [15:0] BANK_THRESHOLD     = 16'h0100;
  localparam logic [15:0] BANK_SIZE          = 16'h0104;
  localparam logic [15:0] BANK_BASE_LO       = 16'h0108;
  localparam logic [15:0] BANK_BASE_HI       = 16'h010C;
  localparam logic [15:0] BANK_SHARED_LO     = 16'h0110;
  localparam logic [15:0] BANK_SHARED_HI     = 16'h0114;
  localparam logic [15:0] BROADCAST          = 16'h5000;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN    = 4'b0100;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] IR_BYPASS       = 4'b1111;

  function automatic logic [15:0] bank_address(input int bank, input logic [15:0] offset);
    return 16'(16'h1000 * (bank + 1)) + offset;
  endfunction

  function automatic logic [15:0] feature_address(input int bank, input int feature,
                                                  input logic [15:0] register);
    return bank_address(bank, register + 16'(32 * feature));
  endfunction

  // ==========================================================================
  // Bench services
  // ==========================================================================

  hfe_tb_random rng;
  hfe_tb_report report;
  hfe_tb_keys   keys;

  function automatic logic [63:0] random64();
    return rng.next();
  endfunction

  function automatic int random_below(input int limit);
    return rng.below(limit);
  endfunction

  function automatic bit random_percent(input int percent);
    return rng.percent(percent);
  endfunction

  // ==========================================================================
  // Clock and failure reporting
  // ==========================================================================

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    period_ps = int'(period_ns * 1000.0 + 0.5);
    clock_high_ns = real'(period_ps / 2) / 1000.0;
    clock_low_ns  = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clock_low_ns);
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
    end
  end

  longint cycle     = 0;
  longint core_time = 0;

  function automatic void fail(input string message);
    report.fail(message);
  endfunction

  function automatic void check(input bit condition, input string message);
    report.check(condition, message);
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================

  typedef enum int {
    CORE_OFF,
    CORE_WAIT,
    CORE_BIST,
    CORE_RUN
  } core_state_t;

  typedef struct packed {
    key_result_t [3:0] results;
    logic              row_free;
    longint            stamp;
    longint            accept_cycle;
    longint            number;
  } expected_beat_t;

  typedef struct packed {
    logic [255:0]     fields;
    longint           not_before;
    logic [3:0]       check_count;
    logic [3:0][7:0]  count;
    logic [3:0]       check_age;
    logic [3:0][15:0] age;
    logic [31:0]      label;
  } planned_beat_t;

  hfe_tb_model     model;
  hfe_tb_config    previous_config;
  hfe_tb_config    default_config;
  expected_beat_t  expected_queue [$];
  core_state_t     core_state        = CORE_OFF;
  bit              bench_armed       = 1'b0;
  bit              admitted_exact    = 1'b1;
  longint          accepted_total    = 0;
  longint          output_total      = 0;
  longint          in_flight_max     = 0;
  longint          latency_max       = 0;
  bit              head_seen_valid   = 1'b0;
  longint          core_restarts     = 0;

  // samples taken late in each cycle, valid for the edge that ends it
  logic            smp_rst_n         = 1'b0;
  logic            smp_cfg_rst_n     = 1'b0;
  logic            smp_s_tvalid      = 1'b0;
  logic            smp_s_tready      = 1'b0;
  logic [255:0]    smp_s_tdata       = '0;
  logic            smp_m_tvalid      = 1'b0;
  logic            smp_m_tready      = 1'b0;
  logic [255:0]    smp_m_tdata       = '0;
  logic            smp_aclken        = 1'b0;
  logic            smp_awready       = 1'b0;
  logic            smp_wready        = 1'b0;
  logic            smp_bvalid        = 1'b0;
  logic [1:0]      smp_bresp         = 2'd0;
  logic            smp_arready       = 1'b0;
  logic            smp_rvalid        = 1'b0;
  logic [31:0]     smp_rdata         = '0;
  logic [1:0]      smp_rresp         = 2'd0;
  bit              in_accepted       = 1'b0;

  // core reset and BIST tracking
  int              rst_low_run       = 0;
  int              rst_release_count = -1;
  bit              tready_seen_low   = 1'b0;
  bit              ready_late_told   = 1'b0;
  int              tready_low_run    = 0;
  bit              bist_armed        = 1'b0;
  longint          bist_start_cycle  = 0;
  longint          bist_holds        = 0;

  // configuration reset tracking
  int              cfg_low_run       = 0;
  int              cfg_release_count = -1;
  bit              aclken_resumed    = 1'b1;
  bit              aclken_checking   = 1'b0;
  logic            aclken_previous   = 1'b0;
  bit              cfg_window_active = 1'b0;
  bit              aclken_phase_seen = 1'b0;
  bit              aclken_phase      = 1'b0;

  // output stream tracking
  bit              out_pending       = 1'b0;
  logic [255:0]    out_pending_data  = '0;

  // AXI4-Lite master state seen by the monitor
  bit              axil_write_waiting = 1'b0;
  bit              axil_read_waiting  = 1'b0;

  // stream source
  typedef enum int {
    SOURCE_UNIFORM,
    SOURCE_CONFLICT_FREE,
    SOURCE_ONE_BANK,
    SOURCE_POOL
  } source_kind_t;

  planned_beat_t   plan_queue [$];
  string           plan_names [int];
  source_kind_t    source_kind       = SOURCE_UNIFORM;
  longint          source_remaining  = 0;
  int              valid_percent     = 100;
  int              ready_percent     = 100;
  int              one_bank_target   = -1;
  int              pool_percent      = 50;
  logic [63:0]     field_pool [$];
  bit              scramble_inputs   = 1'b0;
  bit              current_valid     = 1'b0;
  bit              current_planned   = 1'b0;
  planned_beat_t   current_plan      = '0;

  // ==========================================================================
  // Monitor and scoreboard
  // ==========================================================================

  function automatic string lane_text(input logic [63:0] word);
    return $sformatf("row %010h count %0d age %0d", word[39:0], word[47:40], word[63:48]);
  endfunction

  function automatic void compare_beat(input expected_beat_t entry, input logic [255:0] data);
    for (int lane = 0; lane < 4; lane++) begin
      key_result_t expected;
      logic [63:0] got;
      logic [63:0] wanted;
      bit          row_ok;
      expected = entry.results[lane];
      got      = data[64 * lane +: 64];
      wanted   = {expected.age, expected.count, expected.row};
      row_ok   = got[39:0] == expected.row;
      if (entry.row_free && !row_ok) begin
        row_ok = row_of_mix(previous_config, default_config, int'(expected.bank),
                            int'(expected.feature), expected.hash, expected.count, got[39:0]);
      end
      if (!row_ok || got[63:40] != wanted[63:40])
        fail($sformatf("beat %0d (T %0d, cycle %0d) lane %0d key %h bank %0d feature %0d: expected %s, got %s%s",
                       entry.number, entry.stamp, entry.accept_cycle, lane, expected.key, expected.bank,
                       expected.feature, lane_text(wanted), lane_text(got),
                       entry.row_free ? " (row free)" : ""));
    end
  endfunction

  // the test's own intent for a planned beat, checked against the model
  function automatic void check_plan(input planned_beat_t plan, input key_result_t [3:0] results,
                                     input longint stamp);
    string name;
    name = plan_names.exists(int'(plan.label)) ? plan_names[int'(plan.label)] : "planned beat";
    for (int lane = 0; lane < 4; lane++) begin
      if (plan.check_count[lane] && results[lane].count != plan.count[lane])
        fail($sformatf("%s at T %0d lane %0d: the case needs count %0d, the model gives %0d",
                       name, stamp, lane, plan.count[lane], results[lane].count));
      if (plan.check_age[lane] && results[lane].age != plan.age[lane])
        fail($sformatf("%s at T %0d lane %0d: the case needs age %0d, the model gives %0d",
                       name, stamp, lane, plan.age[lane], results[lane].age));
    end
  endfunction

  function automatic void core_restart_event();
    core_state = CORE_RUN;
    core_time  = 0;
    model.core_restart();
    expected_queue.delete();
    head_seen_valid = 1'b0;
    out_pending     = 1'b0;
    admitted_exact  = 1'b1;
    core_restarts++;
  endfunction

  function automatic void track_core_reset();
    if (!smp_rst_n) begin
      if (rst_low_run == 0) begin
        core_state      = CORE_WAIT;
        tready_seen_low = 1'b0;
        ready_late_told = 1'b0;
        bist_armed      = 1'b0;
      end
      rst_low_run++;
      rst_release_count = -1;
      if (!smp_s_tready)
        tready_seen_low = 1'b1;
      if (rst_low_run >= 6) begin
        check(!smp_s_tready, "s_axis_tready is high during a core reset");
        check(!smp_m_tvalid, "m_axis_tvalid is high during a core reset");
      end
    end else begin
      if (rst_low_run > 0) begin
        rst_release_count = 0;
        expected_queue.delete();
        head_seen_valid = 1'b0;
        out_pending     = 1'b0;
        bench_armed     = 1'b1;
      end else if (rst_release_count >= 0) begin
        rst_release_count++;
      end
      rst_low_run = 0;
    end
  endfunction

  function automatic void track_config_reset();
    // The divider is held, and its phase lost, only while both resets are low.
    if (!smp_cfg_rst_n && !smp_rst_n)
      aclken_phase_seen = 1'b0;
    if (!smp_cfg_rst_n) begin
      if (cfg_low_run == 0) begin
        previous_config = model.registers.copy();
        model.registers.set_defaults();
        foreach (expected_queue[index])
          expected_queue[index].row_free = 1'b1;
        cfg_window_active = 1'b1;
        aclken_checking   = 1'b0;
        if (core_state == CORE_RUN)
          admitted_exact = 1'b0;
      end
      cfg_low_run++;
      cfg_release_count = -1;
      if (cfg_low_run >= 6)
        check(!smp_aclken, "s_axil_aclken is high during a configuration reset");
    end else begin
      if (cfg_low_run > 0) begin
        cfg_release_count = 0;
        aclken_resumed    = 1'b0;
      end else if (cfg_release_count >= 0) begin
        cfg_release_count++;
      end
      cfg_low_run = 0;
      if (!aclken_resumed) begin
        if (smp_aclken) begin
          check(!aclken_phase_seen || cycle[0] == aclken_phase,
                "s_axil_aclken changed phase across a configuration reset alone");
          aclken_resumed  = 1'b1;
          aclken_checking = 1'b1;
          aclken_previous = 1'b1;
        end else if (cfg_release_count >= 10) begin
          fail("s_axil_aclken did not resume within 10 cycles of cfg_rst_n rising");
          aclken_resumed = 1'b1;
        end
      end else if (aclken_checking) begin
        check(smp_aclken != aclken_previous, "s_axil_aclken does not alternate");
        aclken_previous = smp_aclken;
      end
      if (aclken_checking && smp_aclken) begin
        aclken_phase      = cycle[0];
        aclken_phase_seen = 1'b1;
      end
      if (cfg_window_active && cfg_release_count >= 16)
        cfg_window_active = 1'b0;
    end
  endfunction

  function automatic void track_core_time();
    tready_low_run = smp_s_tready ? 0 : tready_low_run + 1;
    case (core_state)
      CORE_WAIT: begin
        if (smp_rst_n) begin
          if (smp_s_tready) begin
            check(tready_seen_low, "s_axis_tready stayed high through a core reset");
            core_restart_event();
          end else begin
            tready_seen_low = 1'b1;
            if (rst_release_count >= 6 && !ready_late_told) begin
              fail("s_axis_tready did not rise within 6 cycles of rst_n rising");
              ready_late_told = 1'b1;
            end
          end
        end
      end
      CORE_BIST: begin
        if (smp_s_tready) begin
          check(cycle - bist_start_cycle <= 1100,
                $sformatf("the BIST run held the core for %0d cycles", cycle - bist_start_cycle));
          core_restart_event();
        end
      end
      CORE_RUN: begin
        core_time++;
        if (bist_armed && tready_low_run >= 64) begin
          core_state = CORE_BIST;
          bist_armed = 1'b0;
          bist_holds++;
          expected_queue.delete();
          head_seen_valid = 1'b0;
          out_pending     = 1'b0;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void track_input();
    key_result_t [3:0] results;
    expected_beat_t    entry;
    if (core_state != CORE_RUN || !smp_s_tvalid || !smp_s_tready)
      return;
    model.apply_beat(smp_s_tdata, core_time, results);
    if (current_planned)
      check_plan(current_plan, results, core_time);
    entry.results      = results;
    entry.row_free     = cfg_window_active;
    entry.stamp        = core_time;
    entry.accept_cycle = cycle;
    entry.number       = accepted_total;
    expected_queue.push_back(entry);
    accepted_total++;
    if (longint'(expected_queue.size()) > in_flight_max)
      in_flight_max = expected_queue.size();
  endfunction

  function automatic void track_output();
    if (!bench_armed || core_state == CORE_OFF)
      return;
    if (smp_m_tvalid && !head_seen_valid && expected_queue.size() > 0) begin
      if (cycle - expected_queue[0].accept_cycle > latency_max)
        latency_max = cycle - expected_queue[0].accept_cycle;
      head_seen_valid = 1'b1;
    end
    if (core_state == CORE_RUN && smp_rst_n && out_pending)
      check(smp_m_tvalid && smp_m_tdata == out_pending_data,
            "m_axis_tvalid or m_axis_tdata changed before the beat was taken");
    if (core_state == CORE_RUN && smp_m_tvalid && !smp_m_tready)
      model.output_stalls++;
    if (smp_m_tvalid && smp_m_tready) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("output beat with no input beat outstanding: %h", smp_m_tdata));
      end else begin
        compare_beat(expected_queue.pop_front(), smp_m_tdata);
      end
      head_seen_valid = 1'b0;
      model.beats_out++;
      output_total++;
    end
    out_pending      = core_state == CORE_RUN && smp_rst_n && smp_m_tvalid && !smp_m_tready;
    out_pending_data = smp_m_tdata;
  endfunction

  function automatic void track_axil();
    if (!bench_armed || !smp_cfg_rst_n || !aclken_checking || !smp_aclken)
      return;
    check(!smp_bvalid || axil_write_waiting, "s_axil_bvalid is high with no write outstanding");
    check(!smp_rvalid || axil_read_waiting, "s_axil_rvalid is high with no read outstanding");
  endfunction

  function automatic void monitor_sample();
    cycle++;
    report.cycle = cycle;
    smp_rst_n     = rst_n;
    smp_cfg_rst_n = cfg_rst_n;
    smp_s_tvalid  = s_axis_tvalid;
    smp_s_tdata   = s_axis_tdata;
    smp_s_tready  = s_axis_tready;
    smp_m_tvalid  = m_axis_tvalid;
    smp_m_tready  = m_axis_tready;
    smp_m_tdata   = m_axis_tdata;
    smp_aclken    = s_axil_aclken;
    smp_awready   = s_axil_awready;
    smp_wready    = s_axil_wready;
    smp_bvalid    = s_axil_bvalid;
    smp_bresp     = s_axil_bresp;
    smp_arready   = s_axil_arready;
    smp_rvalid    = s_axil_rvalid;
    smp_rdata     = s_axil_rdata;
    smp_rresp     = s_axil_rresp;
    in_accepted   = smp_s_tvalid && smp_s_tready;
    if (cycle > cycle_limit) begin
      $display("CHECK FAIL watchdog: test %s passed %0d cycles", test_name, cycle_limit);
      $display("BENCH FAIL");
      $finish;
    end
    track_core_reset();
    track_config_reset();
    track_core_time();
    report.core_time = core_time;
    track_input();
    track_output();
    track_axil();
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      #(clock_low_ns / 2.0);
      monitor_sample();
    end
  end

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  function automatic logic [63:0] key_in_bank(input int bank);
    return keys.in_bank(bank);
  endfunction

  function automatic logic [255:0] fields_of(input logic [63:0] key0, input logic [63:0] key1,
                                             input logic [63:0] key2, input logic [63:0] key3);
    return keys.fields_of(key0, key1, key2, key3);
  endfunction

  function automatic logic [255:0] generate_fields();
    logic [255:0] fields;
    int           target;
    case (source_kind)
      SOURCE_CONFLICT_FREE: begin
        fields = keys.conflict_free();
      end
      SOURCE_ONE_BANK: begin
        target = (one_bank_target < 0) ? random_below(4) : one_bank_target;
        fields = keys.one_bank(target);
      end
      SOURCE_POOL: begin
        for (int lane = 0; lane < 4; lane++)
          fields[64 * lane +: 64] = (field_pool.size() > 0 && random_percent(pool_percent))
                                  ? field_pool[random_below(field_pool.size())] : random64();
      end
      default: begin
        fields = {random64(), random64(), random64(), random64()};
      end
    endcase
    return fields;
  endfunction

  function automatic void drive_stream();
    if (scramble_inputs) begin
      s_axis_tvalid = random64() % 2 == 0;
      s_axis_tdata  = {random64(), random64(), random64(), random64()};
      current_valid = 1'b0;
      return;
    end
    if (in_accepted)
      current_valid = 1'b0;
    if (!current_valid) begin
      current_planned = 1'b0;
      if (plan_queue.size() > 0) begin
        if (plan_queue[0].not_before < 0
            || (core_state == CORE_RUN && core_time + 1 >= plan_queue[0].not_before)) begin
          current_plan    = plan_queue.pop_front();
          current_planned = 1'b1;
          current_valid   = 1'b1;
          s_axis_tdata    = current_plan.fields;
        end
      end else if (source_remaining > 0 && random_percent(valid_percent)) begin
        source_remaining--;
        current_valid = 1'b1;
        s_axis_tdata  = generate_fields();
      end
    end
    s_axis_tvalid = current_valid;
    if (!current_valid)
      s_axis_tdata = {random64(), random64(), random64(), random64()};
  endfunction

  initial begin
    forever begin
      @(negedge clk);
      drive_stream();
      if (scramble_inputs)
        m_axis_tready = random64() % 2 == 0;
      else
        m_axis_tready = random_percent(ready_percent);
    end
  end

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit stream_busy();
    return plan_queue.size() > 0 || source_remaining > 0 || current_valid;
  endfunction

  task automatic wait_sent(input int limit = 20000);
    int waited;
    waited = 0;
    while (stream_busy()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("input beats were not accepted in time");
        return;
      end
    end
  endtask

  task automatic wait_idle(input int limit = 40000);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (expected_queue.size() > 0 || core_state != CORE_RUN) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d beats did not come out", expected_queue.size()));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_core_run(input int limit = 2000);
    int waited;
    waited = 0;
    while (core_state != CORE_RUN) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail("the core did not come out of reset");
        return;
      end
    end
  endtask

  task automatic wait_core_time(input longint stamp);
    while (core_state != CORE_RUN || core_time + 1 < stamp)
      @(negedge clk);
  endtask

  function automatic planned_beat_t plan_of(input logic [255:0] fields, input longint not_before = -1,
                                            input string name = "");
    planned_beat_t plan;
    plan            = '0;
    plan.fields     = fields;
    plan.not_before = not_before;
    if (name != "") begin
      plan.label = 32'(plan_names.num() + 1);
      plan_names[int'(plan.label)] = name;
    end
    return plan;
  endfunction

  function automatic planned_beat_t expect_lane(input planned_beat_t plan, input int lane,
                                                input int count, input int age = -1);
    if (count >= 0) begin
      plan.check_count[lane] = 1'b1;
      plan.count[lane]       = 8'(count);
    end
    if (age >= 0) begin
      plan.check_age[lane] = 1'b1;
      plan.age[lane]       = 16'(age);
    end
    return plan;
  endfunction

  function automatic void push(input planned_beat_t plan);
    plan_queue.push_back(plan);
  endfunction

  // four copies of one key, or the key in lane 0 and others elsewhere
  function automatic logic [255:0] beat_all(input logic [63:0] key);
    return keys.beat_all(key);
  endfunction

  function automatic logic [255:0] beat_alone(input logic [63:0] key);
    return keys.beat_alone(key);
  endfunction

  function automatic logic [255:0] beat_pair(input logic [63:0] first, input logic [63:0] second);
    return keys.beat_pair(first, second);
  endfunction

  function automatic logic [63:0] key_apart(ref logic [63:0] chosen [$]);
    logic [63:0] key;
    do
      key = random64();
    while (!keys.apart(key, chosen));
    chosen.push_back(key);
    return key;
  endfunction

  function automatic logic [63:0] word_partner(input logic [63:0] key, input int r,
                                               input bit same_column);
    return keys.word_partner(key, r, same_column);
  endfunction

  function automatic logic [63:0] stamp_partner(input logic [63:0] key, input bit same_slot);
    return keys.stamp_partner(key, same_slot);
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic power_on(input int length = 8, input int config_lead = 0);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (length) @(negedge clk);
    cfg_rst_n = 1'b1;
    repeat (config_lead) @(negedge clk);
    rst_n = 1'b1;
    wait_core_run();
    cycles(12);
  endtask

  task automatic core_reset(input int length = 4);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic config_reset(input int length = 4);
    @(negedge clk);
    cfg_rst_n = 1'b0;
    repeat (length) @(negedge clk);
    cfg_rst_n = 1'b1;
  endtask

  task automatic both_reset(input int length = 4);
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  longint axil_beats_at_address = 0;
  longint axil_beats_at_data    = 0;
  longint axil_outs_at_address  = 0;
  longint axil_outs_at_data     = 0;

  // returns after the next transfer edge, or when the configuration reset is seen
  task automatic axil_edge(output bit lost);
    lost = 1'b0;
    forever begin
      @(negedge clk);
      if (!cfg_rst_n) begin
        lost = 1'b1;
        return;
      end
      if (smp_aclken)
        return;
    end
  endtask

  task automatic axil_drop();
    s_axil_awvalid     = 1'b0;
    s_axil_wvalid      = 1'b0;
    s_axil_arvalid     = 1'b0;
    axil_write_waiting = 1'b0;
    axil_read_waiting  = 1'b0;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  // hold: transfer edges for which bready or rready stays low after the response
  task automatic axil_execute(input bit do_write, input logic [15:0] write_address,
                               input logic [31:0] write_data, input logic [3:0] write_strobe,
                               input int order, input bit do_read, input logic [15:0] read_address,
                               input bit immediate, input int hold,
                               output logic [1:0] write_response,
                               output logic [31:0] read_data, output logic [1:0] read_response,
                               output bit lost);
    bit address_done;
    bit data_done;
    bit write_done;
    bit read_done;
    int edges;
    int held;
    address_done   = !do_write;
    data_done      = !do_write;
    write_done     = !do_write;
    read_done      = !do_read;
    edges          = 0;
    held           = 0;
    lost           = 1'b0;
    write_response = 2'd0;
    read_data      = 32'd0;
    read_response  = 2'd0;
    if (!immediate) begin
      axil_edge(lost);
      if (lost)
        return;
    end
    s_axil_bready = hold == 0;
    s_axil_rready = hold == 0;
    if (do_write) begin
      s_axil_awaddr  = write_address;
      s_axil_wdata   = write_data;
      s_axil_wstrb   = write_strobe;
      s_axil_awvalid = order != 2;
      s_axil_wvalid  = order != 1;
    end
    if (do_read) begin
      s_axil_araddr  = read_address;
      s_axil_arvalid = 1'b1;
    end
    while (!(write_done && read_done)) begin
      axil_edge(lost);
      if (lost) begin
        axil_drop();
        return;
      end
      edges++;

      // responses at this edge, or held back by the master
      if ((axil_write_waiting && smp_bvalid && !s_axil_bready)
          || (axil_read_waiting && smp_rvalid && !s_axil_rready)) begin
        held++;
        if (held >= hold) begin
          s_axil_bready = 1'b1;
          s_axil_rready = 1'b1;
        end
      end else begin
        if (axil_write_waiting && smp_bvalid) begin
          write_response     = smp_bresp;
          write_done         = 1'b1;
          axil_write_waiting = 1'b0;
        end
        if (axil_read_waiting && smp_rvalid) begin
          read_data          = smp_rdata;
          read_response      = smp_rresp;
          read_done          = 1'b1;
          axil_read_waiting  = 1'b0;
          axil_beats_at_data = model.beats_in;
          axil_outs_at_data  = model.beats_out;
        end
      end

      // requests taken at this edge
      if (s_axil_awvalid && smp_awready) begin
        address_done   = 1'b1;
        s_axil_awvalid = 1'b0;
      end
      if (s_axil_wvalid && smp_wready) begin
        data_done     = 1'b1;
        s_axil_wvalid = 1'b0;
      end
      if (order == 1 && address_done && !data_done && !s_axil_wvalid)
        s_axil_wvalid = 1'b1;
      if (order == 2 && data_done && !address_done && !s_axil_awvalid)
        s_axil_awvalid = 1'b1;
      if (do_write && address_done && data_done && !write_done)
        axil_write_waiting = 1'b1;
      if (s_axil_arvalid && smp_arready) begin
        s_axil_arvalid        = 1'b0;
        axil_read_waiting     = 1'b1;
        axil_beats_at_address = model.beats_in;
        axil_outs_at_address  = model.beats_out;
      end

      if (edges > 200) begin
        fail($sformatf("AXI4-Lite access (write %h, read %h) got no response", write_address,
                       read_address));
        axil_drop();
        return;
      end
    end
    s_axil_awaddr = 16'(random64());
    s_axil_araddr = 16'(random64());
    s_axil_wdata  = 32'(random64());
  endtask

  // One process runs every access and its checks, so that code is built once.
  typedef enum logic [2:0] {
    AXIL_RAW,
    AXIL_WRITE,
    AXIL_READ,
    AXIL_CHECK,
    AXIL_EXPECT
  } axil_operation_t;

  typedef struct packed {
    axil_operation_t operation;
    logic            do_write;
    logic [15:0]     write_address;
    logic [31:0]     write_data;
    logic [3:0]      write_strobe;
    logic [1:0]      order;
    logic            do_read;
    logic [15:0]     read_address;
    logic            immediate;
    logic [3:0]      hold;
    logic [31:0]     expected;
  } axil_request_t;

  axil_request_t axil_requests [$];
  longint        axil_issued          = 0;
  longint        axil_completed       = 0;
  logic [1:0]    axil_write_response  = 2'd0;
  logic [31:0]   axil_read_data       = 32'd0;
  logic [1:0]    axil_read_response   = 2'd0;
  bit            axil_lost            = 1'b0;
  string         axil_name            = "";
  event          axil_kick;
  event          axil_finished;

  function automatic logic [1:0] expected_response(input logic [15:0] address,
                                                   input logic [3:0] strobe);
    register_kind_t kind;
    int             bank;
    int             index;
    kind = decode_address(address, bank, index);
    if (kind == REG_UNMAPPED || strobe != 4'hF)
      return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  function automatic void axil_conclude(input axil_request_t request);
    logic [1:0]  wanted;
    logic [31:0] expected;
    if (request.operation == AXIL_RAW)
      return;
    if (axil_lost) begin
      fail($sformatf("access to %h lost to a configuration reset",
                     request.do_write ? request.write_address : request.read_address));
      return;
    end
    if (request.operation == AXIL_WRITE) begin
      wanted = expected_response(request.write_address, request.write_strobe);
      if (axil_write_response != wanted)
        fail($sformatf("write of %h strobe %b: response %0d, expected %0d", request.write_address,
                       request.write_strobe, axil_write_response, wanted));
      else if (wanted == RESP_OKAY)
        model.apply_write(request.write_address, request.write_data);
      return;
    end
    wanted = expected_response(request.read_address, 4'hF);
    if (axil_read_response != wanted)
      fail($sformatf("read of %h: response %0d, expected %0d", request.read_address,
                     axil_read_response, wanted));
    if (wanted == RESP_SLVERR && axil_read_data != 32'd0)
      fail($sformatf("read of unmapped %h returned %h, not 0", request.read_address,
                     axil_read_data));
    if (request.operation == AXIL_CHECK && model.expected_read(request.read_address, expected)
        && axil_read_data != expected)
      fail($sformatf("register %h reads %h, expected %h", request.read_address, axil_read_data,
                     expected));
    if (request.operation == AXIL_EXPECT && axil_read_data != request.expected)
      fail($sformatf("%s (%h) reads %h, expected %h", axil_name, request.read_address,
                     axil_read_data, request.expected));
  endfunction

  initial begin
    axil_request_t request;
    forever begin
      while (axil_requests.size() == 0)
        @(axil_kick);
      request = axil_requests.pop_front();
      axil_execute(request.do_write, request.write_address, request.write_data,
                   request.write_strobe, int'(request.order), request.do_read,
                   request.read_address, request.immediate, int'(request.hold), axil_write_response,
                   axil_read_data, axil_read_response, axil_lost);
      axil_conclude(request);
      axil_completed++;
      ->axil_finished;
    end
  end

  function automatic axil_request_t axil_request(input axil_operation_t operation,
                                                 input logic [15:0] address,
                                                 input logic [31:0] data, input bit immediate);
    axil_request_t request;
    request               = '0;
    request.operation     = operation;
    request.do_write      = operation == AXIL_WRITE;
    request.do_read       = operation != AXIL_WRITE;
    request.write_address = address;
    request.read_address  = address;
    request.write_data    = data;
    request.expected      = data;
    request.write_strobe  = 4'hF;
    request.immediate     = immediate;
    return request;
  endfunction

  task automatic axil_post(input axil_request_t request);
    longint ticket;
    ticket = axil_issued;
    axil_issued++;
    axil_requests.push_back(request);
    ->axil_kick;
    while (axil_completed <= ticket)
      @(axil_finished);
  endtask

  task automatic axil_transfer(input bit do_write, input logic [15:0] write_address,
                               input logic [31:0] write_data, input logic [3:0] write_strobe,
                               input int order, input bit do_read, input logic [15:0] read_address,
                               input bit immediate, output logic [1:0] write_response,
                               output logic [31:0] read_data, output logic [1:0] read_response,
                               output bit lost);
    axil_request_t request;
    request               = axil_request(AXIL_RAW, write_address, write_data, immediate);
    request.do_write      = do_write;
    request.do_read       = do_read;
    request.read_address  = read_address;
    request.write_strobe  = write_strobe;
    request.order         = 2'(order);
    axil_post(request);
    write_response = axil_write_response;
    read_data      = axil_read_data;
    read_response  = axil_read_response;
    lost           = axil_lost;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF, input int order = 0,
                           input bit immediate = 1'b0);
    axil_request_t request;
    request              = axil_request(AXIL_WRITE, address, data, immediate);
    request.write_strobe = strobe;
    request.order        = 2'(order);
    axil_post(request);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input bit immediate = 1'b0);
    axil_post(axil_request(AXIL_READ, address, 32'd0, immediate));
    data = axil_read_data;
  endtask

  // read a register whose value the model knows
  task automatic reg_check(input logic [15:0] address, input bit immediate = 1'b0);
    axil_post(axil_request(AXIL_CHECK, address, 32'd0, immediate));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input string name);
    axil_name = name;
    axil_post(axil_request(AXIL_EXPECT, address, expected, 1'b0));
  endtask

  // every configuration register of the top and the banks
  task automatic check_all_registers();
    reg_check(ADDR_ID);
    reg_check(ADDR_EPOCH_SHIFT);
    reg_check(ADDR_ACTIVE_SHIFT);
    for (int lane = 0; lane < 4; lane++) begin
      reg_check(ADDR_LANE_CTRL + 16'(4 * lane));
      reg_check(ADDR_LANE_SALT + 16'(8 * lane));
      reg_check(ADDR_LANE_SALT + 16'(8 * lane + 4));
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int r = 0; r < 5; r++)
        reg_check(bank_address(bank, 16'(4 * r)));
      for (int feature = 0; feature < 16; feature++)
        for (int register = 0; register < 6; register++)
          reg_check(feature_address(bank, feature, BANK_THRESHOLD + 16'(4 * register)));
    end
  endtask

  // counters against the model, once nothing is in flight
  task automatic check_statistics(input bit with_forwards = 1'b0,
                                  input bit no_dispatch_stalls = 1'b0);
    logic [31:0] data;
    wait_idle();
    reg_expect(ADDR_STATUS, 32'h3, "STATUS when idle");
    reg_check(ADDR_BEATS_IN);
    reg_check(ADDR_BEATS_OUT);
    reg_check(ADDR_OUTPUT_STALLS);
    reg_read(ADDR_DISPATCH, data);
    if (no_dispatch_stalls)
      check(data == 32'd0, $sformatf("DISPATCH_STALLS is %0d after a conflict-free stream", data));
    for (int bank = 0; bank < 4; bank++) begin
      reg_check(bank_address(bank, BANK_KEYS));
      if (admitted_exact)
        reg_check(bank_address(bank, BANK_ADMITTED));
      if (with_forwards)
        reg_check(bank_address(bank, BANK_FORWARDS));
    end
    reg_check(BROADCAST + BANK_KEYS);
  endtask

  // ==========================================================================
  // Test access port
  // ==========================================================================

  // TCK is clk/16: TMS and TDI change as TCK falls, TDO is taken just before it rises
  // TDO may change only in the 4 cycles after TCK falls.
  task automatic tap_tick(input bit mode, input bit data_in, output bit data_out);
    logic last;
    @(negedge clk);
    tck  = 1'b0;
    tms  = mode;
    tdi  = data_in;
    last = tdo;
    for (int count = 1; count < 16; count++) begin
      @(negedge clk);
      if (tdo != last && count > 4)
        fail($sformatf("TDO changed %0d cycles after TCK fell", count));
      last = tdo;
      if (count == 8) begin
        data_out = tdo;
        tck      = 1'b1;
      end
    end
  endtask

  task automatic tap_rest();
    @(negedge clk);
    tck = 1'b0;
    repeat (8) @(negedge clk);
  endtask

  // One process clocks the TAP; a sequence gives TMS and TDI per TCK and returns TDO.
  logic [127:0] tap_mode_bits  = '0;
  logic [127:0] tap_input_bits = '0;
  logic [127:0] tap_output_bits = '0;
  int           tap_count      = 0;
  longint       tap_issued     = 0;
  longint       tap_completed  = 0;
  event         tap_kick;
  event         tap_finished;

  initial begin
    bit data_out;
    forever begin
      while (tap_completed == tap_issued)
        @(tap_kick);
      for (int index = 0; index < tap_count; index++) begin
        tap_tick(tap_mode_bits[index], tap_input_bits[index], data_out);
        tap_output_bits[index] = data_out;
      end
      tap_completed++;
      ->tap_finished;
    end
  end

  task automatic tap_sequence(input int count, input logic [127:0] mode_bits,
                              input logic [127:0] data_bits, output logic [127:0] out_bits);
    tap_count      = count;
    tap_mode_bits  = mode_bits;
    tap_input_bits = data_bits;
    tap_issued++;
    ->tap_kick;
    while (tap_completed < tap_issued)
      @(tap_finished);
    out_bits = tap_output_bits;
  endtask

  task automatic tap_reset();
    logic [127:0] unused;
    tap_sequence(6, 128'b01_1111, 128'd0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] instruction, output logic [3:0] captured);
    logic [127:0] out_bits;
    tap_sequence(10, 128'b01_1000_0011, {120'd0, instruction, 4'd0}, out_bits);
    captured = out_bits[7:4];
  endtask

  task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic [127:0] mode_bits;
    logic [127:0] out_bits;
    mode_bits = 128'b001;
    mode_bits[length + 2] = 1'b1;
    mode_bits[length + 3] = 1'b1;
    tap_sequence(length + 5, mode_bits, {61'd0, data_in, 3'd0}, out_bits);
    data_out = out_bits[66:3] & ((64'd1 << length) - 64'd1);
  endtask

  task automatic tap_load(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_instruction(instruction, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR shifted out %b, expected 0001", captured));
  endtask

  task automatic bist_status(output logic [25:0] status);
    logic [63:0] data_out;
    tap_load(IR_MBIST_STATUS);
    tap_data(26, 64'd0, data_out);
    status = data_out[25:0];
  endtask

  // The run starts as the TAP enters Run-Test/Idle at the end of the instruction scan.
  longint bist_holds_before = 0;

  task automatic bist_start();
    bist_holds_before = bist_holds;
    bist_armed = 1'b1;
    tap_load(IR_MBIST_RUN);
    bist_start_cycle = cycle - 8;
  endtask

  // wait for the hold and the restart of the core, then read the status
  task automatic bist_finish(output logic [25:0] status);
    int waited;
    waited = 0;
    while (!(core_state == CORE_RUN && bist_holds > bist_holds_before)) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail("the BIST run did not hold and release the core");
        break;
      end
    end
    bist_armed = 1'b0;
    bist_status(status);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sustained uniform workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    longint first_cycle;
    longint first_count;
    real    rate;
    cycle_limit = 40000;
    power_on();
    ready_percent    = 100;
    valid_percent    = 100;
    source_kind      = SOURCE_UNIFORM;
    source_remaining = 21000;
    while (accepted_total < 1000)
      @(negedge clk);
    first_cycle = cycle;
    first_count = accepted_total;
    while (accepted_total < 21000 && stream_busy())
      @(negedge clk);
    rate = 4.0 * real'(accepted_total - first_count) / real'(cycle - first_cycle);
    check_statistics();
    check(rate >= 3.5, $sformatf("sustained rate %0.3f keys per cycle, below 3.5", rate));
    $display("FIGURE keys_per_cycle %0.3f", rate);
  endtask

  // --------------------------------------------------------------------------
  // Conflict-free stream at the peak rate
  // --------------------------------------------------------------------------
  task automatic test_peak();
    longint first_cycle;
    longint first_count;
    real    rate;
    cycle_limit = 20000;
    power_on();
    ready_percent    = 100;
    valid_percent    = 100;
    source_kind      = SOURCE_CONFLICT_FREE;
    source_remaining = 9200;
    latency_max      = 0;
    while (accepted_total < 500)
      @(negedge clk);
    first_cycle = cycle;
    first_count = accepted_total;
    while (accepted_total < 9000)
      @(negedge clk);
    rate = 4.0 * real'(accepted_total - first_count) / real'(cycle - first_cycle);
    wait_idle();
    check(core_time > 8192 + 200, "the conflict-free stream did not cross an epoch tick");
    check_statistics(1'b0, 1'b1);
    check(rate >= 3.999, $sformatf("conflict-free rate %0.3f keys per cycle, below 4", rate));
    check(latency_max <= 20, $sformatf("conflict-free latency %0d cycles, above 20", latency_max));
    $display("FIGURE peak_keys_per_cycle %0.3f", rate);
    $display("FIGURE conflict_free_latency_cycles %0d", latency_max);
  endtask

  // --------------------------------------------------------------------------
  // Forwarding, saturation and decay
  // --------------------------------------------------------------------------
  task automatic test_hazards();
    logic [63:0] chosen [$];
    logic [63:0] key_a;
    logic [63:0] key_b;
    logic [63:0] key_c;
    logic [63:0] key_d;
    logic [63:0] key_e;
    logic [63:0] key_f;
    logic [63:0] key_s;
    logic [63:0] lane_keys [4];
    planned_beat_t plan;
    cycle_limit = 30000;
    power_on();
    ready_percent = 100;

    // keys that meet on one word or stamp entry
    key_a = key_apart(chosen);
    key_b = word_partner(key_a, 2, 1'b0);
    key_c = stamp_partner(key_a, 1'b1);
    key_d = stamp_partner(key_a, 1'b0);
    key_f = word_partner(key_a, 0, 1'b1);

    // first access after power-on
    push(expect_lane(plan_of(beat_alone(key_a), -1, "first access after power-on"), 0, 1, 65535));
    wait_sent();
    cycles(40);

    // one key in two and in three consecutive beats
    push(plan_of(beat_alone(key_a)));
    push(expect_lane(plan_of(beat_alone(key_a), -1, "same key in consecutive beats"), 0, -1, 1));
    wait_sent();
    cycles(40);
    push(plan_of(beat_alone(key_a)));
    push(plan_of(beat_alone(key_a)));
    push(expect_lane(plan_of(beat_alone(key_a), -1, "same key in three beats"), 0, -1, 1));
    wait_sent();
    cycles(40);

    // one key twice and four times in one beat
    push(expect_lane(plan_of(beat_pair(key_a, key_a), -1, "same key twice in a beat"), 1, -1, 0));
    push(plan_of(beat_all(key_a)));
    wait_sent();
    cycles(40);

    // other keys on the same sketch word, next cycle and in one beat
    push(plan_of(beat_alone(key_a)));
    push(plan_of(beat_alone(key_b)));
    push(plan_of(beat_alone(key_a)));
    push(plan_of(beat_alone(key_f)));
    push(plan_of(beat_alone(key_a)));
    wait_sent();
    cycles(40);
    push(plan_of(beat_pair(key_a, key_b)));
    push(plan_of(beat_pair(key_f, key_a)));
    push(plan_of(beat_pair(key_b, key_f)));
    wait_sent();
    cycles(40);

    // same stamp entry and same stamp word, consecutive beats
    push(plan_of(beat_alone(key_a)));
    push(expect_lane(plan_of(beat_alone(key_c), -1, "same stamp slot, next key"), 0, -1, 1));
    push(expect_lane(plan_of(beat_alone(key_a), -1, "same stamp slot, back"), 0, -1, 1));
    wait_sent();
    cycles(40);
    push(plan_of(beat_alone(key_a)));
    push(expect_lane(plan_of(beat_alone(key_d), -1, "same stamp word, other slot"), 0, -1, -1));
    push(expect_lane(plan_of(beat_alone(key_a), -1, "other slot left alone"), 0, -1, 2));
    wait_sent();
    cycles(40);

    // the same keys mixed at the full rate
    for (int index = 0; index < 400; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        case (random_below(6))
          0:       lane_keys[lane] = key_a;
          1:       lane_keys[lane] = key_b;
          2:       lane_keys[lane] = key_c;
          3:       lane_keys[lane] = key_d;
          4:       lane_keys[lane] = key_f;
          default: lane_keys[lane] = random64();
        endcase
      end
      push(plan_of(fields_of(lane_keys[0], lane_keys[1], lane_keys[2], lane_keys[3])));
    end
    wait_sent();
    cycles(40);

    // decay across epochs of 128 cycles
    key_e = key_apart(chosen);
    for (int index = 0; index < 12; index++)
      push(plan_of(beat_all(key_e)));
    wait_sent();
    for (int gap = 0; gap < 4; gap++) begin
      cycles(128 * (gap + 1));
      push(plan_of(beat_alone(key_e)));
      push(plan_of(beat_alone(word_partner(key_e, gap, 1'b0))));
      wait_sent();
    end
    cycles(1100);
    push(plan_of(beat_alone(key_e)));
    wait_sent();
    check_statistics();

    // saturation with no decay, after a core reset
    reg_write(ADDR_EPOCH_SHIFT, 32'd16);
    core_reset(4);
    wait_core_run();
    reg_expect(ADDR_ACTIVE_SHIFT, 32'd16, "ACTIVE_EPOCH_SHIFT after a core reset");
    push(expect_lane(plan_of(beat_alone(key_a), -1, "first access after a core reset"), 0, 1, 65535));
    key_s = key_apart(chosen);
    for (int index = 0; index < 70; index++)
      push(plan_of(beat_all(key_s)));
    plan = plan_of(beat_all(key_s), -1, "saturated counter");
    for (int lane = 0; lane < 4; lane++)
      plan = expect_lane(plan, lane, 255, (lane == 0) ? -1 : 0);
    push(plan);
    push(plan_of(beat_alone(word_partner(key_s, 1, 1'b0))));
    push(plan_of(beat_pair(key_s, word_partner(key_s, 3, 1'b1))));
    wait_sent();
    check_statistics();
  endtask

  // --------------------------------------------------------------------------
  // Long gaps: epoch and stamp wraps, expiry and ages at the window edge
  // --------------------------------------------------------------------------
  planned_beat_t time_schedule [$];

  function automatic logic [63:0] key_apart_in_bank(ref logic [63:0] chosen [$], input int bank);
    logic [63:0] key;
    do
      key = keys.in_bank(bank);
    while (!keys.apart(key, chosen));
    chosen.push_back(key);
    return key;
  endfunction

  task automatic time_pair(ref logic [63:0] chosen [$], input longint first, input longint second,
                           input int age, input string name, input int bank = -1);
    logic [63:0] key;
    key = (bank < 0) ? key_apart(chosen) : key_apart_in_bank(chosen, bank);
    time_schedule.push_back(plan_of(beat_all(key), first));
    time_schedule.push_back(expect_lane(plan_of(beat_all(key), second, name), 0, -1, age));
  endtask

  task automatic time_burst(ref logic [63:0] chosen [$], input longint first, input longint second,
                            input int count, input string name);
    logic [63:0] key;
    key = key_apart(chosen);
    for (int index = 0; index < 10; index++)
      time_schedule.push_back(plan_of(beat_all(key), first));
    time_schedule.push_back(expect_lane(plan_of(beat_all(key), second, name), 0, count, -1));
  endtask

  // hand the scheduled beats to the driver in time order
  function automatic void push_schedule();
    while (time_schedule.size() > 0) begin
      int earliest;
      earliest = 0;
      foreach (time_schedule[index])
        if (time_schedule[index].not_before < time_schedule[earliest].not_before)
          earliest = index;
      push(time_schedule[earliest]);
      time_schedule.delete(earliest);
    end
  endfunction

  task automatic test_time();
    logic [63:0]   chosen [$];
    logic [63:0]   key_p;
    logic [63:0]   key_stall;
    int            stall_bank;
    cycle_limit = 90000;
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(8);
    cfg_rst_n = 1'b1;
    rst_n     = 1'b1;

    // first beat at T = 0
    key_p = key_apart(chosen);
    push(expect_lane(plan_of(beat_all(key_p), -1, "first access after power-on"), 0, 1, 65535));
    wait_core_run();
    ready_percent = 100;

    // ages
    time_pair(chosen, 100, 20100, 20000, "gap of 20000 cycles");
    time_pair(chosen, 200, 32967, 32767, "gap of 32767 cycles");
    time_pair(chosen, 1000, 33768, 65535, "gap of 32768 cycles");
    time_pair(chosen, 1100, 41100, 65535, "gap of 40000 cycles");
    time_pair(chosen, 1200, 66736, 65535, "gap of 65536 cycles");
    time_pair(chosen, 1300, 66837, 65535, "gap of 65537 cycles");
    time_pair(chosen, 65500, 65600, 100, "gap across the 16-bit stamp wrap");
    time_pair(chosen, 32760, 32780, 20, "gap across a stamp tick");
    stall_bank = (keys.bank_of(chosen[$]) + 1) % 4;
    time_pair(chosen, 32767, 32768, 1, "key in the cycle of a stamp tick", stall_bank);
    time_pair(chosen, 40000, 72767, 32767, "gap of 32767 cycles over a stamp tick");

    // sketch words over the 8-bit epoch and the epoch ticks
    time_burst(chosen, 256, 33024, 1, "pause of 256 epochs");
    time_burst(chosen, 400, 33664, 1, "pause of 260 epochs");
    time_burst(chosen, 32640, 32896, 11, "8-bit epoch wrap, two epochs");
    time_burst(chosen, 7700, 8320, 2, "five epochs over an epoch tick");
    time_burst(chosen, 8100, 8192, 21, "key in the cycle of an epoch tick");

    // The beat of the stamp tick at 32768 is the fourth of four beats into one
    // bank. The third waits for credits in the dispatcher's skid, so the tick's
    // beat waits behind it in the last hash stage and then in the skid with
    // nothing behind it. The tick must stay with it in both places, or the
    // pairs from 1200 and 1300 read live.
    time_schedule.push_back(plan_of(beat_all(key_apart_in_bank(chosen, stall_bank)), 32765));
    time_schedule.push_back(plan_of(beat_all(key_apart_in_bank(chosen, stall_bank)), 32766));

    // The dispatcher is kept stalled over the stamp tick at 65536, which the pair
    // from 1200 to 66736 needs to read as expired.
    key_stall = key_apart(chosen);
    for (int index = 0; index < 8; index++)
      time_schedule.push_back(plan_of(beat_all(key_stall), 65528));

    push_schedule();
    wait_sent(80000);
    wait_idle();
    check_statistics();

    // first access after a core reset
    core_reset(4);
    wait_core_run();
    push(expect_lane(plan_of(beat_all(key_p), -1, "first access after a core reset"), 0, 1, 65535));
    wait_idle();
  endtask

  // --------------------------------------------------------------------------
  // Counters near their wraps, from presets
  // --------------------------------------------------------------------------
  // C and the bank statistics counters have no load path, so test=wrap asks
  // the preset bench (hfe_preset_tb) to add amounts to them in the design and
  // adds the same amounts to its own view. The signoff bench cannot reach
  // inside the design and never runs this test.
  longint preset_cycles   = 0;
  longint preset_keys     = 0;
  longint preset_admitted = 0;
  int     preset_count    = 0;
  int     preset_applied  = 0;

  // C and every bank's KEYS and ADMITTED to the given values, while idle
  task automatic preset_counters(input longint time_value, input longint keys_value,
                                 input longint admitted_value);
    @(negedge clk);
    preset_cycles   = time_value - (core_time + 1);
    preset_keys     = keys_value - model.keys[0];
    preset_admitted = admitted_value - model.admitted[0];
    for (int bank = 1; bank < 4; bank++)
      check(model.keys[bank] == model.keys[0] && model.admitted[bank] == model.admitted[0],
            "the bank counters differ before the preset");
    for (int bank = 0; bank < 4; bank++) begin
      model.keys[bank]     += preset_keys;
      model.admitted[bank] += preset_admitted;
    end
    core_time += preset_cycles;
    preset_count++;
    cycles(1);
    if (preset_applied != preset_count)
      fail("no preset was applied: test=wrap runs only in the preset bench (hfe_preset_tb)");
  endtask

  task automatic test_wrap();
    localparam longint WRAP = 64'd1 << 24;
    logic [63:0] chosen [$];
    cycle_limit = 80000;
    power_on();
    ready_percent = 100;

    // epoch shift 16, so the 8-bit epoch wraps with C
    reg_write(ADDR_EPOCH_SHIFT, 32'd16);
    core_reset(4);
    wait_core_run();
    reg_expect(ADDR_ACTIVE_SHIFT, 32'd16, "ACTIVE_EPOCH_SHIFT after a core reset");

    // C 32,800 cycles before its wrap, KEYS 10 before its wrap, ADMITTED 8 below 2^30
    preset_counters(WRAP - 32800, (64'd1 << 32) - 10, (64'd1 << 30) - 8);

    // twelve keys in every bank, eleven of them admitted
    for (int bank = 0; bank < 4; bank++) begin
      logic [63:0] key;
      key = key_apart_in_bank(chosen, bank);
      for (int index = 0; index < 3; index++)
        time_schedule.push_back(plan_of(beat_all(key), WRAP - 32700 + 60 * bank));
    end

    // ages and epochs across the wrap
    time_pair(chosen, WRAP - 32758, WRAP + 32783, 65535, "gap of 65541 cycles over the wrap");
    time_pair(chosen, WRAP - 20000, WRAP + 12767, 32767, "gap of 32767 cycles over the wrap");
    time_pair(chosen, WRAP - 10, WRAP + 10, 20, "gap of 20 cycles over the wrap");
    time_pair(chosen, WRAP - 1, WRAP, 1, "key in the cycle of the wrap");
    time_burst(chosen, WRAP - 100, WRAP + 100, 21, "epoch 255 to 256 over the wrap");
    push_schedule();
    wait_sent(70000);
    check_statistics();
    for (int bank = 0; bank < 4; bank++)
      $display("bank %0d: KEYS %08h, ADMITTED %08h after the wrap", bank, 32'(model.keys[bank]),
               32'(model.admitted[bank]));
  endtask

  // --------------------------------------------------------------------------
  // Back-pressure, tag exhaustion and bank conflicts
  // --------------------------------------------------------------------------
  function automatic logic [255:0] rotated_beat(input int rotation);
    return fields_of(key_in_bank(rotation % 4), key_in_bank((rotation + 1) % 4),
                     key_in_bank((rotation + 2) % 4), key_in_bank((rotation + 3) % 4));
  endfunction

  // Banks 0 and 1 are put behind the others by beats of four keys each, and
  // runs of eleven beats then move every lane to the next bank. A bank that
  // is behind returns an earlier run's lane while the others return a later
  // run's, so one lane receives results from several banks in a cycle and
  // res_ready falls for a few cycles.
  function automatic void push_lane_bursts();
    for (int beat = 0; beat < 10; beat++)
      push(plan_of(rotated_beat(0)));
    for (int beat = 0; beat < 4; beat++)
      push(plan_of(keys.one_bank(0)));
    for (int beat = 0; beat < 3; beat++)
      push(plan_of(keys.one_bank(1)));
    for (int rotation = 0; rotation < 4; rotation++)
      for (int beat = 0; beat < 11; beat++)
        push(plan_of(rotated_beat(rotation)));
  endfunction

  task automatic test_backpressure();
    logic [31:0] data;
    cycle_limit = 80000;
    power_on();

    // output held low for 4,000 cycles across the epoch tick at 8192
    ready_percent    = 100;
    valid_percent    = 100;
    source_kind      = SOURCE_UNIFORM;
    source_remaining = 1000000;
    wait_core_time(5000);
    ready_percent = 0;
    cycles(1500);
    reg_read(ADDR_STATUS, data);
    check(data == 32'h2, $sformatf("STATUS reads %h with beats held at the output", data));
    wait_core_time(9200);
    check(in_flight_max >= 128, $sformatf("only %0d beats in flight with the output held",
                                          in_flight_max));
    ready_percent = 100;
    cycles(400);

    // random ready on both streams
    source_remaining = 3000;
    valid_percent    = 70;
    ready_percent    = 40;
    wait_sent();

    // all four keys of a beat in one bank
    source_kind      = SOURCE_ONE_BANK;
    one_bank_target  = 3;
    source_remaining = 400;
    valid_percent    = 100;
    ready_percent    = 100;
    wait_sent();
    one_bank_target  = -1;
    source_remaining = 1000;
    ready_percent    = 60;
    wait_sent();

    // one lane from several banks at once
    ready_percent = 100;
    wait_idle();
    push_lane_bursts();
    wait_idle();

    // hot keys under back-pressure
    for (int index = 0; index < 24; index++)
      field_pool.push_back(random64());
    source_kind      = SOURCE_POOL;
    pool_percent     = 70;
    source_remaining = 2000;
    valid_percent    = 90;
    ready_percent    = 30;
    wait_sent();
    ready_percent = 100;
    check_statistics();
    reg_read(ADDR_DISPATCH, data);
    check(data > 0, "DISPATCH_STALLS is 0 after streams into one bank");
  endtask

  // --------------------------------------------------------------------------
  // Registers, statistics and configuration changes
  // --------------------------------------------------------------------------
  task automatic spaced_beat(input logic [255:0] fields);
    push(plan_of(fields));
    wait_sent();
    cycles(40);
  endtask

  task automatic test_config();
    axil_request_t request;
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          lost;
    logic [63:0] key_x;
    logic [63:0] key_y;
    logic [15:0] seed;
    logic [15:0] value_x;
    logic [15:0] value_y;
    logic [15:0] unmapped [$];
    cycle_limit = 60000;
    power_on();
    ready_percent = 100;

    // reset values
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after reset");
    check_all_registers();
    reg_check(ADDR_BEATS_IN);
    reg_check(ADDR_BEATS_OUT);
    reg_check(ADDR_OUTPUT_STALLS);
    reg_expect(ADDR_DISPATCH, 32'd0, "DISPATCH_STALLS after reset");
    for (int bank = 0; bank < 4; bank++) begin
      reg_check(bank_address(bank, BANK_KEYS));
      reg_check(bank_address(bank, BANK_ADMITTED));
      reg_check(bank_address(bank, BANK_FORWARDS));
    end

    // unmapped addresses and partial strobes
    unmapped = '{16'h0050, 16'h00FC, 16'h0100, 16'h0FFC, 16'h1014, 16'h102C, 16'h1118,
                 16'h2300, 16'h3400, 16'h4FFC, 16'h5014, 16'h6000, 16'hF000};
    foreach (unmapped[index]) begin
      reg_check(unmapped[index]);
      reg_write(unmapped[index], 32'hFFFF_FFFF);
    end
    reg_write(feature_address(1, 2, BANK_THRESHOLD), 32'h0000_0077, 4'b0001);
    reg_write(ADDR_LANE_SALT, 32'h1234_5678, 4'b1110);
    reg_check(feature_address(1, 2, BANK_THRESHOLD));
    reg_check(ADDR_LANE_SALT);

    // read-only registers and bits above a register's width
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_ACTIVE_SHIFT, 32'd12);
    reg_write(ADDR_BEATS_IN, 32'd5);
    reg_write(bank_address(2, BANK_KEYS), 32'd5);
    reg_check(ADDR_ID);
    reg_check(ADDR_ACTIVE_SHIFT);
    reg_check(ADDR_BEATS_IN);
    reg_check(bank_address(2, BANK_KEYS));
    reg_write(ADDR_LANE_CTRL + 16'd8, 32'hFFFF_FFFF);
    reg_write(bank_address(3, 16'd8), 32'hFFFF_FFFF);
    reg_write(feature_address(0, 15, BANK_THRESHOLD), 32'hFFFF_FFFF);
    reg_write(feature_address(1, 7, BANK_SIZE), 32'hFFFF_FFFF);
    reg_write(feature_address(2, 9, BANK_BASE_HI), 32'hFFFF_FFFF);
    reg_write(feature_address(3, 1, BANK_SHARED_HI), 32'hFFFF_FFFF);
    reg_check(ADDR_LANE_CTRL + 16'd8);
    reg_check(bank_address(3, 16'd8));
    reg_check(feature_address(0, 15, BANK_THRESHOLD));
    reg_check(feature_address(1, 7, BANK_SIZE));
    reg_check(feature_address(2, 9, BANK_BASE_HI));
    reg_check(feature_address(3, 1, BANK_SHARED_HI));

    // epoch shift clamps and waits for a core reset
    reg_write(ADDR_EPOCH_SHIFT, 32'd3);
    reg_check(ADDR_EPOCH_SHIFT);
    reg_write(ADDR_EPOCH_SHIFT, 32'd20);
    reg_check(ADDR_EPOCH_SHIFT);
    reg_write(ADDR_EPOCH_SHIFT, 32'd12);
    reg_check(ADDR_EPOCH_SHIFT);
    reg_check(ADDR_ACTIVE_SHIFT);

    // address and data in either order, and a write ahead of a waiting read
    reg_write(feature_address(0, 4, BANK_SIZE), 32'h0000_ABCD, 4'hF, 1);
    reg_write(feature_address(1, 4, BANK_SIZE), 32'h0012_3456, 4'hF, 2);
    reg_write(feature_address(2, 4, BANK_SIZE), 32'h0065_4321, 4'hF, 0);
    reg_check(feature_address(0, 4, BANK_SIZE));
    reg_check(feature_address(1, 4, BANK_SIZE));
    reg_check(feature_address(2, 4, BANK_SIZE));
    axil_transfer(1'b1, ADDR_EPOCH_SHIFT, 32'd9, 4'hF, 0, 1'b1, ADDR_EPOCH_SHIFT, 1'b0,
                  write_response, data, read_response, lost);
    check(!lost && write_response == RESP_OKAY && read_response == RESP_OKAY,
          "write and read together did not both complete");
    check(data == 32'd9, $sformatf("a read waiting with a write returned %0d, not the written 9",
                                   data));
    model.apply_write(ADDR_EPOCH_SHIFT, 32'd9);
    axil_transfer(1'b1, feature_address(3, 5, BANK_THRESHOLD), 32'd42, 4'hF, 2, 1'b1,
                  feature_address(3, 5, BANK_THRESHOLD), 1'b0, write_response, data,
                  read_response, lost);
    check(data == 32'd42, $sformatf("a bank read waiting with a write returned %0d, not 42", data));
    model.apply_write(feature_address(3, 5, BANK_THRESHOLD), 32'd42);

    // responses held back by the master, top and bank registers
    request      = axil_request(AXIL_WRITE, ADDR_LANE_SALT + 16'd12, 32'h0BAD_F00D, 1'b0);
    request.hold = 4'd3;
    axil_post(request);
    request      = axil_request(AXIL_CHECK, ADDR_LANE_SALT + 16'd12, 32'd0, 1'b0);
    request.hold = 4'd2;
    axil_post(request);
    request      = axil_request(AXIL_WRITE, feature_address(1, 9, BANK_SIZE), 32'h0003_0303, 1'b0);
    request.hold = 4'd1;
    axil_post(request);
    request      = axil_request(AXIL_CHECK, feature_address(1, 9, BANK_SIZE), 32'd0, 1'b0);
    request.hold = 4'd4;
    axil_post(request);

    // broadcast writes, then one bank apart
    reg_write(BROADCAST + BANK_THRESHOLD + 16'(32 * 3), 32'd5);
    reg_write(BROADCAST + 16'd4, 32'h0000_BEEF);
    reg_write(feature_address(2, 3, BANK_THRESHOLD), 32'd6);
    for (int bank = 0; bank < 4; bank++) begin
      reg_check(feature_address(bank, 3, BANK_THRESHOLD));
      reg_check(bank_address(bank, 16'd4));
    end
    reg_check(BROADCAST + BANK_THRESHOLD + 16'(32 * 3));

    // random values everywhere, read back
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(ADDR_LANE_CTRL + 16'(4 * lane), 32'(random64()));
      reg_write(ADDR_LANE_SALT + 16'(8 * lane), 32'(random64()));
      reg_write(ADDR_LANE_SALT + 16'(8 * lane + 4), 32'(random64()));
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int r = 0; r < 5; r++)
        reg_write(bank_address(bank, 16'(4 * r)), 32'(random64()));
      for (int feature = 0; feature < 16; feature++)
        for (int register = 0; register < 6; register++)
          reg_write(feature_address(bank, feature, BANK_THRESHOLD + 16'(4 * register)),
                    32'(random64()));
    end
    check_all_registers();

    // traffic with that configuration, the old seeds and epoch shift still active
    for (int bank = 0; bank < 4; bank++)
      for (int feature = 0; feature < 16; feature++)
        reg_write(feature_address(bank, feature, BANK_THRESHOLD), 32'(random_below(4)));
    for (int index = 0; index < 24; index++)
      field_pool.push_back(random64());
    source_kind      = SOURCE_POOL;
    pool_percent     = 80;
    valid_percent    = 60;
    source_remaining = 1500;
    wait_sent();
    check_statistics();

    // new seeds and shift after a core reset, then statistics of spaced beats
    core_reset(4);
    wait_core_run();
    reg_check(ADDR_ACTIVE_SHIFT);
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(ADDR_LANE_CTRL + 16'(4 * lane), {20'd0, 4'(lane + 4), 8'(lane)});
      reg_write(ADDR_LANE_SALT + 16'(8 * lane), 32'd0);
      reg_write(ADDR_LANE_SALT + 16'(8 * lane + 4), 32'd0);
    end
    for (int index = 0; index < 40; index++) begin
      key_x = field_pool[random_below(8)];
      key_y = field_pool[random_below(8)];
      case (random_below(3))
        0:       spaced_beat(fields_of(key_x, key_x, key_y, key_x));
        1:       spaced_beat(beat_pair(key_x, key_x));
        default: spaced_beat(fields_of(key_x, key_y, random64(), key_x));
      endcase
    end
    check_statistics(1'b1, 1'b1);

    // threshold written while idle, next beat checked against it
    key_x = key_in_bank(0);
    reg_write(feature_address(0, 4, BANK_THRESHOLD), 32'd0);
    spaced_beat(beat_alone(key_x));
    reg_write(feature_address(0, 4, BANK_THRESHOLD), 32'd255);
    spaced_beat(beat_alone(key_x));
    reg_write(feature_address(0, 4, BANK_THRESHOLD), 32'd2);
    spaced_beat(beat_alone(key_x));
    spaced_beat(beat_alone(key_x));

    // row seeds: two keys that share every sketch counter under equal seeds
    seed    = 16'h5A5A;
    key_x   = key_in_bank(1);
    value_x = row_hash(key_hash(key_x), seed);
    do begin
      key_y   = key_in_bank(1);
      value_y = row_hash(key_hash(key_y), seed);
    end while (key_y == key_x || value_y[6:0] != value_x[6:0]
               || counter_index(value_y) != counter_index(value_x));
    for (int r = 0; r < 4; r++)
      reg_write(bank_address(1, 16'(4 * r)), {16'd0, seed});
    push(plan_of(beat_all(key_x)));
    push(expect_lane(plan_of(beat_alone(key_y), -1, "seed written, not yet active"), 0, 1, -1));
    wait_sent();
    cycles(40);
    core_reset(4);
    wait_core_run();
    push(plan_of(beat_all(key_x)));
    push(expect_lane(plan_of(beat_alone(key_y), -1, "seed active after a core reset"), 0, 5, -1));
    wait_sent();

    // statistics read while beats are counted
    field_pool.delete();
    source_kind      = SOURCE_UNIFORM;
    valid_percent    = 100;
    source_remaining = 3000;
    cycles(300);
    for (int index = 0; index < 6; index++) begin
      reg_read(ADDR_BEATS_IN, data);
      check(longint'(data) + 8 >= axil_beats_at_address && longint'(data) <= axil_beats_at_data,
            $sformatf("BEATS_IN read %0d while counting, outside %0d to %0d", data,
                      axil_beats_at_address, axil_beats_at_data));
      reg_read(ADDR_BEATS_OUT, data);
      check(longint'(data) + 8 >= axil_outs_at_address && longint'(data) <= axil_outs_at_data,
            $sformatf("BEATS_OUT read %0d while counting, outside %0d to %0d", data,
                      axil_outs_at_address, axil_outs_at_data));
      reg_read(ADDR_STATUS, value);
      check(value == 32'h2, $sformatf("STATUS reads %h during traffic", value));
    end
    wait_sent();
    check_statistics();
  endtask

  // --------------------------------------------------------------------------
  // Resets alone, together, in mid-traffic and across transfers
  // --------------------------------------------------------------------------
  task automatic configure_random(input bit lanes);
    for (int bank = 0; bank < 4; bank++) begin
      for (int r = 0; r < 5; r++)
        reg_write(bank_address(bank, 16'(4 * r)), 32'(random64()));
      for (int feature = 0; feature < 8; feature++) begin
        reg_write(feature_address(bank, feature, BANK_THRESHOLD), 32'(random_below(3)));
        reg_write(feature_address(bank, feature, BANK_SIZE), 32'(random64()));
        reg_write(feature_address(bank, feature, BANK_BASE_LO), 32'(random64()));
        reg_write(feature_address(bank, feature, BANK_SHARED_LO), 32'(random64()));
      end
    end
    if (lanes) begin
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(ADDR_LANE_CTRL + 16'(4 * lane), {20'd0, 4'(random_below(8)), 3'd0,
                                                   1'(random_below(2)), 4'(random64())});
        reg_write(ADDR_LANE_SALT + 16'(8 * lane), 32'(random64()));
        reg_write(ADDR_LANE_SALT + 16'(8 * lane + 4), 32'(random64()));
      end
    end
  endtask

  task automatic start_traffic(input longint beats, input int valid, input int ready);
    if (field_pool.size() == 0)
      for (int index = 0; index < 32; index++)
        field_pool.push_back(random64());
    source_kind      = SOURCE_POOL;
    pool_percent     = 60;
    valid_percent    = valid;
    ready_percent    = ready;
    source_remaining = beats;
  endtask

  task automatic stop_traffic();
    source_remaining = 0;
    wait_idle();
  endtask

  task automatic plain_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      reg_write(ADDR_LANE_CTRL + 16'(4 * lane), {20'd0, 4'(lane), 8'(lane)});
      reg_write(ADDR_LANE_SALT + 16'(8 * lane), 32'd0);
      reg_write(ADDR_LANE_SALT + 16'(8 * lane + 4), 32'd0);
    end
  endtask

  // kind: 0 rst_n, 1 cfg_rst_n, 2 both; the reset goes low offset cycles into an access
  task automatic reset_during_access(input int kind, input int offset, input bit do_write);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    bit          lost;
    bit          aligned;
    address = feature_address(offset % 4, offset % 16, BANK_SIZE);
    value   = 32'(random64()) & 32'h00FF_FFFF;
    wait_idle();
    fork
      begin
        axil_transfer(do_write, address, value, 4'hF, 0, !do_write, address, 1'b0,
                      write_response, data, read_response, lost);
      end
      begin
        axil_edge(aligned);
        repeat (offset) @(negedge clk);
        case (kind)
          0:       core_reset(4);
          1:       config_reset(4);
          default: both_reset(4);
        endcase
      end
    join
    if (kind == 0) begin
      check(!lost && (do_write ? write_response : read_response) == RESP_OKAY,
            $sformatf("access %0d cycles before a core reset did not complete", offset));
      if (do_write)
        model.apply_write(address, value);
      else
        check(data == {8'd0, model.registers.size[offset % 4][offset % 16]},
              $sformatf("read across a core reset at offset %0d returned %h", offset, data));
    end
    wait_core_run();
    cycles(12);
    axil_drop();
    reg_check(address);
    push(plan_of(beat_all(random64())));
    wait_idle();
  endtask

  // both resets for 20 cycles while a response waits on a low ready; cfg_rst_n follows rst_n
  // by config_delay cycles
  task automatic reset_with_response_waiting(input bit do_write, input int config_delay);
    axil_request_t request;
    logic [15:0]   address;
    string         valid_name;
    bit            waiting;
    int            waited;
    int            checked;
    int            high;
    address          = do_write ? ADDR_LANE_SALT : ADDR_ID;
    valid_name       = do_write ? "s_axil_bvalid" : "s_axil_rvalid";
    request          = axil_request(AXIL_RAW, address, 32'(random64()), 1'b0);
    request.do_write = do_write;
    request.do_read  = !do_write;
    request.hold     = 4'd15;
    checked          = 0;
    high             = 0;
    wait_idle();

    fork
      axil_post(request);
      begin
        // response seen by the master at a transfer edge, request transfers done
        waited  = 0;
        waiting = 1'b0;
        while (!waiting && waited < 100) begin
          @(negedge clk);
          waited++;
          waiting = smp_aclken && (do_write ? axil_write_waiting && smp_bvalid
                                            : axil_read_waiting && smp_rvalid);
        end
        check(waiting, $sformatf("%s did not rise for the access to %h", valid_name, address));

        // resets from cycle 0, response valid checked from 7 cycles after cfg_rst_n falls
        rst_n = 1'b0;
        if (config_delay == 0)
          cfg_rst_n = 1'b0;
        for (int low = 1; low <= 20; low++) begin
          @(negedge clk);
          if (low == config_delay)
            cfg_rst_n = 1'b0;
          if (waiting && low - 1 >= config_delay + 7) begin
            checked++;
            if (do_write ? smp_bvalid : smp_rvalid)
              high++;
          end
        end
        rst_n     = 1'b1;
        cfg_rst_n = 1'b1;
      end
    join

    $display("rst_n low 20 cycles, cfg_rst_n low %0d, %s waiting: %0d cycles checked, %0d high",
             20 - config_delay, valid_name, checked, high);
    check(high == 0, $sformatf("%s high in %0d of %0d cycles of a reset of both domains",
                               valid_name, high, checked));

    // access dropped by the reset, block back from power-on
    wait_core_run();
    cycles(12);
    reg_check(ADDR_ID);
    reg_check(ADDR_LANE_SALT);
    push(plan_of(beat_all(random64())));
    wait_idle();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    cycle_limit = 80000;
    power_on(4);
    ready_percent = 100;

    // response valids low in a reset of both domains, pins together and 2 cycles apart
    reset_with_response_waiting(1'b1, 0);
    reset_with_response_waiting(1'b0, 0);
    reset_with_response_waiting(1'b1, 2);
    reset_with_response_waiting(1'b0, 2);

    // non-default configuration, kept by a core reset
    configure_random(1'b1);
    reg_write(ADDR_EPOCH_SHIFT, 32'd8);
    core_reset(4);
    wait_core_run();
    reg_check(ADDR_ACTIVE_SHIFT);
    check_all_registers();

    // core reset alone in mid-traffic, at the minimum and longer, beats offered throughout
    start_traffic(1000000, 90, 80);
    cycles(1500);
    core_reset(4);
    cycles(800);
    core_reset(25);
    cycles(800);
    stop_traffic();
    check_statistics();

    // long core reset with register accesses inside it
    @(negedge clk);
    rst_n = 1'b0;
    cycles(20);
    reg_read(ADDR_STATUS, data);
    check(data[1] == 1'b0, $sformatf("STATUS reads %h during a core reset", data));
    reg_check(feature_address(2, 6, BANK_BASE_LO));
    reg_write(feature_address(3, 6, BANK_BASE_LO), 32'h1357_9BDF);
    reg_check(feature_address(3, 6, BANK_BASE_LO));
    cycles(20);
    rst_n = 1'b1;
    wait_core_run();
    push(plan_of(beat_all(random64())));
    wait_idle();

    // configuration reset alone in mid-traffic, lanes plain so keys stay put
    plain_lanes();
    start_traffic(1000000, 90, 80);
    cycles(1000);
    config_reset(4);
    reg_check(feature_address(0, 0, BANK_THRESHOLD), 1'b1);
    cycles(600);
    stop_traffic();
    configure_random(1'b0);
    start_traffic(1000000, 90, 80);
    cycles(300);
    config_reset(20);
    reg_check(ADDR_LANE_CTRL, 1'b1);
    cycles(600);
    stop_traffic();
    reg_check(ADDR_ACTIVE_SHIFT);
    check_all_registers();
    check_statistics();

    // both together in mid-traffic at the minimum length
    configure_random(1'b0);
    reg_write(ADDR_EPOCH_SHIFT, 32'd10);
    start_traffic(1000000, 90, 80);
    cycles(700);
    both_reset(4);
    reg_check(ADDR_ID, 1'b1);
    cycles(700);
    stop_traffic();
    reg_check(ADDR_ACTIVE_SHIFT);
    check_all_registers();
    check_statistics();

    // a reset in each cycle of an access that crosses between the clocks
    configure_random(1'b0);
    for (int offset = 0; offset < 14; offset++) begin
      reset_during_access(0, offset, 1'b0);
      reset_during_access(0, offset, 1'b1);
      reset_during_access(1, offset, offset % 2 == 1);
      reset_during_access(2, offset, offset % 2 == 0);
      if (offset % 4 == 3)
        configure_random(1'b0);
    end
    check_all_registers();
    check_statistics();
  endtask

  // --------------------------------------------------------------------------
  // Power-on from a random state, release orders
  // --------------------------------------------------------------------------
  task automatic scramble(input int count, input bit everything);
    scramble_inputs = 1'b1;
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      if (!everything)
        continue;
      s_axil_awvalid = random64() % 2 == 0;
      s_axil_wvalid  = random64() % 2 == 0;
      s_axil_arvalid = random64() % 2 == 0;
      s_axil_bready  = random64() % 2 == 0;
      s_axil_rready  = random64() % 2 == 0;
      s_axil_awaddr  = 16'(random64());
      s_axil_araddr  = 16'(random64());
      s_axil_wdata   = 32'(random64());
      s_axil_wstrb   = 4'(random64());
      tck            = random64() % 2 == 0;
      tms            = random64() % 2 == 0;
      tdi            = random64() % 2 == 0;
    end
    axil_drop();
    tck             = 1'b0;
    tms             = 1'b1;
    scramble_inputs = 1'b0;
  endtask

  task automatic test_power_on();
    cycle_limit = 40000;

    // random state and inputs, then both resets at their minimum
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    scramble(60, 1'b1);
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(4);
    push(expect_lane(plan_of(beat_all(random64()), -1, "beat in the first cycle after power-on"),
                     0, 1, 65535));
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    reg_write(ADDR_EPOCH_SHIFT, 32'd11, 4'hF, 0, 1'b1);
    wait_core_run();
    ready_percent = 100;
    reg_check(ADDR_ACTIVE_SHIFT);
    check_all_registers();
    check_statistics();

    // traffic, then a core reset alone from there
    configure_random(1'b1);
    start_traffic(1000000, 80, 70);
    cycles(900);
    core_reset(4);
    push(plan_of(beat_all(random64())));
    cycles(600);
    stop_traffic();
    check_statistics();

    // configuration reset released 0 to 3 cycles ahead of the core reset
    for (int lead = 0; lead < 4; lead++) begin
      reg_write(ADDR_EPOCH_SHIFT, 32'd13);
      reg_write(ADDR_LANE_CTRL + 16'd4, 32'(random64()));
      reg_write(feature_address(lead, 1, BANK_THRESHOLD), 32'd0);
      reg_write(feature_address(lead, 1, BANK_BASE_LO), 32'(random64()));
      reg_write(bank_address(lead, 16'd0), 32'(random64()));
      start_traffic(1000000, 80, 70);
      cycles(500 + 37 * lead);
      @(negedge clk);
      rst_n     = 1'b0;
      cfg_rst_n = 1'b0;
      cycles(6);
      cfg_rst_n = 1'b1;
      fork
        reg_check(ADDR_ID, 1'b1);
        begin
          cycles(lead);
          rst_n = 1'b1;
        end
      join
      wait_core_run();
      cycles(400);
      stop_traffic();
      reg_check(ADDR_ACTIVE_SHIFT);
      reg_check(ADDR_EPOCH_SHIFT);
      reg_check(ADDR_LANE_CTRL + 16'd4);
      reg_check(feature_address(lead, 1, BANK_THRESHOLD));
      reg_check(feature_address(lead, 1, BANK_BASE_LO));
      reg_check(bank_address(lead, 16'd0));
      check_statistics();
    end

    // random inputs again in mid-traffic, then both resets
    start_traffic(1000000, 80, 70);
    cycles(300);
    scramble(40, 1'b0);
    @(negedge clk);
    rst_n     = 1'b0;
    cfg_rst_n = 1'b0;
    cycles(4);
    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    source_remaining = 0;
    wait_core_run();
    start_traffic(600, 100, 100);
    stop_traffic();
    check_all_registers();
    check_statistics();
  endtask

  // --------------------------------------------------------------------------
  // Test access port and memory BIST
  // --------------------------------------------------------------------------
  localparam logic [23:0] FAULT_PATTERN = 24'hC3_5A69;

  // macro of each MBIST_STATUS fail bit, as the macro model names it
  function automatic string macro_name(input int index);
    int bank;
    int part;
    if (index >= 20)
      return $sformatf("reorder_sram%0d", index - 20);
    bank = index / 5;
    part = index % 5;
    if (part == 4)
      return $sformatf("u_bank%0d.stamp_sram", bank);
    return $sformatf("u_bank%0d.row%0d_sram", bank, part);
  endfunction

  function automatic void set_faults(input logic [23:0] macros, input int address,
                                    input int bit_index, input bit value);
    hfe_sram_fault_pkg::stuck_macros.delete();
    for (int index = 0; index < 24; index++)
      if (macros[index])
        hfe_sram_fault_pkg::stuck_macros[macro_name(index)] = 1'b1;
    hfe_sram_fault_pkg::stuck_addr  = address;
    hfe_sram_fault_pkg::stuck_bit   = bit_index;
    hfe_sram_fault_pkg::stuck_value = value;
  endfunction

  task automatic test_mbist();
    logic [63:0] data_out;
    logic [3:0]  captured;
    logic [25:0] status;
    logic [31:0]  data;
    logic [127:0] tap_out;
    cycle_limit = 60000;
    power_on();
    ready_percent = 100;

    // IDCODE after the core reset, and after a reset of the TAP
    tap_sequence(1, 128'd0, 128'd0, tap_out);
    tap_data(32, 64'd0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after core reset reads %h", data_out[31:0]));
    tap_reset();
    tap_data(32, 64'hFFFF_FFFF, data_out);
    check(data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE reads %h", data_out[31:0]));

    // BYPASS and an unused code
    tap_load(IR_BYPASS);
    tap_data(12, 64'hA5C, data_out);
    check(data_out[11:0] == 12'h4B8, $sformatf("BYPASS shifted %h for A5C", data_out[11:0]));
    tap_instruction(4'b0011, captured);
    tap_data(12, 64'h3C9, data_out);
    check(data_out[11:0] == 12'h792, $sformatf("unused code shifted %h for 3C9", data_out[11:0]));
    tap_load(IR_IDCODE);
    tap_data(32, 64'd0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE reloaded reads %h", data_out[31:0]));

    // BYPASS loaded by a scan with two pauses in Shift-IR
    tap_sequence(16, 128'b0110_1001_0010_0011, 128'b0000_1100_0011_0000, tap_out);
    check({tap_out[11:10], tap_out[5:4]} == 4'b0001,
          $sformatf("Capture-IR shifted out %b around pauses", {tap_out[11:10], tap_out[5:4]}));
    tap_data(12, 64'hA5C, data_out);
    check(data_out[11:0] == 12'h4B8, $sformatf("BYPASS after paused scan shifted %h", data_out[11:0]));

    // Capture-IR straight to Exit1-IR updates the captured IDCODE
    tap_sequence(6, 128'b01_1011, 128'd0, tap_out);

    // IDCODE shifted out in two halves around Pause-DR
    tap_sequence(43, 128'h0_0000_0340_0024_0001, 128'd0, tap_out);
    check({tap_out[38:23], tap_out[18:3]} == IDCODE_VALUE,
          $sformatf("IDCODE around a pause reads %h", {tap_out[38:23], tap_out[18:3]}));

    // status before any run
    bist_status(status);
    check(status == 26'd0, $sformatf("MBIST_STATUS before a run reads %h", status));

    // a run during traffic, new seeds and shift loaded at its end
    reg_write(ADDR_EPOCH_SHIFT, 32'd9);
    reg_write(bank_address(1, 16'd0), 32'h0000_7E57);
    reg_write(bank_address(2, 16'd16), 32'h0000_0F0F);
    for (int index = 0; index < 16; index++)
      field_pool.push_back(random64());
    start_traffic(1000000, 100, 100);
    cycles(600);
    bist_start();
    cycles(20);
    reg_read(ADDR_STATUS, data);
    check(data[1] == 1'b0, $sformatf("STATUS reads %h during a BIST run", data));
    reg_check(feature_address(1, 1, BANK_SIZE));
    bist_status(status);
    check(status[1:0] == 2'b10, $sformatf("MBIST_STATUS during a run reads %h", status));
    bist_finish(status);
    check(status == 26'd1, $sformatf("MBIST_STATUS after a clean run reads %h", status));
    cycles(500);
    stop_traffic();
    reg_check(ADDR_ACTIVE_SHIFT);
    check_statistics();

    // a stuck bit in row 1 of bank 2 must show in fail bit 11 (status bit 13)
    set_faults(24'(1 << 11), 77, 33, 1'b1);
    bist_start();
    bist_finish(status);
    check(status == 26'(1 | (1 << 13)),
          $sformatf("MBIST_STATUS with a stuck bit in bank 2 row 1 reads %h", status));

    // one in the stamp table of bank 3 (fail bit 19, status bit 21)
    set_faults(24'(1 << 19), 5, 60, 1'b0);
    bist_start();
    bist_finish(status);
    check(status == 26'(1 | (1 << 21)),
          $sformatf("MBIST_STATUS with a stuck bit in bank 3 stamp table reads %h", status));

    // every fail bit, in two complementary sets of macros
    set_faults(FAULT_PATTERN, 100, 7, 1'b0);
    bist_start();
    bist_finish(status);
    check(status == {FAULT_PATTERN, 2'b01},
          $sformatf("MBIST_STATUS with faults in %h reads %h", FAULT_PATTERN, status));
    set_faults(~FAULT_PATTERN, 3, 50, 1'b1);
    bist_start();
    bist_finish(status);
    check(status == {~FAULT_PATTERN, 2'b01},
          $sformatf("MBIST_STATUS with faults in %h reads %h", ~FAULT_PATTERN, status));
    set_faults(24'd0, 0, 0, 1'b0);
    bist_start();
    bist_finish(status);
    check(status == 26'd1, $sformatf("MBIST_STATUS after the fault is gone reads %h", status));
    start_traffic(800, 100, 100);
    stop_traffic();

    // a core reset in mid-run leaves the status not done
    bist_start();
    cycles(250);
    core_reset(4);
    wait_core_run();
    tap_reset();
    bist_status(status);
    check(status == 26'd0, $sformatf("MBIST_STATUS after a core reset in mid-run reads %h", status));
    start_traffic(800, 100, 100);
    stop_traffic();
    check_statistics();
    tap_rest();
  endtask

  // --------------------------------------------------------------------------
  // Random mix of configuration, traffic and core resets
  // --------------------------------------------------------------------------
  task automatic test_random();
    cycle_limit = 120000;
    power_on();
    for (int segment = 0; segment < 8; segment++) begin
      wait_idle();
      if (random_below(3) == 0) begin
        reg_write(ADDR_EPOCH_SHIFT, 32'(7 + random_below(4)));
        core_reset(4 + random_below(8));
        wait_core_run();
      end
      configure_random(1'b1);
      field_pool.delete();
      for (int index = 0; index < 8 + random_below(40); index++)
        field_pool.push_back(random64());
      start_traffic(1200, 30 + random_below(71), 30 + random_below(71));
      pool_percent = random_below(101);
      if (random_below(3) == 0) begin
        cycles(200 + random_below(1000));
        core_reset(4 + random_below(12));
      end
      wait_sent();
    end
    check_statistics();
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic finish_run();
    $display("test %s: %0d beats in, %0d beats out, %0d cycles, %0d core restarts",
             test_name, accepted_total, output_total, cycle, core_restarts);
    if (report.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", report.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed_value));
    rng             = new(64'h243F_6A88_85A3_08D3 ^ (64'(seed_value) * 64'h9E37_79B9_7F4A_7C15));
    report          = new();
    model           = new();
    keys            = new(model, rng);
    previous_config = new();
    default_config  = new();
    $display("test %s seed %0d", test_name, seed_value);
    case (test_name)
      "workload", "peak", "hazards", "time", "backpressure", "config", "resets", "power_on",
      "mbist", "random", "wrap": ;
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // Each test is a process of its own, which keeps the compiled processes small.
  initial begin
    #0.001;
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "peak") begin
      test_peak();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "hazards") begin
      test_hazards();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "time") begin
      test_time();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "power_on") begin
      test_power_on();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "mbist") begin
      test_mbist();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    #0.001;
    if (test_name == "wrap") begin
      test_wrap();
      finish_run();
    end
  end

endmodule
