// ============================================================================
// hfe_dispatcher.sv : bank credits, reorder tags and request registers
// ============================================================================

module hfe_dispatcher #(
  parameter int CREDITS = 12
) (
  input  logic          clk,
  input  logic          core_reset_n,
  input  logic          scan_en,
  input  logic          hash_beat,
  input  logic [255:0]  hash_values,
  input  logic [15:0]   hash_features,
  input  logic [23:0]   hash_time,
  input  logic [3:0]    hash_ticks,
  input  logic [3:0]    req_dequeue,
  input  logic          tag_free,
  output logic          advance,
  output logic          dispatch_stall,
  output logic [15:0]   req_valid,
  output logic [1023:0] req_hash,
  output logic [63:0]   req_feature,
  output logic [95:0]   req_time,
  output logic [27:0]   req_tag,
  output logic [15:0]   req_ticks
);

  logic [3:0][3:0] credits;
  logic [3:0]      bank_ready;
  logic [6:0]      next_tag;
  logic [7:0]      tags_in_flight;
  logic            tag_available;
  logic            beat_ready;
  logic            dispatched;
  logic [7:0]      hash_banks;
  logic            skid_valid;
  logic [7:0]      skid_banks;
  logic            skid_clk;
  logic            head_beat;
  logic [7:0]      head_banks;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign hash_banks[2*lane +: 2] = hash_values[64*lane +: 2];
  end

  // head beat
  // A beat that has to wait is held in the skid, and the stages behind it
  // move once more, so their enables come from skid_valid alone and never
  // see req_dequeue. Only its bank selects are kept, because its data
  // already stands in the request registers of the banks it sends keys to.
  assign head_beat  = skid_valid | hash_beat;
  assign head_banks = skid_valid ? skid_banks : hash_banks;

  // credit check
  // Each bank's key count is taken as thresholds (at least 1, 2, 3 or 4
  // keys) against decoded credit levels, which is shallower than an add and
  // compare. req_dequeue arrives late from the bank partitions, so both
  // outcomes are formed and the pulse only selects.
  for (genvar bank = 0; bank < 4; bank++) begin : g_credit
    logic [3:0] lane_hit;
    logic [4:1] at_least;
    logic [4:1] credit_at_least;
    logic [2:0] need;
    logic       enough_now;
    logic       enough_after_dequeue;
    logic [3:0] kept;
    logic [3:0] spent;

    always_comb begin
      for (int lane = 0; lane < 4; lane++)
        lane_hit[lane] = head_beat & (head_banks[2*lane +: 2] == 2'(bank));
      for (int level = 1; level <= 4; level++)
        credit_at_least[level] = (credits[bank] >= 4'(level));
    end

    assign at_least[1] = |lane_hit;
    assign at_least[2] = (lane_hit[0] & lane_hit[1]) | (lane_hit[0] & lane_hit[2])
                       | (lane_hit[0] & lane_hit[3]) | (lane_hit[1] & lane_hit[2])
                       | (lane_hit[1] & lane_hit[3]) | (lane_hit[2] & lane_hit[3]);
    assign at_least[3] = (lane_hit[0] & lane_hit[1] & lane_hit[2]) | (lane_hit[0] & lane_hit[1] & lane_hit[3])
                       | (lane_hit[0] & lane_hit[2] & lane_hit[3]) | (lane_hit[1] & lane_hit[2] & lane_hit[3]);
    assign at_least[4] = &lane_hit;

    assign enough_now = (!at_least[1] | credit_at_least[1]) & (!at_least[2] | credit_at_least[2])
                      & (!at_least[3] | credit_at_least[3]) & (!at_least[4] | credit_at_least[4]);
    assign enough_after_dequeue = (!at_least[2] | credit_at_least[1]) & (!at_least[3] | credit_at_least[2])
                                & (!at_least[4] | credit_at_least[3]);
    assign bank_ready[bank] = req_dequeue[bank] ? enough_after_dequeue : enough_now;

    // next count with and without this beat, chosen late
    assign need = {at_least[4],
                   at_least[2] & !at_least[4],
                   (at_least[1] & !at_least[2]) | (at_least[3] & !at_least[4])};

    always_comb begin
      if (req_dequeue[bank]) begin
        kept  = credits[bank] + 4'd1;
        spent = credits[bank] + 4'd1 - {1'b0, need};
      end else begin
        kept  = credits[bank];
        spent = credits[bank] - {1'b0, need};
      end
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n)
        credits[bank] <= 4'(CREDITS);
      else if (dispatched)
        credits[bank] <= spent;
      else
        credits[bank] <= kept;
    end
  end

  // dispatch decision
  assign tag_available  = !tags_in_flight[7];
  assign beat_ready     = (&bank_ready) & tag_available;
  assign dispatched     = head_beat & beat_ready;
  assign dispatch_stall = head_beat & !beat_ready;

  // skid
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= dispatch_stall;
  end

  hfe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_banks <= hash_banks;
  end

  assign advance = !skid_valid;

  // tags
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      next_tag       <= '0;
      tags_in_flight <= '0;
    end else begin
      if (dispatched)
        next_tag <= next_tag + 7'd1;
      tags_in_flight <= tags_in_flight + {7'd0, dispatched} - {7'd0, tag_free};
    end
  end

  // request valids and ticks
  // An item's ticks leave in the cycle in which it comes from the hash
  // stage, alone if its beat has to wait. Every earlier key has left by
  // then, so the ticks still reach each bank between the same keys, and
  // they need neither a credit nor req_dequeue.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      req_valid <= '0;
      req_ticks <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 4; lane++)
          req_valid[4*bank+lane] <= dispatched & (head_banks[2*lane +: 2] == 2'(bank));
        if (skid_valid)
          req_ticks[4*bank +: 4] <= 4'd0;
        else
          req_ticks[4*bank +: 4] <= hash_ticks;
      end
    end
  end

  // request data, one copy per bank
  // A bank's copy loads when a beat that sends it a key reaches the head
  // from the hash stage, whether or not the beat leaves in that cycle. The
  // bank reads these fields only under a valid slot, and a waiting beat
  // keeps them until its request, so the gate enables never see
  // req_dequeue. The four copies are on their own gated clocks, so
  // synthesis keeps them apart and each stands near its bank's pins.
  logic [3:0] bank_load;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_load[bank] = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        bank_load[bank] = bank_load[bank] | (hash_banks[2*lane +: 2] == 2'(bank));
      bank_load[bank] = bank_load[bank] & hash_beat & !skid_valid;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    logic request_clk;

    hfe_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (bank_load[bank]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      req_hash[256*bank +: 256]  <= hash_values;
      req_feature[16*bank +: 16] <= hash_features;
      req_time[24*bank +: 24]    <= hash_time;
      req_tag[7*bank +: 7]       <= next_tag;
    end
  end

endmodule
