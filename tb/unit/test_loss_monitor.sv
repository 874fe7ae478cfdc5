// Testbench of kc_loss_monitor with the PLL models: stopped, glitching, slow and returning clock.
`timescale 1ns / 1ps

module test_loss_monitor;

  localparam real XING_PERIOD = 25.0;
  localparam real DETECT_LIMIT = 1000.0;        // ns from the last crossing clock edge at limit 16

  // CLOCKS
  logic osc_clk = 1'b0;
  always #20 osc_clk = !osc_clk;

  logic xing_clk = 1'b0;
  real  period = XING_PERIOD;
  bit   running = 1'b1;
  bit   glitching = 1'b0;
  real  last_edge = 0.0;

  always begin
    if (!running) begin
      xing_clk = 1'b0;
      @(posedge running);
    end
    #(period / 2.0);
    xing_clk = 1'b1;
    last_edge = $realtime;
    #(period / 2.0);
    xing_clk = 1'b0;
    if (glitching && ($urandom % 3) == 0) begin
      #(1.0 + ($urandom % 8));
      xing_clk = 1'b1;
      #2.0;
      xing_clk = 1'b0;
    end
  end

  // PLLS
  // Both take the crossing clock, as in the clock tree, and drop LOCK 1.5 periods after it stops.
  logic left_lock, right_lock, left_feedback, right_feedback;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(6), .CLKOP_DIV(2), .FEEDBK_PATH("CLKOP")) left_pll (
    .CLKI(xing_clk), .CLKFB(left_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(left_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(left_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(6), .CLKOP_DIV(2), .FEEDBK_PATH("CLKOP")) right_pll (
    .CLKI(xing_clk), .CLKFB(right_feedback), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(right_feedback), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(right_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // The lock override stands for a PLL that keeps LOCK high on a clock it should not follow.
  bit   lock_forced = 1'b0;
  logic left_lock_in, right_lock_in;

  assign left_lock_in  = lock_forced || left_lock;
  assign right_lock_in = lock_forced || right_lock;

  // MONITOR
  logic       osc_rst = 1'b1;
  logic [7:0] loss_limit = 8'd16;
  logic       clock_lost, loss_event, crossing_clock, left_locked, right_locked;

  kc_loss_monitor dut (
    .xing_clk, .osc_clk, .osc_rst, .left_lock(left_lock_in), .right_lock(right_lock_in),
    .loss_limit, .clock_lost, .loss_event, .crossing_clock, .left_locked, .right_locked
  );

  // CHECKS
  int checks = 0;
  int errors = 0;
  int events = 0;

  always @(posedge osc_clk) if (!osc_rst && loss_event) events++;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 10) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Waits for clock_lost to reach a level, up to a time-out, and gives the time taken.
  task automatic wait_lost(input bit level, input real timeout, output real taken);
    real start;
    start = $realtime;
    while (clock_lost !== level && $realtime - start < timeout) @(posedge osc_clk);
    #1;
    taken = $realtime - start;
  endtask

  // Runs the clock for a while and checks that no loss is declared.
  task automatic quiet(input real length, input string what);
    int events_before;
    real start;
    events_before = events;
    start = $realtime;
    while ($realtime - start < length) begin
      @(posedge osc_clk);
      #1;
      if (clock_lost) break;
    end
    check(!clock_lost && events == events_before, what);
  endtask

  // The flop is written directly and keeps the flipped value until its next clock edge.
  task automatic upset(input int copy, input int stage, input int index);
    case ({copy[1:0], stage[0]})
      3'b000: dut.g_sync[0].sync.meta[index] = !dut.g_sync[0].sync.meta[index];
      3'b001: dut.g_sync[0].sync.stable[index] = !dut.g_sync[0].sync.stable[index];
      3'b010: dut.g_sync[1].sync.meta[index] = !dut.g_sync[1].sync.meta[index];
      3'b011: dut.g_sync[1].sync.stable[index] = !dut.g_sync[1].sync.stable[index];
      3'b100: dut.g_sync[2].sync.meta[index] = !dut.g_sync[2].sync.meta[index];
      default: dut.g_sync[2].sync.stable[index] = !dut.g_sync[2].sync.stable[index];
    endcase
  endtask

  real detect_min [2] = '{1.0e9, 1.0e9};        // PLL models, divider alone
  real detect_max [2] = '{0.0, 0.0};
  real return_max = 0.0;

  initial begin
    real taken, stop_time;
    int  events_before;

    repeat (4) @(posedge osc_clk);
    osc_rst = 1'b0;

    // power-up: lost until both PLLs lock and the divider runs, and no event for it
    check(clock_lost === 1'b1, "lost at power-up");
    wait_lost(1'b0, 10000.0, taken);
    check(clock_lost === 1'b0, "clock found after power-up");
    check(events == 0, "no loss event at power-up");
    check(crossing_clock && left_locked && right_locked, "status after power-up");
    $display("test_loss_monitor: clock found %0.0f ns after the osc reset", taken);

    // steady clock with jitter from the edge placement, shortest limit
    loss_limit = 8'd8;
    quiet(40000.0, "no loss on a running clock at limit 8");
    loss_limit = 8'd16;

    // STOPPED
    // Stops at many phases against the oscillator, each declared once and within the limit.
    // Every other stop holds LOCK high, so the divider watch alone must find it.
    for (int stop = 0; stop < 24; stop++) begin
      events_before = events;
      lock_forced = stop[0];
      #(($urandom % 4000) / 100.0);
      @(posedge xing_clk);
      #(($urandom % 4) * XING_PERIOD);
      running = 1'b0;
      stop_time = last_edge;
      wait_lost(1'b1, 5000.0, taken);
      taken = $realtime - 1 - stop_time;
      check(clock_lost === 1'b1, $sformatf("stop %0d declared", stop));
      check(taken <= DETECT_LIMIT, $sformatf("stop %0d declared after %0.0f ns", stop, taken));
      if (taken < detect_min[stop % 2]) detect_min[stop % 2] = taken;
      if (taken > detect_max[stop % 2]) detect_max[stop % 2] = taken;
      repeat (3) @(posedge osc_clk);
      check(events == events_before + 1, $sformatf("stop %0d gives one event", stop));
      if (lock_forced) check(!crossing_clock, "divider reported stopped");

      // returning: lost until both PLLs lock again
      #(($urandom % 3000) * 1.0);
      check(clock_lost === 1'b1, "held while stopped");
      running = 1'b1;
      stop_time = $realtime;
      wait_lost(1'b0, 10000.0, taken);
      check(clock_lost === 1'b0, $sformatf("stop %0d returns", stop));
      check(left_locked && right_locked && crossing_clock, "locked and running on return");
      if (taken > return_max) return_max = taken;
      check(events == events_before + 1, "no event on return");
    end
    lock_forced = 1'b0;
    $display("test_loss_monitor: stop to clock_lost %0.0f to %0.0f ns with the PLL models, %0.0f to %0.0f ns by the divider alone (limit 16, 12 stops each)",
             detect_min[0], detect_max[0], detect_min[1], detect_max[1]);
    $display("test_loss_monitor: return to clock found at most %0.0f ns", return_max);

    // Returning events_before the loss is declared: a gap shorter than the limit with the locks held
    // high is not a loss, one longer is.
    lock_forced = 1'b1;
    events_before = events;
    @(posedge xing_clk);
    running = 1'b0;
    #300;
    running = 1'b1;
    quiet(5000.0, "a 300 ns gap under forced lock is not a loss");
    @(posedge xing_clk);
    running = 1'b0;
    #900;
    running = 1'b1;
    #2000;
    check(events == events_before + 1, "a 900 ns gap under forced lock is a loss");
    check(clock_lost === 1'b0, "forced lock returns after the gap");
    lock_forced = 1'b0;
    wait_lost(1'b0, 10000.0, taken);

    // GLITCHING
    // Extra short pulses break the reference period, and the PLLs drop lock.
    events_before = events;
    glitching = 1'b1;
    wait_lost(1'b1, 5000.0, taken);
    check(clock_lost === 1'b1, "glitching clock declared lost");
    check(events == events_before + 1, "glitching gives one event");
    #20000;
    check(clock_lost === 1'b1, "held lost while glitching");
    glitching = 1'b0;
    wait_lost(1'b0, 10000.0, taken);
    check(clock_lost === 1'b0, "clean clock returns after glitches");
    $display("test_loss_monitor: glitching declared, clean clock found %0.0f ns later", taken);

    // SLOW
    // At 5 MHz the PLL models drop lock, and the divider edges come every 800 ns, beyond the
    // 640 ns limit.
    events_before = events;
    period = 200.0;
    wait_lost(1'b1, 5000.0, taken);
    check(clock_lost === 1'b1, "slow clock declared lost");
    #40000;
    check(clock_lost === 1'b1, "slow clock held lost");
    check(!crossing_clock, "divider reported stopped at 5 MHz");
    check(events == events_before + 1, "slow clock gives one event");
    period = XING_PERIOD;
    wait_lost(1'b0, 10000.0, taken);
    check(clock_lost === 1'b0, "clock found after the slow period");

    // Under forced lock a clock at 8 MHz is found by the divider alone, one at 6 MHz is not.
    lock_forced = 1'b1;
    events_before = events;
    period = 125.0;
    quiet(20000.0, "8 MHz under forced lock is not a loss");
    period = 170.0;
    wait_lost(1'b1, 5000.0, taken);
    check(clock_lost === 1'b1, "6 MHz under forced lock is a loss");
    period = XING_PERIOD;
    lock_forced = 1'b0;
    wait_lost(1'b0, 10000.0, taken);

    // LONGEST LIMIT
    loss_limit = 8'd255;
    events_before = events;
    @(posedge xing_clk);
    running = 1'b0;
    stop_time = last_edge;
    wait_lost(1'b1, 20000.0, taken);
    taken = $realtime - 1 - stop_time;
    check(clock_lost === 1'b1 && events == events_before + 1, "stop declared at limit 255");
    $display("test_loss_monitor: stop to clock_lost %0.0f ns at limit 255, LOCK of the PLL models drops first",
             taken);
    running = 1'b1;
    wait_lost(1'b0, 10000.0, taken);
    loss_limit = 8'd16;

    // UPSETS
    // One synchronizer copy flipped in any of its flops reads as nothing.
    events_before = events;
    for (int copy = 0; copy < 3; copy++)
      for (int index = 0; index < 3; index++)
        for (int stage = 0; stage < 2; stage++) begin
          @(negedge osc_clk);
          upset(copy, stage, index);
          repeat (4) begin
            @(posedge osc_clk);
            #1;
            check(!clock_lost, $sformatf("upset of synchronizer copy %0d bit %0d stage %0d", copy, index, stage));
          end
        end
    check(events == events_before, "no event from a synchronizer upset");

    $display("test_loss_monitor: %0d checks, %0d errors, %0d loss events", checks, errors, events);
    if (errors == 0) $display("RESULT: PASS");
    else $display("RESULT: FAIL");
    $finish;
  end

endmodule
