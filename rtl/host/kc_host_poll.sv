// Answer of one clock domain to the host's toggle requests for a value.
module kc_host_poll #(
  parameter int W = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         request,      // osc toggle
  input  logic [W-1:0] value,        // from the selection that the host holds steady
  output logic [W-1:0] held,         // to osc, steady from the answer to the next request
  output logic         answer,       // toggle, equal to request once held is valid
  output logic         taken         // one cycle after each answer outside reset
);

  logic request_sync;

  kc_sync #(.W(1)) request_sync_reg (.clk, .rst(1'b0), .d(request), .q(request_sync));

  // A reset takes the request as answered. Answering it after the reset would repeat a write
  // action or return a value of the reset domain.
  always_ff @(posedge clk) begin
    taken <= !rst && request_sync != answer;
    if (rst) begin
      answer <= request_sync;
    end else if (request_sync != answer) begin
      held   <= value;
      answer <= request_sync;
    end
  end

endmodule
