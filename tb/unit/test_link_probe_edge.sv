// Testbench of kc_link_rx with a guard probe that lands one tap past the eye edge.
`timescale 1ns / 1ps

module test_link_probe_edge;

  import kc_pkg::*;

  localparam int BIT_PS = 2083;            // 480 Mb/s
  localparam int TAP_PS = 25;
  localparam int JITTER_PS = 10;           // rms on every sample, as on the top-level links
  localparam int ORBIT_LEN = 3564;
  localparam int ALIGN_LIMIT = 200000;     // link cycles
  localparam int PROBE_PERIOD = 1 << 13;   // link cycles, 1 << 17 in the image
  localparam int TRIALS = 40;
  localparam int LOST_PER_PROBE = 8;       // good packets a probe at the edge may cost
  localparam int LINE_BITS = 1 << 12;

  logic clk = 1'b0;
  logic tx_rst = 1'b1;
  logic rx_rst = 1'b1;

  always #4.1667 clk = !clk;

  // DEVICES
  logic        tx_valid;
  logic        tx_ready;
  logic [8:0]  tx_data;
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
  logic [6:0]  center_tap;

  kc_link_tx transmitter (
    .clk, .rst(tx_rst), .comma_interval(16'd256), .in_valid(tx_valid), .in_ready(tx_ready),
    .in_data(tx_data), .tx_bits, .eof_toggle()
  );

  kc_link_rx #(.PROBE_PERIOD(PROBE_PERIOD)) receiver (
    .clk, .rst(rx_rst), .rx_bits, .orbit_len(13'(ORBIT_LEN)), .loss_limit(6'd48), .loss_step(6'd16),
    .delay_loadn, .delay_move, .delay_direction,
    .out_valid, .out_data, .link_up, .code_errors, .crc_errors, .range_errors, .realigns,
    .center_tap, .eye_width()
  );

  int checks = 0;
  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL at cycle %0d: %s", cycle, what);
  endtask

  // PACKETS
  // Light traffic: a packet in about one slot of four, and the transmitter fills the rest with
  // K28.5.
  function automatic logic [6:0] crc7(input logic [32:0] value);
    logic [6:0] remainder;
    remainder = '0;
    for (int i = 32; i >= 0; i--)
      remainder = {remainder[5:0], 1'b0} ^ ((remainder[6] ^ value[i]) ? 7'h09 : 7'h00);
    return remainder;
  endfunction

  logic [32:0] sent [$];
  logic [7:0]  bytes [$];

  assign tx_valid = bytes.size() != 0;
  assign tx_data  = {1'b0, tx_valid ? bytes[0] : 8'h00};

  always @(posedge clk) begin
    if (tx_valid && tx_ready) void'(bytes.pop_front());
    if (bytes.size() == 0 && $urandom % 50 == 0) begin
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
      for (int i = 4; i >= 0; i--) bytes.push_back(bits[8 * i +: 8]);
      sent.push_back({bx, addr, hitmap});
    end
  end

  // SERIAL LINE
  // The receiver samples line bit s at s * BIT_PS + BIT_PS / 2 - skew - tap delay, with Gaussian
  // jitter, and reads whichever bit that instant falls in. The eye is therefore the bit less
  // the jitter, and a sample beyond its edge reads the neighbouring bit.
  logic line [LINE_BITS];
  int   tap = 0;
  int   skew_ps = 0;
  logic move_before = 1'b0;
  int   seed = 1;

  always @(posedge clk) begin
    logic [3:0] sampled;
    longint     slot;
    longint     position;
    cycle++;
    for (int j = 0; j < 4; j++) line[(4 * cycle + j) % LINE_BITS] = tx_bits[j];
    if (!delay_loadn) tap = 0;
    else if (delay_move && !move_before) begin
      if (delay_direction && tap > 0) tap--;
      else if (!delay_direction && tap < 127) tap++;
    end
    move_before = delay_move;
    for (int j = 0; j < 4; j++) begin
      slot = 4 * cycle + j - 16;
      position = slot * BIT_PS + BIT_PS / 2 - skew_ps - tap * TAP_PS + $dist_normal(seed, 0, JITTER_PS);
      sampled[j] = position < 0 ? 1'b0 : line[(position / BIT_PS) % LINE_BITS];
    end
    rx_bits <= sampled;
  end

  // Place of a tap's sample within its bit, 0 at the bit's start
  function automatic int in_bit(input int at_tap);
    return ((BIT_PS / 2 - skew_ps - at_tap * TAP_PS) % BIT_PS + 2 * BIT_PS) % BIT_PS;
  endfunction

  // RECEIVE SIDE
  // Each delivered packet is looked up among the recent ones sent. A packet that matches none
  // is a window of wrong characters that passed its CRC-7.
  bit delivered [int];
  int wrong = 0;
  bit checking = 0;

  always @(posedge clk) begin
    if (out_valid && checking) begin
      int found;
      found = -1;
      for (int i = sent.size() - 1; i >= 0 && i >= sent.size() - 64 && found < 0; i--)
        if (sent[i] == out_data) found = i;
      if (found < 0) wrong++;
      else delivered[found] = 1;
    end
  end

  int probes = 0;
  int drops = 0;
  logic probe_testing = 1'b0;
  logic up_before = 1'b0;

  always @(posedge clk) begin
    if (receiver.state[11] && !probe_testing) probes++;
    probe_testing <= receiver.state[11];
    if (checking && up_before && !link_up) drops++;
    up_before <= link_up;
  end

  initial begin
    int hits = 0;
    int losses = 0;
    int lost_packets;
    int counted;
    longint start;
    int center;
    int target;
    int past_edge;
    int first_packet;
    int last_packet;
    int wrong_total = 0;

    tx_rst = 1'b0;
    repeat (200) @(posedge clk);

    for (int trial = 0; trial < TRIALS; trial++) begin
      // alignment at a random skew
      checking = 0;
      skew_ps = $urandom % BIT_PS;
      rx_rst = 1'b1;
      repeat (8) @(posedge clk);
      rx_rst = 1'b0;
      start = cycle;
      while (link_up !== 1'b1 && cycle - start < ALIGN_LIMIT) @(posedge clk);
      checks++;
      if (link_up !== 1'b1) begin
        fail($sformatf("trial %0d: no alignment within %0d link cycles", trial, ALIGN_LIMIT));
        continue;
      end
      start = cycle;
      probes = 0;
      drops = 0;
      delivered.delete();
      wrong = 0;
      first_packet = sent.size();
      checking = 1;
      counted = int'(code_errors) + int'(crc_errors);

      // Wander at about 1 ps per 4 cycles, inside the eye, until the sample of the tap two
      // below the center lies within half a tap of the bit's end, where the jitter reaches
      // the next bit, and that of the tap one below lies a tap further inside.
      center = center_tap;
      past_edge = -10 + 2 * (trial % 12);
      target = skew_ps + in_bit(center - 2) - (BIT_PS + past_edge);
      while (skew_ps != target && link_up === 1'b1 && probes == 0) begin
        repeat (4) @(posedge clk);
        skew_ps += skew_ps < target ? 1 : -1;
      end
      checks++;
      if (probes != 0 || cycle - start > PROBE_PERIOD - 500)
        fail($sformatf("trial %0d: the wander ended after the first guard probe", trial));

      // the first probe goes to the lower side
      while (probes == 0 && link_up === 1'b1) @(posedge clk);
      while (receiver.state[11] && link_up === 1'b1) @(posedge clk);
      repeat (3000) @(posedge clk);
      last_packet = sent.size() - 4;
      repeat (200) @(posedge clk);
      checking = 0;
      lost_packets = 0;
      for (int i = first_packet; i < last_packet; i++) if (!delivered.exists(i)) lost_packets++;
      counted = int'(code_errors) + int'(crc_errors) - counted;
      if (center_tap == 7'(center + 1)) hits++;

      $display("trial %0d: center %0d, sample %0d ps past the edge, center now %0d, link %s, %0d of %0d packets lost, %0d errors counted, %0d never sent",
               trial, center, past_edge, center_tap, drops == 0 ? "kept" : "lost", lost_packets,
               last_packet - first_packet, counted, wrong);
      wrong_total += wrong;
      checks++;
      if (drops != 0) begin
        losses++;
        fail($sformatf("trial %0d: link lost at the guard probe, sample %0d ps past the eye edge (center %0d)",
                       trial, past_edge, center));
      end else begin
        checks++;
        if (lost_packets > LOST_PER_PROBE)
          fail($sformatf("trial %0d: %0d good packets lost at one guard probe", trial, lost_packets));
        checks++;
        if (counted < lost_packets)
          fail($sformatf("trial %0d: %0d good packets lost and %0d errors counted", trial, lost_packets, counted));
      end
    end

    // The probes that found no error did not test the case.
    checks++;
    if (hits < TRIALS / 2) fail($sformatf("only %0d of %0d guard probes found the eye edge", hits, TRIALS));
    $display("%0d guard probes one tap past the eye edge: %0d moved the center, link lost %0d times, %0d packets never sent",
             TRIALS, hits, losses, wrong_total);

    $display("test_link_probe_edge: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_link_probe_edge FAILED");
    $display("RESULT: PASS");
    $finish;
  end

endmodule
