// Testbench of one lane unit's reset path: every flop of the root synchronizer and the unit copy flipped alone.
`timescale 1ns / 1ps

module test_reset_copy;

  localparam int SCENARIOS = 6;          // request lengths and phases per flop and time
  localparam int SPAN = 16;              // cycles from the request to well after the release

  logic clk = 1'b0;
  always #5 clk = !clk;

  // DUT AND REFERENCE
  // The reference pair sees the same clock and request and is never upset.
  logic arst = 1'b1;
  logic root, unit_rst, root_reference, unit_reference;

  kc_reset_sync  root_sync (.clk, .arst, .rst(root));
  kc_reset_copy  unit_copy (.clk, .arst, .root, .rst(unit_rst));
  kc_reset_sync  reference_sync (.clk, .arst, .rst(root_reference));
  kc_reset_copy  reference_copy (.clk, .arst, .root(root_reference), .rst(unit_reference));

  // CHECKS
  int checks = 0;
  int errors = 0;
  int upsets = 0;
  int landed = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("FAIL at %0t: %s", $time, what);
  endtask

  // The outputs are compared shortly after every clock edge and every upset.
  bit  comparing = 1'b0;
  string current = "";

  always @(posedge clk or negedge clk) begin
    #0.5;
    if (comparing) begin
      checks++;
      if (unit_rst !== unit_reference)
        fail($sformatf("%s: unit reset %b, reference %b", current, unit_rst, unit_reference));
    end
  end

  // UPSETS
  // Flops 0 to 8 are the three root chains (copy, stage), 9 to 11 the unit copy's flops. The
  // flop is written directly, so it keeps the flipped value until its next clock edge, or until
  // the request sets it again.
  task automatic flip(input int flop);
    logic previous;
    previous = flop_value(flop);
    case (flop)
      0: root_sync.copy_a.chain[0] = !root_sync.copy_a.chain[0];
      1: root_sync.copy_a.chain[1] = !root_sync.copy_a.chain[1];
      2: root_sync.copy_a.chain[2] = !root_sync.copy_a.chain[2];
      3: root_sync.copy_b.chain[0] = !root_sync.copy_b.chain[0];
      4: root_sync.copy_b.chain[1] = !root_sync.copy_b.chain[1];
      5: root_sync.copy_b.chain[2] = !root_sync.copy_b.chain[2];
      6: root_sync.copy_c.chain[0] = !root_sync.copy_c.chain[0];
      7: root_sync.copy_c.chain[1] = !root_sync.copy_c.chain[1];
      8: root_sync.copy_c.chain[2] = !root_sync.copy_c.chain[2];
      9: unit_copy.copy_a.chain[0] = !unit_copy.copy_a.chain[0];
      10: unit_copy.copy_b.chain[0] = !unit_copy.copy_b.chain[0];
      default: unit_copy.copy_c.chain[0] = !unit_copy.copy_c.chain[0];
    endcase
    upsets++;
    #0.1;
    if (flop_value(flop) !== previous) landed++;
    checks++;
    if (unit_rst !== unit_reference) fail($sformatf("%s: shows at once", current));
  endtask

  function automatic logic flop_value(input int flop);
    case (flop)
      0, 1, 2: return root_sync.copy_a.chain[flop % 3];
      3, 4, 5: return root_sync.copy_b.chain[flop % 3];
      6, 7, 8: return root_sync.copy_c.chain[flop % 3];
      9:       return unit_copy.copy_a.chain[0];
      10:      return unit_copy.copy_b.chain[0];
      default: return unit_copy.copy_c.chain[0];
    endcase
  endfunction

  // SCENARIO
  // The request rises and falls at a random point of a clock period and lasts 1 to 6 cycles. The
  // upset falls in cycle `at` counted from the request, at the falling edge or at a random time.
  task automatic scenario(input int flop, input int at, input int length, input bit random_time);
    real phase_on, phase_off;
    phase_on  = ($urandom % 90) / 10.0 + 0.3;
    phase_off = ($urandom % 90) / 10.0 + 0.3;
    current = $sformatf("flop %0d cycle %0d length %0d", flop, at, length);

    @(posedge clk);
    fork
      begin
        #(phase_on);
        arst = 1'b1;
        repeat (length) @(posedge clk);
        #(phase_off);
        arst = 1'b0;
      end
      begin
        repeat (at) @(posedge clk);
        if (random_time) #(($urandom % 90) / 10.0 + 0.3);
        else @(negedge clk);
        flip(flop);
      end
    join
    repeat (SPAN) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #2 arst = 1'b0;
    repeat (8) @(posedge clk);
    comparing = 1'b1;

    for (int flop = 0; flop < 12; flop++)
      for (int at = 0; at < SPAN; at++)
        for (int run = 0; run < SCENARIOS; run++)
          scenario(flop, at, 1 + run % 6, run[0]);

    // Upsets in steady operation, long after the last request.
    for (int flop = 0; flop < 12; flop++) begin
      current = $sformatf("flop %0d in operation", flop);
      @(negedge clk);
      flip(flop);
      repeat (6) @(posedge clk);
    end

    checks++;
    if (landed != upsets) fail($sformatf("only %0d of %0d upsets changed their flop", landed, upsets));

    $display("test_reset_copy: %0d checks, %0d upsets (%0d changed a flop), %0d errors", checks, upsets,
             landed, errors);
    if (errors == 0) $display("RESULT: PASS");
    else $display("RESULT: FAIL");
    $finish;
  end

endmodule
