// ECC event collector of one lane: forwards one event per cycle and counts the others.
module kc_ecc_collect #(
  parameter int EVENTS = 1,
  parameter int LANE   = 0,
  localparam int STEP_W = kc_scrub_pkg::STEP_W
) (
  input  logic                                      clk,
  input  logic                                      rst,

  input  logic [EVENTS-1:0]                         ecc_valid,
  input  kc_pkg::ecc_event_t                        ecc_event [EVENTS],

  output logic                                      entry_valid,
  output logic [kc_scrub_pkg::ENTRY_W-1:0]            entry,
  output logic [kc_pkg::ECC_CLASSES-1:0][STEP_W-1:0] single_step,
  output logic [kc_pkg::ECC_CLASSES-1:0][STEP_W-1:0] double_step,
  output logic [STEP_W-1:0]                         dropped
);

  import kc_pkg::*;

  // INPUT REGISTER
  logic [EVENTS-1:0] valid_q;
  ecc_event_t        event_q [EVENTS];

  always_ff @(posedge clk) begin
    if (rst) valid_q <= '0;
    else     valid_q <= ecc_valid;
    event_q <= ecc_event;
  end

  // FORWARD ONE
  // The lowest input wins. Only the forwarded event is counted by class, and every other event
  // of the cycle is counted as not logged. Exact per-class sums over all inputs cost about
  // 3,700 LUTs per lane, for a case that needs two RAMs of one lane to fail in one cycle.
  ecc_event_t        first;
  logic              any;
  logic [STEP_W-1:0] total;

  always_comb begin
    first = '0;
    any   = 1'b0;
    for (int i = EVENTS - 1; i >= 0; i--)
      if (valid_q[i]) begin
        first = event_q[i];
        any   = 1'b1;
      end
    total = STEP_W'($countones(valid_q));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      single_step <= '0;
      double_step <= '0;
      dropped     <= '0;
    end else begin
      entry_valid <= any;
      for (int c = 0; c < ECC_CLASSES; c++) begin
        single_step[c] <= STEP_W'(any && !first.dbe && first.ram_class == 4'(c));
        double_step[c] <= STEP_W'(any && first.dbe && first.ram_class == 4'(c));
      end
      dropped <= total - STEP_W'(any);
    end
    entry <= kc_scrub_pkg::ecc_entry(first, 2'(LANE));
  end

endmodule
