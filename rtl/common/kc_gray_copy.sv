// One registered copy of a Gray-coded pointer, kept apart from its two siblings.
(* keep_hierarchy *)
module kc_gray_copy #(
  parameter int W = 5
) (
  input  logic         clk,
  input  logic         clear,
  input  logic [W-1:0] next,
  output logic [W-1:0] gray
);

  always_ff @(posedge clk) begin
    if (clear) gray <= '0;
    else       gray <= next;
  end

endmodule
