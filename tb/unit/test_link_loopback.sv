// Testbench of kc_link_tx into kc_link_rx through a serial line with a delay line and an eye.
`timescale 1ns / 1ps

module test_link_loopback;

  import kc_pkg::*;

  localparam int BIT_PS = 2083;            // 480 Mb/s
  localparam int TAP_PS = 25;
  localparam int ORBIT_LEN = 3564;
  localparam int COMMA_INTERVAL = 256;
  localparam int ALIGN_LIMIT = 200000;     // link cycles
  localparam int LOSS_LIMIT = 192 - 6;     // 64 crossings less the synchronizer into the core
  localparam int PACKETS = 12000;
  localparam int LINE_BITS = 1 << 12;
  localparam int PROBE_PERIOD = 1 << 13;  // link cycles, 1 << 17 in the image
  localparam int WANDER_PERIOD = 12000;   // link cycles, about 4,000 crossings
  localparam int WANDER_PROBES = 24;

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

  kc_link_tx transmitter (
    .clk, .rst, .comma_interval(16'(COMMA_INTERVAL)), .in_valid(tx_valid), .in_ready(tx_ready),
    .in_data(tx_data), .tx_bits
  );

  kc_link_rx #(.PROBE_PERIOD(PROBE_PERIOD)) receiver (
    .clk, .rst, .rx_bits, .orbit_len(13'(ORBIT_LEN)), .loss_limit(6'd48), .loss_step(6'd16),
    .delay_loadn, .delay_move, .delay_direction,
    .out_valid, .out_data, .link_up, .code_errors, .crc_errors, .range_errors, .realigns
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

  typedef enum int {GOOD, BAD_CRC, OUT_OF_RANGE} kind_t;

  typedef struct {
    logic [39:0] bits;
    logic [32:0] word;     // {bx binary, addr, hitmap}, as the receiver hands it on
    kind_t       kind;
  } packet_t;

  packet_t sent [$];
  logic [7:0] bytes [$];
  int  inject_crc = 0;      // percent of packets
  int  inject_range = 0;

  function automatic packet_t make_packet(input int since_bad);
    packet_t p;
    logic [11:0] bx;
    logic [12:0] addr;
    logic [7:0]  hitmap;
    logic [32:0] body;
    int          flip;
    p.kind = GOOD;
    bx = 12'($urandom % ORBIT_LEN);
    if (since_bad > 12 && ($urandom % 100) < inject_range) begin
      bx = 12'(ORBIT_LEN + $urandom % (4096 - ORBIT_LEN));
      p.kind = OUT_OF_RANGE;
    end
    addr = 13'($urandom);
    hitmap = 8'($urandom);
    body = {bx ^ (bx >> 1), addr, hitmap};
    p.bits = {body, crc7(body)};
    if (p.kind == GOOD && since_bad > 12 && ($urandom % 100) < inject_crc) begin
      flip = $urandom % 7;
      p.bits[flip] = !p.bits[flip];
      p.kind = BAD_CRC;
    end
    p.word = {bx, addr, hitmap};
    return p;
  endfunction

  // TRANSMIT SIDE
  // Packets follow back to back with no idle, and the transmitter adds its commas.
  int since_bad = 100;

  always @(posedge clk) begin
    if (tx_valid && tx_ready) void'(bytes.pop_front());
    if (bytes.size() < 10) begin
      packet_t p;
      p = make_packet(since_bad);
      since_bad = p.kind == GOOD ? since_bad + 1 : 0;
      sent.push_back(p);
      for (int i = 4; i >= 0; i--) bytes.push_back(p.bits[8 * i +: 8]);
    end
    tx_valid <= !rst;
    tx_data  <= {1'b0, bytes[0]};
    if (tx_valid && tx_ready) tx_data <= {1'b0, bytes[1]};
  end

  // SERIAL LINE
  // The receiver samples line bit s at s * BIT_PS + BIT_PS / 2 + skew - delay. A sample within
  // EDGE_PS of a bit edge reads a random bit. The delay line follows the receiver's DELAYF
  // controls, and the skew drifts slowly.
  logic line [LINE_BITS];
  int   tap = 0;
  int   base_delay;
  int   drift_ps = 0;
  int   drift_period = 4000;
  int   drift_step = 1;     // ps
  real  wander_ps = 0.0;    // amplitude of a sinusoidal skew
  longint wander_start = 0;
  int   edge_ps = 300;      // samples this close to a bit edge are random
  logic move_before = 1'b0;
  bit   line_dead = 0;
  bit   line_noise = 0;
  longint flip_at = -1;     // line bit to invert
  longint comma_at = -1;    // first bit of the last comma sent
  logic [6:0] recent = '0;  // last seven line bits, newest in bit 0

  always @(posedge clk) begin
    logic [3:0] sampled;
    longint     slot;
    longint     position;
    longint     index;
    longint     wander;
    int         in_bit;
    cycle++;
    for (int j = 0; j < 4; j++) begin
      slot = 4 * cycle + j;
      line[slot % LINE_BITS] = tx_bits[j] ^ (slot == flip_at);
      recent = {recent[5:0], tx_bits[j]};
      if (recent == 7'b0011111 || recent == 7'b1100000) comma_at = slot - 6;
    end
    if (!delay_loadn) tap = 0;
    else if (delay_move && !move_before) begin
      if (delay_direction && tap > 0) tap--;
      else if (!delay_direction && tap < 127) tap++;
    end
    move_before = delay_move;
    if (drift_period != 0 && cycle % drift_period == 0) drift_ps += drift_step;
    wander = longint'(wander_ps * $sin(6.283185307 * real'(cycle - wander_start) / WANDER_PERIOD));
    for (int j = 0; j < 4; j++) begin
      slot = 4 * cycle + j;
      position = slot * BIT_PS + BIT_PS / 2 - base_delay - drift_ps - wander - tap * TAP_PS;
      index = position / BIT_PS;
      in_bit = int'(position % BIT_PS);
      if (line_dead) sampled[j] = line_noise ? 1'($urandom) : 1'b0;
      else if (in_bit < edge_ps || in_bit >= BIT_PS - edge_ps) sampled[j] = 1'($urandom);
      else sampled[j] = line[index % LINE_BITS];
    end
    rx_bits <= sampled;
  end

  // RECEIVE SIDE
  // Delivered packets must be the sent ones in order. Packets with a bad CRC or crossing number
  // are skipped, and good ones only next to an injected line error.
  int  next_expected = -1;
  int  delivered = 0;
  int  skipped_good = 0;
  int  skip_allowance = 0;
  int  expected_crc = 0;
  int  expected_range = 0;
  bit  checking = 0;

  always @(posedge clk) begin
    if (out_valid && checking) begin
      checks++;
      if (next_expected < 0) begin
        for (int i = sent.size() - 1; i >= 0; i--)
          if (sent[i].kind == GOOD && sent[i].word == out_data) next_expected = i;
        if (next_expected < 0) fail($sformatf("first packet %h was never sent", out_data));
      end
      if (next_expected >= 0) begin
        int found;
        found = -1;
        for (int i = next_expected; i < sent.size() && i < next_expected + 8; i++)
          if (sent[i].word == out_data && sent[i].kind == GOOD) begin
            found = i;
            break;
          end
        if (found < 0) begin
          fail($sformatf("packet %h delivered out of order, corrupted or twice (expected %h)",
                         out_data, sent[next_expected].word));
        end else begin
          for (int i = next_expected; i < found; i++) begin
            if (sent[i].kind == BAD_CRC) expected_crc++;
            else if (sent[i].kind == OUT_OF_RANGE) expected_range++;
            else begin
              skipped_good++;
              if (skip_allowance > 0) skip_allowance--;
              else fail($sformatf("good packet %h was lost", sent[i].word));
            end
          end
          next_expected = found + 1;
          delivered++;
        end
      end
    end
  end

  // Guard probes are counted as they reach their test point.
  int probes = 0;
  logic probe_testing = 1'b0;

  always @(posedge clk) begin
    if (receiver.state[11] && !probe_testing) probes++;
    probe_testing <= receiver.state[11];
  end

  task automatic wait_for_link(output int took);
    longint start;
    start = cycle;
    while (link_up !== 1'b1 && cycle - start < ALIGN_LIMIT) @(posedge clk);
    took = int'(cycle - start);
    checks++;
    if (link_up !== 1'b1) fail($sformatf("no alignment within %0d link cycles", ALIGN_LIMIT));
  endtask

  task automatic run_packets(input int count);
    int target;
    target = delivered + count;
    while (delivered < target) begin
      @(posedge clk);
      checks++;
      if (link_up !== 1'b1) begin
        fail($sformatf("link lost (score %0d)", receiver.control.score));
        break;
      end
    end
  endtask

  // Commas come every 257 symbols, so a bit well away from the last one and its successor lies
  // in a packet character.
  task automatic flip_in_data;
    longint offset;
    do begin
      @(posedge clk);
      flip_at = 4 * (cycle + 2) + $urandom % 4;
      offset = (flip_at - comma_at) % 2570;
    end while (comma_at < 0 || offset < 20 || offset > 2550);
  endtask

  task automatic flip_in_comma;
    longint offset;
    do begin
      @(posedge clk);
      flip_at = 4 * (cycle + 2) + $urandom % 4;
      offset = (flip_at - comma_at) % 2570;
    end while (comma_at < 0 || offset < 2 || offset > 8);
  endtask

  task automatic kill_line(input bit noise, output int took);
    longint start;
    line_noise = noise;
    line_dead = 1;
    start = cycle;
    while (link_up === 1'b1 && cycle - start < 10 * LOSS_LIMIT) @(posedge clk);
    took = int'(cycle - start);
    checks++;
    if (took > LOSS_LIMIT)
      fail($sformatf("dead line (%s) declared lost after %0d link cycles, limit %0d",
                     noise ? "noise" : "stuck at 0", took, LOSS_LIMIT));
  endtask

  initial begin
    int align_time;
    int loss_time;
    int crc_before;
    int range_before;
    int code_before;
    int injections;

    if (!$value$plusargs("delay=%d", base_delay)) base_delay = $urandom % (4 * BIT_PS);
    $display("line delay %0d ps, eye %0d ps wide, drift 1 ps per %0d cycles", base_delay,
             BIT_PS - 2 * edge_ps, drift_period);
    repeat (8) @(posedge clk);
    rst = 1'b0;

    // alignment at full rate with no idles
    wait_for_link(align_time);
    $display("alignment took %0d link cycles (%0d crossings), center tap %0d", align_time,
             align_time / 3, receiver.control.center);
    checking = 1;
    run_packets(2000);

    // CRC and range errors
    crc_before = crc_errors;
    range_before = range_errors;
    expected_crc = 0;
    expected_range = 0;
    inject_crc = 2;
    inject_range = 2;
    run_packets(PACKETS);
    inject_crc = 0;
    inject_range = 0;
    run_packets(100);
    checks++;
    if (16'(crc_errors - crc_before) != expected_crc)
      fail($sformatf("%0d CRC errors counted, %0d sent", 16'(crc_errors - crc_before), expected_crc));
    checks++;
    if (16'(range_errors - range_before) != expected_range)
      fail($sformatf("%0d range errors counted, %0d sent", 16'(range_errors - range_before), expected_range));
    checks++;
    if (expected_crc == 0 || expected_range == 0) fail("no CRC or range errors were sent");
    $display("%0d packets delivered, %0d CRC and %0d range errors sent and counted", delivered,
             expected_crc, expected_range);

    // single line errors: each may cost the packets around it, and never the link
    code_before = code_errors;
    crc_before = crc_errors;
    injections = 0;
    for (int n = 0; n < 40 && link_up === 1'b1; n++) begin
      run_packets(150);
      flip_in_data();
      skip_allowance += 2;
      injections++;
    end
    run_packets(150);
    if (link_up !== 1'b1) begin
      $display("link lost after a single line error in a packet character");
      wait_for_link(align_time);
      next_expected = -1;
    end
    checks++;
    if (16'(code_errors - code_before) + 16'(crc_errors - crc_before) < injections)
      fail($sformatf("%0d line errors gave %0d code and %0d CRC errors", injections,
                     16'(code_errors - code_before), 16'(crc_errors - crc_before)));
    $display("%0d line errors: %0d code errors, %0d CRC errors, %0d good packets lost",
             injections, 16'(code_errors - code_before), 16'(crc_errors - crc_before), skipped_good);

    // one bit error in a comma inside a packet
    code_before = code_errors;
    flip_in_comma();
    skip_allowance += 2;
    run_packets(300);
    $display("line error in a comma: %0d code errors, link %s", 16'(code_errors - code_before),
             link_up ? "kept" : "lost");
    if (link_up !== 1'b1) begin
      wait_for_link(align_time);
      next_expected = -1;
    end

    // dead line, stuck and noisy, with realignment between
    checking = 0;
    kill_line(0, loss_time);
    $display("dead line (stuck at 0) declared lost after %0d link cycles (%0d crossings)",
             loss_time, (loss_time + 2) / 3);
    line_dead = 0;
    wait_for_link(align_time);
    $display("realignment took %0d link cycles", align_time);
    next_expected = -1;
    checking = 1;
    run_packets(500);
    checking = 0;
    kill_line(1, loss_time);
    $display("dead line (noise) declared lost after %0d link cycles (%0d crossings)", loss_time,
             (loss_time + 2) / 3);

    // guard probes under a phase wander of 0.25 UI, in the eye of the specification (75 taps),
    // aligned before the wander starts: no packet may be lost and no error counted
    edge_ps = 100;
    line_dead = 0;
    rst = 1'b1;
    repeat (8) @(posedge clk);
    rst = 1'b0;
    wait_for_link(align_time);
    wander_start = cycle;
    wander_ps = BIT_PS / 4.0;
    $display("alignment in a %0d ps eye took %0d link cycles, center tap %0d, then %0.0f ps wander",
             BIT_PS - 2 * edge_ps, align_time, receiver.control.center, wander_ps);
    next_expected = -1;
    skip_allowance = 0;
    skipped_good = 0;
    code_before = code_errors;
    crc_before = crc_errors;
    probes = 0;
    checking = 1;
    while (probes < WANDER_PROBES && link_up === 1'b1) run_packets(500);
    run_packets(500);
    checks++;
    if (probes < WANDER_PROBES) fail($sformatf("%0d guard probes under wander, %0d wanted", probes, WANDER_PROBES));
    checks++;
    if (16'(code_errors - code_before) != 0 || 16'(crc_errors - crc_before) != 0)
      fail($sformatf("%0d code and %0d CRC errors under wander", 16'(code_errors - code_before),
                     16'(crc_errors - crc_before)));
    $display("%0d guard probes under wander: %0d code errors, %0d CRC errors, %0d good packets lost, center tap %0d",
             probes, 16'(code_errors - code_before), 16'(crc_errors - crc_before), skipped_good,
             receiver.control.center);

    // drift at half the tracking rate, one tap per two guard probes, for 64 taps, which is more
    // than the margin of the center: the probes must move the center along without losing the link
    begin
      int center_before;
      int moved;
      wander_ps = 0.0;
      center_before = receiver.control.center;
      drift_step = center_before >= 64 ? 1 : -1;
      drift_period = 2 * PROBE_PERIOD / TAP_PS;
      skip_allowance = 1000;
      skipped_good = 0;
      code_before = code_errors;
      crc_before = crc_errors;
      run_packets(64 * 2 * PROBE_PERIOD / 12);
      moved = drift_step * (center_before - int'(receiver.control.center));
      checks++;
      if (moved < 20) fail($sformatf("center moved %0d taps with a drift of 64 taps", moved));
      $display("drift of 64 taps: center tap %0d to %0d, %0d code errors, %0d CRC errors, %0d good packets lost",
               center_before, receiver.control.center, 16'(code_errors - code_before),
               16'(crc_errors - crc_before), skipped_good);
    end

    $display("test_link_loopback: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_link_loopback FAILED");
    $display("RESULT: PASS");
    $finish;
  end

endmodule
