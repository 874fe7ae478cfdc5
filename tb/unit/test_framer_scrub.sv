// Testbench of the framer buffer scrub and ECC events: planted errors, write-back, cancel and deadline.
`timescale 1ns / 1ps

module test_framer_scrub;

  localparam int LANE = 3;
  localparam int ORBIT_LEN = 3564;
  localparam int DEADLINE = kc_pkg::SCRUB_DEADLINE;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = !clk;

  // DEVICE
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic        in_last = 1'b0;
  logic [3:0]  in_run = '0;
  logic [11:0] in_lin = '0;
  logic [23:0] in_rec = '0;
  logic [11:0] now_lin = 12'd700;
  logic [2:0]       sym_valid;
  logic [2:0]       sym_ready = '1;
  logic [2:0][8:0]  sym_data;
  logic [2:0][9:0]  fill_max;
  logic [15:0] frame_count, drop_count, skip_count;
  logic        scrub_tick = 1'b0;
  logic [11:0] scrub_addr = '0;
  logic        scrub_miss;
  logic [3:0]  ecc_valid;
  kc_pkg::ecc_event_t ecc_event [4];

  logic [2:0] eof_toggle = '0;

  always @(posedge clk) begin
    for (int l = 0; l < 3; l++)
      if (sym_valid[l] && sym_ready[l] && sym_data[l] == {1'b1, 8'hFD}) eof_toggle[l] <= !eof_toggle[l];
  end

  kc_framer #(.LANE(LANE)) dut (
    .clk, .rst, .buffer_rst({3{rst}}),
    .in_valid, .in_ready, .in_last, .in_run, .in_lin, .in_marks(4'd0), .in_rec,
    .now_lin, .now_bx(now_lin), .orbit_cnt(16'd0), .orbit_len(13'(ORBIT_LEN)),
    .counter_rst(rst), .tx_flush(1'b0), .eof_toggle,
    .mark_on(3'b000), .mark_first('0), .mark_open(3'b000), .mark_end('0),
    .sym_valid, .sym_ready, .sym_data,
    .fill_max, .frame_count, .drop_count, .skip_count,
    .scrub_tick, .scrub_addr, .scrub_miss, .ecc_valid, .ecc_event
  );

  int checks = 0;
  int errors = 0;
  string phase = "reset";

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) $display("FAIL at %0t ns (%s): %s", $time, phase, what);
  endtask

  // BUFFER WORDS BY HIERARCHICAL REFERENCE
  logic [26:0] encode_data;
  logic [6:0]  encode_check;

  kc_secded_enc #(.DATA_W(27)) encoder (.data(encode_data), .check(encode_check));

  function automatic logic [33:0] word_of(input int link, input int addr);
    case (link)
      0: return dut.g_link[0].buffer.mem[addr];
      1: return dut.g_link[1].buffer.mem[addr];
      default: return dut.g_link[2].buffer.mem[addr];
    endcase
  endfunction

  task automatic set_word(input int link, input int addr, input logic [33:0] value);
    case (link)
      0: dut.g_link[0].buffer.mem[addr] = value;
      1: dut.g_link[1].buffer.mem[addr] = value;
      default: dut.g_link[2].buffer.mem[addr] = value;
    endcase
  endtask

  // Every word starts as a valid code word of fill symbols.
  task automatic fill_buffers;
    encode_data = {3{9'h1BC}};
    #1;
    for (int l = 0; l < 3; l++)
      for (int a = 0; a < 512; a++) set_word(l, a, {encode_check, encode_data});
  endtask

  // EVENTS
  int events_scrub_sbe [3];
  int events_scrub_dbe [3];
  int events_read_sbe [3];
  int events_read_dbe [3];
  int last_event_addr;
  int misses = 0;

  always @(posedge clk) begin
    if (scrub_miss) misses++;
    for (int n = 0; n < 4; n++)
      if (ecc_valid[n]) begin
        checks++;
        if (ecc_event[n].ram_class != kc_pkg::ECC_FRAMER) fail($sformatf("event class %0d", ecc_event[n].ram_class));
        checks++;
        if (ecc_event[n].scrub != (n == 3)) fail($sformatf("event %0d with scrub %b", n, ecc_event[n].scrub));
        checks++;
        if (n < 3 && ecc_event[n].unit != 4'(n)) fail($sformatf("event %0d for unit %0d", n, ecc_event[n].unit));
        last_event_addr = int'(ecc_event[n].addr);
        if (n == 3) begin
          if (ecc_event[n].dbe) events_scrub_dbe[ecc_event[n].unit]++;
          else                  events_scrub_sbe[ecc_event[n].unit]++;
        end else begin
          if (ecc_event[n].dbe) events_read_dbe[n]++;
          else                  events_read_sbe[n]++;
        end
      end
  end

  // SCRUB TICKS
  // Cycles from each tick to the read of each buffer.
  int tick_cycle = 0;
  int cycle = 0;
  int served [3];
  int latest_service = 0;

  int forced_reads = 0;
  int held_writes = 0;
  int forced_writes = 0;
  int forced_at = -1;

  always @(posedge clk) begin
    cycle++;
    if (dut.write_hold) held_writes++;
    if (dut.write_hold && dut.scrub_write != '0) begin
      forced_writes++;
      forced_at = cycle - tick_cycle;
    end
    for (int l = 0; l < 3; l++) if (dut.scrub_read[l] && dut.force_read[l]) forced_reads++;
    for (int l = 0; l < 3; l++)
      if (dut.scrub_read[l]) begin
        served[l] = cycle - tick_cycle;
        if (served[l] > latest_service) latest_service = served[l];
      end
  end

  task automatic tick(input int addr);
    @(negedge clk);
    scrub_tick = 1'b1;
    scrub_addr = 12'(addr);
    tick_cycle = cycle + 1;
    served = '{-1, -1, -1};
    @(negedge clk);
    scrub_tick = 1'b0;
  endtask

  // INPUT
  // Record n of crossing c is {c, n}, so the frames show any word that went astray.
  task automatic put(input logic last, input int lin, input int n);
    @(negedge clk);
    in_valid = 1'b1;
    in_last  = last;
    in_lin   = 12'(lin);
    in_run   = 4'd0;
    in_rec   = last ? 24'd0 : {12'(lin), 12'(n)};
    #1;
    while (!in_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
  endtask

  task automatic crossing(input int lin, input int count);
    for (int n = 0; n < count; n++) put(1'b0, lin, n);
    put(1'b1, lin, 0);
  endtask

  always @(posedge clk) if (in_valid && in_ready && in_last) now_lin <= 12'(int'(in_lin) + 700);

  // FRAME CHECK
  logic [7:0] frame_bytes [3][$];
  bit         in_frame [3];
  int         frames_seen = 0;

  task automatic check_frame(input logic [7:0] b [$]);
    int length, first, position, marks;
    int counts [16];
    bit found;
    length = b.size();
    first  = {b[0][3:0], b[1]};
    marks  = b[0][7] ? 8 : 0;
    frames_seen++;

    // The counts follow the records, so the record total is the one that makes the lengths agree.
    found = 0;
    for (int r = 0; 4 + 3 * r + 8 <= length && !found; r++) begin
      int escapes, total, at;
      escapes = 0;
      total = 0;
      for (int c = 0; c < 16; c++) begin
        counts[c] = (c % 2 == 0) ? b[4 + 3 * r + c / 2][7:4] : b[4 + 3 * r + c / 2][3:0];
        if (counts[c] == 15) escapes++;
      end
      if (4 + 3 * r + 8 + 2 * escapes + marks + 2 != length) continue;
      at = 4 + 3 * r + 8;
      for (int c = 0; c < 16; c++)
        if (counts[c] == 15) begin
          counts[c] = {b[at], b[at + 1]};
          at += 2;
        end
      foreach (counts[c]) total += counts[c];
      found = total == r;
    end
    checks++;
    if (!found) begin
      fail($sformatf("frame %0d of %0d bytes has no consistent record count", first, length));
      return;
    end

    position = 4;
    for (int c = 0; c < 16; c++)
      for (int n = 0; n < counts[c]; n++) begin
        logic [23:0] rec;
        rec = {b[position], b[position + 1], b[position + 2]};
        position += 3;
        checks++;
        if (rec != {12'(first + c), 12'(n)})
          fail($sformatf("frame %0d crossing %0d record %0d is %h", first, first + c, n, rec));
      end
  endtask

  for (genvar link = 0; link < 3; link++) begin : g_link
    always @(posedge clk) begin
      if (sym_valid[link] && sym_ready[link]) begin
        if (sym_data[link] == {1'b1, 8'hFB}) begin
          in_frame[link] = 1;
          frame_bytes[link].delete();
        end else if (sym_data[link] == {1'b1, 8'hFD}) begin
          if (in_frame[link]) check_frame(frame_bytes[link]);
          in_frame[link] = 0;
        end else if (!sym_data[link][8] && in_frame[link]) begin
          frame_bytes[link].push_back(sym_data[link][7:0]);
        end
      end
    end
  end

  task automatic drain(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    logic [33:0] original, planted;
    int lin;

    fill_buffers();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // A single error in an idle buffer is corrected and written back. The address is taken
    // modulo the 512 words.
    phase = "single error";
    original = word_of(1, 37);
    planted = original ^ (34'd1 << 5);
    set_word(1, 37, planted);
    tick(512 + 37);
    drain(DEADLINE + 8);
    checks++;
    if (events_scrub_sbe[1] != 1 || last_event_addr != 37)
      fail($sformatf("%0d scrub events for buffer 1, last at word %0d", events_scrub_sbe[1], last_event_addr));
    checks++;
    if (word_of(1, 37) != original) fail($sformatf("word %h after the scrub, planted %h", word_of(1, 37), planted));

    // A double error is reported and left alone.
    phase = "double error";
    original = word_of(2, 100);
    planted = original ^ (34'd1 << 3) ^ (34'd1 << 20);
    set_word(2, 100, planted);
    tick(100);
    drain(DEADLINE + 8);
    checks++;
    if (events_scrub_dbe[2] != 1) fail($sformatf("%0d double-error scrub events for buffer 2", events_scrub_dbe[2]));
    checks++;
    if (word_of(2, 100) != planted) fail("a double error was written back");
    set_word(2, 100, original);

    // A single error read by the drain is corrected in the frame and reported.
    phase = "read error";
    sym_ready = 3'b000;
    lin = 64;
    for (int c = 0; c < 16; c++) crossing(lin + c, 2);
    drain(20);
    begin
      int link, addr;
      link = -1;
      for (int l = 0; l < 3; l++) if (dut.write_ptr[l] != 0) link = l;
      addr = 10;  // a record word past the three that the drain reads ahead
      original = word_of(link, addr);
      set_word(link, addr, original ^ (34'd1 << 30));
      sym_ready = 3'b111;
      drain(400);
      checks++;
      if (events_read_sbe[link] != 1 || last_event_addr != addr)
        fail($sformatf("%0d read events on link %0d, last at word %0d", events_read_sbe[link], link, last_event_addr));
    end
    checks++;
    if (frames_seen != 1) fail($sformatf("%0d frames", frames_seen));

    // With every link stalled and its drain full, each read takes the drain's port after
    // the forcing delay, and the words it displaced are read again.
    phase = "stalled links";
    sym_ready = 3'b000;
    lin = 80;
    for (int c = 0; c < 16; c++) crossing(lin + c, 3);
    drain(50);
    for (int t = 0; t < 6; t++) begin
      tick(t * 7);
      drain(kc_pkg::SCRUB_INTERVAL - 2);
      checks++;
      if (served[0] < 0 || served[1] < 0 || served[2] < 0 || served[0] > DEADLINE || served[1] > DEADLINE ||
          served[2] > DEADLINE)
        fail($sformatf("stalled tick %0d served after %0d, %0d and %0d cycles", t, served[0], served[1], served[2]));
    end
    sym_ready = 3'b111;
    drain(600);
    checks++;
    if (frames_seen != 2) fail($sformatf("%0d frames after the stall", frames_seen));

    // Under traffic every tick reads the word just ahead of the write pointer with a planted
    // single error. The framer then writes that word, which must cancel the write-back, and
    // a large crossing keeps one write port busy to test the deadline.
    phase = "traffic";
    lin = 96;
    fork
      begin
        for (int g = 0; g < 40; g++) begin
          for (int c = 0; c < 16; c++) crossing(lin + c, (g % 5 == 0 && c == 3) ? 120 : (c % 3));
          lin += 16;
        end
      end
      begin
        for (int t = 0; t < 300; t++) begin
          int link, addr;
          link = int'(dut.frame_link);
          addr = int'(dut.write_ptr[link][8:0]) + 3;
          set_word(link, addr % 512, word_of(link, addr % 512) ^ (34'd1 << (t % 34)));
          tick(addr);
          drain(kc_pkg::SCRUB_INTERVAL - 2);
          checks++;
          if (served[0] < 0 || served[1] < 0 || served[2] < 0 || served[0] > DEADLINE || served[1] > DEADLINE ||
              served[2] > DEADLINE)
            fail($sformatf("tick %0d served after %0d, %0d and %0d cycles", t, served[0], served[1], served[2]));
        end
      end
    join
    drain(3000);
    checks++;
    if (frames_seen != 2 + 40) fail($sformatf("%0d frames", frames_seen));

    // A crossing of a record in every cycle keeps the write port of its link busy, so the
    // write-back of a word outside the frame finds no free cycle and holds the framer's writes
    // from the 33rd cycle after the tick. The records are only delayed.
    phase = "forced write-back";
    forced_writes = 0;
    fork
      crossing(lin, 150);
      begin
        int link, addr;
        while (!dut.in_frame || dut.frame_records < 9'd8) @(negedge clk);
        link = int'(dut.frame_link);
        addr = (int'(dut.write_ptr[link]) + 200) % 512;
        original = word_of(link, addr);
        set_word(link, addr, original ^ (34'd1 << 11));
        tick(addr);
        drain(kc_pkg::SCRUB_INTERVAL - 2);
        checks++;
        if (forced_writes != 1 || forced_at < DEADLINE)
          fail($sformatf("%0d forced write-backs, the last %0d cycles after the tick", forced_writes, forced_at));
        checks++;
        if (word_of(link, addr) != original)
          fail($sformatf("link %0d word %0d holds %h after the write-back, %h before the error", link, addr,
                         word_of(link, addr), original));
      end
    join
    for (int c = 1; c < 16; c++) crossing(lin + c, 0);
    lin += 16;
    drain(3000);
    checks++;
    if (misses != 0) fail($sformatf("%0d scrub misses", misses));
    checks++;
    if (frames_seen != 2 + 40 + 1) fail($sformatf("%0d frames", frames_seen));
    $display("test_framer_scrub: %0d frames, scrub single errors %0d/%0d/%0d, read single errors %0d/%0d/%0d, latest read %0d cycles after its tick",
             frames_seen, events_scrub_sbe[0], events_scrub_sbe[1], events_scrub_sbe[2],
             events_read_sbe[0], events_read_sbe[1], events_read_sbe[2], latest_service);
    $display("test_framer_scrub: %0d forced reads, %0d cycles of framer writes held for a write-back, forced write-back %0d cycles after its tick",
             forced_reads, held_writes, forced_at);
    $display("test_framer_scrub: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_framer_scrub FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "test_framer_scrub: time-out");
  end

endmodule
