// Testbench of kc_tagger: scrub of the input FIFO, maps, probe buffer and clear lists.
`timescale 1ns / 1ps

module test_tagger_scrub;

  import kc_tagger_pkg::*;

  localparam int COLUMNS = 384;
  localparam int ROWS = 64;
  localparam int EVENT_BOUND = 36;     // cycles from the tick to the event
  localparam int REPAIR_BOUND = 48;    // cycles from the tick to the word written back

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
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic        out_last;
  logic [3:0]  out_run;
  logic [11:0] out_lin;
  logic [3:0]  out_marks;
  logic [23:0] out_rec;
  logic [3:0]  busy_maps;
  logic [9:0]  fifo_depth_max;
  logic [9:0]  replay_depth_max;
  logic        scrub_tick = 1'b0;
  logic [11:0] scrub_addr = '0;
  logic        scrub_miss;
  logic [9:0]  ecc_valid;
  kc_pkg::ecc_event_t ecc_event [10];

  kc_tagger dut (
    .clk, .rst,
    .in_valid, .in_ready, .in_last, .in_run, .in_lin, .in_marks, .in_rec,
    .out_valid, .out_ready, .out_last, .out_run, .out_lin, .out_marks, .out_rec,
    .busy_maps, .fifo_depth_max, .replay_depth_max,
    .scrub_tick, .scrub_addr, .scrub_miss, .ecc_valid, .ecc_event
  );

  int checks = 0;
  int errors = 0;
  string phase = "reset";

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors <= 40) $display("FAIL at %0t ns (%s): %s", $time, phase, what);
    end
  endtask

  // CROSSINGS
  typedef struct {
    logic [11:0] lin;
    logic [3:0]  expect_marks;
    bit          damaged;
    logic [23:0] records [$];
  } crossing_t;

  crossing_t   sent [$];
  logic [11:0] next_lin = 12'd16;

  function automatic logic [23:0] record_at(input int column, input int row, input logic [7:0] hitmap);
    return {2'(column / 128), 7'(column % 128), 6'(row), hitmap, 1'b0};
  endfunction

  function automatic int column_of(input logic [23:0] rec);
    return 128 * int'(rec[23:22]) + int'(rec[21:15]);
  endfunction

  function automatic bit isolated(input crossing_t c, input logic [23:0] rec);
    foreach (c.records[n]) begin
      int dc;
      int dr;
      dc = column_of(c.records[n]) - column_of(rec);
      dr = int'(c.records[n][14:9]) - int'(rec[14:9]);
      if ((dc != 0 || dr != 0) && dc >= -1 && dc <= 1 && dr >= -1 && dr <= 1) return 0;
    end
    return 1;
  endfunction

  task automatic put(input logic last, input logic [11:0] lin, input logic [23:0] rec);
    @(negedge clk);
    in_valid = 1'b1;
    in_last = last;
    in_lin = lin;
    in_marks = 4'd0;
    in_run = 4'd0;
    in_rec = rec;
    #1;
    while (!in_ready) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    #1 in_valid = 1'b0;
  endtask

  task automatic send_crossing(input logic [23:0] records [$]);
    crossing_t c;
    c.lin = next_lin;
    c.expect_marks = 4'd0;
    c.damaged = 1'b0;
    c.records = records;
    sent.push_back(c);
    foreach (records[n]) put(1'b0, next_lin, records[n]);
    put(1'b1, next_lin, 24'd0);
    next_lin = next_lin + 12'd1;
  endtask

  // A crossing marked damaged must come out bad, with its records a subset of those sent.
  function automatic void mark_damaged(input logic [11:0] lin);
    foreach (sent[n]) if (sent[n].lin == lin) begin
      sent[n].damaged = 1'b1;
      sent[n].expect_marks = 4'h8;
    end
  endfunction

  // OUTPUT CHECK
  int received [logic [23:0]];
  int crossings_checked = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready && !rst) begin
      if (sent.size() == 0) begin
        check(0, $sformatf("output with nothing sent: lin %0d", out_lin));
      end else if (!out_last) begin
        check(out_lin == sent[0].lin, $sformatf("record of crossing %0d, expected %0d", out_lin, sent[0].lin));
        received[out_rec]++;
      end else begin
        crossing_t c;
        int wanted [logic [23:0]];
        wanted.delete();
        c = sent.pop_front();
        check(out_lin == c.lin && out_marks == c.expect_marks && out_run == 4'd0,
              $sformatf("end item lin %0d marks %h run %0d, expected lin %0d marks %h", out_lin, out_marks,
                        out_run, c.lin, c.expect_marks));
        if (!c.damaged) begin
          foreach (c.records[n]) wanted[{c.records[n][23:1], isolated(c, c.records[n])}]++;
          foreach (wanted[rec])
            check(received.exists(rec) && received[rec] == wanted[rec],
                  $sformatf("crossing %0d: record %h came %0d times, expected %0d", c.lin, rec,
                            received.exists(rec) ? received[rec] : 0, wanted[rec]));
          foreach (received[rec])
            check(wanted.exists(rec), $sformatf("crossing %0d: unexpected record %h", c.lin, rec));
        end else begin
          foreach (c.records[n]) wanted[{c.records[n][23:1], 1'b0}]++;
          foreach (received[rec])
            check(wanted.exists({rec[23:1], 1'b0}), $sformatf("damaged crossing %0d: record %h not sent", c.lin, rec));
        end
        received.delete();
        crossings_checked++;
      end
    end
  end

  task automatic drain;
    int waited;
    waited = 0;
    while ((sent.size() != 0 || busy_maps != '0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(sent.size() == 0, $sformatf("%0d crossings never came out", sent.size()));
    check(busy_maps == '0, $sformatf("maps %b still busy", busy_maps));
    repeat (4) @(negedge clk);
  endtask

  // SCRUB TICKS AND EVENTS
  // Ticks keep their 64-cycle spacing, and every event is kept with its cycle.
  int          cycle = 0;
  int          last_tick = -64;
  int          misses = 0;
  kc_pkg::ecc_event_t events [$];
  int          event_cycles [$];

  always @(posedge clk) begin
    cycle++;
    if (scrub_miss) misses++;
    for (int i = 0; i < 10; i++)
      if (ecc_valid[i]) begin
        events.push_back(ecc_event[i]);
        event_cycles.push_back(cycle);
      end
  end

  // Scrub slots that sent read-stage words back, and map scrubs that went ahead of the probe
  int sent_back = 0;
  int forced_map = 0;

  always @(posedge clk) begin
    if (dut.input_fifo.scrub_slot && dut.input_fifo.unissue != '0) sent_back++;
    if (dut.probe_buffer.scrub_slot && dut.probe_buffer.unissue != '0) sent_back++;
    if (dut.map_scrub_go && dut.map_scrub_first && dut.probe_take_wanted) forced_map++;
  end

  // The word hits of the map write-backs are registered against the address before a tick
  // changes it, which holds only while no map scrub read or write-back is in flight at a tick.
  always @(posedge clk) begin
    if (!rst && scrub_tick)
      check(dut.map_read_stage == '0 && !dut.map_write_1, "map scrub read or write-back in flight at the tick");
  end

  task automatic tick(input int address);
    while (cycle - last_tick < 64) @(negedge clk);
    scrub_addr = 12'(address);
    scrub_tick = 1'b1;
    @(negedge clk);
    scrub_tick = 1'b0;
    last_tick = cycle;
  endtask

  // Events of one class, unit and address since the given cycle, with the cycle of the first.
  function automatic int count_events(input logic [3:0] ram_class, input int unit, input int address,
                                      input bit dbe, input bit scrub, input int since, output int first);
    int n;
    n = 0;
    first = -1;
    foreach (events[i])
      if (event_cycles[i] > since && events[i].ram_class == ram_class && int'(events[i].unit) == unit
          && int'(events[i].addr) == address && events[i].dbe == dbe && events[i].scrub == scrub) begin
        if (n == 0) first = event_cycles[i];
        n++;
      end
    return n;
  endfunction

  // MAP BANK ACCESS
  event        map_access;
  int          access_m, access_b, access_w;
  logic [12:0] access_mask;
  logic [12:0] access_word;

  for (genvar m = 0; m < MAPS; m++) begin : g_access
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always @(map_access) begin
        if (access_m == m && access_b == b) begin
          access_word = dut.g_map[m].g_bank[b].bank.mem[access_w];
          dut.g_map[m].g_bank[b].bank.mem[access_w] = access_word ^ access_mask;
        end
      end
    end
  end

  task automatic map_flip(input int m, input int b, input int w, input logic [12:0] mask, output logic [12:0] map_word);
    access_m = m;
    access_b = b;
    access_w = w;
    access_mask = mask;
    -> map_access;
    #0.1;
    map_word = access_word;
  endtask

  // STALLED TAGGER
  // With the output stalled the maps fill and a crossing waits for a map, so every RAM holds
  // words of live crossings. The target crossing is the fourth, which holds its map in the
  // full state, and a last crossing waits in the input FIFO.
  localparam int TARGET_COLUMN = 200;
  localparam int TARGET_ROW = 36;
  localparam logic [7:0] TARGET_HITMAP = 8'hA5;
  localparam logic [7:0] FIFO_HITMAP = 8'h5A;

  logic [11:0] target_lin, fifo_lin;
  int          target_map;

  task automatic stall_and_fill;
    logic [23:0] records [$];
    drain();
    out_ready = 1'b0;
    for (int n = 0; n < 12 && (n < 5 || dut.fifo_level < 12); n++) begin
      records.delete();
      for (int k = 0; k < 8; k++) records.push_back(record_at(10 + 3 * n + k, 10 + k, 8'(16 * n + k)));
      if (n == 3) begin
        records.push_back(record_at(TARGET_COLUMN, TARGET_ROW, TARGET_HITMAP));
        target_lin = next_lin;
      end
      send_crossing(records);
    end
    records = '{record_at(300, 50, 8'h01), record_at(301, 50, FIFO_HITMAP), record_at(302, 50, 8'h03),
                record_at(303, 50, 8'h04), record_at(304, 50, 8'h05)};
    fifo_lin = next_lin;
    send_crossing(records);
    repeat (10) @(negedge clk);
    target_map = -1;
    for (int m = 0; m < MAPS; m++)
      if (dut.map_state[m] == MAP_FULL && int'(dut.list_count[m]) == 9) target_map = m;
    check(target_map >= 0, "target crossing holds no map in the full state");
    if (target_map < 0) target_map = 0;
  endtask

  function automatic int find_ring_word(input bit probe, input logic [7:0] hitmap);
    logic [9:0]  read_ptr, write_ptr;
    logic [34:0] stored;
    read_ptr = probe ? dut.probe_buffer.rd_ptr : dut.input_fifo.rd_ptr;
    write_ptr = probe ? dut.probe_buffer.wr_ptr : dut.input_fifo.wr_ptr;
    for (logic [9:0] p = read_ptr + 10'd2; p != write_ptr; p++) begin
      stored = probe ? dut.probe_buffer.mem[p[8:0]] : 35'(dut.input_fifo.mem[p[8:0]]);
      if (!stored[probe ? 24 : 23] && stored[7:0] == hitmap) return int'(p[8:0]);
    end
    return -1;
  endfunction

  // CASES
  typedef enum int {FIFO_SBE, FIFO_DBE, PROBE_SBE, PROBE_DBE, LIST_SBE, LIST_DBE, MAP_SBE, MAP_DBE,
                    FREE_MAP_DBE} fault_t;

  task automatic run_case(input fault_t fault);
    bit          double_error;
    int          address;
    int          unit;
    logic [3:0]  ram_class;
    int          tick_cycle;
    int          first;
    int          n;
    logic [34:0] stored_word;
    logic [34:0] repaired_word;
    logic [12:0] map_before;
    int          bank;
    int          word;

    phase = fault.name();
    double_error = fault inside {FIFO_DBE, PROBE_DBE, LIST_DBE, MAP_DBE, FREE_MAP_DBE};
    bank = TARGET_COLUMN % 3;
    word = (TARGET_COLUMN / 3) * 8 + TARGET_ROW / 8;
    if (fault == FREE_MAP_DBE) drain();
    else stall_and_fill();

    // PLANT
    case (fault)
      FIFO_SBE, FIFO_DBE: begin
        ram_class = kc_pkg::ECC_TAG_FIFO;
        unit = 0;
        address = find_ring_word(1'b0, FIFO_HITMAP);
        check(address >= 0, "record not found unread in the input FIFO");
        if (address < 0) address = 0;
        stored_word = 35'(dut.input_fifo.mem[address]);
        dut.input_fifo.mem[address] = dut.input_fifo.mem[address] ^ (double_error ? 34'h0_0000_0300 : 34'h0_0000_0100);
        if (double_error) mark_damaged(fifo_lin);
      end
      PROBE_SBE, PROBE_DBE: begin
        ram_class = kc_pkg::ECC_PROBE_CLEAR;
        unit = 0;
        address = find_ring_word(1'b1, TARGET_HITMAP);
        check(address >= 0, "record not found unread in the probe buffer");
        if (address < 0) address = 0;
        stored_word = dut.probe_buffer.mem[address];
        dut.probe_buffer.mem[address] = stored_word ^ (double_error ? 35'h0_0000_0408 : 35'h0_0000_0008);
        if (double_error) mark_damaged(target_lin);
      end
      LIST_SBE, LIST_DBE: begin
        ram_class = kc_pkg::ECC_PROBE_CLEAR;
        unit = 1;
        address = target_map * 512 + 8;
        stored_word = 35'(dut.list_mem[address]);
        check(stored_word[11:0] == {2'(bank), 10'(word)}, $sformatf("clear list word %0d holds %h", address, stored_word));
        dut.list_mem[address] = dut.list_mem[address] ^ (double_error ? 18'h00021 : 18'h00004);
      end
      MAP_SBE, MAP_DBE: begin
        ram_class = kc_pkg::ECC_TAG_MAP;
        unit = 3 * target_map + bank;
        address = word;
        map_flip(target_map, bank, word, double_error ? 13'h0012 : 13'h0010, map_before);
        stored_word = 35'(map_before);
        check(map_before[7:0] == 8'b1 << (TARGET_ROW % 8), $sformatf("map word held %h", map_before));
        if (double_error) mark_damaged(target_lin);
      end
      default: begin
        ram_class = kc_pkg::ECC_TAG_MAP;
        unit = 3 * 2 + 1;
        address = 300;
        map_flip(2, 1, 300, 13'h0041, map_before);
        stored_word = '0;
        check(map_before == '0, $sformatf("free map word held %h", map_before));
      end
    endcase

    // SCRUB
    tick(address);
    tick_cycle = cycle;
    repeat (REPAIR_BOUND) @(negedge clk);
    n = count_events(ram_class, unit, address, double_error, 1'b1, tick_cycle - 1, first);
    check(n == 1 && first - tick_cycle <= EVENT_BOUND,
          $sformatf("%0d scrub events, first %0d cycles after the tick (bound %0d)", n, first - tick_cycle, EVENT_BOUND));
    case (fault)
      FIFO_SBE, FIFO_DBE: repaired_word = 35'(dut.input_fifo.mem[address]);
      PROBE_SBE, PROBE_DBE: repaired_word = dut.probe_buffer.mem[address];
      LIST_SBE, LIST_DBE: repaired_word = 35'(dut.list_mem[address]);
      default: begin
        map_flip(fault == FREE_MAP_DBE ? 2 : target_map, fault == FREE_MAP_DBE ? 1 : bank, address, '0, map_before);
        repaired_word = 35'(map_before);
      end
    endcase
    if (fault == FREE_MAP_DBE) check(repaired_word == '0, $sformatf("free map word %h, not written to zero", repaired_word));
    else if (double_error) check(repaired_word != stored_word, "word with a double error was changed by the scrub");
    else check(repaired_word == stored_word, $sformatf("word %h not written back, %h before the error", repaired_word, stored_word));

    out_ready = 1'b1;
    drain();
  endtask

  // TRAFFIC WITH THE SCRUB RUNNING
  task automatic random_traffic(input int crossings);
    logic [23:0] records [$];
    bit          done;
    done = 1'b0;
    fork
      begin
        int address;
        address = 0;
        while (!done) begin
          tick(address);
          address = (address + 1) % 4096;
        end
      end
      begin
        for (int n = 0; n < 30 * crossings && !done; n++) begin
          @(negedge clk);
          out_ready = ($urandom % 100) < 70;
        end
        out_ready = 1'b1;
      end
      begin
        for (int n = 0; n < crossings; n++) begin
          int count;
          records.delete();
          count = ($urandom % 4 == 0) ? 0 : $urandom % 40;
          for (int k = 0; k < count; k++)
            records.push_back(record_at($urandom % COLUMNS, $urandom % ROWS, 8'($urandom)));
          send_crossing(records);
        end
        out_ready = 1'b1;
        drain();
        done = 1'b1;
      end
    join
  endtask

  initial begin
    int events_before;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (!in_ready) @(negedge clk);

    phase = "random traffic with the scrub";
    events_before = events.size();
    random_traffic(300);
    check(events.size() == events_before, $sformatf("%0d ECC events with no error", events.size() - events_before));
    check(sent_back > 0 && forced_map > 0,
          $sformatf("%0d ring scrubs sent words back and %0d map scrubs went ahead of the probe", sent_back, forced_map));

    run_case(FIFO_SBE);
    run_case(FIFO_DBE);
    run_case(PROBE_SBE);
    run_case(PROBE_DBE);
    run_case(LIST_SBE);
    run_case(LIST_DBE);
    run_case(MAP_SBE);
    run_case(MAP_DBE);
    run_case(FREE_MAP_DBE);

    check(misses == 0, $sformatf("%0d scrub misses", misses));
    $display("test_tagger_scrub: %0d crossings, %0d ECC events, %0d scrub misses, %0d ring scrubs sent words back, %0d map scrubs ahead of the probe",
             crossings_checked, events.size(), misses, sent_back, forced_map);
    $display("test_tagger_scrub: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_tagger_scrub FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "test_tagger_scrub: time-out");
  end

endmodule
