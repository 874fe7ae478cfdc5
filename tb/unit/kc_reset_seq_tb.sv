// Unit testbench of kc_reset_seq: power-up, each domain alone, clock loss, flush order.
`timescale 1ns / 1ps
module kc_reset_seq_tb;

  logic osc_clk = 1'b0;
  always #20 osc_clk = !osc_clk;

  logic       left_ready = 1'b0;
  logic       right_ready = 1'b0;
  logic       clock_lost = 1'b0;
  logic [2:0] core_request = '0, lrx_request = '0, ltx_request = '0, host_request = '0;
  logic       rx_wr_flush_ack, rx_rd_flush_ack, tx_wr_flush_ack, tx_rd_flush_ack;
  logic       osc_rst;
  logic       core_rst_req, lrx_rst_req, ltx_rst_req;
  logic       rx_wr_flush, rx_rd_flush, tx_wr_flush, tx_rd_flush;
  bit         acks_on = 1'b1;

  kc_reset_seq dut (.*);

  // SURVIVOR MODEL
  // A flushed side answers a few cycles later, as it would through its synchronizers.
  logic [3:0] flush_delay [4];
  always @(posedge osc_clk) begin
    flush_delay[0] <= {flush_delay[0][2:0], rx_wr_flush};
    flush_delay[1] <= {flush_delay[1][2:0], rx_rd_flush};
    flush_delay[2] <= {flush_delay[2][2:0], tx_wr_flush};
    flush_delay[3] <= {flush_delay[3][2:0], tx_rd_flush};
  end
  assign rx_wr_flush_ack = acks_on && flush_delay[0][3];
  assign rx_rd_flush_ack = acks_on && flush_delay[1][3];
  assign tx_wr_flush_ack = acks_on && flush_delay[2][3];
  assign tx_rd_flush_ack = acks_on && flush_delay[3][3];

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // ORDER MONITOR
  // Power-up resets are not counted, since the monitor starts after the power-on count.
  // A domain reset rises only while its survivors are flushed and have answered (or the
  // bounded wait ran out), and no flush drops while a reset is still asserted, unless the
  // flushed side is in reset itself.
  logic [2:0] rst_last = '0;
  logic [3:0] flush_last = '0;
  int         order_errors = 0;
  int         resets_seen [3] = '{0, 0, 0};

  always @(posedge osc_clk) begin
    logic [2:0] rst_now;
    logic [3:0] flush_now, ack_now, side_rst;
    rst_now   = {ltx_rst_req, lrx_rst_req, core_rst_req};
    flush_now = {tx_rd_flush, tx_wr_flush, rx_rd_flush, rx_wr_flush};
    ack_now   = {tx_rd_flush_ack, tx_wr_flush_ack, rx_rd_flush_ack, rx_wr_flush_ack};
    side_rst  = {rst_now[2], rst_now[0], rst_now[0], rst_now[1]};
    if (!osc_rst) begin
      for (int d = 0; d < 3; d++) if (rst_now[d] && !rst_last[d]) resets_seen[d]++;
      if ((rst_now & ~rst_last) != 0 && (ack_now & flush_now) != flush_now && acks_on) begin
        order_errors++;
        $display("order: reset %b rose with flush %b ack %b", rst_now, flush_now, ack_now);
      end
      if ((flush_last & ~flush_now & ~side_rst) != 0 && rst_now != 0) begin
        order_errors++;
        $display("order: flush dropped during reset %b", rst_now);
      end
    end
    rst_last   <= rst_now;
    flush_last <= flush_now;
  end

  task automatic pulse(ref logic [2:0] request, input logic [2:0] copies, input int skew);
    @(negedge osc_clk);
    request = (copies & 3'b001) | ((skew == 0) ? (copies & 3'b110) : 3'b000);
    @(negedge osc_clk);
    request = (skew != 0) ? (copies & 3'b110) : 3'b000;
    @(negedge osc_clk);
    request = '0;
  endtask

  task automatic settle();
    repeat (150) @(posedge osc_clk);
  endtask

  initial begin
    // POWER-UP
    repeat (5) @(posedge osc_clk);
    check({ltx_rst_req, lrx_rst_req, core_rst_req} == 3'b111, "every domain in reset at power-up");
    repeat (100) @(posedge osc_clk);
    check({ltx_rst_req, lrx_rst_req, core_rst_req} == 3'b111, "reset held while the clocks are not ready");
    left_ready = 1'b1;
    right_ready = 1'b1;
    settle();
    check({ltx_rst_req, lrx_rst_req, core_rst_req} == 3'b000, "reset released once the clocks are ready");
    check({tx_rd_flush, tx_wr_flush, rx_rd_flush, rx_wr_flush} == 4'b0000, "no flush after power-up");

    // CORE ALONE
    fork
      pulse(core_request, 3'b111, 1);
      begin
        wait (rx_wr_flush && tx_rd_flush);
        check(!core_rst_req, "core survivors flushed before the core reset");
        check(!rx_rd_flush && !tx_wr_flush, "core side not flushed for its own reset");
      end
    join
    settle();
    check(resets_seen[0] == 1 && resets_seen[1] == 0 && resets_seen[2] == 0,
          $sformatf("core reset alone (%0d %0d %0d)", resets_seen[0], resets_seen[1], resets_seen[2]));
    check({tx_rd_flush, tx_wr_flush, rx_rd_flush, rx_wr_flush} == 4'b0000, "flush dropped after the core reset");

    // LINK-RX ALONE
    pulse(lrx_request, 3'b111, 0);
    settle();
    check(resets_seen[0] == 1 && resets_seen[1] == 1 && resets_seen[2] == 0, "link-rx reset alone");

    // LINK-TX ALONE
    pulse(ltx_request, 3'b111, 0);
    settle();
    check(resets_seen[0] == 1 && resets_seen[1] == 1 && resets_seen[2] == 1, "link-tx reset alone");

    // ONE COPY UPSET
    pulse(core_request, 3'b001, 0);
    pulse(lrx_request, 3'b100, 0);
    settle();
    check(resets_seen[0] == 1 && resets_seen[1] == 1, "a single copy never resets a domain");

    // TWO COPIES, A CYCLE APART
    pulse(ltx_request, 3'b011, 1);
    settle();
    check(resets_seen[2] == 2, "two copies a cycle apart reset the domain");

    // CROSSING CLOCK LOSS ON THE LEFT
    @(negedge osc_clk) left_ready = 1'b0;
    repeat (60) @(posedge osc_clk);
    check(core_rst_req && lrx_rst_req && !ltx_rst_req, "left clock loss resets core and link-rx");
    check(tx_rd_flush && !rx_wr_flush && !rx_rd_flush, "link-tx side flushed, receive FIFOs reset on both sides");
    repeat (200) @(posedge osc_clk);
    check(core_rst_req && lrx_rst_req, "reset held until the clock returns");
    @(negedge osc_clk) left_ready = 1'b1;
    settle();
    check({ltx_rst_req, lrx_rst_req, core_rst_req} == 3'b000, "released after the clock returns");

    // CROSSING CLOCK LOST WITH THE PLLS STILL READY
    @(negedge osc_clk) clock_lost = 1'b1;
    repeat (4) @(posedge osc_clk);
    check({ltx_rst_req, lrx_rst_req, core_rst_req} == 3'b111, "clock loss resets every domain at once");
    repeat (200) @(posedge osc_clk);
    check({ltx_rst_req, lrx_rst_req, core_rst_req} == 3'b111, "held while the monitor shows the loss");
    @(negedge osc_clk) clock_lost = 1'b0;
    settle();
    check({ltx_rst_req, lrx_rst_req, core_rst_req} == 3'b000, "released after the monitor clears");
    check(resets_seen[0] == 3 && resets_seen[1] == 3 && resets_seen[2] == 3, "one reset of each domain for the loss");

    // CLOCK LOSS DURING A CORE RESET
    acks_on = 1'b0;
    pulse(core_request, 3'b111, 0);
    repeat (70) @(posedge osc_clk);
    check(core_rst_req && !lrx_rst_req && !ltx_rst_req, "core reset alone before the loss");
    @(negedge osc_clk) clock_lost = 1'b1;
    repeat (3) @(posedge osc_clk);
    check({ltx_rst_req, lrx_rst_req, core_rst_req} == 3'b111, "a loss joins the running sequence");
    check({tx_rd_flush, tx_wr_flush, rx_rd_flush, rx_wr_flush} == 4'b0000, "nothing left to flush");
    repeat (50) @(posedge osc_clk);
    @(negedge osc_clk) clock_lost = 1'b0;
    acks_on = 1'b1;
    settle();
    check({ltx_rst_req, lrx_rst_req, core_rst_req} == 3'b000, "released after the joined loss");
    check(resets_seen[0] == 4 && resets_seen[1] == 4 && resets_seen[2] == 4, "the joined loss resets each domain once");

    // SURVIVOR THAT NEVER ANSWERS
    acks_on = 1'b0;
    pulse(core_request, 3'b111, 0);
    repeat (120) @(posedge osc_clk);
    check(resets_seen[0] == 5, "bounded wait for a survivor without clock");
    acks_on = 1'b1;
    settle();

    check(order_errors == 0, $sformatf("flush and reset order (%0d errors)", order_errors));
    $display("kc_reset_seq_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "kc_reset_seq_tb failed");
    $finish;
  end

  initial begin
    #1000000;
    $display("kc_reset_seq_tb: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "kc_reset_seq_tb timed out");
  end

endmodule
