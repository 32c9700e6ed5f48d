// ============================================================================
// hfe_bank_result_fifo.sv : result FIFO ending in the output register
// ============================================================================

module hfe_bank_result_fifo #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        flush,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic [6:0]  in_tag,
  input  logic [1:0]  in_lane,

  input  logic        res_ready,
  output logic        res_valid,
  output logic [63:0] res_data,
  output logic [6:0]  res_tag,
  output logic [1:0]  res_lane,
  output logic        taken
);

  // The output register is one of the DEPTH entries.
  localparam int BUFFER     = DEPTH - 1;
  localparam int WIDTH      = 64 + 7 + 2;
  localparam int COUNT_BITS = $clog2(BUFFER + 1);

  logic [BUFFER-1:0][WIDTH-1:0] buffer;
  logic [BUFFER-1:0]     head;
  logic [BUFFER-1:0]     tail;
  logic [COUNT_BITS-1:0] count;
  logic [BUFFER-1:0]     buffer_clk;
  logic                  output_clk;

  logic [WIDTH-1:0]      incoming;
  logic [WIDTH-1:0]      head_entry;
  logic                  output_free;
  logic                  from_buffer;
  logic                  from_input;
  logic                  push;

  assign incoming    = {in_lane, in_tag, in_data};
  assign taken       = res_valid && res_ready;
  assign output_free = !res_valid || res_ready;
  assign from_buffer = output_free && count != '0;
  assign from_input  = output_free && count == '0 && in_valid;
  assign push        = in_valid && !from_input;

  // Buffer entries
  for (genvar e = 0; e < BUFFER; e++) begin : g_entry
    hfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail[e]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[e])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge buffer_clk[e]) begin
      stored <= incoming;
    end

    assign buffer[e] = stored;
  end

  always_comb begin
    head_entry = '0;
    for (int e = 0; e < BUFFER; e++)
      head_entry = head_entry | (head[e] ? buffer[e] : '0);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      head  <= BUFFER'(1);
      tail  <= BUFFER'(1);
      count <= '0;
    end else begin
      if (from_buffer)
        head <= {head[BUFFER-2:0], head[BUFFER-1]};
      if (push)
        tail <= {tail[BUFFER-2:0], tail[BUFFER-1]};
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(from_buffer);
    end
  end

  // Output register
  hfe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (from_buffer || from_input),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {res_lane, res_tag, res_data} <= from_buffer ? head_entry : incoming;
  end

  always_ff @(posedge clk) begin
    if (flush)
      res_valid <= 1'b0;
    else if (output_free)
      res_valid <= count != '0 || in_valid;
  end

endmodule
