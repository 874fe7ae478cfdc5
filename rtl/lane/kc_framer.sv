// Output framer: packs sixteen tagged crossings into one frame for the least loaded link of the lane.
module kc_framer #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  // TAGGED STREAM
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [3:0]  in_run,
  input  logic [11:0] in_lin,
  input  logic [3:0]  in_marks,
  input  logic [23:0] in_rec,

  // CROSSING COUNTER
  input  logic [11:0] now_lin,
  input  logic [11:0] now_bx,
  input  logic [15:0] orbit_cnt,
  input  logic [12:0] orbit_len,

  // RESTART
  input  logic        counter_rst,      // reset of the crossing counter, for the kept crossings
  input  logic        tx_flush,         // the lane's transmit FIFOs start a flush
  input  logic [2:0]  eof_toggle,       // one change per EOF sent on each link, synchronized
  input  logic [2:0]  mark_on,
  input  logic [2:0][11:0] mark_first,
  input  logic [2:0]  mark_open,
  input  logic [2:0][11:0] mark_end,

  // SYMBOL STREAMS
  output logic [2:0]      sym_valid,
  input  logic [2:0]      sym_ready,
  output logic [2:0][8:0] sym_data,     // {k, data}

  // STATUS
  output logic [2:0][9:0] fill_max,     // buffer words in use, highest seen
  output logic [15:0]     frame_count,  // free-running counts, read by difference
  output logic [15:0]     drop_count,   // records beyond the frame limit
  output logic [15:0]     skip_count,   // crossings before the first frame boundary

  // SCRUB AND ECC EVENTS
  input  logic                    scrub_tick,
  input  logic [11:0]             scrub_addr,
  output logic                    scrub_miss,
  output logic [3:0]              ecc_valid,      // one per buffer read port, then the scrub
  output kc_pkg::ecc_event_t      ecc_event [4]
);

  localparam int LINKS = 3;
  localparam logic [8:0] SYM_FILL = {1'b1, kc_pkg::K28_5};
  localparam logic [8:0] SYM_SOF  = {1'b1, kc_pkg::K27_7};
  localparam logic [8:0] SYM_EOF  = {1'b1, kc_pkg::K29_7};
  localparam int TAIL_WORDS_MAX = 3 + 16 + 3 + 1 + 1;  // counts, extension counts, marks, end, spare
  localparam int STALE_WORDS = 2 + 1 + TAIL_WORDS_MAX; // most a buffer can grow in one cycle
  localparam int FRAME_RECORDS_MAX = 512 - 2 - TAIL_WORDS_MAX - STALE_WORDS;  // fits an empty buffer
  localparam int ROOM_RECORD_MAX = 512 - STALE_WORDS - 1 - TAIL_WORDS_MAX;     // load for a record
  localparam int ROOM_START_MAX = ROOM_RECORD_MAX - 2;                         // load for a start

  function automatic logic [26:0] pack(input logic [8:0] first, input logic [8:0] second, input logic [8:0] third);
    return {third, second, first};
  endfunction

  function automatic logic [8:0] data_symbol(input logic [7:0] value);
    return {1'b0, value};
  endfunction

  // A flush of the transmit FIFOs drops every frame queued in the buffers, from the cycle
  // after it starts, when the FIFOs take no more symbols.
  logic frame_rst, flushing;

  // KEPT CROSSINGS
  localparam int KEPT_DEPTH = 16;   // frames queued per link and not yet sent

  logic [LINKS-1:0][4:0] kept_write, kept_read;
  logic [LINKS-1:0]      kept_room;
  logic [LINKS-1:0]      eligible;

  kc_tmr_reg #(.W(1)) flushing_reg (.clk, .rst, .en(1'b1), .d(tx_flush), .q(flushing));

  assign frame_rst = rst || flushing;

  // BUFFERS
  logic [LINKS-1:0]       buffer_we;
  logic [LINKS-1:0][8:0]  buffer_addr;
  logic [LINKS-1:0][26:0] buffer_symbols;
  logic [LINKS-1:0]       buffer_commit;
  logic [LINKS-1:0][8:0]  read_ptr, write_ptr, write_ptr_d;
  logic [LINKS-1:0][8:0]  used, used_choice;
  logic [LINKS-1:0][1:0]  room_d;             // {record, start}
  logic [LINKS-1:0]       buffer_sbe, buffer_dbe;
  logic [LINKS-1:0][8:0]  buffer_error_addr;
  logic [LINKS-1:0]       scrub_read, scrub_write, functional_we;
  logic [LINKS-1:0]       scrub_want, force_read;
  logic [LINKS-1:0]       hold_d;             // a write-back is forced in the next cycle
  logic                   write_hold;         // a scrub write-back waits for a free write port
  logic [LINKS-1:0][33:0] scrub_data;
  logic [8:0]             scrub_word;         // word of the current tick
  logic [8:0]             commit_ptr;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    kc_framer_buffer buffer (
      .clk, .rst(frame_rst),
      .wr_en(buffer_we[l]), .wr_addr(buffer_addr[l]), .wr_symbols(buffer_symbols[l]),
      .commit(buffer_commit[l]), .commit_ptr,
      .sym_valid(sym_valid[l]), .sym_ready(sym_ready[l]), .sym_data(sym_data[l]),
      .scrub_want(scrub_want[l]), .scrub_force(force_read[l]), .scrub_addr(scrub_word),
      .scrub_read(scrub_read[l]), .scrub_data(scrub_data[l]),
      .read_ptr(read_ptr[l]), .sbe(buffer_sbe[l]), .dbe(buffer_dbe[l]), .error_addr(buffer_error_addr[l])
    );

    kc_tmr_reg #(.W(9)) write_ptr_reg (
      .clk, .rst(frame_rst), .en(1'b1), .d(write_ptr_d[l]), .q(write_ptr[l])
    );

    // Buffer load and room as of the previous cycle, registered to keep the subtraction
    // off the accept path. The room checks allow for one cycle of growth. They keep the
    // load below 512 words, so the pointers need no wrap bit.
    logic [8:0] used_now;

    assign used_now = write_ptr[l] - read_ptr[l];

    always_ff @(posedge clk) used[l] <= used_now;

    // The record limit is two words above the start limit, so one difference serves both.
    logic [9:0] over_start;

    assign over_start = {1'b0, used_now} - 10'(ROOM_START_MAX + 1);
    assign room_d[l]  = {(over_start[9] || over_start[8:0] <= 9'd1) && !(|hold_d),
                         over_start[9] && kept_room[l] && !(|hold_d)};

    // Load seen by the link choice. A link that must not take the next frame after a
    // restart looks full.
    always_ff @(posedge clk) used_choice[l] <= eligible[l] ? used_now : '1;
  end

  // INPUT REGISTER
  // Items pass through a two-entry skid register, so the accept decision starts from
  // registers and the input ready is a register. The group-end and first-crossing tests
  // are made as an item comes in.
  typedef struct packed {
    logic        last;
    logic [3:0]  run;
    logic [11:0] lin;
    logic [3:0]  marks;
    logic [23:0] rec;
    logic        close;     // end item that closes its group, lin[3:0] + run = 15
    logic        first;     // item of the first crossing of a group
  } item_t;

  item_t held, spare, incoming;
  logic  held_valid, spare_valid, held_ready, held_load, in_take;

  assign incoming = '{last: in_last, run: in_run, lin: in_lin, marks: in_marks, rec: in_rec,
                      close: in_last && in_run == ~in_lin[3:0], first: in_lin[3:0] == 4'd0};

  assign in_ready  = !rst && !spare_valid;
  assign in_take   = in_valid && in_ready;
  assign held_load = !held_valid || held_ready;

  kc_tmr_reg #(.W(2)) held_valid_reg (
    .clk, .rst, .en(1'b1),
    .d(held_load ? {spare_valid || in_take, 1'b0} : {1'b1, spare_valid || in_take}),
    .q({held_valid, spare_valid})
  );

  always_ff @(posedge clk) begin
    if (held_load) held <= spare_valid ? spare : incoming;
    if (in_take && !held_load) spare <= incoming;
  end

  // CURRENT ITEM
  // After a restart the regenerated crossings come first, then the held items. Items of a
  // crossing that a link-tx restart has already sent empty are dropped.
  item_t cur;
  logic  cur_valid, cur_ready, take, take_synced, item_ok;
  logic  regen_mode, regen_valid, regen_take, skip_on;
  logic  accept, in_sync_ok;

  assign cur_ready   = accept;
  assign take        = cur_valid && cur_ready;
  assign take_synced = cur_valid && in_sync_ok && item_ok;
  assign regen_take  = regen_mode && take;
  assign held_ready  = !rst && !flushing && !regen_mode && (skip_on || accept);

  // FRAME STATE
  logic        synced, in_frame;
  logic [1:0]  frame_link;
  logic [8:0]  frame_start;
  logic [11:0] header_bx;
  logic [15:0] header_orbit;
  logic        header_d;
  logic [8:0]  xing_records;                        // at most the frame limit
  logic        xing_dropped;
  logic [8:0]  frame_records;
  logic        frame_full;                          // frame holds its most records
  logic [15:0][3:0] count_nibble, mark_nibble;
  logic [4:0]  ext_pushed;                          // extension counts of the open frame
  logic        frame_marked;                        // a crossing of the open frame has marks

  // TAIL STATE
  // The tail words are reserved at the handoff, 8 words plus one per extension count
  // already known, so the next frame can start behind them at once. The header goes back
  // into the two words kept free at the frame start, and reserved words left over are
  // written as fill. The tail takes the write port only when no record needs it.
  typedef enum logic [3:0] {
    TAIL_HEAD_0  = 4'd0,
    TAIL_HEAD_1  = 4'd1,
    TAIL_COUNT_0 = 4'd2,
    TAIL_COUNT_1 = 4'd3,
    TAIL_COUNT_2 = 4'd4,
    TAIL_EXT     = 4'd5,
    TAIL_MARK_0  = 4'd6,
    TAIL_MARK_1  = 4'd7,
    TAIL_MARK_2  = 4'd8,
    TAIL_END     = 4'd9,
    TAIL_FILL    = 4'd10,
    TAIL_COMMIT  = 4'd11
  } tail_step_t;

  logic        tail_busy;
  tail_step_t  tail_step;
  logic [3:0]  tail_step_q;
  logic [1:0]  tail_link;
  logic [4:0]  tail_ext_left;
  logic [15:0][3:0] tail_counts, tail_marks;
  logic        tail_has_marks;
  logic [8:0]  tail_frame_start;
  logic [31:0] tail_header;
  logic        tail_append;                         // step writes at the tail address
  logic [8:0]  tail_addr, tail_end;
  logic        tail_write, tail_yield, tail_wants, tail_blocked;
  logic        tail_start;                          // tail begins in the next cycle
  logic        tail_free;                           // neither busy nor starting

  assign tail_step = tail_step_t'(tail_step_q);

  // LEAST LOADED LINK
  // Between frames the link register follows the least loaded link, from the load a
  // cycle back, and it holds from the first item of a frame to its last.
  logic [1:0] least;

  always_comb begin
    least = 2'd0;
    for (int l = 1; l < LINKS; l++)
      if (used_choice[l] < used_choice[least]) least = 2'(l);
  end

  // INPUT PATH
  logic        start_frame, start_room;
  logic        frame_room_record, frame_room_start;
  logic [1:0]  item_link;
  logic [8:0]  item_ptr, item_ptr_next;
  logic        record_write, record_drop;
  logic        end_item, frame_close;
  logic [11:0] age;
  logic [11:0] start_bx;
  logic [15:0] start_orbit;

  assign in_sync_ok  = synced || cur.first;
  assign start_frame = cur_valid && in_sync_ok && !in_frame;
  assign item_link   = frame_link;
  assign start_room  = frame_room_start;
  assign item_ptr    = write_ptr[frame_link] + (in_frame ? 9'd0 : 9'd2);
  assign record_drop = !cur.last && frame_full;
  assign tail_append = tail_step != TAIL_HEAD_0 && tail_step != TAIL_HEAD_1;
  assign tail_wants   = tail_busy && tail_step != TAIL_COMMIT && !(tail_step == TAIL_FILL && tail_addr == tail_end);
  assign tail_blocked = tail_wants && write_hold;
  assign tail_write   = tail_wants && !tail_blocked;
  assign tail_yield  = record_write && item_link == tail_link;
  assign end_item    = cur.last;
  assign frame_close = cur.close;

  // The take and the record write are formed from registers directly, which keeps them
  // shallow for the many registers they enable.
  always_comb begin
    if (end_item)      item_ok = (in_frame || start_room) && (!frame_close || tail_free);
    else if (in_frame) item_ok = frame_full || frame_room_record;
    else               item_ok = start_room;
  end

  assign accept       = !in_sync_ok || item_ok;
  assign record_write = cur_valid && in_sync_ok && !cur.last && !frame_full && (in_frame ? frame_room_record : start_room);

  // First crossing of the frame, placed in the orbit from its age.
  assign age = now_lin - cur.lin;

  logic [12:0] bx_diff;                             // borrow in the top bit

  assign bx_diff     = {1'b0, now_bx} - {1'b0, age};
  assign start_bx    = bx_diff[12] ? 12'(bx_diff + orbit_len) : bx_diff[11:0];
  assign start_orbit = orbit_cnt - 16'(bx_diff[12]);

  logic       frame_open_d;
  logic [1:0] frame_link_d;

  assign frame_open_d = (take_synced) ? !frame_close : in_frame;
  assign frame_link_d = frame_open_d ? frame_link : least;

  kc_tmr_reg #(.W(4)) frame_reg (
    .clk, .rst(frame_rst), .en(1'b1),
    .d({synced || take_synced, frame_open_d, frame_link_d}),
    .q({synced, in_frame, frame_link})
  );

  // Room of the frame's link, taken a cycle ahead, so accept starts from a register and not
  // from the link choice. A record needs room on the link held, which is the frame's link
  // in the next cycle whenever a frame is open then, and a start needs room on the least
  // loaded link, which is the frame's link in the next cycle whenever none is open.
  kc_tmr_reg #(.W(2)) frame_room_reg (
    .clk, .rst(frame_rst), .en(1'b1),
    .d({room_d[frame_link][1], room_d[least][0]}), .q({frame_room_record, frame_room_start})
  );

  always_ff @(posedge clk) begin
    if (start_frame && cur_ready) begin
      frame_start  <= write_ptr[frame_link];
      header_bx    <= start_bx;
      header_orbit <= start_orbit;
    end
  end

  // Discontinuity on the first frame after a reset or a flush, which is the frame at K
  // after a restart.
  logic pending_d;

  kc_tmr_reg #(.W(1), .INIT(1'b1)) discontinuity_reg (
    .clk, .rst(frame_rst), .en(start_frame && cur_ready), .d(1'b0), .q(pending_d)
  );

  always_ff @(posedge clk) begin
    if (start_frame && cur_ready) header_d <= pending_d;
  end

  // Record and mark counts of the open frame. An end item writes the nibbles of its own
  // crossing and of the empty crossings of its run.
  logic [8:0]  records_now;
  logic        escaped;
  logic [3:0]  run_end;
  logic [15:0] run_mask, run_first;

  assign run_end = cur.lin[3:0] + cur.run;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      run_first[i] = 4'(i) == cur.lin[3:0];
      run_mask[i]  = 4'(i) >= cur.lin[3:0] && 4'(i) <= run_end;
    end
  end

  logic [4:0]  ext_head, ext_tail;
  logic [8:0]  ext_mem [32];
  logic [8:0]  ext_out;

  assign records_now = xing_records;
  assign escaped     = records_now[8:4] != '0 || records_now[3:0] == 4'hF;

  always_ff @(posedge clk) begin
    if (frame_rst) begin
      xing_records  <= '0;
      xing_dropped  <= 1'b0;
      frame_records <= '0;
      frame_full    <= 1'b0;
      frame_marked  <= 1'b0;
    end else if (take_synced) begin
      if (cur.last) begin
        xing_records <= '0;
        xing_dropped <= 1'b0;
        if (frame_close) begin
          frame_records <= '0;
          frame_full    <= 1'b0;
          frame_marked  <= 1'b0;
        end else if (cur.marks != '0 || xing_dropped) frame_marked <= 1'b1;
      end else begin
        xing_records <= xing_records + 9'(!record_drop);
        xing_dropped <= xing_dropped || record_drop;
        frame_records <= frame_records + 9'(!record_drop);
        if (frame_records == 9'(FRAME_RECORDS_MAX - 1)) frame_full <= 1'b1;
      end
    end
  end

  // The nibbles of an end item are written a cycle after it is taken, from registered
  // values, which keeps the sixteen nibble enables off the accept path.
  logic             nibble_write;
  logic [15:0]      nibble_mask, nibble_first;
  logic [3:0]       nibble_count, nibble_marks;
  logic             nibble_dropped;

  always_ff @(posedge clk) begin
    nibble_write   <= !frame_rst && take_synced && cur.last;
    nibble_mask    <= run_mask;
    nibble_first   <= run_first;
    nibble_count   <= escaped ? 4'hF : records_now[3:0];
    nibble_marks   <= cur.marks;
    nibble_dropped <= xing_dropped;
    if (nibble_write) begin
      for (int i = 0; i < 16; i++) begin
        if (nibble_mask[i]) begin
          count_nibble[i] <= nibble_first[i] ? nibble_count : 4'h0;
          mark_nibble[i]  <= nibble_marks | {nibble_first[i] && nibble_dropped, 3'b0};
        end
      end
    end
  end

  // The number of extension counts of the open frame must match the queue, so it is
  // triplicated like the queue pointers.
  kc_tmr_reg #(.W(5)) ext_pushed_reg (
    .clk, .rst(frame_rst), .en(take_synced && cur.last),
    .d(frame_close ? 5'd0 : ext_pushed + 5'(escaped)), .q(ext_pushed)
  );

  // EXTENSION COUNTS
  // Full counts of escaped crossings wait here in order until the tail writes them.
  // The push is registered to keep it off the accept path. The tail reads extension
  // counts three cycles after its handoff at the earliest, so the late push is safe.
  logic        ext_push, ext_pop;
  logic [8:0]  ext_value;

  always_ff @(posedge clk) begin
    ext_value <= records_now;
  end

  kc_tmr_reg #(.W(1)) ext_push_reg (
    .clk, .rst(frame_rst), .en(1'b1), .d(take_synced && cur.last && escaped), .q(ext_push)
  );

  always_ff @(posedge clk) begin
    if (ext_push) ext_mem[ext_tail] <= ext_value;
  end

  assign ext_out = ext_mem[ext_head];

  kc_tmr_reg #(.W(10), .SPLIT_CARRY(1'b1)) ext_ptr_reg (
    .clk, .rst(frame_rst), .en(ext_push || ext_pop),
    .d({ext_pop ? ext_head + 5'd1 : ext_head, ext_tail + 5'(ext_push)}),
    .q({ext_head, ext_tail})
  );

  // TAIL HANDOFF
  // The nibbles are taken two cycles after the handoff, once the closing item has written
  // its own. The next frame cannot close before then, so nothing overwrites them early.
  // The header and the frame start are taken a cycle after the handoff, when a frame of one
  // item has loaded them too. A frame that starts in that cycle changes them a cycle later.
  logic tail_take;

  always_ff @(posedge clk) tail_take <= tail_start;

  logic       handoff;
  logic [4:0] handoff_ext;
  logic       handoff_marks;

  assign handoff       = take_synced && frame_close;
  assign handoff_ext   = ext_pushed + 5'(escaped);
  assign handoff_marks = frame_marked || cur.marks != '0 || xing_dropped;

  always_ff @(posedge clk) begin
    if (tail_take) begin
      tail_counts <= count_nibble;
      tail_marks  <= mark_nibble;
    end
    if (handoff) tail_has_marks <= handoff_marks;
    if (tail_start) begin
      tail_frame_start <= frame_start;
      tail_header      <= {tail_has_marks, header_d, 2'(LANE), header_bx, header_orbit};
    end
  end

  // TAIL SEQUENCE
  logic [26:0] tail_symbols;
  tail_step_t tail_next;

  always_comb begin
    tail_symbols = pack(SYM_FILL, SYM_FILL, SYM_FILL);
    tail_next    = tail_step;
    ext_pop      = 1'b0;
    case (tail_step)
      TAIL_HEAD_0: begin
        tail_symbols = pack(SYM_SOF, data_symbol(tail_header[31:24]), data_symbol(tail_header[23:16]));
        tail_next    = TAIL_HEAD_1;
      end
      TAIL_HEAD_1: begin
        tail_symbols = pack(data_symbol(tail_header[15:8]), data_symbol(tail_header[7:0]), SYM_FILL);
        tail_next    = TAIL_COUNT_0;
      end
      TAIL_COUNT_0: begin
        tail_symbols = pack(data_symbol({tail_counts[0], tail_counts[1]}),
                            data_symbol({tail_counts[2], tail_counts[3]}),
                            data_symbol({tail_counts[4], tail_counts[5]}));
        tail_next = TAIL_COUNT_1;
      end
      TAIL_COUNT_1: begin
        tail_symbols = pack(data_symbol({tail_counts[6], tail_counts[7]}),
                            data_symbol({tail_counts[8], tail_counts[9]}),
                            data_symbol({tail_counts[10], tail_counts[11]}));
        tail_next = TAIL_COUNT_2;
      end
      TAIL_COUNT_2: begin
        tail_symbols = pack(data_symbol({tail_counts[12], tail_counts[13]}),
                            data_symbol({tail_counts[14], tail_counts[15]}), SYM_FILL);
        tail_next = tail_ext_left != '0 ? TAIL_EXT : tail_has_marks ? TAIL_MARK_0 : TAIL_END;
      end
      TAIL_EXT: begin
        tail_symbols = pack(data_symbol({7'b0, ext_out[8]}), data_symbol(ext_out[7:0]), SYM_FILL);
        ext_pop      = tail_busy && !tail_yield && !tail_blocked;
        tail_next    = tail_ext_left != 5'd1 ? TAIL_EXT : tail_has_marks ? TAIL_MARK_0 : TAIL_END;
      end
      TAIL_MARK_0: begin
        tail_symbols = pack(data_symbol({tail_marks[0], tail_marks[1]}),
                            data_symbol({tail_marks[2], tail_marks[3]}),
                            data_symbol({tail_marks[4], tail_marks[5]}));
        tail_next = TAIL_MARK_1;
      end
      TAIL_MARK_1: begin
        tail_symbols = pack(data_symbol({tail_marks[6], tail_marks[7]}),
                            data_symbol({tail_marks[8], tail_marks[9]}),
                            data_symbol({tail_marks[10], tail_marks[11]}));
        tail_next = TAIL_MARK_2;
      end
      TAIL_MARK_2: begin
        tail_symbols = pack(data_symbol({tail_marks[12], tail_marks[13]}),
                            data_symbol({tail_marks[14], tail_marks[15]}), SYM_FILL);
        tail_next = TAIL_END;
      end
      TAIL_END: begin
        tail_symbols = pack(SYM_EOF, SYM_FILL, SYM_FILL);
        tail_next    = TAIL_FILL;
      end
      TAIL_FILL: if (tail_addr == tail_end) tail_next = TAIL_COMMIT;
      default: tail_next = TAIL_HEAD_0;
    endcase
  end

  logic tail_done;

  assign tail_done = tail_busy && tail_step == TAIL_COMMIT;

  logic [4:0] tail_reserve;
  logic       tail_advance;
  logic [4:0] tail_ext_less;
  logic [8:0] tail_addr_next;

  // Steps are computed ahead and chosen late, because the yield to a record decides them.
  assign tail_ext_less  = tail_ext_left - 5'd1;
  assign tail_addr_next = tail_addr + 9'd1;

  assign tail_reserve = 5'd8 + ext_pushed;
  assign tail_advance = tail_busy && !tail_blocked && (!tail_write || !tail_yield);

  // The tail starts a cycle after the handoff, from values taken at the handoff, to keep
  // the input handshake off the enables of the tail registers.
  logic [1:0] start_link;
  logic [4:0] start_ext;
  logic [8:0] start_addr, start_end;

  kc_tmr_reg #(.W(1)) tail_start_reg (
    .clk, .rst(frame_rst), .en(1'b1), .d(handoff), .q(tail_start)
  );

  // The tail's two busy terms for a closing item are registered as one flag, taken from
  // the next values of both.
  kc_tmr_reg #(.W(1), .INIT(1'b1)) tail_free_reg (
    .clk, .rst(frame_rst), .en(1'b1),
    .d(!handoff && !tail_start && !(tail_advance ? !tail_done : tail_busy)), .q(tail_free)
  );

  always_ff @(posedge clk) begin
    if (handoff) begin
      start_link <= item_link;
      start_ext  <= handoff_ext;
      start_addr <= item_ptr;
      start_end  <= item_ptr_next;
    end
  end

  kc_tmr_reg #(.W(5 + 2 + 5 + 9 + 9)) tail_reg (
    .clk, .rst(frame_rst), .en(tail_start || tail_advance),
    .d(tail_start ? {1'b1, TAIL_HEAD_0, start_link, start_ext, start_addr, start_end}
               : {!tail_done, tail_next, tail_link, ext_pop ? tail_ext_less : tail_ext_left,
                  (tail_write && tail_append) ? tail_addr_next : tail_addr, tail_end}),
    .q({tail_busy, tail_step_q, tail_link, tail_ext_left, tail_addr, tail_end})
  );

  assign commit_ptr = tail_end;

  // BUFFER PORTS
  logic [LINKS-1:0]       write_clash;        // the framer wrote the word being scrubbed
  logic [26:0]            scrub_fixed;        // corrected word of the write-back

  // The step of the write pointer is chosen from the item alone, which is what record_write
  // and the handoff decide whenever the item is taken. Only the link of the frame takes it.
  logic [4:0] tail_offset, ptr_offset;

  assign tail_offset   = tail_reserve + (in_frame ? 5'd0 : 5'd2);
  assign ptr_offset    = (!cur.last && !record_drop) ? (in_frame ? 5'd1 : 5'd3)
                       : frame_close ? tail_offset : (in_frame ? 5'd0 : 5'd2);
  assign item_ptr_next = write_ptr[frame_link] + 9'(ptr_offset);

  // The tail and a scrub write-back share one word and one address, so a write-back goes in a
  // cycle when the tail doesn't write, and only the link of a record takes the record instead.
  logic [8:0]       shared_addr;
  logic [26:0]      shared_symbols, record_symbols;
  logic             scrub_shared;
  logic [LINKS-1:0] record_at;

  assign scrub_shared   = write_hold || !tail_wants;

  assign record_symbols = pack(data_symbol(cur.rec[23:16]), data_symbol(cur.rec[15:8]), data_symbol(cur.rec[7:0]));
  assign shared_addr    = scrub_shared ? scrub_word
                        : tail_append ? tail_addr : tail_frame_start + 9'(tail_step == TAIL_HEAD_1);
  assign shared_symbols = scrub_shared ? scrub_fixed : tail_symbols;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      record_at[l]      = record_write && item_link == 2'(l);
      functional_we[l]  = record_at[l] || (tail_write && tail_link == 2'(l));
      buffer_we[l]      = functional_we[l] || scrub_write[l];
      buffer_addr[l]    = record_at[l] ? item_ptr : shared_addr;
      buffer_symbols[l] = record_at[l] ? record_symbols : shared_symbols;
      buffer_commit[l]  = tail_done && tail_link == 2'(l);
      write_ptr_d[l]    = (take_synced && item_link == 2'(l)) ? item_ptr_next : write_ptr[l];
    end
  end

  // KEPT CROSSINGS
  // Each link keeps the frame numbers (lin[11:4]) of its frames queued and not yet sent in
  // full. They and the number of the frame being built are reset with the crossing counter
  // only, so they survive core and link-tx resets. A frame is queued at its handoff and
  // leaves when its transmitter reports the EOF sent. K is the oldest of the three links.
  logic [7:0]            next_kept;                 // frame being built, or the next one
  logic                  kept_valid;
  logic [LINKS-1:0]      eof_seen, eof_sent;
  logic [LINKS-1:0][7:0] kept_frame, kept_lag;
  logic                  restart, restart_core, restart_tx, after_reset;
  logic [7:0]            restart_frame;

  // Each item taken and each handoff reach the kept state a cycle later, which keeps the
  // queue pointers off the accept path. Both move at the same edge, so a frame is never
  // missing from both.
  logic             taken_q;
  logic [LINKS-1:0] push_q;
  logic [7:0]       taken_frame, next_frame;

  kc_tmr_reg #(.W(1 + LINKS)) kept_step_reg (
    .clk, .rst(counter_rst), .en(1'b1),
    .d({take_synced, {LINKS{handoff}} & (LINKS'(1) << item_link)}), .q({taken_q, push_q})
  );

  always_ff @(posedge clk) begin
    taken_frame <= cur.lin[11:4];
    next_frame  <= cur.lin[11:4] + 8'(frame_close);
  end

  kc_tmr_reg #(.W(1 + 8)) next_kept_reg (
    .clk, .rst(counter_rst), .en(taken_q || restart),
    .d({1'b1, restart ? restart_frame : next_frame}),
    .q({kept_valid, next_kept})
  );

  kc_tmr_reg #(.W(LINKS)) eof_seen_reg (
    .clk, .rst(counter_rst), .en(1'b1), .d(eof_toggle), .q(eof_seen)
  );

  assign eof_sent = eof_toggle ^ eof_seen;

  for (genvar l = 0; l < LINKS; l++) begin : g_kept
    logic [7:0] slot [KEPT_DEPTH];
    logic [7:0] head;
    logic       queued, push, pop;

    assign queued = kept_write[l] != kept_read[l];
    assign push   = push_q[l] && !restart;
    assign pop    = eof_sent[l] && queued;
    assign head   = slot[kept_read[l][3:0]];

    always_ff @(posedge clk) begin
      if (push) slot[kept_write[l][3:0]] <= taken_frame;
    end

    // A restart empties the queue, because every frame in it is sent again.
    kc_tmr_reg #(.W(10), .SPLIT_CARRY(1'b1)) pointer_reg (
      .clk, .rst(counter_rst), .en(1'b1),
      .d({kept_write[l] + 5'(push), restart ? kept_write[l] : kept_read[l] + 5'(pop)}),
      .q({kept_write[l], kept_read[l]})
    );

    // The start of a frame is judged a cycle early, so one slot is kept in hand.
    always_ff @(posedge clk) begin
      kept_room[l]  <= 5'(kept_write[l] - kept_read[l]) < 5'(KEPT_DEPTH - 1);
      kept_frame[l] <= queued ? head : next_kept;
      kept_lag[l]   <= queued ? next_kept - head : 8'd0;
    end
  end

  always_comb begin
    logic [1:0] oldest;
    oldest = 2'd0;
    for (int l = 1; l < LINKS; l++)
      if (kept_lag[l] > kept_lag[oldest]) oldest = 2'(l);
    restart_frame = kept_frame[oldest];
  end

  // RESTART
  // A core reset restarts the lane in the first cycle after its release, a flush of the
  // transmit FIFOs at once. Neither applies before the first frame after power-up.
  kc_tmr_reg #(.W(1), .INIT(1'b1)) after_reset_reg (
    .clk, .rst, .en(1'b1), .d(1'b0), .q(after_reset)
  );

  assign restart_core = after_reset && !rst && kept_valid;
  assign restart_tx   = flushing && !rst && kept_valid;
  assign restart      = restart_core || restart_tx;

  // Until each link has passed its own kept frame, it takes no earlier frame, so every link
  // carries its frames in crossing order across the restart.
  for (genvar l = 0; l < LINKS; l++) begin : g_floor
    logic [7:0] floor_frame, ahead;
    logic       limited;

    logic       passed;

    assign ahead       = next_kept - floor_frame;
    assign passed      = ahead < 8'd128;
    assign eligible[l] = !limited || passed;

    kc_tmr_reg #(.W(1 + 8)) floor_reg (
      .clk, .rst, .en(restart || (limited && passed)),
      .d({restart, restart ? kept_frame[l] : floor_frame}),
      .q({limited, floor_frame})
    );
  end

  // REGENERATED CROSSINGS
  // Every crossing from K on is sent again empty and marked bad, frame by frame. After a
  // link-tx reset the run ends with the last crossing taken, and the rest of a crossing
  // taken in part is dropped. After a core reset or a clock loss it ends where the sorter
  // starts (E + 16), which its first item shows. Until that item comes, a crossing is sent
  // only once it is RESTART_PACE old, which keeps the run behind the sorter's first crossing
  // by at least two early limits.
  localparam int RESTART_PACE = kc_pkg::READOUT_DELAY + 2 * kc_pkg::EARLY_LIMIT;

  logic [11:0] regen_lin, regen_end, taken_end, regen_age;
  logic        end_known, taken_partial, regen_paced, regen_more, regen_load;
  logic        regen_mode_d, end_known_d, skip_d;
  logic [11:0] regen_lin_d, regen_end_d;

  // End of a link-tx run, the crossing after the last one taken, whole or in part
  kc_tmr_reg #(.W(1 + 12)) taken_reg (
    .clk, .rst, .en(take_synced),
    .d({!cur.last, cur.lin + (cur.last ? 12'(cur.run) + 12'd1 : 12'd1)}),
    .q({taken_partial, taken_end})
  );

  // The merge decides the state of its links a few cycles after a core reset, so the run
  // waits for it before it reads the marks.
  logic [3:0] regen_wait;

  kc_tmr_reg #(.W(4)) regen_wait_reg (
    .clk, .rst, .en(restart || regen_wait != '0), .d(restart ? 4'hF : regen_wait - 4'd1), .q(regen_wait)
  );

  assign regen_age  = now_lin - regen_lin;
  assign regen_more = end_known ? regen_lin != regen_end : regen_paced;
  assign regen_load = regen_mode && regen_more && regen_wait == '0 && (!regen_valid || regen_take);


  always_ff @(posedge clk) regen_paced <= regen_age >= 12'(RESTART_PACE);

  // The next crossing is summed from the register and picked by the load, which keeps the
  // carry chain off the take path.
  logic [11:0] regen_lin_next;

  assign regen_lin_next = regen_lin + 12'd1;

  always_comb begin
    regen_mode_d = regen_mode;
    end_known_d  = end_known;
    skip_d       = skip_on;
    regen_lin_d  = regen_load ? regen_lin_next : regen_lin;
    regen_end_d  = regen_end;
    if (regen_mode && !end_known && held_valid) begin
      end_known_d = 1'b1;
      regen_end_d = held.lin;
    end
    if (regen_mode && end_known && !regen_more && (!regen_valid || regen_take)) regen_mode_d = 1'b0;
    if (skip_on && held_valid && held_ready && held.last) skip_d = 1'b0;
    if (restart) begin
      regen_mode_d = 1'b1;
      end_known_d  = restart_tx && !(regen_mode && !end_known);
      skip_d       = restart_tx && taken_partial;
      regen_lin_d  = {restart_frame, 4'd0};
      regen_end_d  = taken_end;
    end
  end

  kc_tmr_reg #(.W(3 + 12 + 12)) regen_reg (
    .clk, .rst, .en(1'b1),
    .d({regen_mode_d, end_known_d, skip_d, regen_lin_d, regen_end_d}),
    .q({regen_mode, end_known, skip_on, regen_lin, regen_end})
  );

  logic regen_valid_d, held_valid_d;

  assign regen_valid_d = !restart && (regen_load || (regen_valid && !regen_take));
  assign held_valid_d  = held_load ? spare_valid || in_take : 1'b1;

  kc_tmr_reg #(.W(1)) regen_valid_reg (
    .clk, .rst, .en(1'b1), .d(regen_valid_d), .q(regen_valid)
  );

  // The valid of the current item is a register of its own, which keeps the choice between
  // the two sources and the flush off the accept path. No item is taken in the cycle of a
  // link-tx restart. In the cycle a reset asserts, an item may still be taken, and the reset
  // clears what it changed.
  kc_tmr_reg #(.W(1)) cur_valid_reg (
    .clk, .rst, .en(1'b1), .d(!tx_flush && (regen_mode_d ? regen_valid_d : held_valid_d && !skip_d)),
    .q(cur_valid)
  );

  // Missing marks of a regenerated crossing, by the sorter's rule, from the merge's state
  // now and from a copy of it taken before the restart. The merge forgets its marks at a
  // core reset, and the copy, which is outside the core reset, keeps them for the crossings
  // sent again.
  logic [2:0]       on_q, open_q, kept_on, kept_open, regen_missing;
  logic [2:0][11:0] first_q, end_q, kept_first, kept_end;

  always_ff @(posedge clk) begin
    on_q    <= mark_on;
    open_q  <= mark_open;
    first_q <= mark_first;
    end_q   <= mark_end;
  end

  always_ff @(posedge clk) begin
    if (counter_rst) begin
      kept_on <= '0;
    end else if (!after_reset && !regen_mode) begin
      kept_on    <= on_q;
      kept_open  <= open_q;
      kept_first <= first_q;
      kept_end   <= end_q;
    end
  end

  function automatic logic missing(input logic on, input logic open, input logic [11:0] first,
                                   input logic [11:0] last, input logic [11:0] lin);
    logic [11:0] since_first, since_end;
    since_first = lin - first;
    since_end   = lin - last;
    return on && since_first < 12'd2048 && (open || since_end >= 12'd2048);
  endfunction

  always_comb begin
    for (int k = 0; k < 3; k++)
      regen_missing[k] = missing(on_q[k], open_q[k], first_q[k], end_q[k], regen_lin) ||
                         missing(kept_on[k], kept_open[k], kept_first[k], kept_end[k], regen_lin);
  end

  item_t regen_next, held_next;

  assign regen_next = '{last: 1'b1, run: 4'd0, lin: regen_lin, marks: {1'b1, regen_missing}, rec: '0,
                        close: regen_lin[3:0] == 4'd15, first: regen_lin[3:0] == 4'd0};
  assign held_next  = held_load ? (spare_valid ? spare : incoming) : held;

  // The current item is loaded with the next regenerated item or the next held one, so the
  // choice between them stays off the accept path. A regenerated item stays in it until it
  // is taken, because the run keeps its item valid until then and no restart or end of
  // the run comes first. Fields that are constant in a regenerated item are loaded as such.
  always_ff @(posedge clk) begin
    if (!regen_mode_d)   cur <= held_next;
    else if (regen_load) cur <= regen_next;
    else                 cur <= '{last: 1'b1, run: 4'd0, lin: cur.lin, marks: cur.marks, rec: '0,
                                  close: cur.close, first: cur.first};
  end

  // SCRUB
  // At each tick every buffer reads the word at the scrub address on its read port, in a
  // cycle that the drain leaves free. A read that has waited SCRUB_FORCE cycles takes the
  // port from the drain. One decoder takes the words in turn. A single error is written
  // back in a cycle without a framer write to the shared word, unless the framer wrote the
  // word since the scrub read it. Words outside the frames are scrubbed as well.
  localparam int SCRUB_FORCE = 16;   // a power of two

  typedef enum logic [1:0] {
    SCRUB_IDLE  = 2'd0,
    SCRUB_READ  = 2'd1,
    SCRUB_CHECK = 2'd2,
    SCRUB_WRITE = 2'd3
  } scrub_step_t;

  logic [LINKS-1:0]       check_ready, check_pick;
  logic [LINKS-1:0][33:0] scrub_saved;
  logic [LINKS-1:0][1:0]  step_q;
  logic                   result_valid, result_sbe, result_dbe;
  logic [1:0]             result_link;
  logic [26:0]            result_data;
  logic                   any_busy;

  // A framer write clashes with the scrub word as it reaches the block RAM, a cycle after the
  // framer makes it. The compare is made with the scrub word of that cycle and registered,
  // which keeps it off the scrub steps and the room path.
  logic [8:0] scrub_word_d;

  assign scrub_word_d = rst ? 9'd0 : scrub_tick ? scrub_addr[8:0] : scrub_word;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) write_clash[l] <= functional_we[l] && buffer_addr[l] == scrub_word_d;
  end

  kc_tmr_reg #(.W(9)) scrub_word_reg (
    .clk, .rst, .en(scrub_tick), .d(scrub_addr[8:0]), .q(scrub_word)
  );

  // Only a write-back still waiting 2 x SCRUB_FORCE cycles after the tick holds off the
  // framer's writes, because a held write can move a frame on the line.
  kc_tmr_reg #(.W(1)) write_hold_reg (.clk, .rst, .en(1'b1), .d(|hold_d), .q(write_hold));

  // A tick that finds a buffer still busy with the last one is a miss.
  always_comb begin
    any_busy = 1'b0;
    for (int l = 0; l < LINKS; l++) any_busy |= step_q[l] != SCRUB_IDLE;
  end

  always_ff @(posedge clk) begin
    if (rst) scrub_miss <= 1'b0;
    else     scrub_miss <= scrub_tick && any_busy;
  end

  // Lowest buffer with a word waiting goes to the decoder, one word at a time, since the
  // corrected word is held in one register until its write-back.
  logic [LINKS-1:0] pending;

  always_comb begin
    check_pick = '0;
    for (int l = 0; l < LINKS; l++)
      if (check_ready[l] && check_pick == '0 && pending == '0) check_pick[l] = 1'b1;
  end

  // Every buffer enters its read step at the tick, so one count of the cycles since the
  // tick tells each read and write-back how long it has waited. It stops at 2 x SCRUB_FORCE.
  localparam int SINCE_W = $clog2(SCRUB_FORCE) + 2;

  logic [SINCE_W-1:0] since_tick;
  logic               forced, write_forced;

  assign forced       = |since_tick[SINCE_W-1:SINCE_W-2];
  assign write_forced = since_tick[SINCE_W-1];

  kc_tmr_reg #(.W(SINCE_W)) since_tick_reg (
    .clk, .rst, .en(scrub_tick || !write_forced), .d(scrub_tick ? '0 : since_tick + 1'b1), .q(since_tick)
  );

  for (genvar l = 0; l < LINKS; l++) begin : g_scrub
    scrub_step_t step, step_d;
    logic        ready, ready_d, cancel, cancel_d, done, wrote, read_q, read_clash;

    assign step           = scrub_step_t'(step_q[l]);
    assign scrub_want[l]  = step == SCRUB_READ && !read_q;
    assign force_read[l]  = forced && step == SCRUB_READ;
    assign hold_d[l]      = step_d == SCRUB_WRITE && write_forced;
    assign scrub_write[l] = step == SCRUB_WRITE && (write_hold || (!tail_wants && !record_at[l]))
                            && !wrote && !cancel && !write_clash[l];
    assign pending[l]     = (step == SCRUB_CHECK && !ready) || step == SCRUB_WRITE;
    assign check_ready[l] = step == SCRUB_CHECK && ready;
    assign done           = result_valid && result_link == 2'(l);

    always_comb begin
      step_d   = step;
      ready_d  = ready;
      cancel_d = cancel || read_clash || (write_clash[l] && (step != SCRUB_IDLE && (step != SCRUB_READ || read_q)));
      case (step)
        SCRUB_READ:  if (read_q) begin step_d = SCRUB_CHECK; ready_d = 1'b1; end
        SCRUB_CHECK: begin
          if (check_pick[l]) ready_d = 1'b0;
          if (done) step_d = result_sbe && !cancel_d ? SCRUB_WRITE : SCRUB_IDLE;
        end
        SCRUB_WRITE: if (wrote || cancel_d) step_d = SCRUB_IDLE;
        default: ;
      endcase
      if (scrub_tick) begin
        step_d   = SCRUB_READ;
        ready_d  = 1'b0;
        cancel_d = 1'b0;
      end
    end

    kc_tmr_reg #(.W(2 + 1 + 1)) scrub_reg (
      .clk, .rst, .en(1'b1), .d({step_d, ready_d, cancel_d}), .q({step_q[l], ready, cancel})
    );

    // The word is taken from the block RAM in the cycle after its read. The read moves the
    // step a cycle later, which keeps the drain's pop off the scrub state.
    always_ff @(posedge clk) begin
      read_q     <= scrub_read[l];
      read_clash <= scrub_read[l] && write_clash[l];
      wrote  <= scrub_write[l];
      if (read_q) scrub_saved[l] <= scrub_data[l];
    end
  end

  // The decoder takes a word only when no write-back is pending, so one register serves
  // every buffer.
  always_ff @(posedge clk) if (result_valid) scrub_fixed <= result_data;

  // SHARED SCRUB DECODER
  // The picked word is registered ahead of the decoder, which keeps the pick off the
  // decoder's XOR trees. A buffer stays out of the pick until its result is back.
  logic [33:0] pick_word, check_word;
  logic [26:0] check_corrected;
  logic        check_sbe, check_dbe, check_valid;
  logic [1:0]  pick_link, check_link;

  always_comb begin
    pick_word = '0;
    pick_link = 2'd0;
    for (int l = 0; l < LINKS; l++)
      if (check_pick[l]) begin
        pick_word = scrub_saved[l];
        pick_link = 2'(l);
      end
  end

  kc_tmr_reg #(.W(3)) check_reg (
    .clk, .rst, .en(1'b1), .d({check_pick != '0, pick_link}), .q({check_valid, check_link})
  );

  always_ff @(posedge clk) check_word <= pick_word;

  kc_secded_dec #(.DATA_W(27)) scrub_decoder (
    .data(check_word[26:0]), .check(check_word[33:27]),
    .corrected(check_corrected), .sbe(check_sbe), .dbe(check_dbe)
  );

  kc_tmr_reg #(.W(3)) result_reg (
    .clk, .rst, .en(1'b1), .d({check_valid, check_link}), .q({result_valid, result_link})
  );

  always_ff @(posedge clk) begin
    result_sbe  <= check_sbe;
    result_dbe  <= check_dbe;
    result_data <= check_corrected;
  end

  // ECC EVENTS
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINKS; l++) begin
      ecc_valid[l] <= !rst && (buffer_sbe[l] || buffer_dbe[l]);
      ecc_event[l] <= '{dbe: buffer_dbe[l], scrub: 1'b0, ram_class: kc_pkg::ECC_FRAMER, unit: 4'(l),
                        addr: 12'(buffer_error_addr[l])};
    end
    ecc_valid[3] <= !rst && result_valid && (result_sbe || result_dbe);
    ecc_event[3] <= '{dbe: result_dbe, scrub: 1'b1, ram_class: kc_pkg::ECC_FRAMER, unit: 4'(result_link),
                      addr: 12'(scrub_word)};
  end

  // STATUS
  logic handoff_q, drop_q;
  logic [4:0] skip_q;

  always_ff @(posedge clk) begin
    handoff_q <= handoff;
    drop_q    <= take_synced && record_drop;
    skip_q    <= (take && !in_sync_ok && cur.last) ? 5'(cur.run) + 5'd1 : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_max    <= '0;
      frame_count <= '0;
      drop_count  <= '0;
      skip_count  <= '0;
    end else begin
      for (int l = 0; l < LINKS; l++)
        if (10'(used[l]) > fill_max[l]) fill_max[l] <= 10'(used[l]);
      frame_count <= frame_count + 16'(handoff_q);
      drop_count  <= drop_count + 16'(drop_q);
      skip_count  <= skip_count + 16'(skip_q);
    end
  end

endmodule
