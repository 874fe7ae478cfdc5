// Testbench of kc_async_fifo: jittered clocks, random traffic, full, empty, overflow, the flush handshake and single upsets.
`timescale 1ps / 1ps

module test_async_fifo;

  localparam int W = 20;
  localparam int DEPTH_LOG2 = 4;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int ROUNDS = 12;

  // CLOCKS
  // Each half period is drawn afresh within the jitter, so the two edges drift freely.
  int wr_half = 6250;   // 80 MHz
  int rd_half = 4167;   // 120 MHz
  int jitter = 400;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;

  always begin
    #(wr_half - jitter / 2 + int'($urandom % (jitter + 1)));
    wr_clk = !wr_clk;
  end

  always begin
    #(rd_half - jitter / 2 + int'($urandom % (jitter + 1)));
    rd_clk = !rd_clk;
  end

  // DEVICE
  logic         wr_rst = 1'b1;
  logic         wr_flush = 1'b0;
  logic         wr_flush_ack;
  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [W-1:0] wr_data = '0;
  logic         rd_rst = 1'b1;
  logic         rd_flush = 1'b0;
  logic         rd_flush_ack;
  logic         rd_valid;
  logic         rd_ready = 1'b0;
  logic [W-1:0] rd_data;
  logic         wr_overflow;

  kc_async_fifo #(.W(W), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

  int checks = 0;
  int errors = 0;

  string phase = "power-up";

  int failures_by_phase [string];

  task automatic fail(input string what);
    errors++;
    failures_by_phase[phase]++;
    if (errors <= 20) $display("FAIL at %0t ps (%s): %s", $time, phase, what);
  endtask

  // SCOREBOARD
  // Words carry a running sequence number. Words accepted before a flush sequence ended may be
  // dropped, and every word accepted after it must come out once, in order.
  logic [W-1:0] queue [$];
  logic [W-1:0] next_word = '0;
  bit           dropping = 0;         // a flush sequence runs, queued words may be lost
  logic [W-1:0] last_read = '1;
  int           accepted = 0;
  int           delivered = 0;
  int           dropped = 0;
  int           overflows = 0;
  int           expected_overflows = 0;
  logic         overflow_due = 1'b0;

  // writer behaviour
  int  wr_rate = 100;                // percent of cycles with wr_valid
  bit  wr_hold = 0;                  // keep wr_valid high regardless of wr_rate
  int  rd_rate = 100;

  always @(posedge wr_clk) begin
    // overflow pulse follows a write attempt that found the FIFO full
    checks++;
    if (wr_overflow !== overflow_due)
      fail($sformatf("wr_overflow %b, expected %b", wr_overflow, overflow_due));
    if (wr_overflow === 1'b1) overflows++;
    overflow_due <= wr_valid && !wr_ready && !wr_rst && !wr_flush && !wr_flush_ack;
    if (wr_valid && !wr_ready && !wr_rst && !wr_flush && !wr_flush_ack) expected_overflows++;

    if (wr_rst || wr_flush) begin
      checks++;
      if (wr_ready !== 1'b0) fail("wr_ready high during reset or flush");
    end

    if (wr_valid && wr_ready) begin
      queue.push_back(wr_data);
      accepted++;
      checks++;
      if (queue.size() > DEPTH && !dropping)
        fail($sformatf("write accepted with %0d words outstanding", queue.size() - 1));
      next_word = next_word + 1'b1;
    end
    #1;
    wr_valid = wr_hold || ($urandom % 100) < wr_rate;
    wr_data  = next_word;
  end

  always @(posedge rd_clk) begin
    if (rd_rst || rd_flush) begin
      checks++;
      if (rd_valid !== 1'b0) fail("rd_valid high during reset or flush");
    end

    if (rd_valid && rd_ready) begin
      checks++;
      // drop what may be dropped, up to the word that came out
      while (dropping && queue.size() != 0 && queue[0] != rd_data) begin
        void'(queue.pop_front());
        dropped++;
      end
      if (queue.size() == 0) begin
        fail($sformatf("read %h with nothing outstanding (stale or duplicate word), last read %h",
                       rd_data, last_read));
      end else if (queue[0] != rd_data) begin
        fail($sformatf("read %h, expected %h (word lost, stale or out of order), last read %h",
                       rd_data, queue[0], last_read));
      end else begin
        void'(queue.pop_front());
        delivered++;
      end
      last_read = rd_data;
    end
    #1;
    rd_ready = ($urandom % 100) < rd_rate;
  end

  // SEQUENCER STEPS
  task automatic wr_cycles(input int n);
    repeat (n) @(posedge wr_clk);
    #2;
  endtask

  task automatic rd_cycles(input int n);
    repeat (n) @(posedge rd_clk);
    #2;
  endtask

  task automatic traffic(input int wr_percent, input int rd_percent, input int n);
    phase = $sformatf("traffic %0d%% write, %0d%% read", wr_percent, rd_percent);
    wr_rate = wr_percent;
    rd_rate = rd_percent;
    wr_cycles(n);
  endtask

  task automatic drain;
    wr_rate = 0;
    rd_rate = 100;
    rd_cycles(60);
    checks++;
    if (queue.size() != 0) fail($sformatf("%0d words left after draining", queue.size()));
    checks++;
    if (rd_valid !== 1'b0) fail("rd_valid high with the FIFO drained");
  endtask

  // The acknowledge reaches the sequencer through a synchronizer on the 25 MHz clock, and the
  // reset goes out through the reset synchronizer of the domain, so 3 to 6 oscillator cycles pass.
  task automatic sequencer_delay;
    #(120000 + int'($urandom % 120000));
  endtask

  // Both pointers are clear now, so whatever is still queued was dropped.
  task automatic end_of_sequence(input string next_phase);
    dropped += queue.size();
    queue.delete();
    dropping = 0;
    phase = next_phase;
  endtask

  // Reset of the write domain alone: flush the read side, reset, release, drop the flush.
  task automatic reset_write_side(input int hold);
    @(posedge rd_clk);
    #1 rd_flush = 1'b1;
    dropping = 1;
    phase = "read side flushed, write side running";
    do @(posedge rd_clk); while (rd_flush_ack !== 1'b1);
    sequencer_delay();
    @(posedge wr_clk);
    #1 wr_rst = 1'b1;
    phase = "write side in reset";
    wr_cycles(hold);
    @(posedge wr_clk);
    #1 wr_rst = 1'b0;
    end_of_sequence("write side released, read side flushed");
    // the writer tries in the first cycle after the release
    wr_hold = 1;
    wr_valid = 1'b1;
    wr_cycles(3);
    wr_hold = 0;
    rd_cycles(8 + $urandom % 20);
    @(posedge rd_clk);
    #1 rd_flush = 1'b0;
    rd_ready = 1'b1;
    phase = "after the write-side reset";
  endtask

  // Reset of the read domain alone: flush the write side, reset, release, drop the flush.
  task automatic reset_read_side(input int hold);
    @(posedge wr_clk);
    #1 wr_flush = 1'b1;
    dropping = 1;
    phase = "write side flushed, read side running";
    do @(posedge wr_clk); while (wr_flush_ack !== 1'b1);
    sequencer_delay();
    @(posedge rd_clk);
    #1 rd_rst = 1'b1;
    phase = "read side in reset";
    rd_cycles(hold);
    @(posedge rd_clk);
    #1 rd_rst = 1'b0;
    rd_ready = 1'b1;
    phase = "read side released, write side flushed";
    rd_cycles(8 + $urandom % 20);
    @(posedge wr_clk);
    #1 wr_flush = 1'b0;
    end_of_sequence("after the read-side reset");
    wr_hold = 1;
    wr_valid = 1'b1;
    wr_cycles(3);
    wr_hold = 0;
  endtask

  // UPSET INJECTION
  // One flip-flop of one copy is flipped a little after an edge of its own clock and held
  // until just after the next edge, where the copy has loaded its next value. Verilator
  // releases a forced variable to its driven value, so a shorter force would be missed.
  localparam int TARGETS = 12;
  int upsets = 0;
  bit on_write;

  `define KC_UPSET(path, width) \
    begin \
      logic [width-1:0] value; \
      value = path ^ (width)'(1 << bit_index); \
      force path = value; \
      if (on_write) @(posedge wr_clk); \
      else          @(posedge rd_clk); \
      #1; \
      release path; \
    end

  task automatic upset(input int target, input int copy, input int bit_index);
    on_write = target inside {0, 2, 4, 6, 8, 10};
    if (on_write) begin @(posedge wr_clk); #(100 + $urandom % 4000); end
    else          begin @(posedge rd_clk); #(100 + $urandom % 3000); end
    case ({target[3:0], copy[1:0]})
      {4'd0, 2'd0}:  `KC_UPSET(dut.wr_pointer.copy_a.state, 5)
      {4'd0, 2'd1}:  `KC_UPSET(dut.wr_pointer.copy_b.state, 5)
      {4'd0, 2'd2}:  `KC_UPSET(dut.wr_pointer.copy_c.state, 5)
      {4'd1, 2'd0}:  `KC_UPSET(dut.rd_pointer.copy_a.state, 5)
      {4'd1, 2'd1}:  `KC_UPSET(dut.rd_pointer.copy_b.state, 5)
      {4'd1, 2'd2}:  `KC_UPSET(dut.rd_pointer.copy_c.state, 5)
      {4'd2, 2'd0}:  `KC_UPSET(dut.wr_phase_reg.copy_a.state, 2)
      {4'd2, 2'd1}:  `KC_UPSET(dut.wr_phase_reg.copy_b.state, 2)
      {4'd2, 2'd2}:  `KC_UPSET(dut.wr_phase_reg.copy_c.state, 2)
      {4'd3, 2'd0}:  `KC_UPSET(dut.rd_phase_reg.copy_a.state, 2)
      {4'd3, 2'd1}:  `KC_UPSET(dut.rd_phase_reg.copy_b.state, 2)
      {4'd3, 2'd2}:  `KC_UPSET(dut.rd_phase_reg.copy_c.state, 2)
      {4'd4, 2'd0}:  `KC_UPSET(dut.wr_room_reg.copy_a.state, 1)
      {4'd4, 2'd1}:  `KC_UPSET(dut.wr_room_reg.copy_b.state, 1)
      {4'd4, 2'd2}:  `KC_UPSET(dut.wr_room_reg.copy_c.state, 1)
      {4'd5, 2'd0}:  `KC_UPSET(dut.rd_fill_reg.copy_a.state, 1)
      {4'd5, 2'd1}:  `KC_UPSET(dut.rd_fill_reg.copy_b.state, 1)
      {4'd5, 2'd2}:  `KC_UPSET(dut.rd_fill_reg.copy_c.state, 1)
      {4'd6, 2'd0}:  `KC_UPSET(dut.g_wr_gray[0].wr_gray_copy.gray, 5)
      {4'd6, 2'd1}:  `KC_UPSET(dut.g_wr_gray[1].wr_gray_copy.gray, 5)
      {4'd6, 2'd2}:  `KC_UPSET(dut.g_wr_gray[2].wr_gray_copy.gray, 5)
      {4'd7, 2'd0}:  `KC_UPSET(dut.g_rd_gray[0].rd_gray_copy.gray, 5)
      {4'd7, 2'd1}:  `KC_UPSET(dut.g_rd_gray[1].rd_gray_copy.gray, 5)
      {4'd7, 2'd2}:  `KC_UPSET(dut.g_rd_gray[2].rd_gray_copy.gray, 5)
      {4'd8, 2'd0}:  `KC_UPSET(dut.g_wr_gray[0].wr_status_copy.gray, 2)
      {4'd8, 2'd1}:  `KC_UPSET(dut.g_wr_gray[1].wr_status_copy.gray, 2)
      {4'd8, 2'd2}:  `KC_UPSET(dut.g_wr_gray[2].wr_status_copy.gray, 2)
      {4'd9, 2'd0}:  `KC_UPSET(dut.g_rd_gray[0].rd_status_copy.gray, 2)
      {4'd9, 2'd1}:  `KC_UPSET(dut.g_rd_gray[1].rd_status_copy.gray, 2)
      {4'd9, 2'd2}:  `KC_UPSET(dut.g_rd_gray[2].rd_status_copy.gray, 2)
      {4'd10, 2'd0}: `KC_UPSET(dut.g_rd_sync[0].rd_pointer_sync.stable, 5)
      {4'd10, 2'd1}: `KC_UPSET(dut.g_rd_sync[1].rd_pointer_sync.stable, 5)
      {4'd10, 2'd2}: `KC_UPSET(dut.g_rd_sync[2].rd_pointer_sync.stable, 5)
      {4'd11, 2'd0}: `KC_UPSET(dut.g_wr_sync[0].wr_pointer_sync.stable, 5)
      {4'd11, 2'd1}: `KC_UPSET(dut.g_wr_sync[1].wr_pointer_sync.stable, 5)
      {4'd11, 2'd2}: `KC_UPSET(dut.g_wr_sync[2].wr_pointer_sync.stable, 5)
      default: $fatal(1, "no upset target %0d copy %0d", target, copy);
    endcase
    upsets++;
  endtask

  `undef KC_UPSET

  function automatic int target_width(input int target);
    case (target)
      0, 1, 6, 7, 10, 11: return 5;
      2, 3, 8, 9:         return 2;
      default:            return 1;
    endcase
  endfunction

  // Every bit of every copy once, in random traffic that leaves the FIFO empty and full at times.
  task automatic upset_every_bit;
    for (int target = 0; target < TARGETS; target++)
      for (int copy = 0; copy < 3; copy++)
        for (int bit_index = 0; bit_index < target_width(target); bit_index++) begin
          phase = $sformatf("upset %0d copy %0d bit %0d", target, copy, bit_index);
          wr_rate = 30 + $urandom % 71;
          rd_rate = 30 + $urandom % 71;
          wr_cycles($urandom % 20);
          upset(target, copy, bit_index);
          wr_cycles(10 + $urandom % 20);
        end
  endtask

  initial begin
    int lost_before;

    // power-up reset of both sides
    wr_cycles(4);
    rd_cycles(4);
    @(posedge wr_clk);
    #1 wr_rst = 1'b0;
    @(posedge rd_clk);
    #1 rd_rst = 1'b0;
    rd_cycles(4);
    wr_hold = 0;

    for (int setting = 0; setting < 2; setting++) begin
      if (setting == 1) begin
        wr_half = 4167;
        rd_half = 6250;
      end
      $display("clocks: write %0d ps, read %0d ps half periods, +-%0d ps", wr_half, rd_half,
               jitter / 2);

      // random valid and ready
      traffic(50, 50, 3000);
      traffic(100, 30, 1000);
      traffic(30, 100, 1000);
      traffic(100, 100, 1000);
      drain();

      // full: the writer keeps pushing against a stopped reader
      traffic(100, 0, 200);
      checks++;
      if (queue.size() != DEPTH) fail($sformatf("full at %0d words, expected %0d", queue.size(), DEPTH));
      checks++;
      if (wr_ready !== 1'b0) fail("wr_ready high when full");
      drain();

      // domain resets in mid-traffic
      for (int round = 0; round < ROUNDS; round++) begin
        traffic(60 + $urandom % 41, 40 + $urandom % 61, 50 + $urandom % 200);
        lost_before = dropped;
        if (round % 2 == 0) reset_write_side(4 + $urandom % 12);
        else                reset_read_side(4 + $urandom % 12);
        traffic(60 + $urandom % 41, 40 + $urandom % 61, 300);
        drain();
        $display("round %0d (%s reset): %0d words dropped", round,
                 round % 2 == 0 ? "write" : "read", dropped - lost_before);
      end

      // single upsets in traffic, nothing may be lost, doubled or reordered
      lost_before = dropped;
      upset_every_bit();
      drain();
      checks++;
      if (dropped != lost_before) fail($sformatf("%0d words dropped during upsets", dropped - lost_before));
      $display("upsets: %0d flips so far", upsets);
    end

    checks++;
    if (overflows != expected_overflows)
      fail($sformatf("%0d overflow pulses, expected %0d", overflows, expected_overflows));
    checks++;
    if (upsets != 2 * 3 * 40) fail($sformatf("%0d upsets injected, expected %0d", upsets, 2 * 3 * 40));
    $display("test_async_fifo: %0d words accepted, %0d delivered, %0d dropped at resets, %0d overflow pulses, %0d upsets",
             accepted, delivered, dropped, overflows, upsets);
    foreach (failures_by_phase[name])
      $display("failures while %s: %0d", name, failures_by_phase[name]);
    $display("test_async_fifo: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_async_fifo FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #1s;
    $fatal(1, "test_async_fifo: time-out");
  end

endmodule
