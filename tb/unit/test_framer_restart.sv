// Testbench of the framer's lane restart: kept frames per link, regenerated crossings, D and link order.
`timescale 1ns / 1ps

module test_framer_restart;

  localparam int LANE = 1;
  localparam int ORBIT_LEN = 3564;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic counter_rst = 1'b1;
  logic tx_flush = 1'b0;

  always #6.25 clk = !clk;

  // DEVICE
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_last = 1'b0;
  logic [3:0]  in_run = '0;
  logic [11:0] in_lin = '0;
  logic [3:0]  in_marks = '0;
  logic [23:0] in_rec = '0;
  logic [11:0] now_lin = 12'd700;
  logic [2:0]       mark_on = '0;
  logic [2:0][11:0] mark_first = '0;
  logic [2:0]       mark_open = '0;
  logic [2:0][11:0] mark_end = '0;
  logic [2:0]       sym_valid;
  logic [2:0]       sym_ready = '1;
  logic [2:0][8:0]  sym_data;
  logic [2:0][9:0]  fill_max;
  logic [15:0] frame_count, drop_count, skip_count;
  logic        scrub_miss;
  logic [3:0]  ecc_valid;
  kc_pkg::ecc_event_t ecc_event [4];

  // Crossing lin sits at bx = lin in orbit 0, so a header gives its crossing directly.
  logic [11:0] now_bx;

  assign now_bx = now_lin;

  // EOF reports as the transmitter makes them, through a two-flop delay.
  logic [2:0] eof_toggle = '0;
  logic [2:0] eof_meta = '0;
  logic [2:0] eof_sync = '0;

  always @(posedge clk) begin
    for (int l = 0; l < 3; l++)
      if (sym_valid[l] && sym_ready[l] && sym_data[l] == {1'b1, 8'hFD}) eof_toggle[l] <= !eof_toggle[l];
    eof_meta <= eof_toggle;
    eof_sync <= eof_meta;
  end

  kc_framer #(.LANE(LANE)) dut (
    .clk, .rst, .buffer_rst({3{rst}}),
    .in_valid, .in_ready, .in_last, .in_run, .in_lin, .in_marks, .in_rec,
    .now_lin, .now_bx, .orbit_cnt(16'd0), .orbit_len(13'(ORBIT_LEN)),
    .counter_rst, .tx_flush, .eof_toggle(eof_sync),
    .mark_on, .mark_first, .mark_open, .mark_end,
    .sym_valid, .sym_ready, .sym_data,
    .fill_max, .frame_count, .drop_count, .skip_count,
    .scrub_tick(1'b0), .scrub_addr(12'd0), .scrub_miss, .ecc_valid, .ecc_event
  );

  int checks = 0;
  int errors = 0;
  string phase = "reset";

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) $display("FAIL at %0t ns (%s): %s", $time, phase, what);
  endtask

  // EXPECTED CROSSINGS
  // Count and marks of every crossing as the framer must send it, and the frames that
  // must carry D.
  int         want_count [4096];
  logic [3:0] want_marks [4096];
  bit         want_d [4096];

  // INPUT
  task automatic put(input logic last, input int lin, input logic [3:0] marks, input int run);
    @(negedge clk);
    in_valid = 1'b1;
    in_last  = last;
    in_lin   = 12'(lin);
    in_marks = last ? marks : 4'd0;
    in_run   = last ? 4'(run) : 4'd0;
    in_rec   = last ? 24'd0 : 24'({lin[11:0], 12'hA5A});
    #1;
    while (!in_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
  endtask

  // Crossings first to last, with count records each (0 sends the crossing as a run of one).
  task automatic send(input int first, input int last, input int count);
    for (int c = first; c <= last; c++) begin
      for (int n = 0; n < count; n++) put(1'b0, c, 4'd0, 0);
      put(1'b1, c, 4'd0, 0);
      want_count[c] = count;
      want_marks[c] = 4'd0;
    end
  endtask

  task automatic expect_regen(input int first, input int last);
    for (int c = first; c <= last; c++) begin
      want_count[c] = 0;
      want_marks[c] = 4'b1000 | (want_marks[c] & 4'b0111);
    end
  endtask

  // FRAME PARSER
  logic [7:0] frame_bytes [3][$];
  bit         in_frame [3];
  int         last_first [3] = '{-1, -1, -1};
  int         seen [4096];
  bit         seen_d [4096];

  function automatic logic [15:0] crc16(input logic [7:0] data [$], input int length);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < length; n++)
      for (int b = 7; b >= 0; b--)
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[n][b]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  task automatic check_frame(input int link, input logic [7:0] b [$]);
    int length, records, first, total, counts_at;
    bit marked;
    length = b.size();
    marked = b[0][7];
    first  = {b[0][3:0], b[1]};
    records = (length - 14 - (marked ? 8 : 0)) / 3;
    counts_at = 4 + 3 * records;
    checks++;
    if (crc16(b, length - 2) != {b[length - 2], b[length - 1]}) fail($sformatf("frame %0d: CRC", first));
    checks++;
    if (b[0][5:4] != 2'(LANE)) fail($sformatf("frame %0d: lane %0d", first, b[0][5:4]));
    checks++;
    if (first <= last_first[link])
      fail($sformatf("frame %0d after frame %0d on link %0d", first, last_first[link], link));
    last_first[link] = first;
    seen[first]++;
    seen_d[first] = b[0][6];
    checks++;
    if (b[0][6] != want_d[first]) fail($sformatf("frame %0d: D is %b", first, b[0][6]));
    total = 0;
    for (int c = 0; c < 16; c++) begin
      int count;
      logic [3:0] mark;
      count = (c % 2 == 0) ? b[counts_at + c / 2][7:4] : b[counts_at + c / 2][3:0];
      mark  = !marked ? 4'd0 : (c % 2 == 0) ? b[counts_at + 8 + c / 2][7:4] : b[counts_at + 8 + c / 2][3:0];
      total += count;
      checks++;
      if (count != want_count[first + c])
        fail($sformatf("crossing %0d: count %0d, expected %0d", first + c, count, want_count[first + c]));
      checks++;
      if (mark != want_marks[first + c])
        fail($sformatf("crossing %0d: marks %h, expected %h", first + c, mark, want_marks[first + c]));
    end
    checks++;
    if (total != records) fail($sformatf("frame %0d: %0d bytes for %0d records", first, length, total));
  endtask

  for (genvar link = 0; link < 3; link++) begin : g_link
    always @(posedge clk) begin
      if (sym_valid[link] && sym_ready[link]) begin
        logic [8:0] symbol;
        symbol = sym_data[link];
        if (symbol == {1'b1, 8'hFB}) begin
          in_frame[link] = 1;
          frame_bytes[link].delete();
        end else if (symbol == {1'b1, 8'hFD}) begin
          if (in_frame[link]) check_frame(link, frame_bytes[link]);
          in_frame[link] = 0;
        end else if (!symbol[8] && in_frame[link]) begin
          frame_bytes[link].push_back(symbol[7:0]);
        end
      end
    end
  end

  // A restart cuts the frames being sent, so the parser starts again at the next SOF.
  task automatic cut_frames;
    for (int l = 0; l < 3; l++) in_frame[l] = 0;
  endtask

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic expect_frames(input int first, input int last, input int times);
    for (int f = first; f <= last; f += 16) begin
      checks++;
      if (seen[f] != times) fail($sformatf("frame %0d received %0d times, expected %0d", f, seen[f], times));
    end
  endtask

  // Crossings advance with the input, so every crossing is D old when it comes.
  always @(posedge clk) if (in_valid && in_ready && in_last) now_lin <= 12'(int'(in_lin) + 700);

  initial begin
    foreach (want_count[c]) begin
      want_count[c] = 0;
      want_marks[c] = 4'd0;
      want_d[c] = 0;
      seen[c] = 0;
    end
    repeat (4) @(negedge clk);
    counter_rst = 1'b0;
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Normal frames: the first frame after power-up carries D.
    phase = "power-up";
    want_d[64] = 1;
    send(64, 255, 1);
    drain(2000);
    expect_frames(64, 240, 1);
    checks++;
    if (dut.restart_frame != 8'(256 / 16)) fail($sformatf("K %0d with every frame sent", dut.restart_frame * 16));

    // LINK-TX RESTART
    // Links 1 and 2 stall and link 0 keeps sending, so link 0 carries frames past K. A
    // crossing is taken in part when the flush comes, and its rest is dropped.
    phase = "link-tx restart";
    sym_ready = 3'b001;
    send(256, 383, 2);
    for (int n = 0; n < 2; n++) put(1'b0, 384, 4'd0, 0);
    drain(600);
    begin
      int oldest;
      oldest = 1000;
      for (int f = 256; f < 384; f += 16) if (seen[f] == 0 && f < oldest) oldest = f;
      checks++;
      if (oldest == 1000) fail("every frame was sent before the flush");
      if (dut.restart_frame != 8'(oldest / 16))
        fail($sformatf("K %0d, oldest frame not sent %0d", dut.restart_frame * 16, oldest));
      $display("test_framer_restart: link-tx restart at K = %0d, frames up to %0d sent on link 0",
               oldest, last_first[0]);
      expect_regen(oldest, 384);
      want_d[oldest] = 1;
      for (int f = oldest; f < 384; f += 16) seen[f] = 0;
    end
    @(negedge clk);
    tx_flush = 1'b1;
    @(negedge clk);
    tx_flush = 1'b0;
    cut_frames();
    sym_ready = 3'b111;
    put(1'b0, 384, 4'd0, 0);
    put(1'b1, 384, 4'd0, 0);
    send(385, 511, 1);
    drain(3000);
    begin
      int oldest;
      oldest = 0;
      for (int f = 256; f < 384; f += 16) if (want_d[f]) oldest = f;
      expect_frames(oldest, 496, 1);
    end

    // CORE RESTART
    // Frames wait on stalled links when the core resets. The run is sent at the pace of the
    // crossing counter and ends where the input starts again. Link 1 carries a closed
    // missing mark over part of the run.
    phase = "core restart";
    mark_on[1] = 1'b1;
    mark_open[1] = 1'b0;
    mark_first[1] = 12'd500;
    mark_end[1] = 12'd600;
    sym_ready = 3'b000;
    send(512, 575, 1);
    drain(50);
    @(negedge clk);
    rst = 1'b1;
    repeat (8) @(negedge clk);
    rst = 1'b0;
    cut_frames();
    sym_ready = 3'b111;
    expect_regen(512, 703);
    for (int c = 512; c < 600; c++) want_marks[c] = 4'b1010;
    want_d[512] = 1;
    // the crossing counter moves on while the sorter sweeps
    for (int t = 1150; t <= 1300; t += 10) begin
      now_lin = 12'(t);
      drain(40);
    end
    // The pace test is registered, so the run may be one crossing ahead of it.
    checks++;
    if (dut.regen_lin > 12'(1300 - 608 + 2))
      fail($sformatf("regenerated up to %0d at crossing 1300", dut.regen_lin - 1));
    send(704, 767, 1);
    drain(3000);
    expect_frames(512, 752, 1);
    checks++;
    if (seen_d[528] || seen_d[704]) fail("D on a frame after the first");

    $display("test_framer_restart: %0d frames, %0d checks, %0d failed", frame_count, checks, errors);
    if (errors != 0) $fatal(1, "test_framer_restart FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "test_framer_restart: time-out");
  end

endmodule
