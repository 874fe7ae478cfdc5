// Reset synchronizer in three voted copies, asserted asynchronously and released on the clock.
module kc_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,  // asynchronous, active high
  output logic rst    // synchronous reset of the domain
);

  // These are the only asynchronous flops of a domain besides the reset copies. Everything
  // downstream sees rst as a synchronous reset, so it must be timed like any other data path.
  // The copies may leave reset a cycle apart on a metastable release, and every user takes
  // the vote, so all of them see one release edge.
  logic [2:0] copies;

  kc_reset_chain #(.STAGES(STAGES)) copy_a (.clk, .arst, .d(1'b0), .q(copies[0]));
  kc_reset_chain #(.STAGES(STAGES)) copy_b (.clk, .arst, .d(1'b0), .q(copies[1]));
  kc_reset_chain #(.STAGES(STAGES)) copy_c (.clk, .arst, .d(1'b0), .q(copies[2]));

  assign rst = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);

endmodule
