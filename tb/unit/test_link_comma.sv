// Testbench of kc_link_rx with one flipped bit in a K28.5 before every 20th packet.
`timescale 1ns / 1ps

module test_link_comma;

  import kc_pkg::*;

  localparam int BIT_PS = 2083;            // 480 Mb/s
  localparam int TAP_PS = 25;
  localparam int ORBIT_LEN = 3564;
  localparam int ALIGN_LIMIT = 200000;     // link cycles
  localparam int COMMA_EVERY = 20;         // packets
  localparam int FLIPS = 10000;
  localparam int LOST_PER_FLIP = 3;        // good packets a corrupted comma may cost
  localparam int LINE_BITS = 1 << 12;
  localparam int LINE_LAG = 32;            // bits between the sender's view and the line

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.1667 clk = !clk;

  // DEVICES
  logic        tx_valid = 1'b0;
  logic        tx_ready;
  logic [8:0]  tx_data = '0;
  logic [3:0]  tx_bits;
  logic [3:0]  rx_bits = '0;
  logic        delay_loadn;
  logic        delay_move;
  logic        delay_direction;
  logic        out_valid;
  logic [RX_WORD_W-1:0] out_data;
  logic        link_up;
  logic [15:0] code_errors;
  logic [15:0] crc_errors;
  logic [15:0] range_errors;
  logic [15:0] realigns;

  // Commas come only where the source puts them.
  kc_link_tx transmitter (
    .clk, .rst, .comma_interval(16'd0), .in_valid(tx_valid), .in_ready(tx_ready), .in_data(tx_data),
    .tx_bits, .eof_toggle()
  );

  kc_link_rx receiver (
    .clk, .rst, .rx_bits, .orbit_len(13'(ORBIT_LEN)), .loss_limit(6'd48), .loss_step(6'd16),
    .delay_loadn, .delay_move, .delay_direction,
    .out_valid, .out_data, .link_up, .code_errors, .crc_errors, .range_errors, .realigns,
    .center_tap(), .eye_width()
  );

  int checks = 0;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  // PACKETS
  function automatic logic [6:0] crc7(input logic [32:0] value);
    logic [6:0] remainder;
    remainder = '0;
    for (int i = 32; i >= 0; i--)
      remainder = {remainder[5:0], 1'b0} ^ ((remainder[6] ^ value[i]) ? 7'h09 : 7'h00);
    return remainder;
  endfunction

  logic [32:0] sent [$];        // {bx binary, addr, hitmap} of every packet in order
  logic [8:0]  symbols [$];
  int          packets_queued = 0;

  function automatic void queue_packet();
    logic [11:0] bx;
    logic [12:0] addr;
    logic [7:0]  hitmap;
    logic [32:0] body;
    logic [39:0] bits;
    bx = 12'($urandom % ORBIT_LEN);
    addr = 13'($urandom);
    hitmap = 8'($urandom);
    body = {bx ^ (bx >> 1), addr, hitmap};
    bits = {body, crc7(body)};
    if (packets_queued % COMMA_EVERY == 0) symbols.push_back({1'b1, K28_5});
    for (int i = 4; i >= 0; i--) symbols.push_back({1'b0, bits[8 * i +: 8]});
    sent.push_back({bx, addr, hitmap});
    packets_queued++;
  endfunction

  always @(posedge clk) begin
    if (tx_valid && tx_ready) void'(symbols.pop_front());
    while (symbols.size() < 12) queue_packet();
    tx_valid <= !rst;
    tx_data  <= symbols[0];
    if (tx_valid && tx_ready) tx_data <= symbols[1];
  end

  // SERIAL LINE
  // The line runs LINE_LAG bits behind the transmitter, so a comma can be corrupted once it has
  // been recognized in full. The receiver samples line bit s at s * BIT_PS + BIT_PS / 2 less the
  // line and tap delays, and a sample within EDGE_PS of a bit edge reads a random bit.
  localparam int EDGE_PS = 300;

  logic line [LINE_BITS];
  int   tap = 0;
  int   base_delay;
  logic move_before = 1'b0;
  bit   corrupt = 0;
  int   flips = 0;
  logic [9:0] recent = '0;   // last ten bits sent, newest in bit 9

  always @(posedge clk) begin
    logic [3:0] sampled;
    longint     slot;
    longint     position;
    longint     index;
    int         in_bit;
    cycle++;
    for (int j = 0; j < 4; j++) begin
      slot = 4 * cycle + j;
      line[slot % LINE_BITS] = tx_bits[j];
      recent = {tx_bits[j], recent[9:1]};
      if (corrupt && (recent == 10'b0101111100 || recent == 10'b1010000011)) begin
        index = slot - 9 + $urandom % 10;
        line[index % LINE_BITS] = !line[index % LINE_BITS];
        flips++;
      end
    end
    if (!delay_loadn) tap = 0;
    else if (delay_move && !move_before) begin
      if (delay_direction && tap > 0) tap--;
      else if (!delay_direction && tap < 127) tap++;
    end
    move_before = delay_move;
    for (int j = 0; j < 4; j++) begin
      slot = 4 * cycle + j - LINE_LAG;
      position = slot * BIT_PS + BIT_PS / 2 - base_delay - tap * TAP_PS;
      index = position / BIT_PS;
      in_bit = int'(position % BIT_PS);
      if (position < 0) sampled[j] = 1'b0;
      else if (in_bit < EDGE_PS || in_bit >= BIT_PS - EDGE_PS) sampled[j] = 1'($urandom);
      else sampled[j] = line[index % LINE_BITS];
    end
    rx_bits <= sampled;
  end

  // RECEIVE SIDE
  // Delivered packets must be sent ones in order, and the good packets skipped are counted.
  int next_expected = -1;
  int delivered = 0;
  int skipped = 0;
  int wrong = 0;            // delivered but never sent, or out of order
  bit checking = 0;

  always @(posedge clk) begin
    if (out_valid && checking) begin
      int found;
      found = -1;
      if (next_expected < 0) begin
        for (int i = sent.size() - 1; i >= 0 && found < 0; i--) if (sent[i] == out_data) found = i;
        if (found < 0) fail($sformatf("first packet %h was never sent", out_data));
      end else begin
        for (int i = next_expected; i < sent.size() && i < next_expected + 16 && found < 0; i++)
          if (sent[i] == out_data) found = i;
        if (found < 0) wrong++;
        else skipped += found - next_expected;
      end
      if (found >= 0) begin
        next_expected = found + 1;
        delivered++;
      end
    end
  end

  int losses = 0;
  bit corrupting = 0;
  logic up_before = 1'b0;

  always @(posedge clk) begin
    if (corrupting && up_before && !link_up) begin
      losses++;
      fail($sformatf("link declared lost after %0d corrupted commas", flips));
    end
    up_before <= link_up;
  end

  task automatic wait_for_link();
    longint start;
    start = cycle;
    while (link_up !== 1'b1 && cycle - start < ALIGN_LIMIT) @(posedge clk);
    checks++;
    if (link_up !== 1'b1) begin
      fail($sformatf("no alignment within %0d link cycles", ALIGN_LIMIT));
      $fatal(1, "test_link_comma FAILED");
    end
  endtask

  initial begin
    int code_before;
    int crc_before;
    int errors_counted;

    if (!$value$plusargs("delay=%d", base_delay)) base_delay = $urandom % (4 * BIT_PS);
    $display("line delay %0d ps, eye %0d ps wide, a corrupted K28.5 before every %0d packets", base_delay,
             BIT_PS - 2 * EDGE_PS, COMMA_EVERY);
    repeat (8) @(posedge clk);
    rst = 1'b0;
    wait_for_link();
    repeat (2000) @(posedge clk);

    code_before = code_errors;
    crc_before = crc_errors;
    checking = 1;
    corrupting = 1;
    corrupt = 1;
    while (flips < FLIPS) begin
      @(posedge clk);
      // a lost link is counted once, then realigns on clean commas, and the run goes on
      if (link_up !== 1'b1) begin
        checking = 0;
        corrupt = 0;
        wait_for_link();
        next_expected = -1;
        checking = 1;
        corrupt = 1;
      end
    end
    corrupt = 0;
    repeat (1000) @(posedge clk);
    checking = 0;
    corrupting = 0;

    errors_counted = 16'(code_errors - code_before) + 16'(crc_errors - crc_before);
    checks++;
    if (skipped > LOST_PER_FLIP * flips)
      fail($sformatf("%0d good packets lost at %0d corrupted commas", skipped, flips));
    checks++;
    if (losses == 0 && errors_counted < skipped)
      fail($sformatf("%0d good packets lost and %0d errors counted", skipped, errors_counted));
    $display("%0d corrupted commas: link lost %0d times, %0d code errors, %0d CRC errors, %0d packets delivered, %0d lost, %0d never sent or out of order",
             flips, losses, 16'(code_errors - code_before), 16'(crc_errors - crc_before), delivered, skipped, wrong);

    $display("test_link_comma: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_link_comma FAILED");
    $display("RESULT: PASS");
    $finish;
  end

endmodule
