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

  localparam int BANKS       = 4;
  localparam int ENTRIES     = 12;
  localparam int READY_LIMIT = ENTRIES - 2;
  localparam int WIDTH       = 71;

  logic [3:0]            taken;
  logic [3:0]            captured;
  logic [3:0][WIDTH-1:0] captured_result;
  logic [3:0][1:0]       captured_lane;
  logic [3:0]            lane_fits;

  // simulation checks armed
  // This flop loads only the assertions and is removed in synthesis.
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      checking <= 1'b1;
  end

  // ==========================================================================
  // Result capture
  // ==========================================================================

  // Results are registered as they arrive, with no logic in front, because
  // the wire from the far bank takes most of the cycle. A result counts as
  // part of its lane queue from here on.
  assign taken = res_valid & {4{res_ready}};

  always_ff @(posedge clk) begin
    if (!core_reset_n)
      captured <= '0;
    else
      captured <= taken;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    logic             capture_clk;
    logic [WIDTH-1:0] result;
    logic [1:0]       lane;

    hfe_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (taken[bank]),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      result <= {res_tag[7*bank +: 7], res_data[64*bank +: 64]};
      lane   <= res_lane[2*bank +: 2];
    end

    assign captured_result[bank] = result;
    assign captured_lane[bank]   = lane;
  end

  // ==========================================================================
  // One queue per lane: captured results in bank order, one macro write
  // ==========================================================================

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [3:0]                    hits;
    logic [3:0]                    bypass;
    logic [3:0]                    writes;
    logic [3:0][3:0]               offset;
    logic [3:0][3:0]               position;
    logic [3:0]                    next_pointer;
    logic [2:0]                    write_count;
    logic [2:0]                    hit_count;
    logic [3:0]                    write_pointer;
    logic [ENTRIES-1:0]            entry_load;
    logic [3:0][WIDTH-1:0]         port_data;
    logic [ENTRIES-1:0][WIDTH-1:0] entry;
    logic [ENTRIES-1:0]            read_select;
    logic [WIDTH-1:0]              head;
    logic [3:0]                    count;
    logic [4:0]                    held;
    logic [4:0]                    next_count;
    logic                          queue_read;

    // captured results of this lane
    always_comb begin
      for (int bank = 0; bank < 4; bank++)
        hits[bank] = captured[bank] & (captured_lane[bank] == 2'(lane));
    end

    // empty-queue bypass
    // With the queue empty, the first captured result in bank order goes
    // straight to the macro, in the cycle in which it would have been the
    // queue head. The lane's macro writes are the same as if every result
    // had entered the queue at its arrival.
    assign queue_read = (count != 4'd0);
    assign bypass[0]  = !queue_read & hits[0];
    assign bypass[1]  = !queue_read & hits[1] & !hits[0];
    assign bypass[2]  = !queue_read & hits[2] & !hits[1] & !hits[0];
    assign bypass[3]  = !queue_read & hits[3] & !hits[2] & !hits[1] & !hits[0];
    assign writes     = hits & ~bypass;

    // queue positions, in bank order
    // The offsets run past the last entry and wrap once. ENTRIES is a
    // multiple of four, so the low two bits of an offset pick the same write
    // port before and after the wrap.
    assign offset[0]    = write_pointer;
    assign offset[1]    = offset[0] + {3'b000, writes[0]};
    assign offset[2]    = offset[1] + {3'b000, writes[1]};
    assign offset[3]    = offset[2] + {3'b000, writes[2]};
    assign next_pointer = offset[3] + {3'b000, writes[3]};
    assign write_count  = {2'b00, writes[0]} + {2'b00, writes[1]} + {2'b00, writes[2]} + {2'b00, writes[3]};

    for (genvar bank = 0; bank < 4; bank++) begin : g_position
      assign position[bank] = (offset[bank] >= 4'(ENTRIES)) ? offset[bank] - 4'(ENTRIES) : offset[bank];
    end

    // write ports
    // The writes of one cycle take consecutive positions, so entries four
    // apart never load together and share one four-way port.
    always_comb begin
      for (int slot = 0; slot < ENTRIES; slot++) begin
        entry_load[slot] = 1'b0;
        for (int bank = 0; bank < 4; bank++)
          entry_load[slot] = entry_load[slot] | (writes[bank] & (position[bank] == 4'(slot)));
      end
      for (int index = 0; index < 4; index++) begin
        port_data[index] = '0;
        for (int bank = 0; bank < 4; bank++) begin
          if (writes[bank] && offset[bank][1:0] == 2'(index))
            port_data[index] = port_data[index] | captured_result[bank];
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

    // macro write: queue head, else the bypassed result
    always_comb begin
      head = '0;
      for (int slot = 0; slot < ENTRIES; slot++)
        head = head | ({WIDTH{read_select[slot] & queue_read}} & entry[slot]);
      for (int bank = 0; bank < 4; bank++)
        head = head | ({WIDTH{bypass[bank]}} & captured_result[bank]);
    end

    assign write_valid[lane]         = queue_read | (hits != 4'd0);
    assign write_tag[7*lane +: 7]    = head[70:64];
    assign write_data[64*lane +: 64] = head[63:0];

    // queue occupancy
    assign next_count = {1'b0, count} + {2'b00, write_count} - {4'b0000, queue_read};

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        count         <= '0;
        write_pointer <= '0;
        read_select   <= ENTRIES'(1);
      end else begin
        count         <= next_count[3:0];
        write_pointer <= (next_pointer >= 4'(ENTRIES)) ? next_pointer - 4'(ENTRIES) : next_pointer;
        if (queue_read)
          read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
    end

    // overflow check
    // A result written into a full queue would overwrite one not yet sent to
    // the macro and be lost with it. The check waits for the first core
    // reset, since a simulation from a random start holds any count.
    always_ff @(posedge clk) begin
      if (core_reset_n && checking)
        assert (next_count <= 5'(ENTRIES));
    end

    // lane fill for res_ready
    // What the lane holds after this edge, its queue and its captured results
    // less this cycle's macro write, comes from registers alone.
    assign hit_count = {2'b00, hits[0]} + {2'b00, hits[1]} + {2'b00, hits[2]} + {2'b00, hits[3]};
    assign held      = {1'b0, count} + {2'b00, hit_count} - {4'b0000, write_valid[lane]};

    assign lane_fits[lane] = (held <= (res_ready ? 5'(READY_LIMIT - BANKS) : 5'(READY_LIMIT)));
  end

  // res_ready
  // It is decided from registers alone, since a west bank's result pins are
  // about 400 um away. Each lane is counted to receive one result from every
  // bank in a cycle with res_ready high. A lane that holds at most
  // READY_LIMIT after the next edge then holds at most READY_LIMIT + 3 one
  // edge later, and its queue at most ENTRIES after that cycle's macro write.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      res_ready <= 1'b1;
    else
      res_ready <= &lane_fits;
  end

endmodule
