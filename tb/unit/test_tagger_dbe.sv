// Testbench of kc_tagger: single and double-bit errors in the probe buffer, clear lists and maps.
`timescale 1ns / 1ps

module test_tagger_dbe;

  import kc_tagger_pkg::*;

  localparam int COLUMNS = 384;
  localparam int ROWS = 64;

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

  // Single and double-bit errors counted from the ECC events
  int sbe_count = 0;
  int dbe_count = 0;

  always @(posedge clk) begin
    for (int i = 0; i < 10; i++)
      if (ecc_valid[i]) begin
        if (ecc_event[i].dbe) dbe_count++;
        else sbe_count++;
      end
  end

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

  // The probe's map flags follow the map states, also when every record of a crossing is lost
  always @(negedge clk) begin
    if (!rst)
      for (int m = 0; m < MAPS; m++)
        check(dut.map_full[m] === (dut.map_state[m] == MAP_FULL)
              && dut.map_ready[m] === (dut.map_state[m] inside {MAP_FULL, MAP_PROBE}),
              $sformatf("map %0d in state %s with full flag %b and ready flag %b", m, dut.map_state[m].name(),
                        dut.map_full[m], dut.map_ready[m]));
  end

  // CROSSINGS
  // A crossing that takes an uncorrectable error expects the bad mark. Its records may then
  // lose one record and their flags are not compared, but each must be one that was sent.
  typedef struct {
    logic [11:0] lin;
    logic [3:0]  marks;
    logic [3:0]  expect_marks;
    logic [3:0]  run;
    bit          damaged;
    logic [23:0] records [$];
  } crossing_t;

  crossing_t sent [$];
  logic [11:0] next_lin = 12'd16;

  function automatic logic [23:0] record_at(input int column, input int row, input logic [7:0] hitmap);
    return {2'(column / 128), 7'(column % 128), 6'(row), hitmap, 1'b0};
  endfunction

  function automatic int column_of(input logic [23:0] rec);
    return 128 * int'(rec[23:22]) + int'(rec[21:15]);
  endfunction

  function automatic bit isolated(input crossing_t c, input logic [23:0] rec);
    int column;
    int row;
    column = column_of(rec);
    row = int'(rec[14:9]);
    foreach (c.records[n]) begin
      int dc;
      int dr;
      dc = column_of(c.records[n]) - column;
      dr = int'(c.records[n][14:9]) - row;
      if ((dc != 0 || dr != 0) && dc >= -1 && dc <= 1 && dr >= -1 && dr <= 1) return 0;
    end
    return 1;
  endfunction

  task automatic put(input logic last, input logic [11:0] lin, input logic [3:0] marks,
                     input logic [3:0] run, input logic [23:0] rec);
    @(negedge clk);
    in_valid = 1'b1;
    in_last = last;
    in_lin = lin;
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

  task automatic send_crossing(input logic [23:0] records [$], input logic [3:0] expect_marks = 0,
                               input bit damaged = 0);
    crossing_t c;
    c.lin = next_lin;
    c.marks = 4'd0;
    c.expect_marks = expect_marks;
    c.run = 4'd0;
    c.damaged = damaged;
    c.records.delete();
    foreach (records[n]) c.records.push_back(records[n]);
    sent.push_back(c);
    foreach (records[n]) put(1'b0, next_lin, 4'd0, 4'd0, records[n]);
    put(1'b1, next_lin, 4'd0, 4'd0, 24'd0);
    next_lin = next_lin + 12'd1;
  endtask

  // OUTPUT CHECK
  int received [logic [23:0]];
  int crossings_checked = 0;
  int records_checked = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready && !rst) begin
      if (sent.size() == 0) begin
        check(0, $sformatf("output with nothing sent: lin %0d last %b", out_lin, out_last));
      end else if (!out_last) begin
        check(out_lin == sent[0].lin, $sformatf("record of crossing %0d, expected %0d", out_lin, sent[0].lin));
        received[out_rec]++;
        records_checked++;
      end else begin
        crossing_t c;
        int wanted [logic [23:0]];
        wanted.delete();
        c = sent.pop_front();
        check(out_lin == c.lin && out_marks == c.expect_marks && out_run == c.run,
              $sformatf("end item lin %0d marks %h run %0d, expected lin %0d marks %h run %0d",
                        out_lin, out_marks, out_run, c.lin, c.expect_marks, c.run));
        if (!c.damaged) begin
          foreach (c.records[n]) wanted[{c.records[n][23:1], isolated(c, c.records[n])}]++;
          foreach (wanted[rec])
            check(received.exists(rec) && received[rec] == wanted[rec],
                  $sformatf("crossing %0d: record %h (col %0d row %0d iso %b) came %0d times, expected %0d",
                            c.lin, rec, column_of(rec), rec[14:9], rec[0],
                            received.exists(rec) ? received[rec] : 0, wanted[rec]));
          foreach (received[rec])
            check(wanted.exists(rec), $sformatf("crossing %0d: unexpected record %h (col %0d row %0d iso %b)",
                                                c.lin, rec, column_of(rec), rec[14:9], rec[0]));
        end else begin
          int total;
          total = 0;
          foreach (c.records[n]) wanted[{c.records[n][23:1], 1'b0}]++;
          foreach (received[rec]) begin
            total += received[rec];
            check(wanted.exists({rec[23:1], 1'b0}) && received[rec] <= wanted[{rec[23:1], 1'b0}],
                  $sformatf("damaged crossing %0d: record %h not sent or repeated", c.lin, rec));
          end
          check(total + 1 >= c.records.size() && total <= c.records.size(),
                $sformatf("damaged crossing %0d: %0d records out of %0d", c.lin, total, c.records.size()));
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
    repeat (2) @(negedge clk);
  endtask

  // MAP WATCH
  // Each map taken by a crossing is logged, and sweep entries and exits are counted per map.
  logic [1:0] alloc_log [$];
  int         sweep_entries [MAPS];
  int         sweep_exits [MAPS];
  int         watched_map = -1;
  int         ends_in_sweep = 0;
  int         others_taken_in_sweep = 0;
  map_state_t state_before [MAPS];

  initial foreach (sweep_entries[m]) begin
    sweep_entries[m] = 0;
    sweep_exits[m] = 0;
    state_before[m] = MAP_SWAIT;
  end

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.write_alloc) alloc_log.push_back(dut.alloc_map);
      for (int m = 0; m < MAPS; m++) begin
        if (dut.map_state[m] == MAP_SWEEP && state_before[m] != MAP_SWEEP) sweep_entries[m]++;
        if (dut.map_state[m] != MAP_SWEEP && state_before[m] == MAP_SWEEP) sweep_exits[m]++;
        state_before[m] = dut.map_state[m];
      end
      if (watched_map >= 0 && dut.map_state[watched_map] == MAP_SWEEP) begin
        if (out_valid && out_ready && out_last) ends_in_sweep++;
        if (dut.write_alloc && int'(dut.alloc_map) != watched_map) others_taken_in_sweep++;
      end
    end
  end

  // MAP BANK ACCESS
  // Generate blocks need constant indices, so the banks are scanned and flipped through events.
  event         scan_maps;
  event         flip_map;
  int           nonzero_words [MAPS][BANKS];
  int           flip_m, flip_b, flip_w;
  logic [12:0]  flip_mask;
  logic [12:0]  flip_before;

  for (genvar m = 0; m < MAPS; m++) begin : g_access
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always @(scan_maps) begin
        int n;
        n = 0;
        for (int i = 0; i < 1024; i++) if (dut.g_map[m].g_bank[b].bank.mem[i] != '0) n++;
        nonzero_words[m][b] = n;
      end
      always @(flip_map) begin
        if (flip_m == m && flip_b == b) begin
          flip_before = dut.g_map[m].g_bank[b].bank.mem[flip_w];
          dut.g_map[m].g_bank[b].bank.mem[flip_w] = flip_before ^ flip_mask;
        end
      end
    end
  end

  function automatic int count_bits(input logic [34:0] value);
    return $countones(value);
  endfunction

  // ERROR CASES
  typedef enum int {PROBE_DBE, LIST_DBE, MAP_DBE, PROBE_SBE, LIST_SBE} fault_t;

  localparam int TARGET_COLUMN = 200;
  localparam int TARGET_ROW = 36;
  localparam int TARGET_INDEX = 30;
  localparam int RECORDS = 40;
  localparam logic [7:0] TARGET_HITMAP = 8'hA5;

  // The crossing under test: the target super-pixel alone in its map word and neighbourhood,
  // and 39 records in a block far from it, written while the output is stalled so that the
  // target's probe buffer and clear list words are still unread.
  task automatic run_case(input fault_t fault);
    logic [23:0] records [$];
    logic [23:0] none [$];
    int          map;
    int          allocs_before;
    int          entries_before;
    int          exits_before;
    int          sbe_before;
    int          dbe_before;
    int          waited;
    int          found;
    bit          double_error;
    bit          damaged;
    logic [3:0]  expect_marks;
    int          bank;
    int          word;
    logic [11:0] lin;

    phase = fault.name();
    double_error = fault inside {PROBE_DBE, LIST_DBE, MAP_DBE};
    damaged = fault inside {PROBE_DBE, MAP_DBE};
    expect_marks = damaged ? 4'h8 : 4'h0;
    bank = TARGET_COLUMN % 3;
    word = (TARGET_COLUMN / 3) * 8 + TARGET_ROW / 8;

    drain();
    allocs_before = alloc_log.size();
    sbe_before = int'(sbe_count);
    dbe_before = int'(dbe_count);

    records.delete();
    for (int n = 0; n < RECORDS; n++) begin
      if (n == TARGET_INDEX) records.push_back(record_at(TARGET_COLUMN, TARGET_ROW, TARGET_HITMAP));
      else records.push_back(record_at(20 + n % 8, 10 + n / 8 * 2, 8'(n)));
    end

    out_ready = 1'b0;
    lin = next_lin;
    send_crossing(records, expect_marks, damaged);

    // wait for the write step to finish in the crossing's map
    waited = 0;
    while (alloc_log.size() == allocs_before && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(alloc_log.size() == allocs_before + 1, "crossing under test took no map");
    map = alloc_log.size() > allocs_before ? int'(alloc_log[allocs_before]) : 0;
    waited = 0;
    while (!(int'(dut.list_count[map]) == RECORDS
             && dut.map_state[map] inside {MAP_FULL, MAP_PROBE}) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (8) @(negedge clk);
    check(dut.map_state[map] inside {MAP_FULL, MAP_PROBE},
          $sformatf("map %0d in state %s, not yet probed", map, dut.map_state[map].name()));

    // INJECTION
    case (fault)
      PROBE_DBE, PROBE_SBE: begin
        logic [9:0] read_ptr, write_ptr;
        logic [34:0] stored;
        found = -1;
        read_ptr = dut.probe_buffer.rd_ptr;
        write_ptr = dut.probe_buffer.wr_ptr;
        for (logic [9:0] p = read_ptr; p != write_ptr; p++) begin
          stored = dut.probe_buffer.mem[p[8:0]];
          if (!stored[24] && stored[13:0] == {6'(TARGET_ROW), TARGET_HITMAP}) found = int'(p[8:0]);
        end
        check(found >= 0, "target record not found unread in the probe buffer");
        if (found >= 0) begin
          stored = dut.probe_buffer.mem[found];
          dut.probe_buffer.mem[found] = stored ^ (fault == PROBE_DBE ? 35'h0_0000_0408 : 35'h0_0000_0008);
          check(count_bits(stored ^ dut.probe_buffer.mem[found]) == (double_error ? 2 : 1),
                "probe buffer word not changed");
        end
      end
      LIST_DBE, LIST_SBE: begin
        logic [17:0] stored;
        stored = dut.list_mem[map * 512 + TARGET_INDEX];
        check(stored[11:0] == {2'(bank), 10'(word)} && int'(dut.list_count[map]) > TARGET_INDEX,
              $sformatf("clear list word %0d of map %0d holds %h, list count %0d", TARGET_INDEX, map,
                        stored, dut.list_count[map]));
        dut.list_mem[map * 512 + TARGET_INDEX] = stored ^ (fault == LIST_DBE ? 18'h00021 : 18'h00004);
      end
      MAP_DBE: begin
        flip_m = map;
        flip_b = bank;
        flip_w = word;
        flip_mask = 13'h0012;
        -> flip_map;
        #1;
        check(flip_before[7:0] == 8'b1 << (TARGET_ROW % 8),
              $sformatf("map %0d bank %0d word %0d held %h before the flip", map, bank, word, flip_before));
      end
      default: ;
    endcase

    entries_before = sweep_entries[map];
    exits_before = sweep_exits[map];
    out_ready = 1'b1;

    // OTHER MAPS DURING THE SWEEP
    // Crossings sent while the map is swept take the other maps and must leave, in order and
    // correct, before the sweep ends. They put hits beside the target super-pixel too.
    if (double_error) begin
      waited = 0;
      while (dut.map_state[map] != MAP_SWEEP && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      check(dut.map_state[map] == MAP_SWEEP,
            $sformatf("map %0d of crossing %0d was not swept after the error (state %s)", map, lin,
                      dut.map_state[map].name()));
      watched_map = map;
      ends_in_sweep = 0;
      others_taken_in_sweep = 0;
      for (int n = 0; n < 24; n++) begin
        int column;
        int row;
        column = 1 + $urandom % (COLUMNS - 2);
        row = 1 + $urandom % (ROWS - 2);
        records.delete();
        records.push_back(record_at(column, row, 8'(n)));
        records.push_back(record_at(column + 1, row + 1, 8'(n + 64)));
        records.push_back(record_at($urandom % COLUMNS, $urandom % ROWS, 8'(n + 128)));
        if (n % 3 == 0) records.push_back(record_at(TARGET_COLUMN + 1, TARGET_ROW - 1, 8'(n + 192)));
        send_crossing(records);
        if (n % 5 == 4) send_crossing(none);
      end
      waited = 0;
      while (sent.size() != 0 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      check(sent.size() == 0 && ends_in_sweep > 0 && others_taken_in_sweep > 0
            && dut.map_state[map] == MAP_SWEEP,
            $sformatf("other maps during the sweep of map %0d: %0d crossings still queued, %0d ends out and %0d maps taken while it was swept, now %s",
                      map, sent.size(), ends_in_sweep, others_taken_in_sweep, dut.map_state[map].name()));
      watched_map = -1;
    end

    drain();

    // SWEEP AND ERROR COUNTS
    if (double_error) begin
      check(sweep_entries[map] == entries_before + 1 && sweep_exits[map] == exits_before + 1,
            $sformatf("map %0d swept %0d times after the error (%0d sweeps ended), expected once", map,
                      sweep_entries[map] - entries_before, sweep_exits[map] - exits_before));
      if (fault == MAP_DBE) check(int'(dbe_count) > dbe_before,
                                  $sformatf("double-bit count %0d, was %0d", dbe_count, dbe_before));
      else check(int'(dbe_count) == dbe_before + 1,
                 $sformatf("double-bit count %0d, expected %0d", dbe_count, dbe_before + 1));
      check(int'(sbe_count) == sbe_before, $sformatf("single-bit count %0d, expected %0d", sbe_count, sbe_before));
    end else begin
      check(int'(sbe_count) == sbe_before + 1, $sformatf("single-bit count %0d, expected %0d", sbe_count,
                                                         sbe_before + 1));
      check(int'(dbe_count) == dbe_before, $sformatf("double-bit count %0d, expected %0d", dbe_count, dbe_before));
    end

    -> scan_maps;
    #1;
    for (int b = 0; b < BANKS; b++)
      check(nonzero_words[map][b] == 0, $sformatf("map %0d bank %0d has %0d nonzero words before reuse", map, b,
                                                  nonzero_words[map][b]));

    // REUSE OF THE MAP
    // With every map free the next crossing takes the lowest, which is the damaged one.
    for (int n = 0; n < 4; n++) begin
      int column;
      int row;
      allocs_before = alloc_log.size();
      column = TARGET_COLUMN + (n % 2 == 0 ? 1 : -1);
      row = TARGET_ROW + (n < 2 ? 0 : 1);
      records.delete();
      records.push_back(record_at(column, row, 8'(n)));
      records.push_back(record_at(350, 3 + n, 8'(n + 16)));
      send_crossing(records);
      drain();
      check(alloc_log.size() == allocs_before + 1 && int'(alloc_log[allocs_before]) == map,
            $sformatf("crossing beside the target did not reuse map %0d", map));
    end
  endtask

  initial begin
    logic [23:0] records [$];

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // clean run over the target neighbourhood
    phase = "no error";
    records = '{record_at(TARGET_COLUMN, TARGET_ROW, 8'h01), record_at(TARGET_COLUMN + 1, TARGET_ROW, 8'h02)};
    send_crossing(records);
    drain();
    check(sbe_count == 0 && dbe_count == 0, $sformatf("counts %0d and %0d with no error", sbe_count, dbe_count));

    run_case(PROBE_SBE);
    run_case(LIST_SBE);
    run_case(PROBE_DBE);
    run_case(LIST_DBE);
    run_case(MAP_DBE);

    $display("test_tagger_dbe: %0d crossings, %0d records, %0d single and %0d double-bit errors counted",
             crossings_checked, records_checked, sbe_count, dbe_count);
    $display("test_tagger_dbe: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_tagger_dbe FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "test_tagger_dbe: time-out");
  end

endmodule
