// Triplicated register, three kept copies reloaded every cycle from one voter.
module kc_tmr_reg #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0,
  parameter bit           SPLIT_CARRY = 1'b0  // d comes straight from an adder
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] state_a, state_b, state_c;
  logic [W-1:0] next;

  // VOTE AND RELOAD
  // Every copy reloads from the vote on every cycle, so an upset copy is scrubbed at the
  // next edge. The next-state logic that produces d is single, so per-copy voters would only
  // add LUTs without covering a transient on d.
  assign q    = (state_a & state_b) | (state_a & state_c) | (state_b & state_c);

  // A flip-flop fed straight from a carry cell is packed into the carry chain, and the packer
  // takes whichever copy it meets first, so one chain can hold copies of two sets, which no
  // region can hold. With SPLIT_CARRY the reset term puts a LUT between the adder and the
  // copies. The copies reset on the same signal, so it changes no state.
  if (SPLIT_CARRY) begin : g_split
    assign next = rst ? INIT : en ? d : q;
  end else begin : g_direct
    assign next = en ? d : q;
  end

  kc_tmr_copy #(.W(W), .INIT(INIT)) copy_a (.clk, .rst, .next, .state(state_a));
  kc_tmr_copy #(.W(W), .INIT(INIT)) copy_b (.clk, .rst, .next, .state(state_b));
  kc_tmr_copy #(.W(W), .INIT(INIT)) copy_c (.clk, .rst, .next, .state(state_c));

endmodule
