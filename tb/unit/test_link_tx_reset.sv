// Testbench of kc_link_tx: a reset at every cycle around a frame end against the EOF report.
`timescale 1ns / 1ps

module test_link_tx_reset;

  import kc_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int MAX_OFFSET = 24;          // cycles from the EOF taken to the reset
  localparam int MIN_DATA = 3;
  localparam int MAX_DATA = 8;

  // Line codes of the IEEE 802.3 clause 36 tables, bit a first
  localparam logic [9:0] EOF_MINUS = 10'b1011101000;   // K29.7, negative running disparity
  localparam logic [9:0] EOF_PLUS  = 10'b0100010111;
  localparam logic [6:0] COMMA_MINUS = 7'b0011111;
  localparam logic [6:0] COMMA_PLUS  = 7'b1100000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.1667 clk = !clk;

  // DEVICE
  logic       in_valid;
  logic       in_ready;
  logic [8:0] in_data;
  logic [3:0] tx_bits;
  logic       eof_toggle;

  kc_link_tx transmitter (
    .clk, .rst, .comma_interval(16'd256), .in_valid, .in_ready, .in_data, .tx_bits, .eof_toggle
  );

  int checks = 0;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL %s", what);
  endtask

  // SOURCE
  logic [8:0] queue [$];

  assign in_valid = queue.size() != 0;
  assign in_data  = in_valid ? queue[0] : '0;

  longint cycle = 0;
  longint eof_taken = -1;

  always @(posedge clk) begin
    cycle++;
    if (in_valid && in_ready) begin
      if (queue[0] == {1'b1, K29_7}) eof_taken = cycle;
      void'(queue.pop_front());
    end
  end

  // LINE
  // The ODDRX2F takes tx_bits on every rising edge, so the value before the edge goes out.
  bit line [$];
  int toggles = 0;
  logic toggle_before;

  always @(posedge clk) begin
    for (int j = 0; j < 4; j++) line.push_back(tx_bits[j]);
    if (eof_toggle !== toggle_before) toggles++;
    toggle_before = eof_toggle;
  end

  // Whole EOF symbols on the line, on the symbol grid that the first comma sets
  function automatic int eofs_on_line();
    int start;
    int count;
    logic [9:0] symbol;
    logic [6:0] head;
    start = -1;
    for (int i = 0; i + 7 <= line.size() && start < 0; i++) begin
      for (int b = 0; b < 7; b++) head[6 - b] = line[i + b];
      if (head == COMMA_MINUS || head == COMMA_PLUS) start = i;
    end
    count = 0;
    if (start < 0) return -1;
    for (int i = start; i + 10 <= line.size(); i += 10) begin
      for (int b = 0; b < 10; b++) symbol[9 - b] = line[i + b];
      if (symbol == EOF_MINUS || symbol == EOF_PLUS) count++;
    end
    return count;
  endfunction

  // One frame after a clean start, and a reset OFFSET cycles after its EOF is taken. The line
  // is kept up to the edge that first sees the reset. An EOF reported sent must be whole on the
  // line, and one that left whole may go unreported, because its frame is then sent again.
  task automatic trial(input int data_bytes, input int offset, output int sent, output int counted);
    rst = 1'b1;
    queue.delete();
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst = 1'b0;
    line.delete();
    toggles = 0;
    eof_taken = -1;
    repeat (20) @(posedge clk);
    #1;
    queue.push_back({1'b1, K27_7});
    for (int i = 0; i < data_bytes; i++) queue.push_back({1'b0, 8'hB5});
    queue.push_back({1'b1, K29_7});
    while (eof_taken < 0) @(posedge clk);
    while (cycle < eof_taken + offset) @(posedge clk);
    #1 rst = 1'b1;
    @(posedge clk);
    #1;
    sent = eofs_on_line();
    repeat (RESET_CYCLES) @(posedge clk);
    counted = toggles;
  endtask

  initial begin
    int sent;
    int counted;
    int cut = 0;
    int whole = 0;

    toggle_before = 1'b0;
    repeat (4) @(posedge clk);

    // The last offset lets every EOF out, so each frame length is checked in full once.
    for (int data_bytes = MIN_DATA; data_bytes <= MAX_DATA; data_bytes++) begin
      for (int offset = 0; offset <= MAX_OFFSET; offset++) begin
        trial(data_bytes, offset, sent, counted);
        checks++;
        if (sent < 0) fail($sformatf("%0d data bytes, reset %0d cycles after the EOF: no comma on the line",
                                     data_bytes, offset));
        else if (counted > sent)
          fail($sformatf("%0d data bytes, reset %0d cycles after the EOF: %0d EOF on the line, %0d reported sent",
                         data_bytes, offset, sent, counted));
        if (sent == 1) whole++;
        else cut++;
        if (offset == MAX_OFFSET) begin
          checks++;
          if (sent != 1 || counted != 1)
            fail($sformatf("%0d data bytes, no reset near the EOF: %0d EOF on the line, %0d reported sent",
                           data_bytes, sent, counted));
        end
      end
    end
    checks++;
    if (cut == 0) fail("no reset cut an EOF");
    $display("%0d resets: %0d cut the EOF, %0d let it out", cut + whole, cut, whole);

    $display("test_link_tx_reset: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_link_tx_reset FAILED");
    $display("RESULT: PASS");
    $finish;
  end

endmodule
