// Short first-in first-out queue in distributed RAM with triplicated pointers.
module kc_tagger_queue #(
  parameter int W = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push,
  input  logic [W-1:0]          push_data,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [W-1:0]          head_data,
  output logic [DEPTH_LOG2:0]   count
);

  localparam int PTR_W = DEPTH_LOG2 + 1;

  logic [W-1:0] mem [1 << DEPTH_LOG2];
  logic [PTR_W-1:0] head, tail;

  // POINTERS
  // The enables go into the adders, which leaves the voters without a reload multiplexer.
  kc_tmr_reg #(.W(PTR_W)) head_reg (
    .clk, .rst, .en(1'b1), .d(head + PTR_W'(pop)), .q(head)
  );

  kc_tmr_reg #(.W(PTR_W)) tail_reg (
    .clk, .rst, .en(1'b1), .d(tail + PTR_W'(push)), .q(tail)
  );

  // STORAGE
  always_ff @(posedge clk) begin
    if (push) mem[tail[DEPTH_LOG2-1:0]] <= push_data;
  end

  assign count      = tail - head;
  assign head_valid = count != '0;
  assign head_data  = mem[head[DEPTH_LOG2-1:0]];

endmodule
