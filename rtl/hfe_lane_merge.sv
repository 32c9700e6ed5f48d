// ============================================================================
// hfe_lane_merge.sv : per-lane result queues and res_ready
// ============================================================================

module hfe_lane_merge (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic [3:0]   res_valid,
  input  logic [255:0] res_data,
  input  logic [27:0]  res_tag,
  input  logic [7:0]   res_lane,
  output logic         res_ready,
  output logic [3:0]   write_valid,
  output logic [27:0]  write_tag,
  output logic [255:0] write_data
);

  localparam int ENTRIES = 8;
  localparam int WIDTH   = 71;

  logic [3:0]       taken;
  logic [3:0]       lane_fits;
  logic [WIDTH-1:0] result [4];

  // results taken this cycle
  for (genvar bank = 0; bank < 4; bank++) begin : g_result
    assign taken[bank]  = res_valid[bank] & res_ready;
    assign result[bank] = {res_tag[7*bank +: 7], res_data[64*bank +: 64]};
  end

  // ==========================================================================
  // One queue per lane: up to four writes in bank order, one read
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0]         writes;
    logic [2:0]         position [4];
    logic [2:0]         write_count;
    logic [2:0]         write_pointer;
    logic [ENTRIES-1:0] entry_load;
    logic [WIDTH-1:0]   port_data [4];
    logic [WIDTH-1:0]   entry [ENTRIES];
    logic [ENTRIES-1:0] read_select;
    logic [WIDTH-1:0]   head;
    logic [3:0]         count;
    logic [3:0]         count_next;
    logic               read;

    // writers for this lane and their positions, in bank order
    always_comb begin
      for (int bank = 0; bank < 4; bank++)
        writes[bank] = taken[bank] & (res_lane[2*bank +: 2] == 2'(lane));
    end

    assign position[0] = write_pointer;
    assign position[1] = write_pointer + {2'b00, writes[0]};
    assign position[2] = position[1] + {2'b00, writes[1]};
    assign position[3] = position[2] + {2'b00, writes[2]};
    assign write_count = position[3] + {2'b00, writes[3]} - write_pointer;

    // write ports
    // The writes of one cycle take consecutive positions, so entries four
    // apart never load together and share one four-way port.
    always_comb begin
      entry_load = '0;
      for (int port = 0; port < 4; port++)
        port_data[port] = '0;
      for (int bank = 0; bank < 4; bank++) begin
        if (writes[bank]) begin
          entry_load[position[bank]] = 1'b1;
          port_data[position[bank][1:0]] = port_data[position[bank][1:0]] | result[bank];
        end
      end
    end

    // entries
    for (genvar slot = 0; slot < ENTRIES; slot++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] stored;

      hfe_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_load[slot]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= port_data[slot % 4];
      end

      assign entry[slot] = stored;
    end

    // head to the reorder macro, one-hot read pointer
    always_comb begin
      head = '0;
      for (int slot = 0; slot < ENTRIES; slot++)
        head = head | ({WIDTH{read_select[slot]}} & entry[slot]);
    end

    assign read                      = (count != 4'd0);
    assign write_valid[lane]         = read;
    assign write_tag[7*lane +: 7]    = head[70:64];
    assign write_data[64*lane +: 64] = head[63:0];

    // occupancy
    assign count_next = count + {1'b0, write_count} - {3'b000, read};

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        count         <= '0;
        write_pointer <= '0;
        read_select   <= ENTRIES'(1);
      end else begin
        count         <= count_next;
        write_pointer <= position[3] + {2'b00, writes[3]};
        if (read)
          read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
    end

    assign lane_fits[lane] = (count_next <= 4'd4);
  end

  // res_ready
  // High when every lane queue holds at most four entries after this edge,
  // so the four results that may arrive next cycle always fit.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      res_ready <= 1'b1;
    else
      res_ready <= &lane_fits;
  end

endmodule
