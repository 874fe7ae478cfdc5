// Testbench of kc_framer: frame bytes, CRC, count escapes, marks, the frame limit and the link choice.
`timescale 1ns / 1ps

module test_framer;

  localparam int LANE = 2;
  localparam int ORBIT_LEN = 3564;
  localparam int BX_BASE = ORBIT_LEN - 1024 - 40;   // an orbit boundary falls in the test
  localparam int ORBIT_BASE = 16'h1234;
  localparam int FIRST_LIN = 1024;
  localparam int GROUPS = 124;
  localparam int FRAME_RECORDS_MAX = 459;   // the specification's frame limit

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = !clk;

  // DEVICE
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_last = 1'b0;
  logic [3:0]  in_run = '0;
  logic [11:0] in_lin = '0;
  logic [3:0]  in_marks = '0;
  logic [23:0] in_rec = '0;
  logic [11:0] now_lin = 12'(FIRST_LIN + 700);
  logic [11:0] now_bx;
  logic [15:0] orbit_cnt;
  logic [2:0]       sym_valid;
  logic [2:0]       sym_ready = '1;
  logic [2:0][8:0]  sym_data;
  logic [2:0][9:0]  fill_max;
  logic [15:0] frame_count;
  logic [15:0] drop_count;
  logic [15:0] skip_count;
  logic        scrub_miss;
  logic [3:0]  ecc_valid;
  kc_pkg::ecc_event_t ecc_event [4];

  // The counter runs with the input, so crossing lin always has the same place in the orbit.
  function automatic int bx_of(input int lin);
    return (BX_BASE + lin) % ORBIT_LEN;
  endfunction

  function automatic int orbit_of(input int lin);
    return (ORBIT_BASE + (BX_BASE + lin) / ORBIT_LEN) % 65536;
  endfunction

  assign now_bx = 12'(bx_of(int'(now_lin)));
  assign orbit_cnt = 16'(orbit_of(int'(now_lin)));

  // Each link reports its EOFs as the transmitter does, through a two-flop delay.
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
    .now_lin, .now_bx, .orbit_cnt, .orbit_len(13'(ORBIT_LEN)),
    .counter_rst(rst), .tx_flush(1'b0), .eof_toggle(eof_sync),
    .mark_on(3'b000), .mark_first('0), .mark_open(3'b000), .mark_end('0),
    .sym_valid, .sym_ready, .sym_data,
    .fill_max, .frame_count, .drop_count, .skip_count,
    .scrub_tick(1'b0), .scrub_addr(12'd0), .scrub_miss, .ecc_valid, .ecc_event
  );

  int checks = 0;
  int errors = 0;
  string phase = "reset";

  task automatic fail(input string what);
    errors++;
    if (errors <= 25) $display("FAIL at %0t ns (%s): %s", $time, phase, what);
  endtask

  // EXPECTED GROUPS
  // A group is sent with group_sent records per crossing. The frame keeps the first
  // FRAME_RECORDS_MAX in crossing order (group_count), and a crossing that loses records
  // is marked bad.
  localparam int MOST = 480;   // records of one crossing in these cases

  int          group_sent [GROUPS][16];
  int          group_count [GROUPS][16];
  logic [3:0]  group_marks [GROUPS][16];
  logic [23:0] group_records [GROUPS][16][MOST];
  int          sent_groups = 0;
  int          dropped_expected = 0;

  task automatic put(input logic last, input int lin, input logic [3:0] marks, input logic [3:0] run,
                     input logic [23:0] rec);
    @(negedge clk);
    in_valid = 1'b1;
    in_last = last;
    in_lin = 12'(lin);
    in_marks = last ? marks : 4'd0;
    in_run = last ? run : 4'd0;
    in_rec = rec;
    #1;
    while (!in_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
  endtask

  // A frame that can never close holds the input off for good.
  int held_off = 0;

  always @(posedge clk) begin
    held_off <= (in_valid && !in_ready) ? held_off + 1 : 0;
    if (held_off == 100000) begin
      fail($sformatf("input held off for %0d cycles at crossing %0d", held_off, in_lin));
      $fatal(1, "test_framer: input stalled");
    end
  end

  // One group of 16 crossings. Empty crossings with equal marks go as runs.
  task automatic send_group(input int counts [16], input logic [3:0] marks [16]);
    int g;
    int first;
    int x;
    int kept;
    bit taken [logic [23:0]];
    g = sent_groups;
    first = FIRST_LIN + 16 * g;
    now_lin = 12'(first + 700);
    kept = 0;
    for (int c = 0; c < 16; c++) begin
      group_sent[g][c] = counts[c];
      group_count[g][c] = counts[c] < FRAME_RECORDS_MAX - kept ? counts[c] : FRAME_RECORDS_MAX - kept;
      kept += group_count[g][c];
      dropped_expected += counts[c] - group_count[g][c];
      group_marks[g][c] = marks[c] | (group_count[g][c] < counts[c] ? 4'b1000 : 4'b0000);

      // distinct records, so a dropped record can never stand in for a kept one
      for (int n = 0; n < counts[c]; n++) begin
        logic [23:0] rec;
        do rec = 24'($urandom); while (taken.exists(rec));
        taken[rec] = 1;
        group_records[g][c][n] = rec;
      end
    end
    x = 0;
    while (x < 16) begin
      int run;
      for (int n = 0; n < counts[x]; n++) put(1'b0, first + x, 4'd0, 4'd0, group_records[g][x][n]);
      run = 0;
      if (counts[x] == 0)
        while (x + run + 1 < 16 && counts[x + run + 1] == 0 && marks[x + run + 1] == marks[x]) run++;
      put(1'b1, first + x, marks[x], 4'(run), 24'd0);
      x += run + 1;
    end
    sent_groups++;
  endtask

  // FRAME PARSER
  // Each link's symbols are gathered from SOF to EOF, fill commas dropped.
  logic [7:0] frame_bytes [3][$];
  bit         in_frame [3];
  int         frames_on_link [3];
  int         last_group_on_link [3] = '{-1, -1, -1};
  bit         group_seen [GROUPS];
  int         frames_seen = 0;
  int         escapes_seen = 0;
  int         marked_frames = 0;
  bit         first_frame = 1;

  function automatic logic [15:0] crc16(input logic [7:0] data [$], input int length);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = 0; n < length; n++)
      for (int b = 7; b >= 0; b--)
        crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ data[n][b]) ? 16'h1021 : 16'h0000);
    return crc;
  endfunction

  task automatic check_frame(input int link, input logic [7:0] b [$]);
    int length;
    int records;
    int escapes;
    int counts [16];
    int marks_at;
    bit marked;
    bit found;
    int bx;
    int g;
    int position;
    logic [15:0] crc;
    length = b.size();
    frames_seen++;
    checks++;
    if (length < 14) begin
      fail($sformatf("frame on link %0d is %0d bytes", link, length));
      return;
    end
    marked = b[0][7];

    // counts follow the records: find the record total that makes the lengths agree
    found = 0;
    for (int r = 0; 4 + 3 * r + 8 <= length && !found; r++) begin
      int total;
      escapes = 0;
      total = 0;
      for (int c = 0; c < 16; c++) begin
        counts[c] = (c % 2 == 0) ? b[4 + 3 * r + c / 2][7:4] : b[4 + 3 * r + c / 2][3:0];
        if (counts[c] == 15) escapes++;
      end
      if (4 + 3 * r + 8 + 2 * escapes + (marked ? 8 : 0) + 2 != length) continue;
      position = 4 + 3 * r + 8;
      for (int c = 0; c < 16; c++)
        if (counts[c] == 15) begin
          counts[c] = {b[position], b[position + 1]};
          position += 2;
        end
      foreach (counts[c]) total += counts[c];
      if (total == r) begin
        found = 1;
        records = r;
      end
    end
    checks++;
    if (!found) begin
      fail($sformatf("frame on link %0d (%0d bytes) has no consistent record count", link, length));
      return;
    end
    escapes_seen += escapes;
    marks_at = length - 2 - 8;

    checks++;
    crc = crc16(b, length - 2);
    if (crc != {b[length - 2], b[length - 1]})
      fail($sformatf("frame CRC %h, computed %h", {b[length - 2], b[length - 1]}, crc));

    // header
    bx = {b[0][3:0], b[1]};
    g = -1;
    for (int n = 0; n < sent_groups; n++) if (bx_of(FIRST_LIN + 16 * n) == bx) g = n;
    checks++;
    if (g < 0) begin
      fail($sformatf("frame with crossing number %0d matches no group", bx));
      return;
    end
    checks++;
    if (b[0][5:4] != 2'(LANE)) fail($sformatf("lane %0d in the header", b[0][5:4]));
    checks++;
    if ({b[2], b[3]} != 16'(orbit_of(FIRST_LIN + 16 * g)))
      fail($sformatf("group %0d: orbit %h, expected %h", g, {b[2], b[3]}, 16'(orbit_of(FIRST_LIN + 16 * g))));
    checks++;
    if (b[0][6] != first_frame) fail($sformatf("group %0d: D is %b", g, b[0][6]));
    first_frame = 0;
    checks++;
    if (group_seen[g]) fail($sformatf("group %0d sent twice", g));
    group_seen[g] = 1;
    checks++;
    if (g <= last_group_on_link[link])
      fail($sformatf("group %0d after group %0d on link %0d", g, last_group_on_link[link], link));
    last_group_on_link[link] = g;
    frames_on_link[link]++;

    // counts, marks and records crossing by crossing
    begin
      bit any_mark;
      any_mark = 0;
      for (int c = 0; c < 16; c++) if (group_marks[g][c] != 0) any_mark = 1;
      checks++;
      if (marked != any_mark) fail($sformatf("group %0d: M is %b", g, marked));
      if (marked) marked_frames++;
    end
    position = 4;
    for (int c = 0; c < 16; c++) begin
      int wanted [logic [23:0]];
      checks++;
      if (counts[c] != group_count[g][c])
        fail($sformatf("group %0d crossing %0d: count %0d, expected %0d", g, c, counts[c], group_count[g][c]));
      if (marked) begin
        logic [3:0] nibble;
        nibble = (c % 2 == 0) ? b[marks_at + c / 2][7:4] : b[marks_at + c / 2][3:0];
        checks++;
        if (nibble != group_marks[g][c])
          fail($sformatf("group %0d crossing %0d: marks %h, expected %h", g, c, nibble, group_marks[g][c]));
      end
      wanted.delete();
      for (int n = 0; n < group_count[g][c]; n++) wanted[group_records[g][c][n]]++;
      for (int n = 0; n < counts[c] && position + 3 <= 4 + 3 * records; n++) begin
        logic [23:0] rec;
        rec = {b[position], b[position + 1], b[position + 2]};
        position += 3;
        checks++;
        if (!wanted.exists(rec)) fail($sformatf("group %0d crossing %0d: record %h not sent there", g, c, rec));
        else begin
          wanted[rec]--;
          if (wanted[rec] == 0) wanted.delete(rec);
        end
      end
      checks++;
      if (wanted.size() != 0 && counts[c] == group_count[g][c])
        fail($sformatf("group %0d crossing %0d: %0d records missing", g, c, wanted.size()));
    end
  endtask

  for (genvar link = 0; link < 3; link++) begin : g_link
    always @(posedge clk) begin
      if (sym_valid[link] && sym_ready[link] && !rst) begin
        logic [8:0] symbol;
        symbol = sym_data[link];
        if (symbol == {1'b1, 8'hBC}) begin
          // comma fill, dropped
        end else if (symbol == {1'b1, 8'hFB}) begin
          checks++;
          if (in_frame[link]) fail($sformatf("SOF inside a frame on link %0d", link));
          in_frame[link] = 1;
          frame_bytes[link].delete();
        end else if (symbol == {1'b1, 8'hFD}) begin
          checks++;
          if (!in_frame[link]) fail($sformatf("EOF outside a frame on link %0d", link));
          else check_frame(link, frame_bytes[link]);
          in_frame[link] = 0;
        end else if (symbol[8]) begin
          fail($sformatf("control symbol %h on link %0d", symbol[7:0], link));
        end else begin
          checks++;
          if (!in_frame[link]) fail($sformatf("data %h outside a frame on link %0d", symbol[7:0], link));
          frame_bytes[link].push_back(symbol[7:0]);
        end
      end
    end
  end

  task automatic random_group(input int density);
    int counts [16];
    logic [3:0] marks [16];
    for (int c = 0; c < 16; c++) begin
      counts[c] = ($urandom % 100) < density ? 1 + $urandom % 3 : 0;
      marks[c] = 4'd0;
    end
    send_group(counts, marks);
  endtask

  // Random stalls on every link, each link ready three cycles in four.
  bit random_stalls = 0;

  always @(negedge clk) if (random_stalls) sym_ready = 3'($urandom) | 3'($urandom);

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Frame limit: 470 records in one crossing, 480 spread over the group with a mark on the
  // crossing that reaches the limit, then exactly the limit followed by 5 more.
  task automatic frame_limit;
    int counts [16];
    logic [3:0] marks [16];
    foreach (counts[c]) begin
      counts[c] = 0;
      marks[c] = 4'd0;
    end
    phase = "frame limit";
    counts[5] = 470;
    send_group(counts, marks);
    counts[5] = 0;
    foreach (counts[c]) counts[c] = 30;
    marks[15] = 4'b0001;
    send_group(counts, marks);
    foreach (counts[c]) begin
      counts[c] = 0;
      marks[c] = 4'd0;
    end
    counts[3] = FRAME_RECORDS_MAX;
    counts[9] = 5;
    send_group(counts, marks);
    counts[3] = 0;
    counts[9] = 0;

    // the limit restarts with the next frame
    counts[0] = 40;
    counts[15] = 20;
    send_group(counts, marks);
    drain(2000);
    checks++;
    if (frames_seen != sent_groups) fail($sformatf("%0d frames out of %0d groups", frames_seen, sent_groups));
    checks++;
    if (drop_count != 16'(dropped_expected))
      fail($sformatf("drop count %0d, expected %0d", drop_count, dropped_expected));
  endtask

  initial begin
    int counts [16];
    logic [3:0] marks [16];

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // one record in one crossing
    phase = "one record";
    foreach (counts[c]) begin
      counts[c] = 0;
      marks[c] = 4'd0;
    end
    counts[5] = 1;
    send_group(counts, marks);

    // an empty group
    phase = "empty group";
    counts[5] = 0;
    send_group(counts, marks);

    // count escapes at 14, 15, 16 and 40 records
    phase = "count escape";
    counts[0] = 14;
    counts[1] = 15;
    counts[7] = 16;
    counts[15] = 40;
    send_group(counts, marks);
    foreach (counts[c]) counts[c] = 0;

    // marks block: one crossing marked, then every kind of mark
    phase = "marks block";
    marks[3] = 4'b1000;
    counts[3] = 2;
    send_group(counts, marks);
    foreach (marks[c]) marks[c] = 4'(c);
    counts[3] = 0;
    counts[9] = 1;
    send_group(counts, marks);
    foreach (marks[c]) marks[c] = 4'd0;
    counts[9] = 0;
    drain(400);
    checks++;
    if (frames_seen != sent_groups) fail($sformatf("%0d frames out of %0d groups", frames_seen, sent_groups));
    checks++;
    if (drop_count != 0) fail($sformatf("%0d records dropped below the frame limit", drop_count));

    frame_limit();

    // least-queued link: link 0 stalls, so frames must go to links 1 and 2
    phase = "link 0 stalled";
    frames_on_link = '{0, 0, 0};
    sym_ready = 3'b110;
    for (int n = 0; n < 12; n++) random_group(60);
    drain(400);
    checks++;
    if (frames_on_link[0] > 1)
      fail($sformatf("%0d frames went to the stalled link 0", frames_on_link[0]));
    checks++;
    if (frames_on_link[1] == 0 || frames_on_link[2] == 0)
      fail($sformatf("frames on links 1 and 2: %0d and %0d", frames_on_link[1], frames_on_link[2]));
    sym_ready = 3'b111;
    drain(400);

    // random groups with random stalls on every link, across the orbit boundary
    phase = "random groups";
    random_stalls = 1;
    while (sent_groups < GROUPS) random_group(40);
    random_stalls = 0;
    sym_ready = 3'b111;
    drain(2000);

    checks++;
    if (frames_seen != sent_groups) fail($sformatf("%0d frames out of %0d groups", frames_seen, sent_groups));
    checks++;
    if (drop_count != 16'(dropped_expected))
      fail($sformatf("drop count %0d, expected %0d", drop_count, dropped_expected));
    $display("test_framer: %0d frames, %0d, %0d and %0d on the links since the stall, %0d escapes, %0d with marks, %0d records dropped",
             frames_seen, frames_on_link[0], frames_on_link[1], frames_on_link[2], escapes_seen, marked_frames,
             drop_count);
    $display("test_framer: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_framer FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "test_framer: time-out");
  end

endmodule
