// ============================================================================
// hfe_top.sv : Harlanbrook-HFE top level with four bank partitions
// ============================================================================

module hfe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic [255:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         s_axil_aclken,
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // Must equal the REQ_QUEUE_DEPTH default of hfe_bank, whose parameter is
  // never overridden. It sets the starting credits of every bank.
  localparam int REQ_QUEUE_DEPTH = 11;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       cfg_clk;
  logic       divided_clk;
  logic       cfg_phase;
  logic       divider_hold;
  logic       cfg_reset_request;
  logic       cfg_reset_n;
  logic       cfg_domain_reset;
  logic       register_port_reset_n;
  logic       core_hold;
  logic       core_reset_n;
  logic       test_reset_n;
  logic [3:0] bank_rst_n;
  logic [3:0] bank_cfg_rst_n;
  logic [3:0] bank_bist_run;
  logic       bist_running;

  hfe_reset_gen u_reset_gen (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_rst_n             (cfg_rst_n),
    .cfg_phase             (cfg_phase),
    .bist_running          (bist_running),
    .bist_run              (bist_running),
    .divider_hold          (divider_hold),
    .cfg_reset_request     (cfg_reset_request),
    .cfg_reset_n           (cfg_reset_n),
    .cfg_domain_reset      (cfg_domain_reset),
    .register_port_reset_n (register_port_reset_n),
    .core_hold             (core_hold),
    .core_reset_n          (core_reset_n),
    .test_reset_n          (test_reset_n),
    .bank_rst_n            (bank_rst_n),
    .bank_cfg_rst_n        (bank_cfg_rst_n),
    .bank_bist_run         (bank_bist_run)
  );

  hfe_clock_divider u_clock_divider (
    .clk               (clk),
    .hold              (divider_hold),
    .cfg_reset_request (cfg_reset_request),
    .divided_clk       (divided_clk),
    .cfg_phase         (cfg_phase),
    .aclken            (s_axil_aclken)
  );

  hfe_clock_mux u_cfg_clock_mux (
    .clk         (clk),
    .divided_clk (divided_clk),
    .test_mode   (test_mode),
    .mux_clk     (cfg_clk)
  );

  // ==========================================================================
  // Configuration: AXI4-Lite slave, register file, register port bridge
  // ==========================================================================

  logic         file_write;
  logic [5:0]   file_index;
  logic [31:0]  file_wdata;
  logic [31:0]  file_rdata;
  logic [4:0]   epoch_shift_register;
  logic [7:0]   lane_first;
  logic [7:0]   lane_second;
  logic [3:0]   lane_pair;
  logic [15:0]  lane_feature;
  logic [255:0] lane_salt;
  logic         request_toggle;
  logic         request_write;
  logic         request_local;
  logic [3:0]   request_banks;
  logic [7:0]   request_address;
  logic [31:0]  request_wdata;
  logic         response_toggle;
  logic [31:0]  response_rdata;
  logic [5:0]   local_index;
  logic [31:0]  local_rdata;
  logic [3:0]   reg_valid;
  logic [127:0] reg_rdata;

  hfe_axil_slave u_axil_slave (
    .clk              (clk),
    .cfg_phase        (cfg_phase),
    .scan_en          (scan_en),
    .cfg_clk          (cfg_clk),
    .cfg_reset_n      (cfg_reset_n),
    .cfg_domain_reset (cfg_domain_reset),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .file_write       (file_write),
    .file_index       (file_index),
    .file_wdata       (file_wdata),
    .file_rdata       (file_rdata),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_local    (request_local),
    .request_banks    (request_banks),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .response_toggle  (response_toggle),
    .response_rdata   (response_rdata)
  );

  hfe_register_file u_register_file (
    .cfg_clk      (cfg_clk),
    .cfg_reset_n  (cfg_reset_n),
    .scan_en      (scan_en),
    .write_enable (file_write),
    .write_index  (file_index),
    .write_data   (file_wdata),
    .read_index   (file_index),
    .read_data    (file_rdata),
    .epoch_shift  (epoch_shift_register),
    .lane_first   (lane_first),
    .lane_second  (lane_second),
    .lane_pair    (lane_pair),
    .lane_feature (lane_feature),
    .lane_salt    (lane_salt)
  );

  hfe_reg_bridge u_reg_bridge (
    .clk                   (clk),
    .register_port_reset_n (register_port_reset_n),
    .scan_en               (scan_en),
    .cfg_phase             (cfg_phase),
    .request_toggle        (request_toggle),
    .request_local         (request_local),
    .request_banks         (request_banks),
    .request_address       (request_address),
    .response_toggle       (response_toggle),
    .response_rdata        (response_rdata),
    .local_index           (local_index),
    .local_rdata           (local_rdata),
    .reg_valid             (reg_valid),
    .reg_rdata             (reg_rdata)
  );

  // AXI4-Lite outputs
  // The constraints give the paths from cfg_clk to these ports two core
  // cycles, because the master samples them only at an edge that ends a
  // cycle with s_axil_aclken high. That holds when they never change at the
  // edge that starts such a cycle. These flops load only the assertion and
  // are removed in synthesis.
  logic        response_checking = 1'b0;
  logic [40:0] previous_responses;

  always_ff @(posedge clk) begin
    if (!register_port_reset_n)
      response_checking <= 1'b1;
    previous_responses <= {s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
                           s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid};
    if (response_checking && s_axil_aclken)
      assert ({s_axil_awready, s_axil_wready, s_axil_bresp, s_axil_bvalid,
               s_axil_arready, s_axil_rdata, s_axil_rresp, s_axil_rvalid} == previous_responses);
  end

  // register port fields
  // The banks load request_write, request_address and request_wdata into
  // their access registers in every cycle and act on them in the cycle after
  // reg_valid. The constraints give the paths from the request registers to
  // the banks' pins two core cycles, which holds when the fields did not
  // change at the edge that set reg_valid: the bank's access registers then
  // load a value that was launched two edges before. These flops load only
  // the assertion and are removed in synthesis.
  logic        field_checking = 1'b0;
  logic [40:0] previous_fields;

  always_ff @(posedge clk) begin
    if (!register_port_reset_n)
      field_checking <= 1'b1;
    previous_fields <= {request_write, request_address, request_wdata};
    if (field_checking && register_port_reset_n && (reg_valid != 4'b0000))
      assert ({request_write, request_address, request_wdata} == previous_fields);
  end

  // ==========================================================================
  // Input, cross builder and hash
  // ==========================================================================

  logic [23:0]  cycle_count;
  logic         epoch_tick;
  logic         stamp_tick;
  logic [4:0]   active_epoch_shift;
  logic         advance;
  logic         beat_accepted;
  logic         slice_beat;
  logic [255:0] slice_fields;
  logic [23:0]  slice_time;
  logic [3:0]   slice_ticks;
  logic         cross_beat;
  logic [255:0] cross_keys;
  logic [15:0]  cross_features;
  logic [23:0]  cross_time;
  logic [3:0]   cross_ticks;
  logic         hash_beat;
  logic [255:0] hash_values;
  logic [15:0]  hash_features;
  logic [23:0]  hash_time;
  logic [3:0]   hash_ticks;

  hfe_tick_generator u_tick_generator (
    .clk                  (clk),
    .core_reset_n         (core_reset_n),
    .core_hold            (core_hold),
    .cfg_domain_reset     (cfg_domain_reset),
    .epoch_shift_register (epoch_shift_register),
    .input_ready          (s_axis_tready),
    .cycle_count          (cycle_count),
    .epoch_tick           (epoch_tick),
    .stamp_tick           (stamp_tick),
    .active_epoch_shift   (active_epoch_shift)
  );

  // epoch shift to the banks
  // active_epoch_shift loads only while core_hold is high, and a bank's flush
  // (its registered rst_n and bist_run) follows core_hold one edge later. A
  // bank's row hash loads the epoch at every edge and uses it only outside a
  // flush, so it loads a value launched two edges before at the least. The
  // constraints give the paths to the banks' epoch_shift pins two core
  // cycles; the assertion checks that the value did not change at the edge
  // before the end of any cycle in which a bank is out of flush. These flops
  // load only the assertion and are removed in synthesis.
  logic       epoch_checking = 1'b0;
  logic [4:0] previous_epoch_shift;

  always_ff @(posedge clk) begin
    if (core_hold)
      epoch_checking <= 1'b1;
    previous_epoch_shift <= active_epoch_shift;
    if (epoch_checking && ((bank_rst_n & ~bank_bist_run) != 4'b0000))
      assert (active_epoch_shift == previous_epoch_shift);
  end

  hfe_input_slice u_input_slice (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .cycle_count   (cycle_count),
    .epoch_tick    (epoch_tick),
    .stamp_tick    (stamp_tick),
    .advance       (advance),
    .accepted      (beat_accepted),
    .slice_beat    (slice_beat),
    .slice_fields  (slice_fields),
    .slice_time    (slice_time),
    .slice_ticks   (slice_ticks)
  );

  hfe_cross_builder u_cross_builder (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .slice_beat     (slice_beat),
    .slice_fields   (slice_fields),
    .slice_time     (slice_time),
    .slice_ticks    (slice_ticks),
    .lane_first     (lane_first),
    .lane_second    (lane_second),
    .lane_pair      (lane_pair),
    .lane_feature   (lane_feature),
    .lane_salt      (lane_salt),
    .cross_beat     (cross_beat),
    .cross_keys     (cross_keys),
    .cross_features (cross_features),
    .cross_time     (cross_time),
    .cross_ticks    (cross_ticks)
  );

  hfe_hash u_hash (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .cross_beat     (cross_beat),
    .cross_keys     (cross_keys),
    .cross_features (cross_features),
    .cross_time     (cross_time),
    .cross_ticks    (cross_ticks),
    .hash_beat      (hash_beat),
    .hash_values    (hash_values),
    .hash_features  (hash_features),
    .hash_time      (hash_time),
    .hash_ticks     (hash_ticks)
  );

  // ==========================================================================
  // Dispatcher and banks
  // ==========================================================================

  logic          dispatch_stall;
  logic          reorder_read;
  logic [6:0]    reorder_tag;
  logic [15:0]   req_valid;
  logic [1023:0] req_hash;
  logic [63:0]   req_feature;
  logic [95:0]   req_time;
  logic [27:0]   req_tag;
  logic [15:0]   req_ticks;
  logic [3:0]    req_dequeue;
  logic [3:0]    res_valid;
  logic [255:0]  res_data;
  logic [27:0]   res_tag;
  logic [7:0]    res_lane;
  logic          res_ready;
  logic [3:0]    bank_bist_done;
  logic [19:0]   bank_bist_fail;

  hfe_dispatcher #(
    .CREDITS (REQ_QUEUE_DEPTH)
  ) u_dispatcher (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .hash_beat      (hash_beat),
    .hash_values    (hash_values),
    .hash_features  (hash_features),
    .hash_time      (hash_time),
    .hash_ticks     (hash_ticks),
    .req_dequeue    (req_dequeue),
    .tag_free       (reorder_read),
    .advance        (advance),
    .dispatch_stall (dispatch_stall),
    .req_valid      (req_valid),
    .req_hash       (req_hash),
    .req_feature    (req_feature),
    .req_time       (req_time),
    .req_tag        (req_tag),
    .req_ticks      (req_ticks)
  );

  // The banks answer a register access exactly two cycles after reg_valid.
  // The bridge times that itself, so reg_rvalid is left open. Scan ports
  // are joined when the chains are stitched.
  /* verilator lint_off PINCONNECTEMPTY */
  hfe_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .cfg_rst_n   (bank_cfg_rst_n[0]),
    .epoch_shift (active_epoch_shift),
    .req_valid   (req_valid[3:0]),
    .req_hash    (req_hash[255:0]),
    .req_tag     (req_tag[6:0]),
    .req_feature (req_feature[15:0]),
    .req_time    (req_time[23:0]),
    .req_ticks   (req_ticks[3:0]),
    .req_dequeue (req_dequeue[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[63:0]),
    .res_tag     (res_tag[6:0]),
    .res_lane    (res_lane[1:0]),
    .res_ready   (res_ready),
    .reg_valid   (reg_valid[0]),
    .reg_write   (request_write),
    .reg_addr    (request_address),
    .reg_wdata   (request_wdata),
    .reg_rvalid  (),
    .reg_rdata   (reg_rdata[31:0]),
    .bist_run    (bank_bist_run[0]),
    .bist_done   (bank_bist_done[0]),
    .bist_fail   (bank_bist_fail[4:0]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  hfe_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .cfg_rst_n   (bank_cfg_rst_n[1]),
    .epoch_shift (active_epoch_shift),
    .req_valid   (req_valid[7:4]),
    .req_hash    (req_hash[511:256]),
    .req_tag     (req_tag[13:7]),
    .req_feature (req_feature[31:16]),
    .req_time    (req_time[47:24]),
    .req_ticks   (req_ticks[7:4]),
    .req_dequeue (req_dequeue[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[127:64]),
    .res_tag     (res_tag[13:7]),
    .res_lane    (res_lane[3:2]),
    .res_ready   (res_ready),
    .reg_valid   (reg_valid[1]),
    .reg_write   (request_write),
    .reg_addr    (request_address),
    .reg_wdata   (request_wdata),
    .reg_rvalid  (),
    .reg_rdata   (reg_rdata[63:32]),
    .bist_run    (bank_bist_run[1]),
    .bist_done   (bank_bist_done[1]),
    .bist_fail   (bank_bist_fail[9:5]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  hfe_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .cfg_rst_n   (bank_cfg_rst_n[2]),
    .epoch_shift (active_epoch_shift),
    .req_valid   (req_valid[11:8]),
    .req_hash    (req_hash[767:512]),
    .req_tag     (req_tag[20:14]),
    .req_feature (req_feature[47:32]),
    .req_time    (req_time[71:48]),
    .req_ticks   (req_ticks[11:8]),
    .req_dequeue (req_dequeue[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[191:128]),
    .res_tag     (res_tag[20:14]),
    .res_lane    (res_lane[5:4]),
    .res_ready   (res_ready),
    .reg_valid   (reg_valid[2]),
    .reg_write   (request_write),
    .reg_addr    (request_address),
    .reg_wdata   (request_wdata),
    .reg_rvalid  (),
    .reg_rdata   (reg_rdata[95:64]),
    .bist_run    (bank_bist_run[2]),
    .bist_done   (bank_bist_done[2]),
    .bist_fail   (bank_bist_fail[14:10]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  hfe_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .cfg_rst_n   (bank_cfg_rst_n[3]),
    .epoch_shift (active_epoch_shift),
    .req_valid   (req_valid[15:12]),
    .req_hash    (req_hash[1023:768]),
    .req_tag     (req_tag[27:21]),
    .req_feature (req_feature[63:48]),
    .req_time    (req_time[95:72]),
    .req_ticks   (req_ticks[15:12]),
    .req_dequeue (req_dequeue[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[255:192]),
    .res_tag     (res_tag[27:21]),
    .res_lane    (res_lane[7:6]),
    .res_ready   (res_ready),
    .reg_valid   (reg_valid[3]),
    .reg_write   (request_write),
    .reg_addr    (request_address),
    .reg_wdata   (request_wdata),
    .reg_rvalid  (),
    .reg_rdata   (reg_rdata[127:96]),
    .bist_run    (bank_bist_run[3]),
    .bist_done   (bank_bist_done[3]),
    .bist_fail   (bank_bist_fail[19:15]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ==========================================================================
  // Lane merge, reorder buffer and output stage
  // ==========================================================================

  logic [3:0]   lane_write_valid;
  logic [27:0]  lane_write_tag;
  logic [255:0] lane_write_data;
  logic [255:0] reorder_data;
  logic         output_room;
  logic         beat_sent;
  logic         output_stall;
  logic         mbist_done;
  logic [3:0]   mbist_fail;
  logic         mbist_select;
  logic         mbist_read_enable;
  logic [6:0]   mbist_read_addr;
  logic         mbist_write_enable;
  logic [6:0]   mbist_write_addr;
  logic [63:0]  mbist_write_data;

  hfe_lane_merge u_lane_merge (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_tag      (res_tag),
    .res_lane     (res_lane),
    .res_ready    (res_ready),
    .write_valid  (lane_write_valid),
    .write_tag    (lane_write_tag),
    .write_data   (lane_write_data)
  );

  hfe_reorder u_reorder (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .write_valid  (lane_write_valid),
    .write_tag    (lane_write_tag),
    .output_room  (output_room),
    .read_enable  (reorder_read),
    .read_tag     (reorder_tag)
  );

  hfe_sram_128x64 u_reorder_sram0 (
    .clk               (clk),
    .read_enable       (reorder_read),
    .read_addr         (reorder_tag),
    .read_data         (reorder_data[63:0]),
    .write_enable      (lane_write_valid[0]),
    .write_addr        (lane_write_tag[6:0]),
    .write_data        (lane_write_data[63:0]),
    .write_mask        ({64{1'b1}}),
    .bist_select       (mbist_select),
    .bist_read_enable  (mbist_read_enable),
    .bist_read_addr    (mbist_read_addr),
    .bist_write_enable (mbist_write_enable),
    .bist_write_addr   (mbist_write_addr),
    .bist_write_data   (mbist_write_data)
  );

  hfe_sram_128x64 u_reorder_sram1 (
    .clk               (clk),
    .read_enable       (reorder_read),
    .read_addr         (reorder_tag),
    .read_data         (reorder_data[127:64]),
    .write_enable      (lane_write_valid[1]),
    .write_addr        (lane_write_tag[13:7]),
    .write_data        (lane_write_data[127:64]),
    .write_mask        ({64{1'b1}}),
    .bist_select       (mbist_select),
    .bist_read_enable  (mbist_read_enable),
    .bist_read_addr    (mbist_read_addr),
    .bist_write_enable (mbist_write_enable),
    .bist_write_addr   (mbist_write_addr),
    .bist_write_data   (mbist_write_data)
  );

  hfe_sram_128x64 u_reorder_sram2 (
    .clk               (clk),
    .read_enable       (reorder_read),
    .read_addr         (reorder_tag),
    .read_data         (reorder_data[191:128]),
    .write_enable      (lane_write_valid[2]),
    .write_addr        (lane_write_tag[20:14]),
    .write_data        (lane_write_data[191:128]),
    .write_mask        ({64{1'b1}}),
    .bist_select       (mbist_select),
    .bist_read_enable  (mbist_read_enable),
    .bist_read_addr    (mbist_read_addr),
    .bist_write_enable (mbist_write_enable),
    .bist_write_addr   (mbist_write_addr),
    .bist_write_data   (mbist_write_data)
  );

  hfe_sram_128x64 u_reorder_sram3 (
    .clk               (clk),
    .read_enable       (reorder_read),
    .read_addr         (reorder_tag),
    .read_data         (reorder_data[255:192]),
    .write_enable      (lane_write_valid[3]),
    .write_addr        (lane_write_tag[27:21]),
    .write_data        (lane_write_data[255:192]),
    .write_mask        ({64{1'b1}}),
    .bist_select       (mbist_select),
    .bist_read_enable  (mbist_read_enable),
    .bist_read_addr    (mbist_read_addr),
    .bist_write_enable (mbist_write_enable),
    .bist_write_addr   (mbist_write_addr),
    .bist_write_data   (mbist_write_data)
  );

  hfe_output_stage u_output_stage (
    .clk           (clk),
    .core_reset_n  (core_reset_n),
    .scan_en       (scan_en),
    .read_enable   (reorder_read),
    .read_data     (reorder_data),
    .output_room   (output_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .beat_sent     (beat_sent),
    .output_stall  (output_stall)
  );

  hfe_statistics u_statistics (
    .clk                (clk),
    .core_reset_n       (core_reset_n),
    .beat_accepted      (beat_accepted),
    .beat_sent          (beat_sent),
    .dispatch_stall     (dispatch_stall),
    .output_stall       (output_stall),
    .active_epoch_shift (active_epoch_shift),
    .read_index         (local_index),
    .read_data          (local_rdata)
  );

  // ==========================================================================
  // Test: TAP, BIST sequencer, reorder macro BIST
  // ==========================================================================

  logic        bist_start;
  logic [25:0] bist_status;

  hfe_tap u_tap (
    .clk          (clk),
    .test_reset_n (test_reset_n),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_status  (bist_status),
    .bist_start   (bist_start)
  );

  // bank BIST results near the banks
  // Each bank's done and fail bits are registered as they leave its pins,
  // among the capture registers in its band, and the sequencer registers
  // them once more. A lower bank's bits reach the sequencer around the
  // array, and on ring 10's placement that wire missed setup at SS by
  // 158 ps in one cycle. Done and fail keep moving together, one cycle later.
  logic [3:0]  bank_bist_done_near;
  logic [19:0] bank_bist_fail_near;

  always_ff @(posedge clk) begin
    bank_bist_done_near <= bank_bist_done;
    bank_bist_fail_near <= bank_bist_fail;
  end

  hfe_bist_sequencer u_bist_sequencer (
    .clk          (clk),
    .test_reset_n (test_reset_n),
    .start        (bist_start),
    .bank_done    (bank_bist_done_near),
    .bank_fail    (bank_bist_fail_near),
    .top_done     (mbist_done),
    .top_fail     (mbist_fail),
    .running      (bist_running),
    .status       (bist_status)
  );

  hfe_mbist #(
    .MACROS (4)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (test_reset_n),
    .run          (bist_running),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .bist_select  (mbist_select),
    .read_enable  (mbist_read_enable),
    .read_addr    (mbist_read_addr),
    .write_enable (mbist_write_enable),
    .write_addr   (mbist_write_addr),
    .write_data   (mbist_write_data),
    .read_data    (reorder_data)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
