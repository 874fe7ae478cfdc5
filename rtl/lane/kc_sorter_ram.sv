// Simple dual-port block RAM of the sorter with its output register.
module kc_sorter_ram #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 4096
) (
  input  logic                     clk,
  input  logic                     write_en,
  input  logic [$clog2(DEPTH)-1:0] write_addr,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [$clog2(DEPTH)-1:0] read_addr,
  output logic [WIDTH-1:0]         read_data    // two cycles after read_addr
);

  (* no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] array_out;

  // The block RAM comes up all zero, which is a good codeword, and the scrub reads words
  // that were never written.
  initial mem = '{default: '0};

  always_ff @(posedge clk) begin
    if (write_en) mem[write_addr] <= write_data;
    array_out <= mem[read_addr];
    read_data <= array_out;
  end

endmodule
