// Crossing-clock loss monitor, a divider on the crossing clock and both PLL locks seen from the oscillator.
module kc_loss_monitor #(
  parameter int RETURN_EDGES = 4           // divider edges in a row that bring the clock back
) (
  input  logic       xing_clk,             // crossing clock on its global buffer
  input  logic       osc_clk,
  input  logic       osc_rst,
  input  logic       left_lock,            // asynchronous
  input  logic       right_lock,
  input  logic [7:0] loss_limit,           // osc cycles without a divider edge, 8 .. 255

  output logic       clock_lost,           // level, to the reset sequencer and the host
  output logic       loss_event,           // one cycle as the loss is declared
  output logic       crossing_clock,       // divider running
  output logic       left_locked,
  output logic       right_locked
);

  // DIVIDER
  // Free-running from its configuration value, so it needs no reset from a domain it watches.
  logic [2:0] divider = 3'd0;

  always_ff @(posedge xing_clk) divider <= divider + 3'd1;

  // SYNCHRONIZERS
  // Three copies are voted, so an upset in one synchronizer flop reads neither as a divider
  // edge nor as a lost lock. The copies are kept modules, because synthesis would otherwise
  // merge three flops with one input into one. The copies may resolve an edge a cycle apart,
  // and the divider holds each level for at least two osc cycles, so the vote moves once per edge.
  logic [2:0] sampled [3];
  logic       toggle, left_seen, right_seen;

  for (genvar copy = 0; copy < 3; copy++) begin : g_sync
    kc_sync_copy #(.W(3)) sync (
      .clk(osc_clk), .rst(osc_rst), .d({right_lock, left_lock, divider[2]}), .q(sampled[copy])
    );
  end

  assign {right_seen, left_seen, toggle} = (sampled[0] & sampled[1]) | (sampled[0] & sampled[2]) |
                                           (sampled[1] & sampled[2]);

  // DIVIDER WATCH
  localparam int RUN_W = $clog2(RETURN_EDGES + 1);

  logic             toggle_last;
  logic [7:0]       stale, stale_next;
  logic [RUN_W-1:0] run, run_next;
  logic             edge_seen, stopped, running;
  logic             lost_next;

  assign edge_seen = toggle != toggle_last;
  assign stopped   = stale >= loss_limit;
  assign running   = run == RUN_W'(RETURN_EDGES) && !stopped;

  always_comb begin
    stale_next = (stale == 8'hFF) ? stale : stale + 8'd1;
    run_next   = run;
    if (edge_seen) begin
      stale_next = '0;
      if (run != RUN_W'(RETURN_EDGES)) run_next = run + 1'b1;
    end
    if (stopped) run_next = '0;
  end

  assign lost_next = !running || !left_seen || !right_seen;

  // Power-up counts as a loss, so the first event is a loss after the clock was once good.
  kc_tmr_reg #(.W(1 + 8 + RUN_W + 2), .INIT({1'b0, 8'hFF, RUN_W'(0), 2'b10})) state_reg (
    .clk(osc_clk), .rst(osc_rst), .en(1'b1),
    .d({toggle, stale_next, run_next, lost_next, lost_next && !clock_lost}),
    .q({toggle_last, stale, run, clock_lost, loss_event})
  );

  assign crossing_clock = running;
  assign left_locked    = left_seen;
  assign right_locked   = right_seen;

endmodule
