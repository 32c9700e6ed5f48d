// ============================================================================
// hfe_tap.sv : test access port sampled on the core clock
// ============================================================================

module hfe_tap (
  input  logic        clk,
  input  logic        test_reset_n,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [25:0] bist_status,
  output logic        bist_start
);

  localparam logic [31:0] IDCODE_VALUE = 32'h1A5E_0001;

  localparam logic [3:0] INSTRUCTION_IDCODE       = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_RUN    = 4'b0100;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b0101;
  localparam logic [3:0] CAPTURE_IR_VALUE         = 4'b0001;

  // TAP states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic        tck_sync;
  logic        tms_sync;
  logic        tdi_sync;
  logic        tck_previous;
  logic        tck_rise;
  logic        tck_fall;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_shifted;

  // pin synchronizers
  hfe_sync #(
    .WIDTH (3)
  ) u_pin_sync (
    .clk      (clk),
    .data_in  ({tdi, tms, tck}),
    .data_out ({tdi_sync, tms_sync, tck_sync})
  );

  // TCK edges
  always_ff @(posedge clk) begin
    tck_previous <= tck_sync;
  end

  assign tck_rise = test_reset_n & tck_sync & !tck_previous;
  assign tck_fall = test_reset_n & !tck_sync & tck_previous;

  // ==========================================================================
  // IEEE 1149.1 state transitions
  // ==========================================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms_sync ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms_sync ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms_sync ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms_sync ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms_sync ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms_sync ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms_sync ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms_sync ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms_sync ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms_sync ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms_sync ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms_sync ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms_sync ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms_sync ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms_sync ? UPDATE_IR        : SHIFT_IR;
      default:          state_next = tms_sync ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!test_reset_n)
      state <= TEST_LOGIC_RESET;
    else if (tck_rise)
      state <= state_next;
  end

  // MBIST_RUN starts a run on entry to Run-Test/Idle
  assign bist_start = tck_rise & (state_next == RUN_TEST_IDLE) & (state != RUN_TEST_IDLE)
                    & (instruction == INSTRUCTION_MBIST_RUN);

  // ==========================================================================
  // Instruction register, updated on the falling TCK edge
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!test_reset_n) begin
      instruction       <= INSTRUCTION_IDCODE;
      instruction_shift <= CAPTURE_IR_VALUE;
    end else begin
      if (tck_rise && state == CAPTURE_IR)
        instruction_shift <= CAPTURE_IR_VALUE;
      else if (tck_rise && state == SHIFT_IR)
        instruction_shift <= {tdi_sync, instruction_shift[3:1]};

      if (state == TEST_LOGIC_RESET)
        instruction <= INSTRUCTION_IDCODE;
      else if (tck_fall && state == UPDATE_IR)
        instruction <= instruction_shift;
    end
  end

  // ==========================================================================
  // Data registers: IDCODE 32 bits, MBIST_STATUS 26 bits, others 1 bit
  // ==========================================================================

  always_comb begin
    data_shifted = {1'b0, data_shift[31:1]};
    case (instruction)
      INSTRUCTION_IDCODE:       data_shifted[31] = tdi_sync;
      INSTRUCTION_MBIST_STATUS: data_shifted[25] = tdi_sync;
      default:                  data_shifted[0]  = tdi_sync;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!test_reset_n) begin
      data_shift <= '0;
    end else if (tck_rise && state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE:       data_shift <= IDCODE_VALUE;
        INSTRUCTION_MBIST_STATUS: data_shift <= {6'd0, bist_status};
        default:                  data_shift <= '0;
      endcase
    end else if (tck_rise && state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // TDO, updated on the falling TCK edge
  always_ff @(posedge clk) begin
    if (!test_reset_n)
      tdo <= 1'b0;
    else if (tck_fall) begin
      if (state == SHIFT_DR)
        tdo <= data_shift[0];
      else if (state == SHIFT_IR)
        tdo <= instruction_shift[0];
      else
        tdo <= 1'b0;
    end
  end

endmodule
