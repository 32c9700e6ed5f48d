// ============================================================================
// hfe_bank_regs.sv : bank registers, active seeds and statistics
// ============================================================================

module hfe_bank_regs (
  input  logic              clk,
  input  logic              cfg_rst_n,
  input  logic              flush,
  input  logic              scan_en,

  // Register port
  input  logic              reg_valid,
  input  logic              reg_write,
  input  logic [7:0]        reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_rvalid,
  output logic [31:0]       reg_rdata,

  // Statistics events
  input  logic              key_event,
  input  logic              admitted_event,
  input  logic              forward_event,

  // Values in use
  output logic [4:0][15:0]  seed,
  input  logic [3:0]        threshold_feature,
  output logic [7:0]        threshold_value,
  input  logic [3:0]        size_feature,
  output logic [23:0]       size_value,
  input  logic [3:0]        base_feature,
  output logic [39:0]       base_value,
  input  logic [3:0]        shared_feature,
  output logic [39:0]       shared_value
);

  // Word addresses
  localparam logic [7:0] KEYS_ADDR     = 8'h08;
  localparam logic [7:0] ADMITTED_ADDR = 8'h09;
  localparam logic [7:0] FORWARDS_ADDR = 8'h0A;
  localparam logic [7:0] FEATURE_ADDR  = 8'h40;

  // Feature fields, in word order
  localparam int THRESHOLD_FIELD = 0;
  localparam int SIZE_FIELD      = 1;
  localparam int BASE_LO_FIELD   = 2;
  localparam int BASE_HI_FIELD   = 3;
  localparam int SHARED_LO_FIELD = 4;
  localparam int SHARED_HI_FIELD = 5;

  logic              access_valid;
  logic              access_write;
  logic [7:0]        access_addr;
  logic [31:0]       access_wdata;
  logic              write_strobe;
  logic [3:0]        feature;
  logic              in_table;
  logic [31:0]       read_value;
  logic [31:0]       load_low;
  logic [31:0]       load_high;

  logic [4:0][15:0]  seed_register;
  logic [4:0]        seed_clk;
  logic              active_clk;
  logic [15:0][5:0]  field_clk;
  logic [15:0][7:0]  threshold;
  logic [15:0][23:0] size;
  logic [15:0][31:0] base_low;
  logic [15:0][7:0]  base_high;
  logic [15:0][31:0] shared_low;
  logic [15:0][7:0]  shared_high;
  logic [31:0]       keys;
  logic [31:0]       admitted;
  logic [31:0]       forwards;
  logic              counted_key;
  logic              counted_admitted;
  logic              counted_forward;

  // Access register
  always_ff @(posedge clk) begin
    if (!cfg_rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= reg_valid;
  end

  always_ff @(posedge clk) begin
    access_write <= reg_write;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  assign write_strobe = access_valid && access_write;

  // Load data
  // A register is loaded with its default while cfg_rst_n is low. The two
  // forms below are shared by every register, which takes each default bit
  // from one or the other, so the reset costs no gate per register bit.
  assign load_low  = cfg_rst_n ? access_wdata : 32'h0000_0000;
  assign load_high = cfg_rst_n ? access_wdata : 32'hFFFF_FFFF;

  function automatic logic [31:0] load(input logic [31:0] reset_value);
    return (load_high & reset_value) | (load_low & ~reset_value);
  endfunction

  // Table address
  assign feature  = {access_addr[7], access_addr[5:3]};
  assign in_table = access_addr[7] != access_addr[6];

  // Row seeds
  for (genvar r = 0; r < 5; r++) begin : g_seed
    localparam logic [15:0] SEED_DEFAULT = 16'h1234 + 16'(16'h1111 * r);

    logic [15:0] stored;

    hfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (!cfg_rst_n || (write_strobe && access_addr == 8'(r))),
      .test_enable (scan_en),
      .gated_clk   (seed_clk[r])
    );

    always_ff @(posedge seed_clk[r]) begin
      stored <= 16'(load(32'(SEED_DEFAULT)));
    end

    assign seed_register[r] = stored;
  end

  // Seeds in use load while the datapath is held, so a change applies only
  // to a sketch that starts empty.
  hfe_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (flush),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    seed <= seed_register;
  end

  // Feature table
  for (genvar f = 0; f < 16; f++) begin : g_feature
    localparam logic [31:0] ROW_DEFAULT = 32'(f) * 32'h0010_0000;

    logic [7:0]  stored_threshold;
    logic [23:0] stored_size;
    logic [31:0] stored_base_low;
    logic [7:0]  stored_base_high;
    logic [31:0] stored_shared_low;
    logic [7:0]  stored_shared_high;

    for (genvar k = 0; k < 6; k++) begin : g_field
      hfe_clock_gate u_gate (
        .clk         (clk),
        .enable      (!cfg_rst_n || (write_strobe && access_addr == FEATURE_ADDR + 8'(8 * f + k))),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f][k])
      );
    end

    always_ff @(posedge field_clk[f][THRESHOLD_FIELD]) begin
      stored_threshold <= 8'(load(32'd1));
    end

    always_ff @(posedge field_clk[f][SIZE_FIELD]) begin
      stored_size <= 24'(load(32'h0001_0000));
    end

    always_ff @(posedge field_clk[f][BASE_LO_FIELD]) begin
      stored_base_low <= load(ROW_DEFAULT);
    end

    always_ff @(posedge field_clk[f][BASE_HI_FIELD]) begin
      stored_base_high <= 8'(load(32'd0));
    end

    always_ff @(posedge field_clk[f][SHARED_LO_FIELD]) begin
      stored_shared_low <= load(ROW_DEFAULT + 32'h000F_FFFF);
    end

    always_ff @(posedge field_clk[f][SHARED_HI_FIELD]) begin
      stored_shared_high <= 8'(load(32'd0));
    end

    assign threshold[f]   = stored_threshold;
    assign size[f]        = stored_size;
    assign base_low[f]    = stored_base_low;
    assign base_high[f]   = stored_base_high;
    assign shared_low[f]  = stored_shared_low;
    assign shared_high[f] = stored_shared_high;
  end

  // Lookups for the datapath
  // The table selects sit here so that they absorb the inverted flop
  // outputs instead of leaving an inverter on every table bit.
  assign threshold_value = threshold[threshold_feature];
  assign size_value      = size[size_feature];
  assign base_value      = {base_high[base_feature], base_low[base_feature]};
  assign shared_value    = {shared_high[shared_feature], shared_low[shared_feature]};

  // Statistics
  // Events are registered first, so the admission compare and the counter
  // carry chains sit in separate cycles.
  always_ff @(posedge clk) begin
    if (flush) begin
      counted_key      <= 1'b0;
      counted_admitted <= 1'b0;
      counted_forward  <= 1'b0;
      keys             <= 32'd0;
      admitted         <= 32'd0;
      forwards         <= 32'd0;
    end else begin
      counted_key      <= key_event;
      counted_admitted <= admitted_event;
      counted_forward  <= forward_event;
      keys             <= keys + 32'(counted_key);
      admitted         <= admitted + 32'(counted_admitted);
      forwards         <= forwards + 32'(counted_forward);
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (in_table) begin
      case (access_addr[2:0])
        3'(THRESHOLD_FIELD): read_value = 32'(threshold[feature]);
        3'(SIZE_FIELD):      read_value = 32'(size[feature]);
        3'(BASE_LO_FIELD):   read_value = base_low[feature];
        3'(BASE_HI_FIELD):   read_value = 32'(base_high[feature]);
        3'(SHARED_LO_FIELD): read_value = shared_low[feature];
        3'(SHARED_HI_FIELD): read_value = 32'(shared_high[feature]);
        default:             read_value = 32'd0;
      endcase
    end else begin
      case (access_addr)
        8'h00, 8'h01, 8'h02, 8'h03, 8'h04:
                       read_value = 32'(seed_register[access_addr[2:0]]);
        KEYS_ADDR:     read_value = keys;
        ADMITTED_ADDR: read_value = admitted;
        FORWARDS_ADDR: read_value = forwards;
        default:       read_value = 32'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!cfg_rst_n) begin
      reg_rvalid <= 1'b0;
      reg_rdata  <= 32'd0;
    end else begin
      reg_rvalid <= access_valid;
      reg_rdata  <= access_valid && !access_write ? read_value : 32'd0;
    end
  end

endmodule
