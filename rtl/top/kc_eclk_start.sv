// Start-up of one side's edge clocks after its PLL locks.
module kc_eclk_start (
  input  logic osc_clk,
  input  logic osc_rst,
  input  logic lock,          // asynchronous
  output logic stop,
  output logic divider_rst,
  output logic ready
);

  // LOCK SYNCHRONIZERS
  // Three kept copies are voted, so an upset in one synchronizer flop never reads as lost lock
  // and restarts the edge clocks.
  logic [2:0] lock_copies;
  logic       lock_sync;

  for (genvar copy = 0; copy < 3; copy++) begin : g_lock
    kc_sync_copy #(.W(1)) lock_synchronizer (
      .clk(osc_clk), .rst(osc_rst), .d(lock), .q(lock_copies[copy])
    );
  end

  assign lock_sync = (lock_copies[0] & lock_copies[1]) | (lock_copies[0] & lock_copies[2]) |
                     (lock_copies[1] & lock_copies[2]);

  // STEP COUNT
  // Lock must hold for the whole count, and any unlocked sample starts it again.
  logic [5:0] step;
  logic       step_en;
  logic [5:0] step_next;

  assign step_en   = !lock_sync || step != 6'd63;
  assign step_next = lock_sync ? step + 6'd1 : 6'd0;

  kc_tmr_reg #(.W(6)) step_reg (
    .clk(osc_clk), .rst(osc_rst), .en(step_en), .d(step_next), .q(step)
  );

  // OUTPUTS
  // Stop and divider reset go to clock primitives, so each is the vote of three registered
  // copies. The vote is monotonic while the copies move together, so it cannot glitch, and an
  // upset in one copy never stops an edge clock. Ready is taken from the voted count.
  kc_tmr_reg #(.W(2), .INIT(2'b11)) output_reg (
    .clk(osc_clk), .rst(osc_rst), .en(1'b1),
    .d({step < 6'd32, step < 6'd48}), .q({divider_rst, stop})
  );

  assign ready = step == 6'd63;

endmodule
