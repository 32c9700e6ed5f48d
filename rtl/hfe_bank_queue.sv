// ============================================================================
// hfe_bank_queue.sv : request queue with tick counts and dequeue
// ============================================================================

module hfe_bank_queue #(
  parameter int DEPTH        = 12,
  parameter int RESULT_DEPTH = 8
) (
  input  logic              clk,
  input  logic              flush,
  input  logic              scan_en,

  // Request slots
  input  logic [3:0]        req_valid,
  input  logic [3:0][63:0]  req_hash,
  input  logic [6:0]        req_tag,
  input  logic [3:0][3:0]   req_feature,
  input  logic [23:0]       req_time,
  input  logic [3:0]        req_ticks,
  output logic              req_dequeue,

  // Results leaving the bank
  input  logic              result_taken,

  // Dequeued keys and tick bubbles
  output logic              out_valid,
  output logic [3:0]        out_ticks,
  output logic [15:0]       out_fold,
  output logic [23:0]       out_slice,
  output logic [6:0]        out_tag,
  output logic [3:0]        out_feature,
  output logic [23:0]       out_time,
  output logic [1:0]        out_lane
);

  // Entry: ticks, lane, time, feature, tag, hash slice, hash fold
  localparam int ENTRY_BITS  = 4 + 2 + 24 + 4 + 7 + 24 + 16;
  localparam int KEY_BITS    = 2 + 4 + 24 + 16;
  localparam int COUNT_BITS  = $clog2(DEPTH + 1);
  localparam int FLIGHT_BITS = $clog2(RESULT_DEPTH + 1);

  logic [DEPTH-1:0]                 head;
  logic [DEPTH-1:0]                 tail;
  logic [COUNT_BITS-1:0]            count;
  logic [3:0]                       tail_ticks;
  logic [FLIGHT_BITS-1:0]           in_flight;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] entry;

  logic                             dequeue;
  logic                             bubble;
  logic [3:0]                       pending_ticks;
  logic [3:0]                       merged_ticks;
  logic [2:0]                       written;
  logic [3:0][1:0]                  offset;
  logic [3:0]                       beyond;
  logic [3:0][3:0]                  place;
  logic [4:0][DEPTH-1:0]            tail_step;
  logic [DEPTH-1:0]                 tail_next;
  logic [3:0][KEY_BITS-1:0]         lane_key;
  logic [3:0][KEY_BITS-1:0]         placed_key;
  logic [ENTRY_BITS-1:0]            head_entry;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] value, input int amount);
    return DEPTH'({value, value} >> (DEPTH - amount));
  endfunction

  function automatic logic [3:0] add_ticks(input logic [3:0] a, input logic [3:0] b);
    logic [2:0] epoch_sum;
    logic [2:0] stamp_sum;
    epoch_sum = {1'b0, a[1:0]} + {1'b0, b[1:0]};
    stamp_sum = {1'b0, a[3:2]} + {1'b0, b[3:2]};
    return {stamp_sum > 3'd2 ? 2'd2 : stamp_sum[1:0], epoch_sum > 3'd2 ? 2'd2 : epoch_sum[1:0]};
  endfunction

  // Dequeue and tick bubble
  // A bubble carries the tail ticks when no key is left to carry them.
  assign dequeue = count != '0 && in_flight < FLIGHT_BITS'(RESULT_DEPTH);
  assign bubble  = count == '0 && tail_ticks != 4'd0;

  // Slot placement in lane order
  // The request valids arrive late in the cycle, so they only steer the
  // keys into four places (the first to fourth key of the request) and
  // count them. Entry e takes place d when the tail is d entries behind
  // it, which comes from registers alone.
  assign offset[0] = 2'd0;
  assign offset[1] = 2'(req_valid[0]);
  assign offset[2] = 2'(req_valid[0]) + 2'(req_valid[1]);
  assign offset[3] = 2'(req_valid[0]) + 2'(req_valid[1]) + 2'(req_valid[2]);
  assign written   = 3'(req_valid[0]) + 3'(req_valid[1]) + 3'(req_valid[2]) + 3'(req_valid[3]);

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      beyond[d] = written > 3'(d);
      for (int l = 0; l < 4; l++)
        place[d][l] = req_valid[l] && offset[l] == 2'(d);
    end
  end

  always_comb begin
    for (int k = 0; k < 5; k++)
      tail_step[k] = rotate(tail, k);
    tail_next = '0;
    for (int k = 0; k < 5; k++)
      tail_next = tail_next | (written == 3'(k) ? tail_step[k] : '0);
  end

  // Ticks go ahead of the first key of the request, or wait at the tail.
  assign pending_ticks = bubble ? 4'd0 : tail_ticks;
  assign merged_ticks  = add_ticks(pending_ticks, req_ticks);

  // Only the fold and the top slice of the key hash are used after the
  // queue, so the fold is taken here and the other bits are not stored.
  for (genvar l = 0; l < 4; l++) begin : g_slot
    logic [15:0] fold;

    assign fold        = req_hash[l][15:0] ^ req_hash[l][31:16] ^ req_hash[l][47:32] ^ req_hash[l][63:48];
    assign lane_key[l] = {2'(l), req_feature[l], req_hash[l][63:40], fold};
  end

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      placed_key[d] = '0;
      for (int l = 0; l < 4; l++)
        placed_key[d] = placed_key[d] | (place[d][l] ? lane_key[l] : '0);
    end
  end

  // Entries
  // The tag and time are shared by the keys of a request, and an entry's
  // clock runs only when it takes a key, so they need no select.
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [3:0]            distance;
    logic [KEY_BITS-1:0]   key;
    logic [3:0]            ticks;
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    always_comb begin
      for (int d = 0; d < 4; d++)
        distance[d] = tail_step[d][e];
      key = '0;
      for (int d = 0; d < 4; d++)
        key = key | (distance[d] ? placed_key[d] : '0);
    end

    assign ticks = distance[0] ? merged_ticks : 4'd0;

    hfe_clock_gate u_gate (
      .clk         (clk),
      .enable      ((distance & beyond) != 4'd0),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {ticks, key[45:44], req_time, key[43:40], req_tag, key[39:0]};
    end

    assign entry[e] = stored;
  end

  // Pointers and counts
  always_ff @(posedge clk) begin
    if (flush) begin
      head       <= DEPTH'(1);
      tail       <= DEPTH'(1);
      count      <= '0;
      tail_ticks <= 4'd0;
      in_flight  <= '0;
    end else begin
      if (dequeue)
        head <= rotate(head, 1);
      tail       <= tail_next;
      count      <= count + COUNT_BITS'(written) - COUNT_BITS'(dequeue);
      tail_ticks <= req_valid != 4'd0 ? 4'd0 : merged_ticks;
      in_flight  <= in_flight + FLIGHT_BITS'(dequeue) - FLIGHT_BITS'(result_taken);
    end
  end

  // Head read
  always_comb begin
    head_entry = '0;
    for (int e = 0; e < DEPTH; e++)
      head_entry = head_entry | (head[e] ? entry[e] : '0);
  end

  // Dequeue register
  always_ff @(posedge clk) begin
    if (flush) begin
      out_valid   <= 1'b0;
      out_ticks   <= 4'd0;
      req_dequeue <= 1'b0;
    end else begin
      out_valid   <= dequeue;
      out_ticks   <= dequeue ? head_entry[80:77] : (bubble ? tail_ticks : 4'd0);
      req_dequeue <= dequeue;
    end
  end

  always_ff @(posedge clk) begin
    out_lane    <= head_entry[76:75];
    out_time    <= head_entry[74:51];
    out_feature <= head_entry[50:47];
    out_tag     <= head_entry[46:40];
    out_slice   <= head_entry[39:16];
    out_fold    <= head_entry[15:0];
  end

endmodule
