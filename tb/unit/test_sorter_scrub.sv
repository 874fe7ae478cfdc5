// Testbench of the sorter scrub: planted errors in the four RAMs, and the scrub slot against inserts and readout.
`timescale 1ns / 1ps

module test_sorter_scrub;

  import kc_pkg::*;
  import kc_sorter_pkg::*;

  localparam int D = READOUT_DELAY;
  localparam int BOUND = SCRUB_DEADLINE + 8;   // cycles from a tick to the corrected word

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = !clk;

  // CROSSING TIMING
  logic             xing_stb = 1'b0;
  logic [LIN_W-1:0] now_lin = 12'd100;
  bit               hold_now = 0;

  always @(posedge clk) begin
    xing_stb <= !xing_stb;
    if (xing_stb && !hold_now) now_lin <= now_lin + 1'b1;
  end

  // DEVICE
  logic                ins_valid = 1'b0;
  logic                ins_ready;
  logic [LIN_W-1:0]    ins_lin = '0;
  logic [ASIC_W-1:0]   ins_asic = '0;
  logic [ADDR_W-1:0]   ins_addr = '0;
  logic [HITMAP_W-1:0] ins_hitmap = '0;
  logic                out_valid;
  logic                out_ready = 1'b1;
  logic                out_last;
  logic [LIN_W-1:0]    out_lin;
  logic [MARKS_W-1:0]  out_marks;
  logic [3:0]          out_run;
  logic [REC_W-1:0]    out_rec;
  logic                sweeping;
  logic [PTR_W:0]      occupancy;
  logic [LIN_W-1:0]    lag;
  logic [15:0]         late_count, full_count, overrun_count, leak_count;
  logic                scrub_tick = 1'b0;
  logic [11:0]         scrub_addr = '0;
  logic                scrub_miss;
  logic [4:0]          ecc_valid;
  ecc_event_t          ecc_event [5];

  kc_sorter dut (
    .clk, .rst, .xing_stb, .now_lin,
    .ins_valid, .ins_ready, .ins_lin, .ins_asic, .ins_addr, .ins_hitmap,
    .mark_on('0), .mark_first('0), .mark_open('0), .mark_end('0),
    .out_valid, .out_ready, .out_last, .out_lin, .out_marks, .out_run, .out_rec,
    .scrub_tick, .scrub_addr, .scrub_miss, .ecc_valid, .ecc_event,
    .sweeping, .occupancy, .lag, .late_count, .full_count, .overrun_count, .leak_count
  );

  int checks = 0;
  int errors = 0;
  string phase = "reset";

  task automatic fail(input string what);
    errors++;
    if (errors <= 30) $display("FAIL at %0t ns (%s): %s", $time, phase, what);
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) fail(what);
  endtask

  // SCOREBOARD
  int expected [4096][logic [REC_W-1:0]];
  bit expect_bad [4096];
  bit lose_records [4096];     // a planted double error may drop the crossing's records
  int accepted = 0;
  int records_out = 0;

  always @(posedge clk) begin
    if (ins_valid && ins_ready && !rst) begin
      logic [LIN_W-1:0] ahead;
      ahead = ins_lin - dut.read_pointer;
      if (ahead != 0 && ahead < 1024) begin
        expected[ins_lin][{ins_asic, ins_addr, ins_hitmap, 1'b0}]++;
        accepted++;
      end
    end
  end

  logic [LIN_W-1:0] next_out;
  bit               started = 0;
  bit               seen_bad [4096];

  task automatic close_crossing(input logic [LIN_W-1:0] lin, input logic [3:0] marks);
    int missing;
    missing = 0;
    foreach (expected[lin][rec]) missing += expected[lin][rec];
    if (!lose_records[lin]) check(missing == 0, $sformatf("crossing %0d closed with %0d records missing", lin, missing));
    if (expect_bad[lin]) check(marks[3], $sformatf("crossing %0d lost a word but is not marked bad", lin));
    else                 check(!marks[3], $sformatf("crossing %0d marked bad", lin));
    seen_bad[lin] = marks[3];
    expected[lin].delete();
    expect_bad[lin] = 0;
    lose_records[lin] = 0;
  endtask

  always @(posedge clk) begin
    if (out_valid && out_ready && !rst) begin
      if (!started) begin
        next_out = out_lin;
        started = 1;
      end
      check(out_lin == next_out, $sformatf("item of crossing %0d, expected %0d", out_lin, next_out));
      next_out = out_lin;
      if (!out_last) begin
        checks++;
        if (!expected[out_lin].exists(out_rec)) begin
          fail($sformatf("record %h of crossing %0d was never accepted, or came twice", out_rec, out_lin));
        end else begin
          expected[out_lin][out_rec]--;
          if (expected[out_lin][out_rec] == 0) expected[out_lin].delete(out_rec);
        end
        records_out++;
      end else begin
        close_crossing(out_lin, out_marks);
        for (int n = 1; n <= int'(out_run); n++) close_crossing(out_lin + LIN_W'(n), out_marks);
        next_out = out_lin + LIN_W'(out_run) + 1'b1;
      end
    end
  end

  // BUCKET PORTS
  // One address on both ports in one cycle is left undefined by the block RAM.
  always @(posedge clk) begin
    if (!rst && (dut.insert.s1_valid || dut.insert.s1_scrub || dut.bucket_a_write) && dut.bucket_b_write &&
        dut.bucket_a_addr == dut.bucket_b_addr) begin
      checks++;
      fail($sformatf("both bucket ports on bucket %0d", dut.bucket_a_addr));
    end
  end

  // ECC EVENTS
  typedef struct {
    int         port;
    ecc_event_t record;
  } seen_t;

  seen_t seen [$];
  ecc_event_t first_seen [$];        // the lowest input of each cycle

  always @(posedge clk)
    if (!rst) begin
      for (int i = 0; i < 5; i++) if (ecc_valid[i]) seen.push_back('{i, ecc_event[i]});
      for (int i = 0; i < 5; i++)
        if (ecc_valid[i]) begin
          first_seen.push_back(ecc_event[i]);
          break;
        end
    end

  // The sorter's events also go through a lane collector into the log, as in the image. The
  // collector takes the log's lane input 2.
  logic                                        lane_valid;
  ecc_event_t                                  lane_event;
  logic [kc_scrub_pkg::STEP_W-1:0]             lane_dropped;
  logic [9:0]                                  log_count;
  logic [28:0]                                 log_entry;
  logic [ECC_CLASSES-1:0][15:0]                single_count, double_count;
  logic [15:0]                                 not_logged_count;

  kc_ecc_collect #(.EVENTS(5)) collect (
    .clk, .rst, .ecc_valid, .ecc_event, .first_valid(lane_valid), .first_event(lane_event),
    .dropped(lane_dropped)
  );

  kc_ecc_log #(.LANES(3)) log (
    .clk, .rst(1'b0), .scrub_tick(1'b0), .scrub_addr('0), .scrub_miss(),
    .lane_valid({lane_valid, 2'b00}), .lane_event({lane_event, ecc_event_t'(0), ecc_event_t'(0)}),
    .lane_dropped({lane_dropped, 10'd0}),
    .log_count, .log_entry, .log_pop(1'b0), .single_count, .double_count, .not_logged_count
  );

  int misses = 0;

  always @(posedge clk) if (scrub_miss) misses++;

  // RAM ACCESS
  // RAM 0 store payload, 1 next pointer, 2 free list, 3 bucket table, as the ECC classes.
  localparam int RAM_DEPTH [4] = '{4096, 4096, 4096, 1024};
  localparam int RAM_WIDTH [4] = '{PAYLOAD_WORD_W, PTR_WORD_W, PTR_WORD_W, BUCKET_WORD_W};
  localparam string RAM_NAME [4] = '{"store payload", "next pointer", "free list", "bucket table"};

  function automatic logic [34:0] peek(input int ram, input int addr);
    case (ram)
      0: return 35'(dut.payload_store.mem[addr]);
      1: return 35'(dut.next_store.mem[addr]);
      2: return 35'(dut.free_fifo.mem[addr]);
      default: return 35'(dut.bucket_table.mem[addr]);
    endcase
  endfunction

  task automatic poke(input int ram, input int addr, input logic [34:0] word);
    case (ram)
      0: dut.payload_store.mem[addr] = PAYLOAD_WORD_W'(word);
      1: dut.next_store.mem[addr] = PTR_WORD_W'(word);
      2: dut.free_fifo.mem[addr] = PTR_WORD_W'(word);
      default: dut.bucket_table.mem[addr] = BUCKET_WORD_W'(word);
    endcase
  endtask

  // Words are checked with decoders of their own, outside the design.
  logic [34:0] probe_word;
  logic [3:0]  probe_sbe, probe_dbe;
  logic [27:0] probe_bucket;
  logic [22:0] probe_payload;
  logic [11:0] probe_next, probe_free;

  kc_secded_dec #(.DATA_W(PAYLOAD_W)) probe_0 (.data(probe_word[22:0]), .check(probe_word[28:23]),
    .corrected(probe_payload), .sbe(probe_sbe[0]), .dbe(probe_dbe[0]));
  kc_secded_dec #(.DATA_W(PTR_W)) probe_1 (.data(probe_word[11:0]), .check(probe_word[17:12]),
    .corrected(probe_next), .sbe(probe_sbe[1]), .dbe(probe_dbe[1]));
  kc_secded_dec #(.DATA_W(PTR_W)) probe_2 (.data(probe_word[11:0]), .check(probe_word[17:12]),
    .corrected(probe_free), .sbe(probe_sbe[2]), .dbe(probe_dbe[2]));
  kc_secded_dec #(.DATA_W(BUCKET_DATA_W)) probe_3 (.data(probe_word[27:0]), .check(probe_word[34:28]),
    .corrected(probe_bucket), .sbe(probe_sbe[3]), .dbe(probe_dbe[3]));

  task automatic word_errors(input int ram, input int addr, output bit sbe, output bit dbe);
    probe_word = peek(ram, addr);
    #0.001;
    sbe = probe_sbe[ram];
    dbe = probe_dbe[ram];
  endtask

  // DRIVERS
  task automatic send(input logic [LIN_W-1:0] lin, input logic [1:0] asic);
    @(negedge clk);
    ins_valid = 1'b1;
    ins_lin = lin;
    ins_asic = asic;
    ins_addr = 13'($urandom);
    ins_hitmap = 8'($urandom);
    #1;
    while (!ins_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1 ins_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic tick(input int addr);
    @(negedge clk);
    scrub_tick = 1'b1;
    scrub_addr = 12'(addr);
    @(negedge clk);
    scrub_tick = 1'b0;
  endtask

  // Random traffic at the full lane rate.
  task automatic traffic(input int cycles, input int ready_percent);
    for (int n = 0; n < cycles; n++) begin
      out_ready = ($urandom % 100) < ready_percent;
      if (($urandom % 100) < 36) begin
        send(now_lin - LIN_W'($urandom % 481), 2'($urandom % 3));
      end else begin
        @(negedge clk);
      end
    end
    out_ready = 1'b1;
  endtask

  // A tick for one word, which must come out of the scrub corrected within the bound.
  int latency_max [4] = '{0, 0, 0, 0};

  task automatic scrub_single(input int ram, input int addr, input int bit_index);
    logic [34:0] good;
    int          took;
    int          first_event;
    bit          sbe, dbe;
    good = peek(ram, addr);
    poke(ram, addr, good ^ (35'(1) << bit_index));
    first_event = seen.size();
    tick(addr);
    took = 1;
    while (took <= BOUND && peek(ram, addr) != good) begin
      @(negedge clk);
      took++;
    end
    check(peek(ram, addr) == good, $sformatf("%s word %0d not corrected %0d cycles after its tick", RAM_NAME[ram],
                                             addr, BOUND));
    if (took > latency_max[ram]) latency_max[ram] = took;
    idle(4);
    check(seen.size() == first_event + 1, $sformatf("%0d events for one single-bit error in the %s",
                                                    seen.size() - first_event, RAM_NAME[ram]));
    if (seen.size() > first_event) begin
      ecc_event_t record;
      record = seen[first_event].record;
      check(!record.dbe && record.scrub && record.ram_class == 4'(ram) && record.addr == 12'(addr),
            $sformatf("event %p for a single-bit error in %s word %0d", record, RAM_NAME[ram], addr));
    end
    word_errors(ram, addr, sbe, dbe);
    check(!sbe && !dbe, $sformatf("%s word %0d still has an error", RAM_NAME[ram], addr));
  endtask

  // COVER POINTS OF THE MURPHI CASES
  // M1: a scrub slot for the pointer's bucket issues, and the readout falls due in the next
  // cycle and waits. M4: a scrub slot issues for the bucket that port B read in the cycle
  // before. M6: a scrub slot for a bucket that the slot ahead writes skips its write-back
  // after a single-bit error.
  int m1_hits = 0, m4_hits = 0, m6_hits = 0, forced = 0;
  bit issue_on_pointer;
  logic [9:0] last_b_read;
  bit b_read_last;

  always @(posedge clk) begin
    if (!rst) begin
      if (issue_on_pointer && dut.readout.due && dut.readout.room && dut.readout.near && dut.probe_busy) m1_hits++;
      if (b_read_last && dut.insert.scrub_issue && dut.insert.scrub_bucket == last_b_read) m4_hits++;
      if (dut.insert.s4_scrub && dut.insert.s4_sbe && dut.insert.s4_bypass) m6_hits++;
      if (dut.insert.scrub_issue && dut.insert.scrub_force) forced++;
      issue_on_pointer <= dut.insert.scrub_issue && dut.insert.scrub_bucket == dut.read_pointer[9:0] &&
                          !dut.readout.due;
      b_read_last <= dut.readout.go;
      last_b_read <= dut.read_pointer[9:0];
    end
  end

  // Waits for the falling edge before the cycle in which crossing lin falls due.
  task automatic until_due(input logic [LIN_W-1:0] lin);
    while (now_lin - LIN_W'(D) != lin - 1'b1 || !xing_stb) @(negedge clk);
  endtask

  initial begin
    logic [LIN_W-1:0] target;
    int               first_event;
    bit               sbe, dbe;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    while (sweeping) @(negedge clk);
    idle(20);

    // PLANTED SINGLE ERRORS, NO TRAFFIC
    // Entries in use and free ones, with the crossing count held so that no bucket is read.
    phase = "single-bit errors in idle RAMs";
    hold_now = 1;
    idle(4);
    target = dut.read_pointer + 12'd3;
    for (int n = 0; n < 40; n++) send(target + 12'(n % 7), 2'(n % 3));
    idle(10);
    for (int ram = 0; ram < 4; ram++)
      for (int n = 0; n < 24; n++) begin
        int addr;
        addr = n < 12 ? int'(target + 12'(n % 7)) % RAM_DEPTH[ram] : int'($urandom % RAM_DEPTH[ram]);
        if (ram < 3 && n < 12) addr = n;   // entries handed out first
        scrub_single(ram, addr, int'($urandom % RAM_WIDTH[ram]));
      end
    hold_now = 0;
    idle(2 * D + 100);
    $display("correction latency from the tick: payload %0d, next %0d, free list %0d, bucket %0d cycles (bound %0d)",
             latency_max[0], latency_max[1], latency_max[2], latency_max[3], BOUND);

    // DOUBLE ERROR IN A BUCKET WORD
    // The scrub logs it and leaves the word alone. The readout then finds it, loses the list
    // and marks the crossing bad.
    phase = "double-bit error in a bucket word";
    hold_now = 1;
    idle(4);
    target = dut.read_pointer + 12'd5;
    for (int n = 0; n < 3; n++) send(target, 2'(n));
    idle(10);
    begin
      logic [34:0] planted;
      int          bucket;
      bucket  = int'(target[9:0]);
      planted = peek(3, bucket) ^ 35'h0_0000_0011;
      poke(3, bucket, planted);
      first_event = seen.size();
      tick(bucket);
      idle(BOUND);
      check(peek(3, bucket) == planted, "scrub rewrote a bucket word with a double-bit error");
      check(seen.size() == first_event + 1 && seen[first_event].record.dbe && seen[first_event].record.scrub &&
            seen[first_event].record.ram_class == ECC_BUCKET && seen[first_event].record.addr == 12'(bucket),
            "scrub did not report the double-bit error in the bucket word once");
      expect_bad[target] = 1;
      lose_records[target] = 1;
      hold_now = 0;
      idle(2 * D + 100);
      check(seen_bad[target], "crossing with the double-bit bucket word not marked bad");
      check(seen.size() == first_event + 2 && seen[first_event + 1].record.dbe && !seen[first_event + 1].record.scrub,
            "the readout did not report the double-bit error");
    end

    // DOUBLE ERROR IN A PAYLOAD WORD
    phase = "double-bit error in a payload word";
    hold_now = 1;
    idle(4);
    target = dut.read_pointer + 12'd5;
    first_event = seen.size();
    send(target, 2'd0);
    idle(10);
    begin
      logic [34:0] planted;
      int          entry;
      entry   = int'(dut.bucket_table.mem[target[9:0]][11:0]);   // head of the one-record list
      planted = peek(0, entry) ^ 35'h0_0000_0104;
      poke(0, entry, planted);
      tick(entry);
      idle(BOUND);
      check(peek(0, entry) == planted, "scrub rewrote a payload word with a double-bit error");
      check(seen.size() == first_event + 1 && seen[first_event].record.dbe && seen[first_event].record.scrub &&
            seen[first_event].record.ram_class == ECC_STORE_PAYLOAD, "scrub did not report the payload double-bit error");
      expect_bad[target] = 1;
      lose_records[target] = 1;
      hold_now = 0;
      idle(2 * D + 100);
      check(seen_bad[target], "crossing with the double-bit payload word not marked bad");
      check(seen.size() == first_event + 2 && !seen[first_event + 1].record.scrub &&
            seen[first_event + 1].record.ram_class == ECC_STORE_PAYLOAD,
            "the walk did not report the payload double-bit error");
    end

    // M1 AND M4: A SCRUB SLOT FOR THE BUCKET THAT FALLS DUE
    // The tick is placed at each offset around the moment the crossing's bucket is read, so the
    // slot meets the readout in every order. Each crossing holds two records.
    phase = "scrub slot at the readout of its bucket (M1, M4)";
    for (int offset = 0; offset <= 30; offset++) begin
      target = now_lin - LIN_W'(D) + 12'd20;
      send(target, 2'd0);
      send(target, 2'd1);
      until_due(target - 12'd10);
      repeat (offset) @(negedge clk);
      tick(int'(target[9:0]));
      idle(60);
    end
    idle(2 * D);

    // M4 then a packet of the crossing 1,024 later, which must start a new list.
    phase = "packet of c + 1024 after M4";
    target = now_lin - LIN_W'(D) + 12'd20;
    send(target, 2'd2);
    until_due(target - 12'd10);
    repeat (20) @(negedge clk);
    tick(int'(target[9:0]));
    idle(8);
    send(target + 12'd1024, 2'd1);
    idle(2 * 1024 + 2 * D);

    // M6: A SCRUB SLOT RIGHT BEHIND AN INSERT INTO ITS BUCKET
    // A single-bit error is planted first, so the scrub would write back the old word over
    // the insert's list if it ignored the write-back register. Repeated with a list in the
    // bucket and with a packet in the slot after the scrub.
    phase = "scrub slot behind an insert (M6)";
    for (int variant = 0; variant < 3; variant++)
      for (int offset = 0; offset < 6; offset++) begin
        target = now_lin - LIN_W'(D) + 12'd40;
        if (variant == 1) begin
          send(target, 2'd2);
          idle(8);
        end
        poke(3, int'(target[9:0]), peek(3, int'(target[9:0])) ^ (35'(1) << ($urandom % 35)));
        @(negedge clk);
        while (!xing_stb) @(negedge clk);
        fork
          begin
            repeat (offset) @(negedge clk);
            tick(int'(target[9:0]));
          end
          begin
            send(target, 2'd0);
            if (variant == 2) begin
              repeat (2) @(negedge clk);
              send(target, 2'd1);
            end
          end
        join
        idle(40);
        word_errors(3, int'(target[9:0]), sbe, dbe);
        // A word skipped by the scrub keeps no error, because the insert rewrote it.
        check(!sbe && !dbe, $sformatf("bucket %0d keeps an error after M6 offset %0d", target[9:0], offset));
      end
    idle(2 * D + 100);

    // A PACKET IN EVERY SLOT
    // The scrub slot must be taken from the packets on the 32nd cycle, and the store
    // write-back still finds its cycle.
    phase = "scrub under a packet in every slot";
    for (int round = 0; round < 8; round++) begin
      int addr;
      addr = int'($urandom % 1024);
      for (int ram = 0; ram < 4; ram++) poke(ram, addr, peek(ram, addr) ^ (35'(1) << ($urandom % RAM_WIDTH[ram])));
      fork
        for (int n = 0; n < 40; n++) send(now_lin - LIN_W'(100 + $urandom % 300), 2'(n % 3));
        begin
          repeat (6) @(negedge clk);
          tick(addr);
          idle(BOUND);
          for (int ram = 0; ram < 4; ram++) begin
            word_errors(ram, addr, sbe, dbe);
            check(!sbe && !dbe, $sformatf("%s word %0d keeps an error at full input", RAM_NAME[ram], addr));
          end
        end
      join
      idle(20);
    end
    idle(2 * D + 100);
    check(forced > 0, "no scrub slot was taken from the packets");

    // RANDOM TRAFFIC WITH PLANTED ERRORS
    // Single-bit errors land in random words of the four RAMs while packets flow and the
    // output stalls. Every word must be free of errors once its tick has passed, and no
    // record may be lost.
    phase = "single-bit errors under random traffic";
    first_event = seen.size();
    for (int round = 0; round < 60; round++) begin
      int ram, addr;
      ram  = round % 4;
      addr = int'($urandom % RAM_DEPTH[ram]);
      poke(ram, addr, peek(ram, addr) ^ (35'(1) << ($urandom % RAM_WIDTH[ram])));
      fork
        traffic(50, 90);
        begin
          repeat ($urandom % 8) @(negedge clk);
          tick(addr);
          idle(BOUND);
        end
      join
      word_errors(ram, addr, sbe, dbe);
      check(!sbe && !dbe, $sformatf("%s word %0d keeps an error under traffic", RAM_NAME[ram], addr));
    end
    idle(2 * D + 200);
    for (int i = first_event; i < seen.size(); i++)
      check(!seen[i].record.dbe, $sformatf("double-bit event %p under traffic", seen[i].record));

    // everything accepted has left
    for (int n = 0; n < 4096; n++)
      check(expected[n].size() == 0, $sformatf("crossing %0d still holds records", n));
    check(misses == 0, $sformatf("%0d scrub ticks missed", misses));
    check(m1_hits > 0, "M1 trace not reproduced");
    check(m4_hits > 0, "M4 trace not reproduced");
    check(m6_hits > 0, "M6 trace not reproduced");
    check(occupancy == 3, $sformatf("%0d store entries in use, expected the three of the lost list", occupancy));

    // The log holds the first events in order with lane 2, and counts by class the first event of
    // every cycle and the others as not logged.
    begin
      int singles, doubles, logged;
      singles = 0;
      doubles = 0;
      foreach (first_seen[i]) if (first_seen[i].dbe) doubles++; else singles++;
      logged = int'(log_count) + int'(not_logged_count);
      check(logged == seen.size(), $sformatf("log holds %0d and missed %0d of %0d events", log_count,
                                             not_logged_count, seen.size()));
      check(log_entry == kc_scrub_pkg::ecc_entry(seen[0].record, 2'd2),
            $sformatf("oldest log entry %h, first event %p", log_entry, seen[0].record));
      for (int c = 0; c < ECC_CLASSES; c++) begin
        singles -= int'(single_count[c]);
        doubles -= int'(double_count[c]);
      end
      check(singles == 0 && doubles == 0, "log counts differ from the events");
    end

    $display("test_sorter_scrub: M1 %0d, M4 %0d, M6 %0d hits, %0d forced slots, %0d ECC events, %0d records out of %0d accepted",
             m1_hits, m4_hits, m6_hits, forced, seen.size(), records_out, accepted);
    $display("test_sorter_scrub: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_sorter_scrub FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "test_sorter_scrub: time-out");
  end

endmodule
