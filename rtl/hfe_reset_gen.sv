// ============================================================================
// hfe_reset_gen.sv : reset synchronizers, stretch and per-bank copies
// ============================================================================

module hfe_reset_gen (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  input  logic       cfg_phase,
  input  logic       bist_running,
  input  logic       bist_run,
  output logic       divider_hold,
  output logic       cfg_reset_request,
  output logic       cfg_reset_n,
  output logic       cfg_domain_reset,
  output logic       register_port_reset_n,
  output logic       core_hold,
  output logic       core_reset_n,
  output logic       test_reset_n,
  output logic [3:0] bank_rst_n,
  output logic [3:0] bank_cfg_rst_n,
  output logic [3:0] bank_bist_run
);

  logic       core_sync_n;
  logic       cfg_sync_n;
  logic [2:0] stretch_count;

  // pin synchronizers
  hfe_sync #(
    .WIDTH (2)
  ) u_reset_sync (
    .clk      (clk),
    .data_in  ({cfg_rst_n, rst_n}),
    .data_out ({cfg_sync_n, core_sync_n})
  );

  assign divider_hold = !core_sync_n & !cfg_sync_n;

  // configuration reset stretch
  always_ff @(posedge clk) begin
    if (!cfg_sync_n)
      stretch_count <= 3'd0;
    else if (stretch_count != 3'd4)
      stretch_count <= stretch_count + 3'd1;
  end

  assign cfg_reset_request = (stretch_count != 3'd4);

  // configuration domain reset
  // It changes only at the end of a core cycle with cfg_phase high, so every
  // cfg_clk edge captures it a full core cycle after it changes. While the
  // divider is held no cfg_clk edge comes, and the request is loaded directly.
  always_ff @(posedge clk) begin
    if (cfg_phase | divider_hold)
      cfg_reset_n <= !cfg_reset_request;
  end

  assign cfg_domain_reset = cfg_reset_request | !cfg_reset_n;

  // core domain reset
  assign core_hold = !core_sync_n | bist_running;

  always_ff @(posedge clk) begin
    core_reset_n          <= !core_hold;
    test_reset_n          <= core_sync_n;
    register_port_reset_n <= !cfg_reset_request;
  end

  // one registered copy per bank
  always_ff @(posedge clk) begin
    bank_rst_n     <= {4{core_sync_n}};
    bank_cfg_rst_n <= {4{!cfg_reset_request}};
    bank_bist_run  <= {4{bist_run & core_sync_n}};
  end

endmodule
