// One kept copy of a triplicated register with its own voter of the three copies.
(* keep_hierarchy *)
module kc_tmr_copy_voted #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] next,
  input  logic [W-1:0] sibling_1,   // states of the other two copies
  input  logic [W-1:0] sibling_2,
  output logic [W-1:0] state,
  output logic [W-1:0] vote
);

  always_ff @(posedge clk) begin
    if (rst) state <= INIT;
    else     state <= next;
  end

  assign vote = (state & sibling_1) | (state & sibling_2) | (sibling_1 & sibling_2);

endmodule
