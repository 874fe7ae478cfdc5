// Testbench monitor of the two bucket table ports of one sorter.
module kc_tb_bucket_monitor (
  input logic       clk,
  input logic       a_read,     // insert slot reading its bucket
  input logic       a_write,
  input logic [9:0] a_addr,
  input logic       b_write,    // readout and sweep, each a read-before-write
  input logic [9:0] b_addr
);

  import "DPI-C" function void kc_tb_bucket_collision(input int address);

  // The block RAM leaves one address accessed from both ports in one cycle undefined.
  always @(posedge clk)
    if ((a_read || a_write) && b_write && a_addr == b_addr) kc_tb_bucket_collision(int'(a_addr));

endmodule

bind kc_sorter kc_tb_bucket_monitor bucket_monitor (
  .clk, .a_read(insert.s1_valid || insert.s1_scrub), .a_write(bucket_a_write), .a_addr(bucket_a_addr),
  .b_write(bucket_b_write), .b_addr(bucket_b_addr)
);
