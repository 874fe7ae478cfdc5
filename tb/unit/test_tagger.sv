// Testbench of kc_tagger: isolation flags against a reference over directed and random crossings.
`timescale 1ns / 1ps

module test_tagger;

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

  int checks = 0;
  int errors = 0;
  string phase = "reset";

  task automatic fail(input string what);
    errors++;
    if (errors <= 25) $display("FAIL at %0t ns (%s): %s", $time, phase, what);
  endtask

  // CROSSINGS
  typedef struct {
    logic [11:0] lin;
    logic [3:0]  marks;
    logic [3:0]  run;
    logic [23:0] records [$];   // iso clear
  } crossing_t;

  crossing_t sent [$];
  logic [11:0] next_lin = 12'd16;

  function automatic logic [23:0] record_at(input int column, input int row, input logic [7:0] hitmap);
    return {2'(column / 128), 7'(column % 128), 6'(row), hitmap, 1'b0};
  endfunction

  function automatic int column_of(input logic [23:0] rec);
    return 128 * int'(rec[23:22]) + int'(rec[21:15]);
  endfunction

  // Isolated: no other super-pixel of the crossing among the eight neighbours. A second packet
  // of the same super-pixel is not a neighbour.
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

  // Queue a crossing and its end item, in order, through the input handshake.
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

  task automatic send_crossing(input logic [23:0] records [$], input logic [3:0] marks = 0,
                               input logic [3:0] run = 0);
    crossing_t c;
    c.lin = next_lin;
    c.marks = marks;
    c.run = run;
    c.records.delete();
    foreach (records[n]) c.records.push_back(records[n]);
    sent.push_back(c);
    foreach (records[n]) put(1'b0, next_lin, 4'd0, 4'd0, records[n]);
    put(1'b1, next_lin, marks, run, 24'd0);
    next_lin = next_lin + 12'd1 + 12'(run);
  endtask

  // Empty crossings up to the next group boundary go as one run where it fits.
  task automatic send_empty(input int count);
    logic [23:0] none [$];
    while (count > 0) begin
      int run;
      run = 15 - int'(next_lin[3:0]);
      if (run > count - 1) run = count - 1;
      if (run < 0) run = 0;
      send_crossing(none, 4'd0, 4'(run));
      count -= run + 1;
    end
  endtask

  // OUTPUT CHECK
  // Each crossing's records must match as a set, with the reference flags.
  int received [logic [23:0]];
  int crossings_checked = 0;
  int records_checked = 0;
  int isolated_seen = 0;

  always @(posedge clk) begin
    if (out_valid && out_ready && !rst) begin
      if (sent.size() == 0) begin
        fail($sformatf("output with nothing sent: lin %0d last %b", out_lin, out_last));
      end else if (!out_last) begin
        checks++;
        if (out_lin != sent[0].lin) fail($sformatf("record of crossing %0d, expected %0d", out_lin, sent[0].lin));
        received[out_rec]++;
        records_checked++;
        if (out_rec[0]) isolated_seen++;
      end else begin
        crossing_t c;
        int wanted [logic [23:0]];
        wanted.delete();
        c = sent.pop_front();
        checks++;
        if (out_lin != c.lin || out_marks != c.marks || out_run != c.run)
          fail($sformatf("end item lin %0d marks %h run %0d, expected lin %0d marks %h run %0d",
                         out_lin, out_marks, out_run, c.lin, c.marks, c.run));
        foreach (c.records[n]) wanted[{c.records[n][23:1], isolated(c, c.records[n])}]++;
        foreach (wanted[rec]) begin
          checks++;
          if (!received.exists(rec) || received[rec] != wanted[rec])
            fail($sformatf("crossing %0d: record %h (col %0d row %0d iso %b) came %0d times, expected %0d",
                           c.lin, rec, column_of(rec), rec[14:9], rec[0],
                           received.exists(rec) ? received[rec] : 0, wanted[rec]));
        end
        foreach (received[rec]) begin
          checks++;
          if (!wanted.exists(rec))
            fail($sformatf("crossing %0d: unexpected record %h (col %0d row %0d iso %b)", c.lin, rec,
                           column_of(rec), rec[14:9], rec[0]));
        end
        received.delete();
        crossings_checked++;
      end
    end
  end

  // The probe's map flags follow the map states
  always @(negedge clk) begin
    if (!rst)
      for (int m = 0; m < 4; m++) begin
        checks++;
        if (dut.map_full[m] !== (dut.map_state[m] == kc_tagger_pkg::MAP_FULL)
            || dut.map_ready[m] !== (dut.map_state[m] inside {kc_tagger_pkg::MAP_FULL, kc_tagger_pkg::MAP_PROBE}))
          fail($sformatf("map %0d in state %s with full flag %b and ready flag %b", m, dut.map_state[m].name(),
                         dut.map_full[m], dut.map_ready[m]));
      end
  end

  // The write step never grows the list of the map that the clear step reads
  always @(negedge clk) begin
    if (!rst) begin
      checks++;
      if (dut.clear_any && dut.list_grow[dut.clear_pick])
        fail($sformatf("list of map %0d written while its clear reads it", dut.clear_pick));
    end
  end

  task automatic drain;
    int waited;
    waited = 0;
    while (sent.size() != 0 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    checks++;
    if (sent.size() != 0) fail($sformatf("%0d crossings never came out", sent.size()));
  endtask

  initial begin
    logic [23:0] records [$];
    int column;
    int row;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // isolation across an ASIC edge: lane columns 127 and 128 are neighbours
    phase = "ASIC edge";
    records = '{record_at(127, 10, 8'h01), record_at(128, 10, 8'h02), record_at(255, 30, 8'h03),
                record_at(256, 31, 8'h04), record_at(100, 50, 8'h05)};
    send_crossing(records);
    records = '{record_at(127, 10, 8'h11), record_at(129, 10, 8'h12)};
    send_crossing(records);

    // rows 7 and 8 lie in different words of a map bank
    phase = "map word boundary";
    records = '{record_at(50, 7, 8'h13), record_at(51, 8, 8'h14), record_at(60, 15, 8'h15),
                record_at(60, 16, 8'h16), record_at(70, 23, 8'h17), record_at(72, 24, 8'h18)};
    send_crossing(records);

    // lane borders: nothing beyond column 0, column 383, row 0 and row 63
    phase = "lane borders";
    records = '{record_at(0, 0, 8'h21), record_at(383, 63, 8'h22), record_at(0, 63, 8'h23),
                record_at(383, 0, 8'h24), record_at(1, 1, 8'h25)};
    send_crossing(records);
    records = '{record_at(383, 5, 8'h26), record_at(0, 6, 8'h27)};
    send_crossing(records);

    // two packets of one super-pixel: both come out, neither is the other's neighbour
    phase = "two packets in one super-pixel";
    records = '{record_at(200, 20, 8'h31), record_at(200, 20, 8'h32)};
    send_crossing(records);
    records = '{record_at(200, 20, 8'h33), record_at(200, 20, 8'h34), record_at(201, 21, 8'h35)};
    send_crossing(records);

    // single records, empty crossings and runs, marks on end items
    phase = "single records, runs and marks";
    records = '{record_at(5, 5, 8'h41)};
    send_crossing(records, 4'h8);
    send_empty(30);
    records = '{record_at(6, 6, 8'h42)};
    send_crossing(records, 4'h3);
    drain();

    // a 346-record crossing: a dense block, a sparse spread and isolated ones
    phase = "346-record crossing";
    records.delete();
    for (int n = 0; n < 200; n++) records.push_back(record_at(120 + n % 20, 20 + n / 20, 8'(n)));
    for (int n = 0; n < 146; n++) begin
      column = $urandom % COLUMNS;
      row = $urandom % ROWS;
      records.push_back(record_at(column, row, 8'($urandom)));
    end
    send_crossing(records);
    records = '{record_at(121, 21, 8'h51), record_at(300, 40, 8'h52)};
    send_crossing(records);
    drain();

    // random crossings with output stalls
    phase = "random crossings";
    fork
      begin
        for (int n = 0; n < 20000; n++) begin
          @(negedge clk);
          out_ready = ($urandom % 100) < 80;
        end
        out_ready = 1'b1;
      end
      begin
        for (int n = 0; n < 600; n++) begin
          int count;
          records.delete();
          count = ($urandom % 4 == 0) ? 0 : $urandom % 12;
          for (int k = 0; k < count; k++) begin
            if (k > 0 && ($urandom % 2) == 0) begin
              column = column_of(records[$urandom % records.size()]) + int'($urandom % 3) - 1;
              row = int'(records[0][14:9]) + int'($urandom % 3) - 1;
              if (column < 0) column = 0;
              if (column >= COLUMNS) column = COLUMNS - 1;
              if (row < 0) row = 0;
              if (row >= ROWS) row = ROWS - 1;
            end else begin
              column = $urandom % COLUMNS;
              row = $urandom % ROWS;
            end
            records.push_back(record_at(column, row, 8'($urandom)));
          end
          if (count == 0) send_empty(1 + $urandom % 5);
          else send_crossing(records, ($urandom % 10 == 0) ? 4'($urandom) : 4'd0);
        end
      end
    join
    drain();

    $display("test_tagger: %0d crossings, %0d records, %0d isolated", crossings_checked,
             records_checked, isolated_seen);
    $display("test_tagger: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_tagger FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "test_tagger: time-out");
  end

endmodule
