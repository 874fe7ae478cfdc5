// List walk of the crossing sorter, two cycles per entry.
module kc_sorter_walk
  import kc_sorter_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              start,
  input  logic [kc_pkg::LIN_W-1:0]          start_lin,

  // HEAD QUEUE
  input  logic                              list_ready,
  input  list_t                             list_first,
  output logic                              list_pop,
  input  logic [kc_pkg::LIN_W-1:0]          readout_frontier,
  input  logic                              readout_hold,
  output logic [kc_pkg::LIN_W-1:0]          frontier,     // every crossing before it is written out

  // STORE READ PORTS
  output logic [kc_pkg::PTR_W-1:0]          store_addr,
  input  logic [PAYLOAD_WORD_W-1:0]         payload_read_data,
  input  logic [PTR_WORD_W-1:0]             next_read_data,

  // STORE SCRUB
  output logic                              store_free,   // the walk leaves the read ports to the scrub
  input  logic [kc_pkg::PTR_W-1:0]          scrub_entry,
  output logic [PAYLOAD_W-1:0]              read_payload, // corrected words of the last read
  output logic                              read_payload_sbe,
  output logic                              read_payload_dbe,
  output logic [kc_pkg::PTR_W-1:0]          read_next,
  output logic                              read_next_sbe,
  output logic                              read_next_dbe,

  // FREED ENTRIES
  output logic                              free_return,
  output logic [kc_pkg::PTR_W-1:0]          free_return_entry,
  output logic [PTR_CHECK_W-1:0]            free_return_check,

  // ITEMS TO THE OUTPUT QUEUE
  input  logic [3:0]                        item_count,
  output logic                              item_write,
  output item_t                             item,

  // EVENTS
  output logic [1:0]                        sbe_events,
  output logic [1:0]                        dbe_events,
  output logic                              leak_event
);

  localparam int LIN_W = kc_pkg::LIN_W;
  localparam int PTR_W = kc_pkg::PTR_W;

  // A step writes one item two cycles after its issue, and the item register holds
  // one more, so a step is issued only while that room is left in the queue body.
  localparam logic [3:0] ITEM_DEPTH = 4'd8;
  localparam logic [3:0] ITEM_ROOM  = ITEM_DEPTH - 4'd3;

  typedef enum logic [2:0] {IDLE, WAIT, DATA, PEND, FLUSH} state_e;

  // DECODERS
  logic [PAYLOAD_W-1:0] payload;
  logic                 payload_sbe, payload_dbe;
  logic [PTR_W-1:0]     next_entry;
  logic                 next_sbe, next_dbe;

  kc_secded_dec #(.DATA_W(PAYLOAD_W)) payload_decoder (
    .data(payload_read_data[PAYLOAD_W-1:0]),
    .check(payload_read_data[PAYLOAD_WORD_W-1:PAYLOAD_W]),
    .corrected(payload), .sbe(payload_sbe), .dbe(payload_dbe)
  );

  kc_secded_dec #(.DATA_W(PTR_W)) next_decoder (
    .data(next_read_data[PTR_W-1:0]),
    .check(next_read_data[PTR_WORD_W-1:PTR_W]),
    .corrected(next_entry), .sbe(next_sbe), .dbe(next_dbe)
  );

  // WALK STATE
  // The list registers load only on a pop or a step, so their hold is the enable of
  // the triplicated register and not a multiplexer of its own.
  state_e           state_q, state_d;
  logic [PTR_W-1:0] entry_q, tail_q, steps_q;
  logic             bad_q;
  logic [LIN_W-1:0] crossing_q;
  logic             step;
  logic [2:0]       state_bits;

  kc_tmr_reg #(.W(3)) state_reg (.clk, .rst, .en(1'b1), .d(state_d), .q(state_bits));

  assign state_q = state_e'(state_bits);

  kc_tmr_reg #(.W(2 * PTR_W + 1)) entry_reg (
    .clk, .rst, .en(list_pop || step),
    .d(list_pop ? {list_first.head, PTR_W'(0), list_first.bad}
                : {next_entry, steps_q + 1'b1, bad_q || payload_dbe}),
    .q({entry_q, steps_q, bad_q})
  );

  kc_tmr_reg #(.W(PTR_W + LIN_W)) list_reg (
    .clk, .rst, .en(list_pop), .d({list_first.tail, list_first.lin}), .q({tail_q, crossing_q})
  );

  // STEP CONTROL
  logic tail_reached, bound_reached, go_on, room;

  // Both stop conditions are settled in the wait cycle, off the data cycle's path.
  kc_tmr_reg #(.W(2)) stop_reg (
    .clk, .rst, .en(state_q == WAIT),
    .d({entry_q == tail_q, steps_q == '1}), .q({tail_reached, bound_reached})
  );

  assign go_on = !tail_reached && !next_dbe && !bound_reached;
  assign room  = item_count <= ITEM_ROOM;

  // The address mux only depends on registered state, so the corrected pointer of the
  // entry just read goes to the store address without waiting for the step decision, and
  // through one mux whose other input is settled from registers.
  // A cycle whose read the walk never uses addresses the scrub entry instead. That is every
  // wait cycle, so the scrub never waits more than a cycle.
  logic             pop_read, follow;
  logic [PTR_W-1:0] other_addr;

  assign pop_read   = list_ready && room && list_first.filled;
  assign store_free = state_q == WAIT || state_q == FLUSH || (state_q == IDLE && !pop_read) ||
                      (state_q == PEND && !room);
  assign follow     = state_q == DATA && !tail_reached;

  always_comb begin
    case (state_q)
      DATA:    other_addr = list_first.head;
      PEND:    other_addr = room ? entry_q : scrub_entry;
      IDLE:    other_addr = pop_read ? list_first.head : scrub_entry;
      default: other_addr = scrub_entry;
    endcase
  end

  assign store_addr = follow ? next_entry : other_addr;

  assign read_payload     = payload;
  assign read_payload_sbe = payload_sbe;
  assign read_payload_dbe = payload_dbe;
  assign read_next        = next_entry;
  assign read_next_sbe    = next_sbe;
  assign read_next_dbe    = next_dbe;

  // Items go to the output queue through a register, one cycle after the decision.
  logic  write_d;
  item_t item_d;

  always_comb begin
    state_d     = state_q;
    step        = 1'b0;
    list_pop    = 1'b0;
    write_d     = 1'b0;
    item_d      = '{lin: crossing_q, record: 1'b0, payload: payload, closes: 1'b1, bad: 1'b1};
    sbe_events  = 2'd0;
    dbe_events  = 2'd0;
    leak_event  = 1'b0;

    case (state_q)
      WAIT: state_d = DATA;

      DATA: begin
        // One item per entry: its record unless the payload is lost, and the end of
        // the crossing when the walk stops here.
        sbe_events[0] = payload_sbe;
        dbe_events[0] = payload_dbe;
        sbe_events[1] = !tail_reached && next_sbe;
        dbe_events[1] = !tail_reached && next_dbe;
        write_d       = !payload_dbe || !go_on;
        item_d.record = !payload_dbe;
        item_d.closes = !go_on;
        item_d.bad    = bad_q || payload_dbe || !tail_reached;
        if (go_on) begin
          step    = 1'b1;
          state_d = room ? WAIT : PEND;
        end else begin
          // A broken pointer or the step bound loses the rest of the list.
          leak_event = !tail_reached;
          state_d    = IDLE;
          // The next list starts in the same cycle. A bad crossing without a list
          // is taken too, and its end item follows in the next cycle.
          if (tail_reached && list_ready && room) begin
            list_pop   = 1'b1;
            state_d    = list_first.filled ? WAIT : FLUSH;
          end
        end
      end

      PEND: if (room) state_d = WAIT;

      FLUSH: begin
        write_d = 1'b1;
        state_d = IDLE;
      end

      default: begin
        if (list_ready && room) begin
          list_pop   = 1'b1;
          if (list_first.filled) begin
            state_d = WAIT;
          end else begin
            write_d    = 1'b1;
            item_d.lin = list_first.lin;
          end
        end
      end
    endcase
  end

  kc_tmr_reg #(.W(1)) write_reg (.clk, .rst, .en(1'b1), .d(write_d), .q(item_write));

  always_ff @(posedge clk) item <= item_d;

  // FREED ENTRY
  // The entry of a data cycle is freed from registers, so the free list's RAM write is a
  // mux after flip-flops. A data cycle always follows a wait cycle, and the entry register
  // holds over the wait, so both the return flag and the entry's check bits are taken there.
  assign free_return_entry = entry_q;

  logic [PTR_CHECK_W-1:0] entry_check;

  kc_secded_enc #(.DATA_W(PTR_W)) entry_encoder (.data(entry_q), .check(entry_check));

  kc_tmr_reg #(.W(1 + PTR_CHECK_W)) return_reg (
    .clk, .rst, .en(1'b1), .d({state_q == WAIT, entry_check}), .q({free_return, free_return_check})
  );

  // Crossings before the one being walked, or before the next queued one, are complete.
  // Registering the frontier delays it by the same cycle as the item register, so it
  // never passes a crossing whose items are not yet in the output queue.
  logic [LIN_W-1:0] frontier_d;

  assign frontier_d = state_q != IDLE ? crossing_q : readout_hold ? frontier : readout_frontier;

  kc_tmr_reg #(.W(LIN_W)) frontier_reg (
    .clk, .rst, .en(1'b1), .d(start ? start_lin : frontier_d), .q(frontier)
  );

endmodule
