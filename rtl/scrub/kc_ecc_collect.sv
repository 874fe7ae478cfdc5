// ECC event collector of one lane: forwards one event per cycle and counts the others.
module kc_ecc_collect #(
  parameter int EVENTS = 1,
  localparam int STEP_W = kc_scrub_pkg::STEP_W
) (
  input  logic                clk,
  input  logic                rst,

  input  logic [EVENTS-1:0]   ecc_valid,
  input  kc_pkg::ecc_event_t  ecc_event [EVENTS],

  output logic                first_valid,
  output kc_pkg::ecc_event_t  first_event,
  output logic [STEP_W-1:0]   dropped
);

  import kc_pkg::*;

  // INPUT REGISTER
  // The lowest valid input is found ahead of the register, so that the choice after it is a
  // plain AND-OR of the registered events and costs about a third fewer LUTs than a priority
  // chain.
  logic [EVENTS-1:0] valid_q, lowest, lowest_q;
  ecc_event_t        event_q [EVENTS];

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < EVENTS; i++) begin
      lowest[i] = ecc_valid[i] && !seen;
      seen      = seen || ecc_valid[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q  <= '0;
      lowest_q <= '0;
    end else begin
      valid_q  <= ecc_valid;
      lowest_q <= lowest;
    end
    event_q <= ecc_event;
  end

  // FORWARD ONE
  // The lowest input wins, and every other event of the cycle is counted as not logged. The
  // log counts the forwarded event by class.
  ecc_event_t        first;
  logic              any;
  logic [STEP_W-1:0] total;

  always_comb begin
    first = '0;
    for (int i = 0; i < EVENTS; i++) first = first | (event_q[i] & {$bits(ecc_event_t){lowest_q[i]}});
    any   = valid_q != '0;
    total = STEP_W'($countones(valid_q));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      dropped     <= '0;
    end else begin
      first_valid <= any;
      dropped     <= total - STEP_W'(any);
    end
    first_event <= first;
  end

endmodule
