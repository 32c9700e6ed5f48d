// ============================================================================
// hfe_bank.sv : count-table bank partition
// ============================================================================

module hfe_bank #(
  parameter int REQ_QUEUE_DEPTH = 11
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic [4:0]   epoch_shift,

  // Requests
  input  logic [3:0]   req_valid,
  input  logic [255:0] req_hash,
  input  logic [6:0]   req_tag,
  input  logic [15:0]  req_feature,
  input  logic [23:0]  req_time,
  input  logic [3:0]   req_ticks,
  output logic         req_dequeue,

  // Results
  output logic         res_valid,
  output logic [63:0]  res_data,
  output logic [6:0]   res_tag,
  output logic [1:0]   res_lane,
  input  logic         res_ready,

  // Register port
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [31:0]  reg_rdata,

  // Memory BIST
  input  logic         bist_run,
  output logic         bist_done,
  output logic [4:0]   bist_fail,

  // Scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Keys between dequeue and the result FIFO output, at most
  localparam int RESULT_DEPTH = 8;

  // ==========================================================================
  // Datapath hold
  // ==========================================================================

  logic flush;
  logic flag_clear;

  assign flush = !rst_n || bist_run;

  // The expiry flags clear from a registered copy of the hold. No key
  // reaches them until four cycles after the hold ends, and the register
  // keeps the reset ports off their fan-out of 2,048 flops.
  always_ff @(posedge clk) begin
    flag_clear <= flush;
  end

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ==========================================================================
  // Configuration and statistics
  // ==========================================================================

  logic              key_event;
  logic              admitted_event;
  logic              forward_event;
  logic [4:0][15:0]  seed;
  logic [7:0]        threshold;
  logic [23:0]       size;
  logic [3:0]        base_feature;
  logic [39:0]       base;
  logic [3:0]        shared_feature;
  logic [39:0]       shared;

  // ==========================================================================
  // Request queue
  // ==========================================================================

  logic        result_taken;
  logic        queue_valid;
  logic [3:0]  queue_ticks;
  logic [15:0] queue_fold;
  logic [23:0] queue_slice;
  logic [6:0]  queue_tag;
  logic [3:0]  queue_feature;
  logic [23:0] queue_time;
  logic [1:0]  queue_lane;

  hfe_bank_queue #(
    .DEPTH        (REQ_QUEUE_DEPTH),
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_queue (
    .clk          (clk),
    .flush        (flush),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_hash     (req_hash),
    .req_tag      (req_tag),
    .req_feature  (req_feature),
    .req_time     (req_time),
    .req_ticks    (req_ticks),
    .req_dequeue  (req_dequeue),
    .result_taken (result_taken),
    .out_valid    (queue_valid),
    .out_ticks    (queue_ticks),
    .out_fold     (queue_fold),
    .out_slice    (queue_slice),
    .out_tag      (queue_tag),
    .out_feature  (queue_feature),
    .out_time     (queue_time),
    .out_lane     (queue_lane)
  );

  // ==========================================================================
  // Row hash
  // ==========================================================================

  logic            hash_valid;
  logic [3:0]      hash_ticks;
  logic [4:0][6:0] hash_word;
  logic [3:0][6:0] hash_counter;
  logic [1:0]      hash_slot;
  logic [7:0]      hash_epoch;
  logic [15:0]     hash_time;
  logic [23:0]     hash_slice;
  logic [3:0]      hash_feature;
  logic [6:0]      hash_tag;
  logic [1:0]      hash_lane;

  hfe_bank_row_hash u_row_hash (
    .clk         (clk),
    .flush       (flush),
    .seed        (seed),
    .epoch_shift (epoch_shift),
    .in_valid    (queue_valid),
    .in_ticks    (queue_ticks),
    .in_fold     (queue_fold),
    .in_slice    (queue_slice),
    .in_tag      (queue_tag),
    .in_feature  (queue_feature),
    .in_time     (queue_time),
    .in_lane     (queue_lane),
    .out_valid   (hash_valid),
    .out_ticks   (hash_ticks),
    .out_word    (hash_word),
    .out_counter (hash_counter),
    .out_slot    (hash_slot),
    .out_epoch   (hash_epoch),
    .out_time    (hash_time),
    .out_slice   (hash_slice),
    .out_feature (hash_feature),
    .out_tag     (hash_tag),
    .out_lane    (hash_lane)
  );

  // ==========================================================================
  // Read-modify-write
  // ==========================================================================

  logic [3:0][63:0] row_read_data;
  logic [3:0]       row_write_enable;
  logic [3:0][6:0]  row_write_addr;
  logic [3:0][63:0] row_write_data;
  logic [63:0]      stamp_read_data;
  logic             stamp_write_enable;
  logic [6:0]       stamp_write_addr;
  logic [63:0]      stamp_write_data;
  logic [63:0]      stamp_write_mask;

  logic             rmw_valid;
  logic [3:0][7:0]  rmw_count;
  logic [15:0]      rmw_stamp;
  logic             rmw_stamp_live;
  logic             rmw_forward;
  logic [15:0]      rmw_time;
  logic [3:0]       rmw_feature;
  logic [6:0]       rmw_tag;
  logic [1:0]       rmw_lane;

  hfe_bank_rmw u_rmw (
    .clk                (clk),
    .flush              (flush),
    .flag_clear         (flag_clear),
    .in_valid           (hash_valid),
    .in_ticks           (hash_ticks),
    .in_word            (hash_word),
    .in_counter         (hash_counter),
    .in_slot            (hash_slot),
    .in_epoch           (hash_epoch),
    .in_time            (hash_time),
    .in_feature         (hash_feature),
    .in_tag             (hash_tag),
    .in_lane            (hash_lane),
    .row_read_data      (row_read_data),
    .row_write_enable   (row_write_enable),
    .row_write_addr     (row_write_addr),
    .row_write_data     (row_write_data),
    .stamp_read_data    (stamp_read_data),
    .stamp_write_enable (stamp_write_enable),
    .stamp_write_addr   (stamp_write_addr),
    .stamp_write_data   (stamp_write_data),
    .stamp_write_mask   (stamp_write_mask),
    .out_valid          (rmw_valid),
    .out_count          (rmw_count),
    .out_stamp          (rmw_stamp),
    .out_stamp_live     (rmw_stamp_live),
    .out_forward        (rmw_forward),
    .out_time           (rmw_time),
    .out_feature        (rmw_feature),
    .out_tag            (rmw_tag),
    .out_lane           (rmw_lane)
  );

  // ==========================================================================
  // Memories and BIST
  // ==========================================================================

  logic         bist_select;
  logic         bist_read_enable;
  logic [6:0]   bist_read_addr;
  logic         bist_write_enable;
  logic [6:0]   bist_write_addr;
  logic [63:0]  bist_write_data;

  hfe_mbist #(
    .MACROS (5)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (bist_run),
    .done         (bist_done),
    .fail         (bist_fail),
    .bist_select  (bist_select),
    .read_enable  (bist_read_enable),
    .read_addr    (bist_read_addr),
    .write_enable (bist_write_enable),
    .write_addr   (bist_write_addr),
    .write_data   (bist_write_data),
    .read_data    ({stamp_read_data, row_read_data})
  );

  hfe_sram_128x64 u_row0_sram (
    .clk               (clk),
    .read_enable       (hash_valid),
    .read_addr         (hash_word[0]),
    .read_data         (row_read_data[0]),
    .write_enable      (row_write_enable[0]),
    .write_addr        (row_write_addr[0]),
    .write_data        (row_write_data[0]),
    .write_mask        ({64{1'b1}}),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_read_enable),
    .bist_read_addr    (bist_read_addr),
    .bist_write_enable (bist_write_enable),
    .bist_write_addr   (bist_write_addr),
    .bist_write_data   (bist_write_data)
  );

  hfe_sram_128x64 u_row1_sram (
    .clk               (clk),
    .read_enable       (hash_valid),
    .read_addr         (hash_word[1]),
    .read_data         (row_read_data[1]),
    .write_enable      (row_write_enable[1]),
    .write_addr        (row_write_addr[1]),
    .write_data        (row_write_data[1]),
    .write_mask        ({64{1'b1}}),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_read_enable),
    .bist_read_addr    (bist_read_addr),
    .bist_write_enable (bist_write_enable),
    .bist_write_addr   (bist_write_addr),
    .bist_write_data   (bist_write_data)
  );

  hfe_sram_128x64 u_row2_sram (
    .clk               (clk),
    .read_enable       (hash_valid),
    .read_addr         (hash_word[2]),
    .read_data         (row_read_data[2]),
    .write_enable      (row_write_enable[2]),
    .write_addr        (row_write_addr[2]),
    .write_data        (row_write_data[2]),
    .write_mask        ({64{1'b1}}),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_read_enable),
    .bist_read_addr    (bist_read_addr),
    .bist_write_enable (bist_write_enable),
    .bist_write_addr   (bist_write_addr),
    .bist_write_data   (bist_write_data)
  );

  hfe_sram_128x64 u_row3_sram (
    .clk               (clk),
    .read_enable       (hash_valid),
    .read_addr         (hash_word[3]),
    .read_data         (row_read_data[3]),
    .write_enable      (row_write_enable[3]),
    .write_addr        (row_write_addr[3]),
    .write_data        (row_write_data[3]),
    .write_mask        ({64{1'b1}}),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_read_enable),
    .bist_read_addr    (bist_read_addr),
    .bist_write_enable (bist_write_enable),
    .bist_write_addr   (bist_write_addr),
    .bist_write_data   (bist_write_data)
  );

  hfe_sram_128x64 u_stamp_sram (
    .clk               (clk),
    .read_enable       (hash_valid),
    .read_addr         (hash_word[4]),
    .read_data         (stamp_read_data),
    .write_enable      (stamp_write_enable),
    .write_addr        (stamp_write_addr),
    .write_data        (stamp_write_data),
    .write_mask        (stamp_write_mask),
    .bist_select       (bist_select),
    .bist_read_enable  (bist_read_enable),
    .bist_read_addr    (bist_read_addr),
    .bist_write_enable (bist_write_enable),
    .bist_write_addr   (bist_write_addr),
    .bist_write_data   (bist_write_data)
  );

  // ==========================================================================
  // Minimum, admission and age
  // ==========================================================================

  logic        min_valid;
  logic [7:0]  min_count;
  logic [15:0] min_age;
  logic        min_admitted;
  logic [6:0]  min_tag;
  logic [1:0]  min_lane;

  hfe_bank_min u_min (
    .clk            (clk),
    .flush          (flush),
    .threshold      (threshold),
    .in_valid       (rmw_valid),
    .in_count       (rmw_count),
    .in_stamp       (rmw_stamp),
    .in_stamp_live  (rmw_stamp_live),
    .in_forward     (rmw_forward),
    .in_time        (rmw_time),
    .in_tag         (rmw_tag),
    .in_lane        (rmw_lane),
    .key_event      (key_event),
    .admitted_event (admitted_event),
    .forward_event  (forward_event),
    .out_valid      (min_valid),
    .out_count      (min_count),
    .out_age        (min_age),
    .out_admitted   (min_admitted),
    .out_tag        (min_tag),
    .out_lane       (min_lane)
  );

  // ==========================================================================
  // Row index and result FIFO
  // ==========================================================================

  logic        index_valid;
  logic [63:0] index_data;
  logic [6:0]  index_tag;
  logic [1:0]  index_lane;

  hfe_bank_row_index u_row_index (
    .clk            (clk),
    .flush          (flush),
    .in_slice       (hash_slice),
    .in_feature     (hash_feature),
    .in_size        (size),
    .base_feature   (base_feature),
    .base           (base),
    .shared_feature (shared_feature),
    .shared         (shared),
    .key_valid      (min_valid),
    .key_count      (min_count),
    .key_age        (min_age),
    .key_admitted   (min_admitted),
    .key_tag        (min_tag),
    .key_lane       (min_lane),
    .out_valid      (index_valid),
    .out_data       (index_data),
    .out_tag        (index_tag),
    .out_lane       (index_lane)
  );

  hfe_bank_result_fifo #(
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk       (clk),
    .flush     (flush),
    .scan_en   (scan_en),
    .in_valid  (index_valid),
    .in_data   (index_data),
    .in_tag    (index_tag),
    .in_lane   (index_lane),
    .res_ready (res_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_tag   (res_tag),
    .res_lane  (res_lane),
    .taken     (result_taken)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  hfe_bank_regs u_regs (
    .clk               (clk),
    .cfg_rst_n         (cfg_rst_n),
    .flush             (flush),
    .scan_en           (scan_en),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rvalid        (reg_rvalid),
    .reg_rdata         (reg_rdata),
    .key_event         (key_event),
    .admitted_event    (admitted_event),
    .forward_event     (forward_event),
    .seed              (seed),
    .threshold_feature (rmw_feature),
    .threshold_value   (threshold),
    .size_feature      (hash_feature),
    .size_value        (size),
    .base_feature      (base_feature),
    .base_value        (base),
    .shared_feature    (shared_feature),
    .shared_value      (shared)
  );

endmodule
