// One column bank of an occupancy map: true dual-port block RAM with gated output registers.
(* keep_hierarchy *)
module kc_tagger_bank #(
  parameter int W = 13,
  parameter int DEPTH_LOG2 = 10
) (
  input  logic                  clk,
  input  logic [DEPTH_LOG2-1:0] addr_a,
  input  logic                  we_a,        // port A writes zero words only
  input  logic [DEPTH_LOG2-1:0] addr_b,
  input  logic                  we_b,
  input  logic [W-1:0]          wdata_b,
  input  logic                  drop_a_write,
  input  logic                  drop_a_probe,
  input  logic                  drop_b_probe,
  output logic [W-1:0]          q_a_write,
  output logic [W-1:0]          q_a_probe,
  output logic [W-1:0]          q_b_probe
);

  // A read on one port and a write on the other never meet on one word, so the
  // collision check is off. The module keeps its hierarchy because synthesis would
  // otherwise prove the two write enables exclusive, fold them into one port and
  // spend a second block on the second read port.
  (* no_rw_check *) logic [W-1:0] mem [1 << DEPTH_LOG2];
  logic [W-1:0] ram_a, ram_b;

  always_ff @(posedge clk) begin
    if (we_a) mem[addr_a] <= '0;
    ram_a <= mem[addr_a];
  end

  always_ff @(posedge clk) begin
    if (we_b) mem[addr_b] <= wdata_b;
    ram_b <= mem[addr_b];
  end

  // OUTPUT REGISTERS
  // Each reader gets its own register, cleared unless it reads this bank, so the
  // readers combine the banks of all maps with an OR instead of a multiplexer. The clears
  // come in active high, because the flip-flop's reset can't invert them and the hierarchy
  // kept here would leave an inverter in front of each.
  always_ff @(posedge clk) begin
    q_a_write <= drop_a_write ? '0 : ram_a;
    q_a_probe <= drop_a_probe ? '0 : ram_a;
    q_b_probe <= drop_b_probe ? '0 : ram_b;
  end

endmodule
