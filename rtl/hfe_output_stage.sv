// ============================================================================
// hfe_output_stage.sv : output register and two skid entries
// ============================================================================

module hfe_output_stage (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         read_enable,
  input  logic [255:0] read_data,
  output logic         output_room,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         beat_sent,
  output logic         output_stall
);

  logic              read_returned;
  logic [1:0][255:0] skid_data;
  logic [1:0]        skid_valid;
  logic              skid_write_index;
  logic              skid_read_index;
  logic [1:0]        skid_count;
  logic [1:0]        occupied;
  logic              port_free;
  logic              load_port;
  logic              push_skid;
  logic              pop_skid;
  logic [2:0]        port_source;
  logic              port_clk;

  // occupancy
  // Room counts the beat whose data is at the macro outputs, and not the
  // transfer of this cycle.
  assign skid_count  = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
  assign occupied    = skid_count + {1'b0, m_axis_tvalid};
  assign output_room = ({1'b0, occupied} + {2'b00, read_returned}) < 3'd3;

  assign beat_sent    = m_axis_tvalid & m_axis_tready;
  assign output_stall = m_axis_tvalid & !m_axis_tready;

  // moves
  assign port_free = !m_axis_tvalid | m_axis_tready;
  assign pop_skid  = port_free & (skid_count != 2'd0);
  assign load_port = port_free & ((skid_count != 2'd0) | read_returned);
  assign push_skid = read_returned & !(port_free & (skid_count == 2'd0));

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_returned    <= 1'b0;
      m_axis_tvalid    <= 1'b0;
      skid_valid       <= '0;
      skid_write_index <= 1'b0;
      skid_read_index  <= 1'b0;
    end else begin
      read_returned <= read_enable;

      if (port_free)
        m_axis_tvalid <= load_port;

      if (push_skid) begin
        skid_valid[skid_write_index] <= 1'b1;
        skid_write_index             <= !skid_write_index;
      end

      if (pop_skid) begin
        skid_valid[skid_read_index] <= 1'b0;
        skid_read_index             <= !skid_read_index;
      end
    end
  end

  // output register
  hfe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (load_port),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // one-hot source select
  assign port_source[0] = (skid_count != 2'd0) & !skid_read_index;
  assign port_source[1] = (skid_count != 2'd0) & skid_read_index;
  assign port_source[2] = (skid_count == 2'd0);

  always_ff @(posedge port_clk) begin
    m_axis_tdata <= ({256{port_source[0]}} & skid_data[0])
                  | ({256{port_source[1]}} & skid_data[1])
                  | ({256{port_source[2]}} & read_data);
  end

  // skid entries
  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic         skid_clk;
    logic [255:0] stored;

    hfe_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (push_skid & (skid_write_index == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored <= read_data;
    end

    assign skid_data[slot] = stored;
  end

endmodule
