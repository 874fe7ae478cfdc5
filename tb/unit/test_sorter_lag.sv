// Testbench of kc_sorter: readout lag under uneven full input, with runs of empty crossings.
`timescale 1ns / 1ps

module test_sorter_lag;

  import kc_pkg::*;

  localparam int D = READOUT_DELAY;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = !clk;

  // CROSSING TIMING
  logic             xing_stb = 1'b0;
  logic [LIN_W-1:0] now_lin = 12'd100;

  always @(posedge clk) begin
    xing_stb <= !xing_stb;
    if (xing_stb) now_lin <= now_lin + 1'b1;
  end

  // DEVICE
  logic                ins_valid = 1'b0;
  logic                ins_ready;
  logic [LIN_W-1:0]    ins_lin = '0;
  logic [ASIC_W-1:0]   ins_asic = '0;
  logic [ADDR_W-1:0]   ins_addr = '0;
  logic [HITMAP_W-1:0] ins_hitmap = '0;
  logic                out_valid;
  logic                out_last;
  logic [LIN_W-1:0]    out_lin;
  logic [MARKS_W-1:0]  out_marks;
  logic [3:0]          out_run;
  logic [REC_W-1:0]    out_rec;
  logic                sweeping;
  logic [PTR_W:0]      occupancy;
  logic [LIN_W-1:0]    lag;
  logic [15:0]         late_count;
  logic [15:0]         overrun_count;
  logic [15:0]         full_count;

  kc_sorter #(.RUNS(1'b1)) dut (
    .clk, .rst, .xing_stb, .now_lin,
    .ins_valid, .ins_ready, .ins_lin, .ins_asic, .ins_addr, .ins_hitmap,
    .mark_on('0), .mark_first('0), .mark_open('0), .mark_end('0),
    .out_valid, .out_ready(1'b1), .out_last, .out_lin, .out_marks, .out_run, .out_rec,
    .scrub_tick, .scrub_addr, .scrub_miss, .ecc_valid(), .ecc_event(),
    .sweeping, .occupancy, .lag, .late_count, .full_count, .overrun_count, .leak_count()
  );

  // SCRUB TICKS
  // The lags are measured with the scrub slot taken every 64 cycles, as in the image.
  logic [5:0]  scrub_count = '0;
  logic        scrub_tick = 1'b0;
  logic [11:0] scrub_addr = '0;
  logic        scrub_miss;
  int          scrub_misses = 0;

  always @(posedge clk) begin
    scrub_count <= scrub_count + 1'b1;
    scrub_tick  <= scrub_count == '1;
    if (scrub_count == '1) scrub_addr <= scrub_addr + 1'b1;
    if (scrub_miss) scrub_misses++;
  end

  int checks = 0;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 25) $display("FAIL at %0t ns: %s", $time, what);
  endtask

  // PATTERNS
  // large_small: every 400 crossings one of 280 packets, eight of one packet, the rest empty
  // largest:     one crossing of 346 packets, singles at the link rate, then a quiet gap
  // every3:      hits every third crossing at full input
  // every4:      hits every fourth crossing at full input
  string pattern = "large_small";
  int    period = 400;
  int    periods = 12;

  // Packets of crossing number k of the pattern, counted from its start.
  int hit_sum = 0;

  function automatic int packets_of(input int k, input bit slot);
    int phase;
    phase = k % period;
    case (pattern)
      "large_small": return phase == 0 ? 280 : phase <= 8 ? 1 : 0;
      "largest":     return phase == 0 ? 346 : phase < period - 490 && slot ? 1 : 0;
      "every3", "every4": begin
        int step;
        step = pattern == "every3" ? 3 : 4;
        if (phase % step != 0) return 0;
        // 0.72 packets per crossing spread evenly over the hit crossings
        hit_sum += 72 * step;
        return hit_sum / 100 - (hit_sum - 72 * step) / 100;
      end
      default: return 0;
    endcase
  endfunction

  // LINK DELIVERY
  // The three links of the lane deliver 0.72 packets per crossing, oldest crossing first, in 18
  // of every 25 insert slots. A packet older than the 480-crossing latency limit makes the
  // pattern illegal, which is a fault of the testbench, not of the device.
  logic [LIN_W-1:0] pending [$];
  int               slot_sum = 0;
  bit               running = 0;
  bit               generating = 0;
  int               crossing_index = 0;
  int               latency_max = 0;

  function automatic bit next_slot();
    slot_sum += 18;
    if (slot_sum >= 25) begin
      slot_sum -= 25;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    ins_valid = 1'b0;
    if (running && xing_stb) begin
      bit slot;
      slot = next_slot();
      if (generating) begin
        int count;
        count = packets_of(crossing_index, slot);
        for (int n = 0; n < count; n++) pending.push_back(now_lin);
        crossing_index++;
      end
      if (slot && pending.size() != 0) begin
        int latency;
        latency = int'(LIN_W'(now_lin - pending[0]));
        if (latency > latency_max) latency_max = latency;
        checks++;
        if (latency > 480) fail($sformatf("pattern not legal, packet of crossing %0d delivered %0d crossings late",
                                          pending[0], latency));
        ins_valid  = 1'b1;
        ins_lin    = pending[0];
        ins_asic   = 2'($urandom % 3);
        ins_addr   = 13'($urandom);
        ins_hitmap = 8'($urandom);
      end
    end
  end

  // SCOREBOARD
  int expected [4096][logic [REC_W-1:0]];
  int accepted = 0;
  int records_out = 0;
  int refused = 0;

  always @(posedge clk) begin
    if (ins_valid && !rst) begin
      logic [LIN_W-1:0] ahead;
      checks++;
      if (!ins_ready) begin
        fail($sformatf("packet of crossing %0d offered at the crossing strobe was refused", ins_lin));
        refused++;
      end else begin
        void'(pending.pop_front());
        ahead = ins_lin - dut.read_pointer;
        if (ahead != 0 && ahead < 1024) begin
          expected[ins_lin][{ins_asic, ins_addr, ins_hitmap, 1'b0}]++;
          accepted++;
        end
      end
    end
  end

  // LAG MEASUREMENT
  // The reader lag is the bucket reader's (the allowance of 432), the output lag that of the
  // oldest crossing closed by each end item.
  logic [LIN_W-1:0] next_out;
  bit               started = 0;
  int               crossings_out = 0;
  int               reader_lag_max = 0;
  int               output_lag_max = 0;
  int               lists_max = 0;
  int               period_reader [$];
  int               period_output [$];

  task automatic close_crossing(input logic [LIN_W-1:0] lin, input logic [3:0] marks);
    int missing;
    missing = 0;
    foreach (expected[lin][rec]) missing += expected[lin][rec];
    checks++;
    if (missing != 0) fail($sformatf("crossing %0d closed with %0d records missing", lin, missing));
    checks++;
    if (marks != 0) fail($sformatf("crossing %0d closed with marks %b", lin, marks));
    expected[lin].delete();
    crossings_out++;
  endtask

  always @(posedge clk) begin
    if (running) begin
      int reader_lag;
      reader_lag = lag[LIN_W-1] ? 0 : int'(lag);
      if (reader_lag > reader_lag_max) reader_lag_max = reader_lag;
      if (period_reader.size() != 0 && reader_lag > period_reader[$]) period_reader[$] = reader_lag;
      if (int'(dut.readout.list_count) > lists_max) lists_max = int'(dut.readout.list_count);
    end
    if (out_valid && !rst) begin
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
        if (!expected[out_lin].exists(out_rec)) begin
          fail($sformatf("record %h of crossing %0d was never accepted, or came twice", out_rec, out_lin));
        end else begin
          expected[out_lin][out_rec]--;
          if (expected[out_lin][out_rec] == 0) expected[out_lin].delete(out_rec);
        end
        records_out++;
      end else begin
        logic [LIN_W-1:0] behind;
        int output_lag;
        behind = now_lin - LIN_W'(D) - out_lin;
        output_lag = behind[LIN_W-1] ? 0 : int'(behind);
        if (output_lag > output_lag_max) output_lag_max = output_lag;
        if (running && period_output.size() != 0 && output_lag > period_output[$])
          period_output[$] = output_lag;
        checks++;
        if (int'(out_lin[3:0]) + int'(out_run) > 15)
          fail($sformatf("run of %0d from crossing %0d leaves its group", out_run, out_lin));
        for (int n = 0; n <= int'(out_run); n++) close_crossing(out_lin + LIN_W'(n), out_marks);
        next_out = out_lin + LIN_W'(out_run) + 1'b1;
      end
    end
  end

  initial begin
    int growth;
    void'($value$plusargs("pattern=%s", pattern));
    case (pattern)
      "large_small": begin period = 400;  periods = 12; end
      "largest":     begin period = 3000; periods = 3;  end
      "every3":      begin period = 300;  periods = 12; end
      "every4":      begin period = 400;  periods = 12; end
      default: $fatal(1, "test_sorter_lag: unknown pattern %s", pattern);
    endcase

    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    while (sweeping) @(negedge clk);

    // Let the readout reach the crossings of the pattern before it starts.
    running = 1;
    repeat (2 * D + 20) @(posedge clk);
    // The first crossing of the pattern falls on a delivery slot.
    slot_sum = 7;
    generating = 1;
    for (int p = 0; p < periods; p++) begin
      period_reader.push_back(0);
      period_output.push_back(0);
      repeat (2 * period) @(posedge clk);
    end
    generating = 0;
    while (pending.size() != 0) @(posedge clk);
    repeat (2 * D + 2 * 432 + 200) @(posedge clk);
    running = 0;

    // Lag in every period, and no growth over the second half, when the readout has long
    // reached the pattern
    $display("test_sorter_lag %s: lag per period of %0d crossings (reader / output):", pattern, period);
    for (int p = 0; p < periods; p++)
      $display("  period %2d: %3d / %3d", p, period_reader[p], period_output[p]);
    $display("test_sorter_lag %s: reader lag max %0d, output lag max %0d, lists queued max %0d, latency max %0d",
             pattern, reader_lag_max, output_lag_max, lists_max, latency_max);
    checks++;
    if (lists_max > 17) fail($sformatf("%0d lists queued, the head and 16 slots overflowed", lists_max));
    checks++;
    if (reader_lag_max >= LAG_LIMIT) fail($sformatf("reader lag %0d reached the allowance", reader_lag_max));
    checks++;
    if (output_lag_max >= LAG_LIMIT) fail($sformatf("output lag %0d reached the allowance", output_lag_max));
    growth = period_output[periods - 1] - period_output[periods / 2];
    checks++;
    if (growth > 2)
      fail($sformatf("output lag grew by %0d crossings from period %0d to period %0d", growth, periods / 2, periods - 1));
    checks++;
    if (late_count != 0 || overrun_count != 0 || full_count != 0)
      fail($sformatf("late %0d, overrun %0d, store full %0d", late_count, overrun_count, full_count));
    for (int n = 0; n < 4096; n++) begin
      checks++;
      if (expected[n].size() != 0) fail($sformatf("crossing %0d still holds records", n));
    end
    checks++;
    if (occupancy != 0) fail($sformatf("%0d store entries still in use", occupancy));
    checks++;
    if (scrub_misses != 0) fail($sformatf("%0d scrub ticks missed", scrub_misses));

    $display("test_sorter_lag %s: %0d packets accepted, %0d records out, %0d crossings closed", pattern,
             accepted, records_out, crossings_out);
    $display("test_sorter_lag: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_sorter_lag FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "test_sorter_lag: time-out");
  end

endmodule
