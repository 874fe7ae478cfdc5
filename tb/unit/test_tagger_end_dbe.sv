// Testbench of kc_tagger: a double-bit error in an input FIFO end word that closes a run.
`timescale 1ns / 1ps

module test_tagger_end_dbe;

  import kc_tagger_pkg::*;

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

  // CROSSINGS SENT
  // Every crossing number gets its record count, marks and records, as the framer would
  // write them into its nibbles.
  typedef struct {
    int          count;
    logic [3:0]  marks;
    bit          may_be_bad;   // in or just after the damaged run
    bit          must_be_bad;  // in the damaged run
    logic [23:0] records [$];
  } crossing_t;

  crossing_t   sent [int];
  int          first_lin = 16;
  int          next_lin = 16;

  function automatic logic [23:0] record_at(input int column, input int row, input logic [7:0] hitmap);
    return {2'(column / 128), 7'(column % 128), 6'(row), hitmap, 1'b0};
  endfunction

  task automatic put(input logic last, input int lin, input logic [3:0] marks,
                     input logic [3:0] run, input logic [23:0] rec);
    @(negedge clk);
    in_valid = 1'b1;
    in_last = last;
    in_lin = 12'(lin);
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

  task automatic send_crossing(input logic [23:0] records [$], input logic [3:0] marks = 0,
                               input int run = 0);
    for (int k = 0; k <= run; k++) begin
      crossing_t c;
      c.count = k == 0 ? records.size() : 0;
      c.marks = marks;
      c.may_be_bad = 1'b0;
      c.must_be_bad = 1'b0;
      c.records.delete();
      if (k == 0) foreach (records[n]) c.records.push_back(records[n]);
      sent[next_lin + k] = c;
    end
    foreach (records[n]) put(1'b0, next_lin, 4'd0, 4'd0, records[n]);
    put(1'b1, next_lin, marks, 4'(run), 24'd0);
    next_lin += run + 1;
  endtask

  // OUTPUT CHECK
  int          written [int];
  logic [23:0] pending [$];
  int          records_out = 0;

  function automatic bit same_records(input logic [23:0] a [$], input logic [23:0] b [$]);
    int seen [logic [23:0]];
    if (a.size() != b.size()) return 0;
    foreach (a[n]) seen[{a[n][23:1], 1'b0}]++;
    foreach (b[n]) begin
      if (!seen.exists({b[n][23:1], 1'b0}) || seen[{b[n][23:1], 1'b0}] == 0) return 0;
      seen[{b[n][23:1], 1'b0}]--;
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    if (out_valid && out_ready && !rst) begin
      if (!out_last) begin
        pending.push_back(out_rec);
        records_out++;
      end else begin
        for (int k = 0; k <= int'(out_run); k++) begin
          int lin;
          logic [23:0] here [$];
          lin = int'(out_lin) + k;
          here.delete();
          if (k == 0) here = pending;
          check(sent.exists(lin), $sformatf("end item writes crossing %0d, never sent", lin));
          check(!written.exists(lin), $sformatf("crossing %0d written twice", lin));
          written[lin] = 1;
          if (sent.exists(lin)) begin
            crossing_t c;
            c = sent[lin];
            if (c.must_be_bad)
              check(out_marks[3], $sformatf("crossing %0d of the damaged run not marked bad (marks %h)", lin, out_marks));
            else if (!(c.may_be_bad && out_marks[3]))
              check(out_marks == c.marks && same_records(here, c.records),
                    $sformatf("crossing %0d: %0d records marks %h, expected %0d records marks %h", lin,
                              here.size(), out_marks, c.count, c.marks));
          end
        end
        pending.delete();
      end
    end
  end

  task automatic drain;
    int waited;
    waited = 0;
    while ((written.size() < sent.size() || busy_maps != '0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
  endtask

  // INPUT FIFO ACCESS
  function automatic int find_end_word(input int lin);
    logic [9:0]  read_ptr, write_ptr;
    logic [33:0] stored;
    read_ptr = dut.input_fifo.rd_ptr;
    write_ptr = dut.input_fifo.wr_ptr;
    for (logic [9:0] p = read_ptr; p != write_ptr; p++) begin
      stored = dut.input_fifo.mem[p[8:0]];
      if (stored[23] && stored[21:10] == 12'(lin)) return int'(p[8:0]);
    end
    return -1;
  endfunction

  initial begin
    logic [23:0] records [$];
    logic [23:0] none [$];
    int          target;
    int          word;
    int          run;
    int          sent_records;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    while (!in_ready) @(negedge clk);

    for (int round = 0; round < 3; round++) begin
      phase = $sformatf("round %0d", round);
      run = round == 0 ? 5 : round == 1 ? 6 : 1;

      // With the output stalled the four maps fill, a crossing waits for a map, and the
      // words behind it stay in the input FIFO.
      out_ready = 1'b0;
      for (int n = 0; n < 12 && dut.fifo_level < 12; n++) begin
        records.delete();
        for (int k = 0; k < 8; k++) records.push_back(record_at(10 + n + k, 10 + k, 8'(n)));
        send_crossing(records);
      end
      // the second round's run closes its group of 16
      while (next_lin % 16 + run > 15 || (round == 1 && next_lin % 16 != 9)) send_crossing(none);
      target = next_lin;
      $display("round %0d: crossing %0d, run %0d", round, target, run);
      send_crossing(none, 4'h2, run);
      records = '{record_at(100, 30, 8'h31), record_at(101, 30, 8'h32), record_at(300, 2, 8'h33)};
      send_crossing(records);
      send_crossing(none);
      records = '{record_at(200, 40, 8'h41), record_at(201, 41, 8'h42)};
      send_crossing(records);
      repeat (10) @(negedge clk);

      for (int k = 0; k <= run; k++) sent[target + k].must_be_bad = 1'b1;
      sent[target + run + 1].may_be_bad = 1'b1;
      word = find_end_word(target);
      check(word >= 0, $sformatf("end word of crossing %0d not found unread in the input FIFO", target));
      if (word >= 0) dut.input_fifo.mem[word] = dut.input_fifo.mem[word] ^ 34'h0_0000_0090;

      out_ready = 1'b1;
      drain();
    end

    sent_records = 0;
    foreach (sent[lin]) sent_records += sent[lin].count;
    foreach (sent[lin]) check(written.exists(lin), $sformatf("crossing %0d never written", lin));
    check(records_out == sent_records, $sformatf("%0d records out of %0d", records_out, sent_records));

    $display("test_tagger_end_dbe: %0d crossings sent, %0d written, %0d records", sent.size(),
             written.size(), records_out);
    $display("test_tagger_end_dbe: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_tagger_end_dbe FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "test_tagger_end_dbe: time-out");
  end

endmodule
