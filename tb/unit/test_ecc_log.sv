// Testbench of the ECC collectors and log: entry format, order, head, overflow, counts and the log's own scrub.
`timescale 1ns / 1ps

module test_ecc_log;

  import kc_pkg::*;

  localparam int LANE_EVENTS = 3;
  localparam int STEP_W = kc_scrub_pkg::STEP_W;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = !clk;

  // DEVICE
  logic [LANES-1:0][LANE_EVENTS-1:0] ecc_valid = '0;
  ecc_event_t                        ecc_event [LANES][LANE_EVENTS];
  logic [LANES-1:0]                                  lane_valid;
  ecc_event_t [LANES-1:0]                            lane_event;
  logic [LANES-1:0][STEP_W-1:0]                      lane_dropped;
  logic              scrub_tick = 1'b0;
  logic [11:0]       scrub_addr = '0;
  logic              scrub_miss;
  logic [9:0]        log_count;
  logic [28:0]       log_entry;
  logic              log_pop = 1'b0;
  logic [ECC_CLASSES-1:0][15:0] single_count, double_count;
  logic [15:0]       not_logged_count;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    kc_ecc_collect #(.EVENTS(LANE_EVENTS)) collect (
      .clk, .rst, .ecc_valid(ecc_valid[lane]), .ecc_event(ecc_event[lane]),
      .first_valid(lane_valid[lane]), .first_event(lane_event[lane]), .dropped(lane_dropped[lane])
    );
  end

  kc_ecc_log dut (
    .clk, .rst, .scrub_tick, .scrub_addr, .scrub_miss,
    .lane_valid, .lane_event, .lane_dropped,
    .log_count, .log_entry, .log_pop, .single_count, .double_count, .not_logged_count
  );

  int checks = 0;
  int errors = 0;
  string phase = "reset";

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 25) $display("FAIL at %0t ns (%s): %s", $time, phase, what);
    end
  endtask

  // MODEL
  // Entries expected in the log, and the counts expected per class.
  logic [28:0] queue [$];
  int          single_expected [ECC_CLASSES];
  int          double_expected [ECC_CLASSES];
  int          missed_expected = 0;
  int          misses = 0;

  always @(posedge clk) if (scrub_miss) misses++;

  function automatic logic [28:0] entry_of(input ecc_event_t record, input int lane);
    return {record.dbe, record.scrub, 2'(lane), record.ram_class, record.unit, record.addr, 5'd0};
  endfunction

  function automatic ecc_event_t random_event();
    ecc_event_t record;
    record.dbe       = ($urandom % 4) == 0;
    record.scrub     = $urandom % 2;
    record.ram_class = 4'($urandom % 8);
    record.unit      = 4'($urandom % 12);
    record.addr      = 12'($urandom);
    return record;
  endfunction

  // One cycle of events: each (lane, input) pair in the list fires once.
  // Only the lowest input of each lane is counted by class, and the others of that lane are
  // counted as not logged (section Scrub schedule of the specification).
  task automatic fire(input int lanes [$], input int inputs [$]);
    int lane_first [LANES];
    ecc_event_t records [$];
    @(negedge clk);
    for (int l = 0; l < LANES; l++) lane_first[l] = -1;
    for (int i = 0; i < lanes.size(); i++) begin
      ecc_event_t record;
      record = random_event();
      records.push_back(record);
      ecc_valid[lanes[i]][inputs[i]] = 1'b1;
      ecc_event[lanes[i]][inputs[i]] = record;
      if (lane_first[lanes[i]] < 0 || inputs[i] < inputs[lane_first[lanes[i]]]) lane_first[lanes[i]] = i;
    end
    for (int l = 0; l < LANES; l++)
      if (lane_first[l] >= 0) begin
        if (records[lane_first[l]].dbe) double_expected[records[lane_first[l]].ram_class]++;
        else                            single_expected[records[lane_first[l]].ram_class]++;
      end
    // The lowest input of a lane, then the lowest lane, is the one logged.
    begin
      int best_lane, best_input;
      best_lane = LANES;
      best_input = LANE_EVENTS;
      for (int i = 0; i < lanes.size(); i++)
        if (lanes[i] < best_lane || (lanes[i] == best_lane && inputs[i] < best_input)) begin
          best_lane = lanes[i];
          best_input = inputs[i];
        end
      if (lanes.size() > 0) begin
        if (queue.size() < 512) queue.push_back(entry_of(ecc_event[best_lane][best_input], best_lane));
        else missed_expected++;
        missed_expected += lanes.size() - 1;
      end
    end
    @(negedge clk);
    ecc_valid = '0;
  endtask

  task automatic settle;
    repeat (8) @(negedge clk);
  endtask

  task automatic pop_and_check(input int count);
    for (int n = 0; n < count; n++) begin
      check(log_count == 10'(queue.size()), $sformatf("LOG_COUNT %0d, expected %0d", log_count, queue.size()));
      check(log_entry == queue[0], $sformatf("LOG_ENTRY %h, expected %h", log_entry, queue[0]));
      @(negedge clk);
      log_pop = 1'b1;
      @(negedge clk);
      log_pop = 1'b0;
      void'(queue.pop_front());
      settle();
    end
  endtask

  task automatic check_counts;
    for (int c = 0; c < ECC_CLASSES; c++) begin
      check(single_count[c] == 16'(single_expected[c]),
            $sformatf("class %0d single count %0d, expected %0d", c, single_count[c], single_expected[c]));
      check(double_count[c] == 16'(double_expected[c]),
            $sformatf("class %0d double count %0d, expected %0d", c, double_count[c], double_expected[c]));
    end
    check(not_logged_count == 16'(missed_expected),
          $sformatf("not logged %0d, expected %0d", not_logged_count, missed_expected));
  endtask

  task automatic tick(input int addr);
    @(negedge clk);
    scrub_tick = 1'b1;
    scrub_addr = 12'(addr);
    @(negedge clk);
    scrub_tick = 1'b0;
  endtask

  initial begin
    for (int l = 0; l < LANES; l++) for (int i = 0; i < LANE_EVENTS; i++) ecc_event[l][i] = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    settle();
    check(log_count == 0 && log_entry == 0, "log not empty after reset");

    // One event, its entry and its count
    phase = "single events";
    fire('{2}, '{1});
    settle();
    check(log_count == 1, $sformatf("LOG_COUNT %0d after one event", log_count));
    check(log_entry == queue[0], $sformatf("LOG_ENTRY %h, expected %h", log_entry, queue[0]));
    check_counts();

    // The oldest entry stays while new ones arrive, and entries leave in order.
    phase = "order and head";
    for (int n = 0; n < 20; n++) begin
      fire('{n % 4}, '{n % 3});
      check(log_entry == queue[0], "LOG_ENTRY changed without a pop");
    end
    settle();
    pop_and_check(21);
    check(log_count == 0 && log_entry == 0, "log not empty after every entry was popped");

    // Events in one cycle: one entry, the first of each lane counted by class, the rest not logged
    phase = "events in one cycle";
    fire('{1, 3}, '{0, 2});
    fire('{0, 0, 2}, '{2, 1, 0});
    fire('{0, 1, 2, 3}, '{0, 0, 0, 0});
    settle();
    check_counts();
    pop_and_check(3);

    // A full log counts what it cannot take, and keeps its oldest entry.
    phase = "full log";
    for (int n = 0; n < 530; n++) fire('{n % 4}, '{0});
    settle();
    check(log_count == 512, $sformatf("LOG_COUNT %0d with the log full", log_count));
    check(log_entry == queue[0], "oldest entry lost when the log filled");
    check_counts();
    pop_and_check(12);

    // SCRUB OF THE LOG RAM
    // A single error in a waiting entry is corrected and logged as class 8. A double error
    // is logged and left, and the fetch of that entry later reports it again.
    phase = "scrub of the log";
    begin
      int          word;
      logic [35:0] good;
      int          took;
      word = (dut.read_ptr_q[8:0] + 9'd100) % 512;
      good = dut.mem[word];
      dut.mem[word] = good ^ 36'h0_0010_0000;
      tick(word);
      took = 1;
      while (took < 40 && dut.mem[word] != good) begin
        @(negedge clk);
        took++;
      end
      check(dut.mem[word] == good, "single error in the log RAM not corrected");
      $display("log word corrected %0d cycles after the tick", took);
      single_expected[ECC_LOG]++;
      queue.push_back(entry_of('{dbe: 1'b0, scrub: 1'b1, ram_class: ECC_LOG, unit: 4'd0, addr: 12'(word)}, 0));
      settle();
      check_counts();

      word = (dut.read_ptr_q[8:0] + 9'd3) % 512;
      good = dut.mem[word] ^ 36'h0_0000_0101;
      dut.mem[word] = good;
      tick(word);
      settle();
      settle();
      settle();
      settle();
      check(dut.mem[word] == good, "scrub rewrote a log word with a double error");
      double_expected[ECC_LOG]++;
      queue.push_back(entry_of('{dbe: 1'b1, scrub: 1'b1, ram_class: ECC_LOG, unit: 4'd0, addr: 12'(word)}, 0));
      check_counts();
      pop_and_check(3);
      // The fetch of the broken entry finds the double error, and its event is logged.
      double_expected[ECC_LOG]++;
      queue.push_back(entry_of('{dbe: 1'b1, scrub: 1'b0, ram_class: ECC_LOG, unit: 4'd0, addr: 12'(word)}, 0));
      settle();
      check_counts();
      queue[0] = log_entry;   // the broken entry itself reads as whatever survived
      pop_and_check(queue.size());
    end
    check(log_count == 0, "log not empty at the end");
    check(misses == 0, $sformatf("%0d scrub ticks missed", misses));

    $display("test_ecc_log: %0d not logged", not_logged_count);
    $display("test_ecc_log: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_ecc_log FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "test_ecc_log: time-out");
  end

endmodule
