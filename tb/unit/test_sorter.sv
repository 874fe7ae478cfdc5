// Testbench of kc_sorter: directed insert, late, overrun, store full, wrap and reset cases against the readout stream.
`timescale 1ns / 1ps

module test_sorter;

  import kc_pkg::*;

  localparam int D = READOUT_DELAY;
  localparam int STORE = 4096;   // the specification's store entries

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = !clk;

  // CROSSING TIMING
  // With the count held the strobe keeps running, so packets are still taken but no
  // crossing falls due for readout.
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
  logic [15:0]         late_count;
  logic [15:0]         full_count;
  logic [15:0]         overrun_count;
  logic [15:0]         leak_count;

  kc_sorter dut (
    .clk, .rst, .xing_stb, .now_lin,
    .ins_valid, .ins_ready, .ins_lin, .ins_asic, .ins_addr, .ins_hitmap,
    .mark_on('0), .mark_first('0), .mark_open('0), .mark_end('0),
    .out_valid, .out_ready, .out_last, .out_lin, .out_marks, .out_run, .out_rec,
    .scrub_tick, .scrub_addr, .scrub_miss, .ecc_valid, .ecc_event,
    .sweeping, .occupancy, .lag, .late_count, .full_count, .overrun_count, .leak_count
  );

  // SCRUB SCHEDULE
  // Every case runs with the scrub ticks of the image, which must never be missed and must
  // find no error in RAMs that no fault was planted in.
  logic               scrub_tick;
  logic [11:0]        scrub_addr;
  logic               scrub_miss;
  logic [4:0]         ecc_valid;
  ecc_event_t         ecc_event [5];
  logic [31:0]        scrub_passes, scrub_pass_time, scrub_misses;
  int                 ecc_events = 0;

  kc_scrub_sched schedule (
    .clk, .rst(1'b0), .scrub_enable(1'b1), .scrub_tick, .scrub_addr, .scrub_miss,
    .scrub_passes, .scrub_pass_time, .scrub_misses
  );

  always @(posedge clk) if (!rst) ecc_events += $countones(ecc_valid);

  int checks = 0;
  int errors = 0;
  string phase = "reset";

  task automatic fail(input string what);
    errors++;
    if (errors <= 25) $display("FAIL at %0t ns (%s): %s", $time, phase, what);
  endtask

  // SCOREBOARD
  // Records expected per crossing, as a multiset keyed by the record.
  int expected [4096][logic [REC_W-1:0]];
  bit expect_bad [4096];
  int late_expected = 0;
  int overrun_expected = 0;
  int full_expected = 0;
  int full_dropped = 0;
  int store_free = -1;   // free entries while none can return, -1 when not tracked
  int accepted = 0;
  int records_out = 0;

  // Packets are classified against the readout pointer in the cycle they are taken. A packet
  // for the pointer's own crossing is accepted while the readout holds after the sweep.
  always @(posedge clk) begin
    if (ins_valid && ins_ready && !rst) begin
      logic [LIN_W-1:0] ahead;
      logic [REC_W-1:0] rec;
      ahead = ins_lin - dut.read_pointer;
      rec = {ins_asic, ins_addr, ins_hitmap, 1'b0};
      if ((ahead == 0 && !dut.pointer_held) || ahead >= 2048) begin
        late_expected++;
      end else if (ahead >= 1024) begin
        overrun_expected++;
        expect_bad[ins_lin] = 1;
      end else if (store_free == 0) begin
        full_expected++;
        expect_bad[ins_lin] = 1;
      end else begin
        if (store_free > 0) store_free--;
        expected[ins_lin][rec]++;
        accepted++;
      end
    end
  end

  // Crossings must leave in order without gaps, each closed by one end item.
  logic [LIN_W-1:0] next_out;
  bit               started = 0;
  int               crossings_out = 0;

  task automatic close_crossing(input logic [LIN_W-1:0] lin, input logic [3:0] marks);
    int missing;
    missing = 0;
    foreach (expected[lin][rec]) missing += expected[lin][rec];
    checks++;
    if (missing != 0) fail($sformatf("crossing %0d closed with %0d records missing", lin, missing));
    checks++;
    if (expect_bad[lin] && !marks[3]) fail($sformatf("crossing %0d lost packets but is not marked bad", lin));
    expected[lin].delete();
    expect_bad[lin] = 0;
    crossings_out++;
  endtask

  always @(posedge clk) begin
    if (out_valid && out_ready && !rst) begin
      if (!started) begin
        next_out = out_lin;
        started = 1;
      end
      checks++;
      if (out_lin != next_out) begin
        fail($sformatf("%s of crossing %0d, expected crossing %0d", out_last ? "end" : "record",
                       out_lin, next_out));
        next_out = out_lin;
      end
      if (!out_last) begin
        checks++;
        if (out_run != 0) fail($sformatf("record with run %0d", out_run));
        checks++;
        if (!expected[out_lin].exists(out_rec)) begin
          fail($sformatf("record %h of crossing %0d was never accepted, or came twice", out_rec, out_lin));
        end else begin
          expected[out_lin][out_rec]--;
          if (expected[out_lin][out_rec] == 0) expected[out_lin].delete(out_rec);
        end
        records_out++;
      end else begin
        checks++;
        if (int'(out_lin[3:0]) + int'(out_run) > 15)
          fail($sformatf("run of %0d from crossing %0d leaves its group", out_run, out_lin));
        close_crossing(out_lin, out_marks);
        for (int n = 1; n <= int'(out_run); n++) close_crossing(out_lin + LIN_W'(n), out_marks);
        next_out = out_lin + LIN_W'(out_run) + 1'b1;
      end
    end
  end

  // DRIVERS
  // Inputs change at the falling edge, where ins_ready already shows the next rising edge.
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

  // Back to back: the next packet is offered in the cycle after each transfer.
  task automatic burst(input logic [LIN_W-1:0] lin, input int count);
    for (int n = 0; n < count; n++) send(lin, 2'(n % 3));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Random traffic at the full lane rate, latency up to 480 crossings.
  task automatic traffic(input int cycles, input int ready_percent);
    for (int n = 0; n < cycles; n++) begin
      out_ready = ($urandom % 100) < ready_percent;
      if (($urandom % 100) < 36) begin
        logic [LIN_W-1:0] lin;
        lin = now_lin - LIN_W'($urandom % 481);
        if (($urandom % 20) == 0) lin = now_lin + LIN_W'($urandom % 17);
        send(lin, 2'($urandom % 3));
      end else begin
        @(negedge clk);
      end
    end
    out_ready = 1'b1;
  endtask

  task automatic check_counts;
    checks++;
    if (late_count != late_expected)
      fail($sformatf("late count %0d, expected %0d", late_count, late_expected));
    checks++;
    if (overrun_count != overrun_expected)
      fail($sformatf("overrun count %0d, expected %0d", overrun_count, overrun_expected));
    checks++;
    if (full_count != full_expected)
      fail($sformatf("store full count %0d, expected %0d", full_count, full_expected));
  endtask

  // Store full: the crossing count is held, so no entry returns. Packets past the last free
  // entry are dropped and counted, and their crossings are marked bad, also those that
  // keep no record.
  task automatic store_full;
    logic [LIN_W-1:0] first;
    checks++;
    if (occupancy != 0) fail($sformatf("%0d store entries in use before the store is filled", occupancy));
    hold_now = 1;
    idle(40);
    first = dut.read_pointer + 12'd2;
    store_free = STORE;
    for (int n = 0; n < STORE + 100; n++) send(first + 12'(n % 1000), 2'(n % 3));
    for (int n = 0; n < 20; n++) send(first + 12'd1003 + 12'(n / 2), 2'(n % 3));
    idle(20);
    checks++;
    if (occupancy != STORE) fail($sformatf("%0d store entries in use, expected %0d", occupancy, STORE));
    check_counts();
    $display("store full: %0d packets dropped", full_expected);
    full_dropped = full_expected;
    store_free = -1;
    hold_now = 0;
    idle(16000);
    check_counts();
    checks++;
    if (occupancy != 0) fail($sformatf("%0d store entries still in use after readout", occupancy));
  endtask

  task automatic wait_sweep(output int took);
    took = 0;
    @(negedge clk);
    while (rst || sweeping) begin
      checks++;
      if (ins_ready) fail("ins_ready high during reset or sweep");
      @(negedge clk);
      took++;
    end
  endtask

  initial begin
    logic [LIN_W-1:0] target;
    int sweep_cycles;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    wait_sweep(sweep_cycles);
    $display("power-up sweep took %0d cycles", sweep_cycles);

    // R1: three links back to back into an empty bucket, then into the same, now non-empty, bucket
    phase = "back-to-back packets of one crossing";
    idle(20);
    target = now_lin - 12'd5;
    burst(target, 3);
    idle(7);
    burst(target, 3);
    burst(target + 1'b1, 12);
    burst(target, 6);
    idle(2 * D + 100);
    checks++;
    if (occupancy != 0) fail($sformatf("%0d store entries still in use after readout", occupancy));

    // R9: packets at the readout edge
    phase = "packets at the readout edge";
    for (int n = 0; n < 40; n++) begin
      @(posedge clk);
      send(now_lin - LIN_W'(D) + LIN_W'($urandom % 5) - 2'd2, 2'($urandom % 3));
    end
    idle(2 * D + 100);
    check_counts();
    $display("readout edge: %0d late of 40", late_expected);

    // random traffic with output stalls, across the wrap of the linear count
    phase = "random traffic across the wrap of lin";
    traffic(12000, 95);
    idle(2 * D + 200);
    check_counts();

    // output stalls beyond the lag allowance: overrun crossings are dropped and marked bad
    phase = "output stalls beyond the lag allowance";
    traffic(8000, 60);
    idle(4 * D + 1000);
    check_counts();
    $display("stalled output: %0d overrun packets", overrun_expected);

    // overrun: a packet more than 1,023 crossings ahead of the readout pointer
    phase = "overrun";
    for (int n = 0; n < 4; n++) send(dut.read_pointer + 12'd1100 + 12'(n), 2'(n % 3));
    traffic(2000, 100);
    idle(2 * 1100 + 400);
    check_counts();

    phase = "store full";
    store_full();

    // core reset in mid-traffic, then an insert in the first cycle after the sweep
    phase = "core reset in mid-traffic";
    traffic(1500, 80);
    @(negedge clk);
    rst = 1'b1;
    idle(4);
    @(negedge clk);
    rst = 1'b0;
    for (int n = 0; n < 4096; n++) begin
      expected[n].delete();
      expect_bad[n] = 0;
    end
    started = 0;
    wait_sweep(sweep_cycles);
    $display("core reset sweep took %0d cycles", sweep_cycles);
    phase = "first insert after the sweep";
    ins_valid = 1'b1;
    ins_lin = now_lin + 12'd20;   // the readout starts at E + 16 after the sweep
    ins_asic = 2'd1;
    ins_addr = 13'h0ABC;
    ins_hitmap = 8'h5A;
    sweep_cycles = 0;
    #1;
    while (!ins_ready) begin
      @(negedge clk);
      #1;
      sweep_cycles++;
    end
    @(posedge clk);
    #1 ins_valid = 1'b0;
    checks++;
    if (sweep_cycles > 1)
      fail($sformatf("packet offered in the first cycle after the sweep waited %0d cycles", sweep_cycles));
    late_expected = 0;
    overrun_expected = 0;
    full_expected = 0;
    traffic(3000, 80);
    idle(2 * D + 200);
    checks++;
    if (late_count != late_expected || overrun_count != overrun_expected)
      fail($sformatf("after reset: late %0d (expected %0d), overrun %0d (expected %0d)", late_count,
                     late_expected, overrun_count, overrun_expected));
    checks++;
    if (full_count != 0) fail($sformatf("after reset: store full count %0d", full_count));

    // everything accepted has left
    for (int n = 0; n < 4096; n++) begin
      checks++;
      if (expected[n].size() != 0) fail($sformatf("crossing %0d still holds records", n));
    end

    checks++;
    if (scrub_misses != 0) fail($sformatf("%0d scrub ticks missed", scrub_misses));
    checks++;
    if (ecc_events != 0) fail($sformatf("%0d ECC events without a planted fault", ecc_events));
    $display("test_sorter: %0d scrub passes, %0d ECC events, %0d scrub misses", scrub_passes, ecc_events,
             scrub_misses);
    $display("test_sorter: %0d packets accepted, %0d records out, %0d crossings closed, %0d late, %0d overrun, %0d store full before the reset",
             accepted, records_out, crossings_out, late_count, overrun_count, full_dropped);
    $display("test_sorter: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_sorter FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "test_sorter: time-out");
  end

endmodule
