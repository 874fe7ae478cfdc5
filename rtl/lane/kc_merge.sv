// Lane merge: three link FIFOs into one insert stream on the linear crossing count.
module kc_merge (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [kc_pkg::LIN_W-1:0]           now_lin,
  input  logic [kc_pkg::BX_W-1:0]            now_bx,
  input  logic [12:0]                        orbit_len,
  input  logic                               sync_event,   // one cycle, when the crossing counter is loaded
  input  logic                               counter_rst,  // reset of the crossing counter
  input  logic [kc_pkg::LIN_W-1:0]           read_pointer, // sorter's readout pointer
  input  logic                               sweeping,     // sorter sweeps after a reset
  input  logic [2:0]                         link_up,

  // LINK FIFO READ SIDES
  input  logic [2:0]                         link_valid,
  output logic [2:0]                         link_ready,
  input  logic [2:0][kc_pkg::RX_WORD_W-1:0]  link_data,

  // INSERT STREAM
  output logic                               ins_valid,
  input  logic                               ins_ready,
  output logic [kc_pkg::LIN_W-1:0]           ins_lin,
  output logic [kc_pkg::ASIC_W-1:0]          ins_asic,
  output logic [kc_pkg::ADDR_W-1:0]          ins_addr,
  output logic [kc_pkg::HITMAP_W-1:0]        ins_hitmap,

  // LINK-MISSING STATE
  output logic [2:0]                         mark_on,
  output logic [2:0][kc_pkg::LIN_W-1:0]      mark_first,
  output logic [2:0]                         mark_open,
  output logic [2:0][kc_pkg::LIN_W-1:0]      mark_end,

  // STATUS
  output logic [15:0]                        early_count,
  output logic [15:0]                        late_count,
  output logic [15:0]                        discard_count
);

  localparam int LIN_W  = kc_pkg::LIN_W;
  localparam int BX_W   = kc_pkg::BX_W;
  localparam int WORD_W = kc_pkg::ADDR_W + kc_pkg::HITMAP_W;

  localparam logic [LIN_W-1:0] ORIGIN_DELAY = LIN_W'(kc_pkg::ORIGIN_DELAY);  // 489
  localparam logic [LIN_W-1:0] MARK_SPAN    = LIN_W'(kc_pkg::MARK_SPAN);     // 506
  localparam logic [LIN_W-1:0] EARLY_LIMIT  = LIN_W'(kc_pkg::EARLY_LIMIT);
  localparam logic [LIN_W-1:0] MARK_REACH   = 12'd1600;  // oldest crossing a mark must cover

  // PIPELINE CONTROL
  // Stage A holds the popped word, stage B its age, and the output register the packet.
  logic       a_valid, b_valid;
  logic       a_spare;                // second entry of stage A, filled while stage A is held
  logic       out_free, b_go, b_drop, b_accept, a_go, a_accept, pop;
  logic [1:0] a_link, b_link;

  // A dropped packet also waits for a free output, which keeps the link marks and the age
  // compares off the accept terms. The sorter takes one packet per crossing, so this costs no rate.
  assign out_free = !ins_valid || ins_ready;
  assign b_go     = b_valid && out_free;
  assign b_accept = !b_valid || b_go;
  assign a_go     = a_valid && b_accept;
  assign a_accept = !a_spare;

  // LINK CHOICE
  // Round robin from the link after the one served last.
  logic [1:0] served_q, choice;
  logic       any_valid;

  always_comb begin
    choice    = served_q;
    any_valid = 1'b0;
    for (int step = 3; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = 2'((32'(served_q) + step) % 3);
      if (link_valid[candidate]) begin
        choice    = candidate;
        any_valid = 1'b1;
      end
    end
  end

  assign pop = a_accept && any_valid;

  always_comb begin
    link_ready = '0;
    link_ready[choice] = pop;
  end

  kc_tmr_reg #(.W(2)) served_reg (.clk, .rst, .en(pop), .d(choice), .q(served_q));

  // STAGE A
  // A word popped while stage A is held waits in the spare entry. The pop then depends on
  // registers only, which keeps the accept terms of stage B and the output off the FIFO read
  // pointers, and a word that is not held still reaches stage A in the cycle after its pop.
  logic [BX_W-1:0]   a_bx;
  logic [WORD_W-1:0] a_word;
  logic [1:0]        spare_link;
  logic [BX_W-1:0]   spare_bx;
  logic [WORD_W-1:0] spare_word;
  logic              a_load;

  assign a_load = !a_valid || a_go;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
      a_spare <= 1'b0;
    end else if (a_load) begin
      a_valid <= a_spare || pop;
      a_spare <= 1'b0;
    end else if (pop) begin
      a_spare <= 1'b1;
    end

    if (a_load && a_spare) begin
      a_link         <= spare_link;
      {a_bx, a_word} <= {spare_bx, spare_word};
    end else if (a_load && pop) begin
      a_link         <= choice;
      {a_bx, a_word} <= link_data[choice];
    end else if (pop) begin
      spare_link             <= choice;
      {spare_bx, spare_word} <= link_data[choice];
    end
  end

  // STAGE B: AGE
  // age = (now_bx - bx) mod orbit_len, and the distance into the future is orbit_len - age.
  // The age classes are registered with the packet.
  logic [12:0]       difference, age, ahead;
  logic              b_past, b_future, b_early;
  logic [LIN_W-1:0]  b_offset, b_now;
  logic [WORD_W-1:0] b_word;

  assign difference = {1'b0, now_bx} - {1'b0, a_bx};
  assign age        = difference[12] ? difference + orbit_len : difference;
  assign ahead      = orbit_len - age;

  always_ff @(posedge clk) begin
    if (rst)           b_valid <= 1'b0;
    else if (b_accept) b_valid <= a_go;
    if (a_go) begin
      b_link   <= a_link;
      b_word   <= a_word;
      b_past   <= age[12:10] == '0;
      b_future <= ahead[12:5] == '0 && (!ahead[4] || ahead[3:0] == '0);  // 16 or less
      b_early  <= ahead <= orbit_len >> 1;
      b_offset <= age[12:10] == '0 ? -age[LIN_W-1:0] : ahead[LIN_W-1:0];
      b_now    <= now_lin;
    end
  end

  // STAGE C: CLASSIFY AND COUNT
  // The sorter takes no packet while it sweeps, so the merge discards them then rather than
  // let the receive FIFOs fill and refuse the first packets after the sweep.
  logic             past, future, early, late, discard;
  logic [LIN_W-1:0] lin;
  logic [2:0]       link_good;

  assign past    = b_past;
  assign future  = !past && b_future;
  assign early   = !past && !future && b_early;
  assign late    = !past && !future && !early;
  assign discard = !link_good[b_link] || sweeping;
  assign b_drop  = discard || (!past && !future);
  assign lin     = b_now + b_offset;

  always_ff @(posedge clk) begin
    if (rst)           ins_valid <= 1'b0;
    else if (out_free) ins_valid <= b_go && !b_drop;
    if (out_free && b_go && !b_drop) begin
      ins_lin    <= lin;
      ins_asic   <= b_link;
      ins_addr   <= b_word[WORD_W-1:kc_pkg::HITMAP_W];
      ins_hitmap <= b_word[kc_pkg::HITMAP_W-1:0];
    end
  end

  // NEW ORIGIN
  // An accept or a link coming up sets the link's origin to now_lin - 489 a cycle late, from
  // the link's fresh flag and this register, so the accept terms stay off the link state.
  // Each link reads its origin through the flag.
  logic [LIN_W-1:0] fresh_origin;

  always_ff @(posedge clk) fresh_origin <= now_lin - ORIGIN_DELAY;

  function automatic logic [15:0] saturate_increment(input logic [15:0] count, input logic step);
    return (step && count != 16'hFFFF) ? count + 1'b1 : count;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      early_count   <= '0;
      late_count    <= '0;
      discard_count <= '0;
    end else begin
      early_count   <= saturate_increment(early_count, b_go && !discard && early);
      late_count    <= saturate_increment(late_count, b_go && !discard && late);
      discard_count <= saturate_increment(discard_count, b_go && discard);
    end
  end

  // LINK-MISSING STATE
  // A packet reaches the merge up to 480 + 9 crossings after its crossing, so a lost link
  // is marked from its last accept minus 489. After it is back, the first sync sets
  // mark_end to sync + 506, and the link's packets are discarded until now_lin + 16 reaches
  // it. A packet stamped before the sync is then discarded, and every discarded packet,
  // up to 16 crossings ahead, belongs to a marked crossing.
  typedef enum logic [1:0] {UP, LOST, WAIT_SYNC, DISCARD} link_state_e;

  // RESTART KIND
  // Only a restart of the crossing counter (power-up) leaves the front-end counters out of
  // step, so only then does every link start lost. After a lane reset alone every link that
  // is still up carries on unmarked. The flag outlives the lane reset and is taken once the
  // merge runs, and the decision waits SETTLE cycles for link_up, whose synchronizer shares
  // the lane reset.
  localparam logic [2:0] SETTLE = 3'd4;

  // REACH
  // A mark start or a link origin more than 1,600 crossings old is moved up to 1,600, the
  // value that the restart gives the mark start as well.
  logic [LIN_W-1:0] reach_lin;

  assign reach_lin = now_lin - MARK_REACH;

  // READOUT POINTER
  // The sorter's pointer is taken a cycle late, so it is two cycles old when a loss reads
  // the unread flag. An older pointer only sets the flag for longer.
  logic [LIN_W-1:0] readout_q;

  always_ff @(posedge clk) readout_q <= read_pointer;

  logic       restart_q;
  logic [2:0] settle_q;
  logic       settled, deciding;

  assign settled  = settle_q == SETTLE;
  assign deciding = settle_q == SETTLE - 3'd1;

  kc_tmr_reg #(.W(3)) settle_reg (.clk, .rst, .en(!settled), .d(settle_q + 3'd1), .q(settle_q));
  kc_tmr_reg #(.W(1), .INIT(1'b1)) restart_reg (
    .clk, .rst(counter_rst), .en(settled), .d(1'b0), .q(restart_q)
  );

  // Shared values that the links load
  logic [LIN_W-1:0] end_lin, lead_lin;

  assign end_lin  = now_lin + MARK_SPAN;
  assign lead_lin = now_lin + EARLY_LIMIT;  // newest crossing a packet can carry

  for (genvar k = 0; k < 3; k++) begin : g_link
    link_state_e      state_q, state_d;
    logic             on_d, open_d, unread_q, unread_d, fresh_q, fresh_d;
    logic             first_load, first_from_origin, end_load, origin_load;
    logic [LIN_W-1:0] origin_q, origin;
    logic [LIN_W-1:0] since_first, since_end, since_origin, ahead_of_readout;

    // The origin is the last accept minus 489, where a loss starts the mark.
    assign origin       = fresh_q ? fresh_origin : origin_q;
    assign since_first  = now_lin - mark_first[k];
    assign since_end    = lead_lin - mark_end[k];
    assign since_origin = now_lin - origin;

    // Range tests on the bits: 1,601 to 2,047 for the mark start, 1,601 to 2,527 for the
    // origin (an accept 1,112 to 2,038 old) and 1,536 to 2,047 after the discard for the hold.
    logic first_far, origin_far, end_far;

    assign first_far  = since_first[11:9] == 3'b011 && (since_first[8:7] != '0 || since_first[6] && since_first[5:0] != '0);
    assign origin_far = since_origin[11:9] == 3'b011 && (since_origin[8:7] != '0 || since_origin[6] && since_origin[5:0] != '0) ||
                        since_origin[11:9] == 3'b100 && since_origin[8:5] != '1;
    assign end_far    = since_end[11:9] == 3'b011;

    logic unused;
    assign unused = ^since_end[8:0];

    assign ahead_of_readout = mark_end[k] - readout_q;
    assign unread_d         = mark_on[k] && ahead_of_readout != '0 && !ahead_of_readout[LIN_W-1];

    // Marks and origins follow now_lin at a fixed reach, so the modulo comparisons stay valid
    // however long a link stays down or silent. Each value register loads only on a change.
    assign origin_load = fresh_q || origin_far;

    always_comb begin
      state_d           = state_q;
      on_d              = mark_on[k];
      open_d            = mark_open[k];
      first_load        = mark_on[k] && first_far;
      first_from_origin = 1'b0;
      end_load          = 1'b0;
      fresh_d           = b_go && b_link == 2'(k) && !b_drop;

      case (state_q)
        UP: begin
          if (mark_on[k] && !mark_open[k] && end_far) on_d = 1'b0;
          if (!link_up[k]) begin
            state_d = LOST;
            // A loss before the readout has passed the end of the previous mark extends that
            // mark over the crossings since its end, so its unread crossings keep their mark.
            if (!unread_q) begin
              first_load        = 1'b1;
              first_from_origin = 1'b1;
            end
            on_d   = 1'b1;
            open_d = 1'b1;
          end
        end
        LOST: if (link_up[k]) state_d = WAIT_SYNC;
        default: begin
          if (!link_up[k]) begin
            state_d = LOST;
            open_d  = 1'b1;
          end else if (sync_event) begin
            state_d  = DISCARD;
            open_d   = 1'b0;
            end_load = 1'b1;
          end else if (state_q == DISCARD && !since_end[LIN_W-1]) begin
            state_d = UP;
            fresh_d = 1'b1;
          end
        end
      endcase

      // Until the restart is decided, and while the counter restarts, every link counts as
      // lost with the mark reaching back in full.
      if (!settled || restart_q) begin
        state_d           = LOST;
        on_d              = 1'b1;
        open_d            = 1'b1;
        first_load        = 1'b1;
        first_from_origin = 1'b0;
        if (deciding && !restart_q && link_up[k]) begin
          state_d = UP;
          on_d    = 1'b0;
          open_d  = 1'b0;
          fresh_d = 1'b1;
        end
      end
    end

    kc_tmr_reg #(.W(2 + 1 + 1 + 1 + 1), .INIT({LOST, 2'b11, 2'b00})) state_reg (
      .clk, .rst, .en(1'b1),
      .d({state_d, on_d, open_d, unread_d, fresh_d}),
      .q({state_q, mark_on[k], mark_open[k], unread_q, fresh_q})
    );

    kc_tmr_reg #(.W(LIN_W)) first_reg (
      .clk, .rst, .en(first_load), .d(first_from_origin ? origin : reach_lin), .q(mark_first[k])
    );

    kc_tmr_reg #(.W(LIN_W)) end_reg (
      .clk, .rst, .en(end_load), .d(end_lin), .q(mark_end[k])
    );

    kc_tmr_reg #(.W(LIN_W)) origin_reg (
      .clk, .rst, .en(origin_load), .d(origin_far ? reach_lin : fresh_origin), .q(origin_q)
    );

    assign link_good[k] = state_q == UP;
  end

endmodule
