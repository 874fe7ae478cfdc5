// Unit testbench of kc_cmd_decoder and kc_xing_counter together.
`timescale 1ns / 1ps
module kc_timing_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [1:0]  sample = 2'b00;
  logic [12:0] orbit_len = 13'd2048;
  logic [11:0] sync_offset = 12'd0;

  always #6.25 clk = !clk;

  // DUT
  logic        sync_stb, orbit_reset_stb, core_reset_stb, lrx_reset_stb, ltx_reset_stb;
  logic        counter_reset_stb, bad_check_stb;
  logic [3:0]  cmd_arg;
  logic [15:0] bad_check_count;
  logic        xing_stb, sync_load, sync_slip;
  logic [11:0] now_lin, now_bx;
  logic [12:0] len_in_force;
  logic [15:0] orbit_cnt, sync_slip_count;

  kc_cmd_decoder decoder (
    .clk, .rst, .sample,
    .sync_stb, .orbit_reset_stb, .core_reset_stb, .lrx_reset_stb, .ltx_reset_stb,
    .counter_reset_stb, .cmd_arg, .bad_check_stb, .bad_check_count
  );

  kc_xing_counter counter (
    .clk, .rst, .written_len(orbit_len), .written_offset(sync_offset),
    .sync_cmd(sync_stb), .orbit_reset_cmd(orbit_reset_stb),
    .xing_stb, .now_lin, .now_bx, .orbit_len(len_in_force), .orbit_len_update(),
    .orbit_cnt, .sync_load, .sync_slip, .sync_slip_count
  );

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

  function automatic logic [6:0] crc7(input logic [7:0] bits);
    logic [6:0] crc = '0;
    for (int i = 7; i >= 0; i--) crc = {crc[5:0], 1'b0} ^ ((crc[6] ^ bits[i]) ? 7'h09 : 7'h00);
    return crc;
  endfunction

  // COMMAND STREAM
  // The line is a stream of samples, two per bit. An odd offset puts every bit boundary
  // between the two samples of one clock cycle.
  logic stream [$];

  task automatic send(input logic [3:0] code, input logic [3:0] arg, input bit corrupt, input bit odd);
    logic [15:0] word;
    logic [6:0]  check_bits;
    check_bits = crc7({code, arg}) ^ (corrupt ? 7'h01 : 7'h00);
    word = {1'b1, code, arg, check_bits};
    stream = {};
    if (odd) stream.push_back(1'b0);
    for (int i = 15; i >= 0; i--) begin
      stream.push_back(word[i]);
      stream.push_back(word[i]);
    end
    for (int i = 0; i < 12; i++) stream.push_back(1'b0);
    if (stream.size() % 2 != 0) stream.push_back(1'b0);
    while (stream.size() > 0) begin
      @(negedge clk);
      sample[0] = stream.pop_front();
      sample[1] = stream.pop_front();
    end
  endtask

  // WATCH
  int          bad_seen = 0;
  int          words = 0;
  int          loads = 0;
  int          lin_at_last_bit;
  int          lin_at_load;
  logic [11:0] bx_at_load;
  bit          in_step = 0;

  // The samples stand for the IDDRX1F outputs, which show a bit one cycle after the
  // line held it, so the crossing of the last bit is the one of the cycle before.
  logic [11:0] lin_before, bx_before;

  always @(posedge clk) begin
    lin_before <= now_lin;
    bx_before  <= now_bx;
  end

  always @(posedge clk) begin
    if (decoder.last_bit) begin
      lin_at_last_bit <= int'(lin_before);
      // Offset that keeps the counter in step: the crossing number two crossings on.
      if (in_step) sync_offset <= 12'((int'(bx_before) + 2) % int'(orbit_len));
    end
    if (bad_check_stb) bad_seen <= bad_seen + 1;
    if (decoder.last_bit) words <= words + 1;
    if (sync_load) begin
      loads       <= loads + 1;
      lin_at_load <= int'(now_lin);
      bx_at_load  <= now_bx;
    end
  end

  // REGISTERED WRAP
  // The counter takes its wrap from a register loaded in the cycle before each advance, which
  // holds only while the count and the length move at advances alone.
  int wrap_advances = 0;
  int wrap_mismatches = 0;

  always @(posedge clk) begin
    if (!rst && counter.advance) begin
      wrap_advances++;
      if (counter.wrap != ({1'b0, now_bx} >= len_in_force - 13'd1)) wrap_mismatches++;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    // FREE RUNNING COUNT
    repeat (40) @(posedge clk);
    check(now_bx == now_lin, "bx and lin count together after reset");
    check(xing_stb != counter.second, "strobe in the first cycle of a crossing");

    // SYNC AT EVERY SAMPLE AND CYCLE PHASE
    for (int odd = 0; odd < 2; odd++) begin
      for (int shift = 0; shift < 2; shift++) begin
        int loads_before;
        repeat (shift + 3) @(posedge clk);
        sync_offset = 12'd100 + 12'(odd * 2 + shift);
        loads_before = loads;
        send(kc_pkg::CMD_SYNC, 4'd0, 1'b0, odd[0]);
        repeat (8) @(posedge clk);
        check(loads == loads_before + 1, $sformatf("sync loads the counter once (odd %0d shift %0d)", odd, shift));
        check(bx_at_load == sync_offset, "loaded crossing number is the offset");
        check(lin_at_load == ((lin_at_last_bit + 2) % 4096),
              $sformatf("load two crossings after the last bit (%0d, %0d)", lin_at_last_bit, lin_at_load));
      end
    end
    check(sync_slip_count == 16'd4, "every out-of-step sync counted");

    // IN STEP SYNC
    in_step = 1;
    send(kc_pkg::CMD_SYNC, 4'd0, 1'b0, 1'b1);
    repeat (8) @(posedge clk);
    in_step = 0;
    check(sync_slip_count == 16'd4, "sync in step not counted");
    check(bx_at_load == sync_offset && lin_at_load == ((lin_at_last_bit + 2) % 4096),
          $sformatf("sync in step loads (%0d %0d %0d %0d)", bx_at_load, sync_offset, lin_at_last_bit, lin_at_load));

    // ORBIT WRAP
    wait (now_bx == 12'(orbit_len - 13'd1));
    begin
      logic [15:0] orbit_before;
      orbit_before = orbit_cnt;
      wait (now_bx == 12'd0);
      check(orbit_cnt == orbit_before + 16'd1, "wrap at orbit length counts an orbit");
    end

    // LENGTH TAKEN AT THE SYNC
    // A length written between syncs leaves the wrap alone, and the next sync takes it.
    orbit_len = 13'd2100;
    wait (now_bx == 12'd2047);
    @(posedge clk iff now_bx != 12'd2047);
    check(now_bx == 12'd0 && len_in_force == 13'd2048,
          $sformatf("written length not in force before the sync (%0d %0d)", now_bx, len_in_force));
    sync_offset = 12'd2000;
    send(kc_pkg::CMD_SYNC, 4'd0, 1'b0, 1'b0);
    repeat (8) @(posedge clk);
    check(len_in_force == 13'd2100, "sync takes the written length");
    wait (now_bx == 12'd2099);
    @(posedge clk iff now_bx != 12'd2099);
    check(now_bx == 12'd0, "wrap at the length taken by the sync");

    // BAD CHECK
    send(kc_pkg::CMD_CORE_RESET, 4'd3, 1'b1, 1'b0);
    repeat (4) @(posedge clk);
    check(bad_seen == 1 && bad_check_count == 16'd1,
          $sformatf("bad check counted once (%0d %0d)", bad_seen, bad_check_count));
    check(!core_reset_stb, "bad command not executed");

    // GOOD COMMANDS
    fork
      send(kc_pkg::CMD_LINK_TX_RESET, 4'd9, 1'b0, 1'b1);
      begin
        @(posedge clk iff ltx_reset_stb);
        check(cmd_arg == 4'd9, "argument delivered with the strobe");
      end
    join
    fork
      send(kc_pkg::CMD_ORBIT_RESET, 4'd0, 1'b0, 1'b0);
      begin
        @(posedge clk iff orbit_reset_stb);
        repeat (6) @(posedge clk);
        check(orbit_cnt == 16'd0, "orbit reset clears the orbit count");
      end
    join

    // The tail of a last bit of one must not start a phantom command.
    check(words == 9, $sformatf("one decode per command sent (%0d)", words));
    check(wrap_advances > 4096 && wrap_mismatches == 0,
          $sformatf("registered wrap equals the compare at every advance (%0d of %0d differ)",
                    wrap_mismatches, wrap_advances));

    $display("kc_timing_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "kc_timing_tb failed");
    $finish;
  end

  initial begin
    #5000000;
    $display("kc_timing_tb: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "kc_timing_tb timed out");
  end

endmodule
