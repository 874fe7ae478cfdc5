// Triplicated register in which each copy votes the three and loads its own next value.
module kc_tmr_reg_local #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d [3],   // next value of each copy, from its own vote
  output logic [W-1:0] q [3]    // vote of each copy
);

  // LOCAL VOTE
  // A voter sits with each copy and the caller builds the next value of each copy from that
  // copy's vote alone, so a loop through the register crosses from one copy to another once.
  // The three votes are equal unless a copy is upset, and every copy reloads every cycle.
  logic [W-1:0] state [3];

  kc_tmr_copy_voted #(.W(W), .INIT(INIT)) copy_a (
    .clk, .rst, .next(d[0]), .sibling_1(state[1]), .sibling_2(state[2]), .state(state[0]), .vote(q[0])
  );
  kc_tmr_copy_voted #(.W(W), .INIT(INIT)) copy_b (
    .clk, .rst, .next(d[1]), .sibling_1(state[0]), .sibling_2(state[2]), .state(state[1]), .vote(q[1])
  );
  kc_tmr_copy_voted #(.W(W), .INIT(INIT)) copy_c (
    .clk, .rst, .next(d[2]), .sibling_1(state[0]), .sibling_2(state[1]), .state(state[2]), .vote(q[2])
  );

endmodule
