// ============================================================================
// hfe_reg_bridge.sv : configuration accesses to the core clock side
// ============================================================================

module hfe_reg_bridge (
  input  logic         clk,
  input  logic         register_port_reset_n,
  input  logic         scan_en,
  input  logic         cfg_phase,
  input  logic         request_toggle,
  input  logic         request_local,
  input  logic [3:0]   request_banks,
  input  logic [7:0]   request_address,
  output logic         response_toggle,
  output logic [31:0]  response_rdata,
  output logic [5:0]   local_index,
  input  logic [31:0]  local_rdata,
  output logic [3:0]   reg_valid,
  input  logic [127:0] reg_rdata
);

  logic         seen_toggle;
  logic         issue;
  logic [4:0]   stage;
  logic         access_local;
  logic         capture_clk;
  logic [127:0] captured_rdata;
  logic         select_clk;
  logic [31:0]  selected_rdata;

  // issue
  // An access starts at the edge where cfg_clk rises, so the banks answer
  // two cycles later in a core cycle that follows a cfg_clk edge. A
  // transfer register may load only in such a cycle, which is why the
  // response below waits two cycles after the capture and not one.
  assign issue = (request_toggle != seen_toggle) & !cfg_phase;

  always_ff @(posedge clk) begin
    if (!register_port_reset_n) begin
      seen_toggle <= 1'b0;
      stage       <= '0;
      reg_valid   <= '0;
    end else begin
      if (issue)
        seen_toggle <= request_toggle;
      stage <= {stage[3:0], issue};
      if (issue & !request_local)
        reg_valid <= request_banks;
      else
        reg_valid <= '0;
    end
  end

  // access fields
  // The banks take the write flag, address and data straight from the
  // request registers, which hold them from the cfg_clk edge that toggles the
  // request until the response: the wire to a lower bank's pins is about
  // 700 um long, and a bank reads them two edges after they change at the
  // earliest, in the cycle after its reg_valid (constraints: multicycle
  // path of two core cycles, checked by the assertion in hfe_top).
  always_ff @(posedge clk) begin
    if (issue) begin
      access_local <= request_local;
      local_index  <= request_address[5:0];
    end
  end

  // read data capture
  // Every bank's answer is registered on its own, so that the wire from a
  // lower bank's pins gets a cycle to itself. A read goes to one bank, and
  // a bank drives reg_rdata to 0 for a write and in every other cycle, so
  // an OR of the four is the answer. The OR is registered a cycle after the
  // capture, so that the wire from a lower bank's capture to the response
  // registers is split in two as well.
  hfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage[2]),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_rdata <= reg_rdata;
  end

  hfe_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (stage[3]),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    selected_rdata <= captured_rdata[31:0] | captured_rdata[63:32]
                    | captured_rdata[95:64] | captured_rdata[127:96];
  end

  // transfer registers to cfg_clk
  always_ff @(posedge clk) begin
    if (!register_port_reset_n) begin
      response_toggle <= 1'b0;
    end else if (stage[4]) begin
      response_toggle <= seen_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      if (access_local)
        response_rdata <= local_rdata;
      else
        response_rdata <= selected_rdata;
    end
  end

endmodule
