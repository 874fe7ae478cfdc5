// True dual-port bucket table, port B reading the old word while it writes.
module kc_sorter_bucket_ram #(
  parameter int WIDTH = 35,
  parameter int DEPTH = 1024
) (
  input  logic                     clk,

  // PORT A (insert)
  input  logic [$clog2(DEPTH)-1:0] a_addr,
  input  logic                     a_write,
  input  logic [WIDTH-1:0]         a_write_data,
  output logic [WIDTH-1:0]         a_read_data,  // two cycles after a_addr

  // PORT B (readout and sweep)
  input  logic [$clog2(DEPTH)-1:0] b_addr,
  input  logic                     b_write,
  input  logic [WIDTH-1:0]         b_write_data,
  output logic [WIDTH-1:0]         b_read_data
);

  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] a_array_out, b_array_out;

  // The block RAM comes up all zero, which is a good codeword, and the scrub reads words
  // that were never written.
  initial mem = '{default: '0};

  // Each port reads the word as it was before this edge. The owners never let the two
  // ports meet on one address in one cycle, because the block RAM leaves that undefined,
  // so the ports are written in separate processes and carry no write priority.
  always_ff @(posedge clk) begin
    if (a_write) mem[a_addr] <= a_write_data;
    a_array_out <= mem[a_addr];
    a_read_data <= a_array_out;
  end

  always_ff @(posedge clk) begin
    if (b_write) mem[b_addr] <= b_write_data;
    b_array_out <= mem[b_addr];
    b_read_data <= b_array_out;
  end

endmodule
