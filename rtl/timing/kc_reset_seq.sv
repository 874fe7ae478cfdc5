// Reset sequencer of the clock domains, with the FIFO flush handshake.
module kc_reset_seq #(
  parameter int ACKS = 1                   // answering FIFO sides in each group
) (
  input  logic       osc_clk,
  output logic       osc_rst,

  input  logic       left_ready,        // core and link-rx clocks running
  input  logic       right_ready,       // link-tx clock running
  input  logic       clock_lost,        // crossing clock or a PLL lock lost, from the loss monitor
  input  logic [2:0] core_request,      // three copies of each command event, osc domain
  input  logic [2:0] lrx_request,
  input  logic [2:0] ltx_request,
  input  logic [2:0] host_request,      // {ltx, lrx, core} pulses from the host registers

  input  logic [ACKS-1:0] rx_wr_flush_ack,  // link-rx sides of the receive FIFOs
  input  logic [ACKS-1:0] rx_rd_flush_ack,  // core sides
  input  logic [ACKS-1:0] tx_wr_flush_ack,  // core sides of the transmit FIFOs
  input  logic [ACKS-1:0] tx_rd_flush_ack,  // link-tx sides

  output logic       core_rst_req,      // level, to the reset synchronizer of the domain
  output logic       lrx_rst_req,
  output logic       ltx_rst_req,
  output logic       rx_wr_flush,       // level, to a synchronizer of the flushed side
  output logic       rx_rd_flush,
  output logic       tx_wr_flush,
  output logic       tx_rd_flush
);

  // POWER-ON
  logic [2:0] power_done;

  for (genvar copy = 0; copy < 3; copy++) begin : g_power_on
    kc_power_on power_on (.osc_clk, .done(power_done[copy]));
  end

  assign osc_rst = !((power_done[0] & power_done[1]) | (power_done[0] & power_done[2]) |
                     (power_done[1] & power_done[2]));

  // COMMAND EVENTS
  // Each copy is stretched and the copies are voted, so an upset in one crossing toggle never
  // resets a domain. The copies may arrive a cycle apart after their synchronizers.
  logic [2:0] request_event;

  kc_request_vote core_vote (.osc_clk, .osc_rst, .request(core_request), .fire(request_event[0]));
  kc_request_vote lrx_vote  (.osc_clk, .osc_rst, .request(lrx_request),  .fire(request_event[1]));
  kc_request_vote ltx_vote  (.osc_clk, .osc_rst, .request(ltx_request),  .fire(request_event[2]));

  // Host requests come from the triplicated register decode in the osc domain and need no vote.
  logic [2:0] requests;

  assign requests = request_event | host_request;

  // ACKNOWLEDGES
  // Every side answers on its own flop and each is synchronized here, so no gate across the
  // die sits in a fast clock domain.
  logic [4*ACKS-1:0] ack_each;
  logic [3:0]        ack;

  kc_sync #(.W(4 * ACKS)) ack_sync (
    .clk(osc_clk), .rst(osc_rst),
    .d({tx_rd_flush_ack, tx_wr_flush_ack, rx_rd_flush_ack, rx_wr_flush_ack}), .q(ack_each)
  );

  assign ack = {&ack_each[3*ACKS +: ACKS], &ack_each[2*ACKS +: ACKS],
                &ack_each[ACKS +: ACKS], &ack_each[0 +: ACKS]};

  // SEQUENCE STATE
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    FLUSH   = 2'd1,
    RESET   = 2'd2,
    RELEASE = 2'd3
  } state_t;

  state_t     state, state_next;
  logic [2:0] active, active_next;      // {ltx, lrx, core}
  logic [2:0] pending, pending_next;
  logic [5:0] timer, timer_next;
  logic [2:0] lost;
  logic [2:0] clocks_ready;
  logic [3:0] flush_need;
  logic       acked;

  // A lost crossing clock takes every domain that it clocks, whatever the edge clocks show.
  assign clocks_ready = {right_ready, left_ready, left_ready} & ~{3{clock_lost}};
  assign lost         = ~clocks_ready;

  // Survivors of each FIFO touching the active set: {tx rd, tx wr, rx rd, rx wr}.
  assign flush_need = {active[0] && !active[2], active[2] && !active[0],
                       active[1] && !active[0], active[0] && !active[1]};
  assign acked      = (ack & flush_need) == flush_need;

  always_comb begin
    state_next   = state;
    active_next  = active;
    timer_next   = (timer == 6'd63) ? timer : timer + 6'd1;
    pending_next = pending | (requests & ~active);

    unique case (state)
      IDLE: begin
        if ((pending | lost) != 3'b000) begin
          active_next  = pending | lost;
          pending_next = requests & ~(pending | lost);
          state_next   = FLUSH;
          timer_next   = '0;
        end
      end
      // A survivor that never answers has lost its clock, so the wait is bounded.
      FLUSH: begin
        if (acked || timer == 6'd63) begin
          state_next = RESET;
          timer_next = '0;
        end
      end
      // A clock loss during a sequence joins every domain to it, which leaves no side to flush.
      RESET: begin
        if (clock_lost) active_next = 3'b111;
        if (timer >= 6'd15 && (clocks_ready & active) == active) begin
          state_next = RELEASE;
          timer_next = '0;
        end
      end
      RELEASE: begin
        if (timer == 6'd15) begin
          state_next  = IDLE;
          active_next = '0;
        end
      end
    endcase
  end

  // Power-up starts with every domain in reset and waits for the clocks.
  kc_tmr_reg #(.W(14), .INIT({RESET, 3'b111, 3'b000, 6'd0})) sequence_reg (
    .clk(osc_clk), .rst(osc_rst), .en(1'b1),
    .d({state_next, active_next, pending_next, timer_next}),
    .q({state, active, pending, timer})
  );

  // OUTPUTS
  // Each output is the vote of three registered copies. The vote is monotonic while all
  // copies move together, so the asynchronous reset inputs downstream see no glitch.
  logic       in_reset;
  logic       flushing;
  logic [2:0] rst_req_next;
  logic [3:0] flush_next;

  assign in_reset     = state_next == RESET;
  assign flushing     = state_next != IDLE;
  assign rst_req_next = in_reset ? active_next : 3'b000;
  assign flush_next   = flushing ? {active_next[0] && !active_next[2], active_next[2] && !active_next[0],
                                    active_next[1] && !active_next[0], active_next[0] && !active_next[1]}
                                 : 4'b0000;

  kc_tmr_reg #(.W(7), .INIT(7'b111_0000)) output_reg (
    .clk(osc_clk), .rst(osc_rst), .en(1'b1),
    .d({rst_req_next, flush_next}),
    .q({ltx_rst_req, lrx_rst_req, core_rst_req, tx_rd_flush, tx_wr_flush, rx_rd_flush, rx_wr_flush})
  );

endmodule
