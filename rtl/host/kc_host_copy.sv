// Triplicated copy of a quasi-static value in the clock domain that uses it.
module kc_host_copy #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] value,        // steady around every change of update
  input  logic         update,       // source toggle, flipped a cycle after each change of value
  output logic [W-1:0] q
);

  // UPDATE EDGE
  logic update_sync, update_seen;

  kc_sync #(.W(1)) update_sync_reg (.clk, .rst(1'b0), .d(update), .q(update_sync));

  always_ff @(posedge clk) update_seen <= update_sync;

  // RELOAD AFTER RESET
  // The copy reloads in the first four cycles after its reset, so a domain leaving reset has
  // the source value before it accepts traffic.
  logic [2:0] since_reset;

  kc_tmr_reg #(.W(3)) since_reset_reg (
    .clk, .rst, .en(since_reset != 3'd7), .d(since_reset + 3'd1), .q(since_reset)
  );

  // COPY
  kc_tmr_reg #(.W(W), .INIT(INIT)) copy (
    .clk, .rst, .en(update_sync != update_seen || since_reset < 3'd4), .d(value), .q
  );

endmodule
