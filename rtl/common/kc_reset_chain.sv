// One kept copy of a reset synchronizer chain.
(* keep_hierarchy *)
module kc_reset_chain #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic arst,  // asynchronous, active high
  input  logic d,     // released value, shifted in on the clock
  output logic q
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge arst) begin
    if (arst) chain <= '1;
    else      chain <= STAGES'({chain, d});
  end

  assign q = chain[STAGES-1];

endmodule
