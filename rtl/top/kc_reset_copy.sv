// Local copy of a domain reset in three voted flops, asserted with the request and released a cycle after the root.
module kc_reset_copy (
  input  logic clk,
  input  logic arst,  // asynchronous request of the domain
  input  logic root,  // voted output of the domain's reset synchronizer
  output logic rst
);

  // The request asserts every flop at once, as it does the root. Release follows the root by
  // exactly one edge, so all copies of one root leave reset together, and an upset in one flop
  // is outvoted and gone at the next edge.
  logic [2:0] copies;

  kc_reset_chain #(.STAGES(1)) copy_a (.clk, .arst, .d(root), .q(copies[0]));
  kc_reset_chain #(.STAGES(1)) copy_b (.clk, .arst, .d(root), .q(copies[1]));
  kc_reset_chain #(.STAGES(1)) copy_c (.clk, .arst, .d(root), .q(copies[2]));

  assign rst = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);

endmodule
