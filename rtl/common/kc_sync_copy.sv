// One kept copy of a voted two-flop synchronizer.
(* keep_hierarchy *)
module kc_sync_copy #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,   // from another clock domain
  output logic [W-1:0] q
);

  (* async_reg = "true" *) logic [W-1:0] meta;
  (* async_reg = "true" *) logic [W-1:0] stable;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta   <= '0;
      stable <= '0;
    end else begin
      meta   <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
