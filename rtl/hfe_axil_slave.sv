// ============================================================================
// hfe_axil_slave.sv : AXI4-Lite slave and address decode on cfg_clk
// ============================================================================

module hfe_axil_slave (
  input  logic        clk,
  input  logic        cfg_phase,
  input  logic        scan_en,
  input  logic        cfg_clk,
  input  logic        cfg_reset_n,
  input  logic        cfg_domain_reset,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        file_write,
  output logic [5:0]  file_index,
  output logic [31:0] file_wdata,
  input  logic [31:0] file_rdata,
  output logic        request_toggle,
  output logic        request_write,
  output logic        request_local,
  output logic [3:0]  request_banks,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_COLLECT,
    WRITE_EXECUTE,
    READ_COLLECT,
    READ_EXECUTE,
    BRIDGE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_FILE,
    TARGET_FILE_READ_ONLY,
    TARGET_CORE,
    TARGET_BANK
  } target_t;

  logic        capture_clk;
  logic [15:0] in_awaddr;
  logic        in_awvalid;
  logic [31:0] in_wdata;
  logic [3:0]  in_wstrb;
  logic        in_wvalid;
  logic        in_bready;
  logic [15:0] in_araddr;
  logic        in_arvalid;
  logic        in_rready;
  state_t      state;
  logic [15:0] address;
  logic [31:0] wdata;
  logic        strobes_full;
  logic        have_address;
  logic        have_data;
  logic        address_fire;
  logic        data_fire;
  logic        read_fire;
  logic        is_write;
  target_t     target;
  logic [5:0]  top_index;
  logic [7:0]  bank_index;
  logic [3:0]  banks;
  logic        bank_mapped;
  logic        write_response_valid;
  logic        read_response_valid;
  logic        response_enable;

  // ==========================================================================
  // Input capture on the core clock
  // ==========================================================================

  // The inputs are registered on clk at the end of the core cycle after a
  // cfg_clk edge, as every transfer into the configuration domain is. The
  // master changes them only after cfg_clk edges, so the slave sees the same
  // values, and a master that drives them at the clk edge itself cannot race
  // the divided clock in a zero-delay simulation.
  hfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (cfg_phase),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    in_awaddr  <= s_axil_awaddr;
    in_awvalid <= s_axil_awvalid;
    in_wdata   <= s_axil_wdata;
    in_wstrb   <= s_axil_wstrb;
    in_wvalid  <= s_axil_wvalid;
    in_bready  <= s_axil_bready;
    in_araddr  <= s_axil_araddr;
    in_arvalid <= s_axil_arvalid;
    in_rready  <= s_axil_rready;
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign top_index  = address[7:2];
  assign bank_index = address[9:2];

  // bank map: seeds, statistics, sixteen feature blocks of six words
  assign bank_mapped = (address[11:10] == 2'b00)
                     & ((bank_index <= 8'd4)
                      | (bank_index >= 8'd8 && bank_index <= 8'd10)
                      | (bank_index >= 8'd64 && bank_index < 8'd192 && bank_index[2:0] <= 3'd5));

  always_comb begin
    target = TARGET_NONE;
    banks  = 4'b0000;
    if (address[1:0] != 2'b00) begin
      target = TARGET_NONE;
    end else if (address[15:8] == 8'h00) begin
      if (top_index == 6'h02 || (top_index >= 6'h04 && top_index <= 6'h0F))
        target = TARGET_FILE;
      else if (top_index == 6'h00)
        target = TARGET_FILE_READ_ONLY;
      else if (top_index == 6'h01 || top_index == 6'h03 || (top_index >= 6'h10 && top_index <= 6'h13))
        target = TARGET_CORE;
    end else if (address[15:12] >= 4'h1 && address[15:12] <= 4'h5 && bank_mapped) begin
      target = TARGET_BANK;
      case (address[15:12])
        4'h1:    banks = 4'b0001;
        4'h2:    banks = 4'b0010;
        4'h3:    banks = 4'b0100;
        4'h4:    banks = 4'b1000;
        default: banks = is_write ? 4'b1111 : 4'b0001;
      endcase
    end
  end

  // ==========================================================================
  // Transaction control: one at a time, a waiting write before a read
  // ==========================================================================

  assign address_fire = in_awvalid & s_axil_awready;
  assign data_fire    = in_wvalid & s_axil_wready;
  assign read_fire    = in_arvalid & s_axil_arready;

  assign file_index = top_index;
  assign file_wdata = wdata;
  assign file_write = (state == WRITE_EXECUTE) & strobes_full & (target == TARGET_FILE);

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      state                <= IDLE;
      s_axil_awready       <= 1'b0;
      s_axil_wready        <= 1'b0;
      s_axil_arready       <= 1'b0;
      write_response_valid <= 1'b0;
      read_response_valid  <= 1'b0;
      have_address         <= 1'b0;
      have_data            <= 1'b0;
      is_write             <= 1'b0;
      request_toggle       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (in_awvalid | in_wvalid) begin
            state          <= WRITE_COLLECT;
            s_axil_awready <= 1'b1;
            s_axil_wready  <= 1'b1;
            have_address   <= 1'b0;
            have_data      <= 1'b0;
            is_write       <= 1'b1;
          end else if (in_arvalid) begin
            state          <= READ_COLLECT;
            s_axil_arready <= 1'b1;
            is_write       <= 1'b0;
          end
        end

        WRITE_COLLECT: begin
          if (address_fire) begin
            s_axil_awready <= 1'b0;
            have_address   <= 1'b1;
          end
          if (data_fire) begin
            s_axil_wready <= 1'b0;
            have_data     <= 1'b1;
          end
          if ((have_address | address_fire) & (have_data | data_fire))
            state <= WRITE_EXECUTE;
        end

        WRITE_EXECUTE: begin
          if (strobes_full & (target == TARGET_BANK)) begin
            request_toggle <= !request_toggle;
            state          <= BRIDGE_WAIT;
          end else begin
            write_response_valid <= 1'b1;
            state                <= WRITE_RESPONSE;
          end
        end

        READ_COLLECT: begin
          if (read_fire) begin
            s_axil_arready <= 1'b0;
            state          <= READ_EXECUTE;
          end
        end

        READ_EXECUTE: begin
          if (target == TARGET_BANK || target == TARGET_CORE) begin
            request_toggle <= !request_toggle;
            state          <= BRIDGE_WAIT;
          end else begin
            read_response_valid  <= 1'b1;
            state                <= READ_RESPONSE;
          end
        end

        BRIDGE_WAIT: begin
          if (response_toggle == request_toggle) begin
            if (is_write) begin
              write_response_valid <= 1'b1;
              state                <= WRITE_RESPONSE;
            end else begin
              read_response_valid  <= 1'b1;
              state                <= READ_RESPONSE;
            end
          end
        end

        WRITE_RESPONSE: begin
          if (in_bready) begin
            write_response_valid <= 1'b0;
            state                <= IDLE;
          end
        end

        READ_RESPONSE: begin
          if (in_rready) begin
            read_response_valid  <= 1'b0;
            state                <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Response valids
  // ==========================================================================

  // While both resets are asserted the divider is held and cfg_clk has no
  // edge to clear a pending response. A core-clock copy of the configuration
  // domain's reset holds both valids low instead, as AXI requires in reset.
  always_ff @(posedge clk) begin
    response_enable <= !cfg_domain_reset;
  end

  assign s_axil_bvalid = write_response_valid & response_enable;
  assign s_axil_rvalid = read_response_valid & response_enable;

  // ==========================================================================
  // Captured fields and responses
  // ==========================================================================

  always_ff @(posedge cfg_clk) begin
    if (address_fire)
      address <= in_awaddr;
    else if (read_fire)
      address <= in_araddr;

    if (data_fire) begin
      wdata        <= in_wdata;
      strobes_full <= (in_wstrb == 4'hF);
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!cfg_reset_n) begin
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
    end else if (state == WRITE_EXECUTE) begin
      if (strobes_full & (target != TARGET_NONE))
        s_axil_bresp <= RESP_OKAY;
      else
        s_axil_bresp <= RESP_SLVERR;
    end else if (state == READ_EXECUTE) begin
      if (target == TARGET_NONE)
        s_axil_rresp <= RESP_SLVERR;
      else
        s_axil_rresp <= RESP_OKAY;
    end
  end

  always_ff @(posedge cfg_clk) begin
    case (state)
      WRITE_EXECUTE: begin
        request_write   <= 1'b1;
        request_local   <= 1'b0;
        request_banks   <= banks;
        request_address <= bank_index;
        request_wdata   <= wdata;
      end

      READ_EXECUTE: begin
        if (target == TARGET_NONE)
          s_axil_rdata <= 32'd0;
        else
          s_axil_rdata <= file_rdata;
        request_write   <= 1'b0;
        request_local   <= (target == TARGET_CORE);
        request_banks   <= banks;
        if (target == TARGET_CORE)
          request_address <= {2'b00, top_index};
        else
          request_address <= bank_index;
      end

      BRIDGE_WAIT: begin
        if (!is_write)
          s_axil_rdata <= response_rdata;
      end

      default: ;
    endcase
  end

endmodule
