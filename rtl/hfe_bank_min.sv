// ============================================================================
// hfe_bank_min.sv : minimum count, admission compare and age
// ============================================================================

module hfe_bank_min (
  input  logic              clk,
  input  logic              flush,
  input  logic [7:0]        threshold,

  // Keys from the read-modify-write stage
  input  logic              in_valid,
  input  logic [3:0][7:0]   in_count,
  input  logic [15:0]       in_stamp,
  input  logic              in_stamp_live,
  input  logic              in_forward,
  input  logic [15:0]       in_time,
  input  logic [6:0]        in_tag,
  input  logic [1:0]        in_lane,

  // Statistics events
  output logic              key_event,
  output logic              admitted_event,
  output logic              forward_event,

  // Keys to the row index
  output logic              out_valid,
  output logic [7:0]        out_count,
  output logic [15:0]       out_age,
  output logic              out_admitted,
  output logic [6:0]        out_tag,
  output logic [1:0]        out_lane
);

  logic [7:0]  low_pair;
  logic [7:0]  high_pair;
  logic [7:0]  count;
  logic        admitted;
  logic [15:0] elapsed;
  logic [15:0] age;

  // Minimum of the four rows
  assign low_pair  = in_count[0] < in_count[1] ? in_count[0] : in_count[1];
  assign high_pair = in_count[2] < in_count[3] ? in_count[2] : in_count[3];
  assign count     = low_pair < high_pair ? low_pair : high_pair;

  // Admission
  assign admitted = count > threshold;

  // Age, exact below 32,768 cycles
  assign elapsed = in_time - in_stamp;
  assign age     = in_stamp_live && !elapsed[15] ? elapsed : 16'hFFFF;

  assign key_event      = in_valid;
  assign admitted_event = in_valid && admitted;
  assign forward_event  = in_valid && in_forward;

  always_ff @(posedge clk) begin
    if (flush)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    out_count    <= count;
    out_age      <= age;
    out_admitted <= admitted;
    out_tag      <= in_tag;
    out_lane     <= in_lane;
  end

endmodule
