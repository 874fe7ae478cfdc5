// Testbench of kc_scrub_sched: tick spacing, address order, passes, pass time, enable and misses.
`timescale 1ns / 1ps

module test_scrub_sched;

  import kc_pkg::*;

  localparam int PASS = 4096 * SCRUB_INTERVAL;   // cycles of a pass with every tick

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #6.25 clk = !clk;

  logic        scrub_enable = 1'b1;
  logic        scrub_tick;
  logic [11:0] scrub_addr;
  logic [2:0]  scrub_miss = '0;
  logic [31:0] scrub_passes, scrub_pass_time, scrub_misses;

  kc_scrub_sched #(.MISSES(3)) dut (
    .clk, .rst, .scrub_enable, .scrub_tick, .scrub_addr, .scrub_miss,
    .scrub_passes, .scrub_pass_time, .scrub_misses
  );

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) $display("FAIL at %0t ns: %s", $time, what);
    end
  endtask

  // TICK MONITOR
  // Ticks must be exactly 64 enabled cycles apart, and each brings the next address.
  int          ticks = 0;
  int          enabled_since = 0;
  logic [11:0] expected_addr = '0;
  logic [11:0] held_addr;

  always @(posedge clk) begin
    if (!rst) begin
      if (scrub_tick) begin
        check(ticks == 0 || enabled_since == SCRUB_INTERVAL,
              $sformatf("tick after %0d enabled cycles", enabled_since));
        check(scrub_addr == expected_addr, $sformatf("tick address %0d, expected %0d", scrub_addr, expected_addr));
        expected_addr <= expected_addr + 1'b1;
        held_addr     <= scrub_addr;
        ticks++;
        enabled_since = 0;
      end else if (ticks > 0) begin
        check(scrub_addr == held_addr, "scrub address changed between ticks");
      end
      if (scrub_enable) enabled_since++;
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Two passes with every tick. A pass is counted at the second tick for word 0.
    repeat (2 * PASS + 100) @(negedge clk);
    check(ticks == 2 * 4096 + 1, $sformatf("%0d ticks in two passes", ticks));
    check(scrub_passes == 2, $sformatf("%0d passes counted, expected 2", scrub_passes));
    check(scrub_pass_time == PASS, $sformatf("pass time %0d, expected %0d", scrub_pass_time, PASS));

    // Scrubbing off for 1,000 cycles in the middle of a pass stretches that pass.
    repeat (PASS / 2) @(negedge clk);
    scrub_enable = 1'b0;
    repeat (1000) @(negedge clk);
    scrub_enable = 1'b1;
    repeat (PASS / 2 + 100) @(negedge clk);
    check(scrub_passes == 3, $sformatf("%0d passes counted, expected 3", scrub_passes));
    check(scrub_pass_time == PASS + 1000, $sformatf("pass time %0d, expected %0d", scrub_pass_time, PASS + 1000));

    // Misses from several owners in one cycle are all counted.
    scrub_miss = 3'b111;
    @(negedge clk);
    scrub_miss = 3'b010;
    @(negedge clk);
    scrub_miss = 3'b000;
    repeat (3) @(negedge clk);
    check(scrub_misses == 4, $sformatf("%0d misses counted, expected 4", scrub_misses));

    $display("test_scrub_sched: %0d passes, last pass %0d cycles, %0d misses", scrub_passes, scrub_pass_time,
             scrub_misses);

    // A reset restarts the address at word 0.
    rst = 1'b1;
    ticks = 0;
    expected_addr = '0;
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (SCRUB_INTERVAL * 4 + 10) @(negedge clk);
    check(ticks == 4, $sformatf("%0d ticks after the reset", ticks));

    $display("test_scrub_sched: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_scrub_sched FAILED");
    $display("RESULT: PASS");
    $finish;
  end

endmodule
