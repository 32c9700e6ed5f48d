// ============================================================================
// hfe_mbist.sv : March C- controller for parallel 128x64 macros
// ============================================================================

module hfe_mbist #(
  parameter int MACROS = 5
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 run,
  output logic                 done,
  output logic [MACROS-1:0]    fail,
  output logic                 bist_select,
  output logic                 read_enable,
  output logic [6:0]           read_addr,
  output logic                 write_enable,
  output logic [6:0]           write_addr,
  output logic [63:0]          write_data,
  input  logic [MACROS*64-1:0] read_data
);

  // March C- elements, one address per cycle:
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  // The read and write of a word share one cycle, and the macro returns the
  // word from before the write.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [6:0] count;
  logic       check;
  logic       expected;
  logic       last_check;
  logic       start;
  logic       last_operation;
  logic       descending;
  logic       read_background;
  logic       write_background;

  // The cycle after the last read has neither running nor done set, so it
  // is kept out of start to avoid a second run that clears the fail bits.
  assign start            = run && !running && !last_check && !done;
  assign last_operation   = running && element == LAST_ELEMENT && count == 7'd127;
  assign descending       = element == 3'd3 || element == 3'd4;
  assign read_background  = element == 3'd2 || element == 3'd4;
  assign write_background = element == 3'd1 || element == 3'd3;

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      running <= 1'b0;
      element <= 3'd0;
      count   <= 7'd0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      count   <= 7'd0;
    end else if (running) begin
      count <= count + 7'd1;
      if (count == 7'd127) begin
        element <= element + 3'd1;
        if (element == LAST_ELEMENT)
          running <= 1'b0;
      end
    end
  end

  // Memory side
  assign bist_select  = running;
  assign read_enable  = running && element != 3'd0;
  assign write_enable = running && element != LAST_ELEMENT;
  assign read_addr    = descending ? ~count : count;
  assign write_addr   = read_addr;
  assign write_data   = {64{write_background}};

  // Compare one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check      <= 1'b0;
      expected   <= 1'b0;
      last_check <= 1'b0;
    end else begin
      check      <= read_enable;
      expected   <= read_background;
      last_check <= last_operation;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= '0;
    end else if (check) begin
      for (int m = 0; m < MACROS; m++) begin
        if (read_data[64*m +: 64] != {64{expected}})
          fail[m] <= 1'b1;
      end
    end
  end

  // Status
  always_ff @(posedge clk) begin
    if (!rst_n || !run)
      done <= 1'b0;
    else if (last_check)
      done <= 1'b1;
  end

endmodule
