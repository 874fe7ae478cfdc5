// Isolation tagger: flags each super-pixel with no hit among its eight neighbours in its crossing.
module kc_tagger
  import kc_tagger_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // READOUT STREAM
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [3:0]  in_run,
  input  logic [11:0] in_lin,
  input  logic [3:0]  in_marks,
  input  logic [23:0] in_rec,

  // TAGGED STREAM
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_last,
  output logic [3:0]  out_run,
  output logic [11:0] out_lin,
  output logic [3:0]  out_marks,
  output logic [23:0] out_rec,

  // STATUS
  output logic [3:0]  busy_maps,
  output logic [9:0]  fifo_depth_max,
  output logic [9:0]  replay_depth_max,

  // SCRUB AND ECC EVENTS
  input  logic        scrub_tick,
  input  logic [11:0] scrub_addr,
  output logic        scrub_miss,
  output logic [9:0]  ecc_valid,
  output kc_pkg::ecc_event_t ecc_event [10]
);

  localparam logic [3*MAPS-1:0] ALL_SWAIT = {MAPS{MAP_SWAIT}};

  // MAP STATE AND ORDER
  // Maps are taken by non-empty crossings in any order, so the order queue keeps
  // the map of each crossing for the probe and clear steps that follow.
  logic [3*MAPS-1:0] state_q, state_d;
  map_state_t        map_state [MAPS];
  logic [2*MAPS-1:0] order_q, order_d;
  logic [1:0]        alloc_ptr, probe_ptr;
  logic [MAPS-1:0]   sweep_req, sweep_req_d;
  logic              swept;

  kc_tmr_reg #(.W(3*MAPS), .INIT(ALL_SWAIT)) state_reg (
    .clk, .rst, .en(1'b1), .d(state_d), .q(state_q)
  );

  for (genvar m = 0; m < MAPS; m++) begin : g_state
    assign map_state[m] = map_state_t'(state_q[3*m +: 3]);
    assign busy_maps[m] = map_state[m] != MAP_FREE;
  end

  // The probe's two tests of its map state are registered from the next state, so the probe
  // take picks a finished flag instead of decoding the state it picks.
  logic [MAPS-1:0] map_full, map_ready, full_d, ready_d;

  always_comb begin
    for (int m = 0; m < MAPS; m++) begin
      full_d[m]   = map_state_t'(state_d[3*m +: 3]) == MAP_FULL;
      ready_d[m]  = map_state_t'(state_d[3*m +: 3]) == MAP_FULL || map_state_t'(state_d[3*m +: 3]) == MAP_PROBE;
    end
  end

  kc_tmr_reg #(.W(2*MAPS)) map_flag_reg (
    .clk, .rst, .en(1'b1), .d({full_d, ready_d}), .q({map_full, map_ready})
  );

  // SCRUB SCHEDULE
  // Every RAM is read once per tick at the scrub address. The rings and the clear lists take
  // a free read cycle and force one on the 31st cycle after the tick. The four maps share the
  // probe's read path and force their slots from the 23rd cycle, so that the last of them is
  // read by the 31st, and the write step and the clear step give way while a forced scrub
  // waits for its port. The ring and list write-backs take only free cycles until the 49th
  // cycle and then go ahead of functional traffic, because a held write step can move a frame
  // on the line.
  logic [5:0]  scrub_wait;
  logic        scrub_force, list_force, map_due, back_force, scrub_hold, map_scrub_first;
  logic        list_pending, map_scrub_go;
  logic [1:0]  map_scrub_map;
  logic        fifo_miss, probe_miss, list_miss, map_miss;

  // The count stops at 63, where every limit below has passed.
  kc_tmr_reg #(.W(6), .INIT(6'd63)) scrub_wait_reg (
    .clk, .rst, .en(1'b1),
    .d(scrub_tick ? 6'd0 : scrub_wait + 6'(scrub_wait != 6'd63)), .q(scrub_wait)
  );

  // The limits are registered with the count, each taken a cycle early from the count, so
  // that no compare of the voted count lies on the scrub paths.
  logic scrub_late, scrub_last;

  kc_tmr_reg #(.W(6), .INIT(6'b111111)) scrub_limit_reg (
    .clk, .rst, .en(1'b1),
    .d(scrub_tick ? 6'd0 : {scrub_wait >= 6'd29, scrub_wait >= 6'd28, scrub_wait >= 6'd21,
                            scrub_wait >= 6'd47, scrub_wait >= 6'd50, scrub_wait >= 6'd61}),
    .q({scrub_force, list_force, map_due, back_force, scrub_late, scrub_last})
  );

  always_ff @(posedge clk) begin
    scrub_miss <= !rst && (fifo_miss || probe_miss || list_miss || map_miss);
  end

  // INPUT FIFO
  logic        fifo_room;
  logic        fifo_valid, fifo_ready, fifo_sbe, fifo_dbe;
  logic [23:0] fifo_data;
  logic [9:0]  fifo_level;
  logic        in_take;
  logic        fifo_ecc_valid, fifo_ecc_dbe, fifo_ecc_scrub;
  logic [8:0]  fifo_ecc_addr;

  // The reset is left out of the ready, which keeps the reset net off the sorter's output
  // queue. swept is clear from the first reset edge, and in the cycle before it the sorter,
  // which shares the lane's reset root, is in reset as well.
  assign in_ready = swept && fifo_room;
  assign in_take  = in_valid && in_ready;

  kc_tagger_ring #(.DATA_W(24), .DEPTH_LOG2(9), .ROOM(1), .PUSH_ON_ROOM(1'b1)) input_fifo (
    .clk, .rst,
    .wr_valid(in_take), .wr_idle(!in_valid),
    .wr_data(in_last ? {2'b10, in_lin, 2'b0, in_run, in_marks} : {1'b0, in_rec[23:1]}),
    .wr_room(fifo_room),
    .rd_valid(fifo_valid), .rd_ready(fifo_ready), .rd_data(fifo_data),
    .rd_sbe(fifo_sbe), .rd_dbe(fifo_dbe),
    .level(fifo_level),
    .scrub_tick, .scrub_force, .back_force, .scrub_addr(scrub_addr[8:0]), .scrub_miss(fifo_miss),
    .ecc_valid(fifo_ecc_valid), .ecc_dbe(fifo_ecc_dbe), .ecc_scrub(fifo_ecc_scrub), .ecc_addr(fifo_ecc_addr)
  );

  // WRITE STEP
  // The hold stage keeps one item back, so the first record of a crossing is issued
  // knowing the item after it. A crossing of one record takes no map, because a lone
  // super-pixel has no neighbour and is isolated.
  typedef struct packed {
    logic        last;
    logic        drop;      // record lost to a double-bit error
    logic        repair;    // end item lost to a double-bit error
    logic        single;    // only record of its crossing, written to no map
    logic        has_map;   // on an end item: the crossing took a map
    logic [1:0]  map;
    logic [1:0]  bank;
    logic [9:0]  word;
    logic [2:0]  row_bit;
    logic [22:0] payload;   // record without its flag, or {has_map, lin, 00, run, marks} of an end item
  } write_stage_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] map;
    logic [1:0] bank;
    logic [9:0] word;
    logic [7:0] data;
  } write_history_t;

  logic            ring_room;
  logic            cur_has_map;
  logic [1:0]      cur_map;
  logic [MAPS-1:0] free_mask;
  logic            any_free;
  logic [1:0]      alloc_map;
  logic            hold_valid, hold_dbe, hold_last, hold_issue;
  logic [23:0]     hold_data;
  logic            first_record, single, need_map, write_alloc;
  logic [8:0]      write_split;
  write_stage_t    write_in, write_1, write_2, write_3, write_4;
  logic [4:1]      write_valid;
  logic            write_bad, write_bad_d;


  // The lowest free map is found a cycle ahead and registered, which keeps the search
  // off the input handshake. A map freed in this cycle shows a cycle later, and the map
  // that the hold stage asks for in this cycle is left out, whether or not the write step
  // can issue, so that the room and scrub terms stay off the search.
  logic       any_free_d;
  logic [1:0] alloc_map_d;

  always_comb begin
    any_free_d  = 1'b0;
    alloc_map_d = '0;
    for (int m = MAPS - 1; m >= 0; m--) begin
      free_mask[m] = map_state[m] == MAP_FREE && !(need_map && any_free && alloc_map == 2'(m));
      if (free_mask[m]) begin
        any_free_d  = 1'b1;
        alloc_map_d = 2'(m);
      end
    end
  end

  kc_tmr_reg #(.W(3)) free_map_reg (
    .clk, .rst, .en(1'b1), .d({any_free_d, alloc_map_d}), .q({any_free, alloc_map})
  );

  assign hold_last    = hold_data[23];
  assign first_record = hold_valid && !hold_last && !hold_dbe && !cur_has_map;
  assign single       = first_record && fifo_valid && fifo_data[23];
  assign need_map     = first_record && fifo_valid && !fifo_data[23];
  assign hold_issue   = hold_valid && ring_room && !scrub_hold && (!first_record || single || (need_map && any_free));
  assign write_alloc  = hold_issue && need_map;
  assign fifo_ready   = fifo_valid && (!hold_valid || hold_issue);

  kc_tmr_reg #(.W(1)) hold_valid_reg (
    .clk, .rst, .en(fifo_ready || hold_issue), .d(fifo_ready), .q(hold_valid)
  );

  always_ff @(posedge clk) begin
    if (fifo_ready) begin
      hold_data <= fifo_data;
      hold_dbe  <= fifo_dbe;
    end
  end

  kc_tmr_reg #(.W(3)) current_map_reg (
    .clk, .rst, .en(hold_issue),
    .d({!hold_last && (cur_has_map || write_alloc), write_alloc ? alloc_map : cur_map}),
    .q({cur_has_map, cur_map})
  );

  assign write_split = split_column(hold_data[22:21], hold_data[20:14]);

  always_comb begin
    write_in.last    = hold_last;
    write_in.drop    = !hold_last && hold_dbe;
    write_in.repair  = hold_last && hold_dbe;
    write_in.single  = single;
    write_in.has_map = cur_has_map;
    write_in.map     = write_alloc ? alloc_map : cur_map;
    write_in.bank    = write_split[1:0];
    write_in.word    = {write_split[8:2], hold_data[13:11]};
    write_in.row_bit = hold_data[10:8];
    // group and bank replace asic and column, and an end item keeps its word
    write_in.payload = {hold_last ? {cur_has_map, hold_data[21:14]} : write_split, hold_data[13:0]};
  end

  kc_tmr_reg #(.W(4)) write_valid_reg (
    .clk, .rst, .en(1'b1), .d({write_valid[3:1], hold_issue}), .q(write_valid)
  );

  always_ff @(posedge clk) begin
    write_1 <= write_in;
    write_2 <= write_1;
    write_3 <= write_2;
  end

  // READ-MODIFY-WRITE
  // Read-modify-write. A read sees writes issued four or more cycles earlier, so the
  // three younger writes are forwarded from the write register and its history.
  logic [MAP_W-1:0]  map_q_a_write [MAPS][BANKS];
  logic [MAP_W-1:0]  map_q_a_probe [MAPS][BANKS];
  logic [MAP_W-1:0]  map_q_b_probe [MAPS][BANKS];
  logic [MAP_W-1:0]  write_ram_word;
  logic [7:0]        write_ram_data, write_base, write_merged, write_data_4;
  logic              write_ram_sbe, write_ram_dbe;
  logic              write_record_3, write_record_4, write_forwarded;
  logic              write_map_sbe, write_map_dbe;
  write_history_t    history_1, history_2;

  always_comb begin
    write_ram_word = '0;
    for (int m = 0; m < MAPS; m++)
      for (int b = 0; b < BANKS; b++) write_ram_word = write_ram_word | map_q_a_write[m][b];
  end

  kc_secded_dec #(.DATA_W(WORD_BITS)) write_decoder (
    .data(write_ram_word[7:0]), .check(write_ram_word[MAP_W-1:8]),
    .corrected(write_ram_data), .sbe(write_ram_sbe), .dbe(write_ram_dbe)
  );

  assign write_record_3 = write_valid[3] && !write_3.last && !write_3.drop && !write_3.single;
  assign write_record_4 = write_valid[4] && !write_4.last && !write_4.drop && !write_4.single;

  always_comb begin
    write_forwarded = 1'b1;
    if (write_record_4 && {write_4.map, write_4.bank, write_4.word} == {write_3.map, write_3.bank, write_3.word})
      write_base = write_data_4;
    else if (history_1.valid && {history_1.map, history_1.bank, history_1.word} == {write_3.map, write_3.bank, write_3.word})
      write_base = history_1.data;
    else if (history_2.valid && {history_2.map, history_2.bank, history_2.word} == {write_3.map, write_3.bank, write_3.word})
      write_base = history_2.data;
    else begin
      write_base      = write_ram_data;
      write_forwarded = 1'b0;
    end
  end

  assign write_merged  = write_base | (8'b1 << write_3.row_bit);
  always_ff @(posedge clk) begin
    write_map_sbe <= write_record_3 && !write_forwarded && write_ram_sbe;
    write_map_dbe <= write_record_3 && !write_forwarded && write_ram_dbe;
  end

  always_ff @(posedge clk) begin
    write_4      <= write_3;
    write_data_4 <= write_merged;
    history_1    <= {write_record_4, write_4.map, write_4.bank, write_4.word, write_data_4};
    history_2    <= history_1;
    if (rst) begin
      history_1.valid <= 1'b0;
      history_2.valid <= 1'b0;
    end
  end

  // Crossing bad flag, collected up to the end item of the crossing.
  assign write_bad_d = ((write_valid[4] && write_4.last) ? 1'b0 : write_bad)
                     | (write_valid[4] && !write_4.last && (write_4.drop || (write_map_dbe && !write_4.single)));

  kc_tmr_reg #(.W(1)) write_bad_reg (
    .clk, .rst, .en(1'b1), .d(write_bad_d), .q(write_bad)
  );

  // REPLAY BUFFERS
  // The probe buffer holds records and end items in order. The clear lists hold, for each
  // map, the map words that its crossing set. Runs of empty crossings take no map and
  // never enter a clear list.
  logic        probe_valid, probe_ready, probe_sbe, probe_dbe;
  logic [24:0] probe_data;
  logic [9:0]  replay_level;
  logic        probe_ecc_valid, probe_ecc_dbe, probe_ecc_scrub;
  logic [8:0]  probe_ecc_addr;

  kc_tagger_ring #(.DATA_W(25), .DEPTH_LOG2(9), .ROOM(5)) probe_buffer (
    .clk, .rst,
    .wr_valid(write_valid[4] && !write_4.drop), .wr_idle(1'b0),
    .wr_data({write_4.last, write_4.repair || write_4.single, write_4.payload[22:4],
              write_4.payload[3] || (write_4.last && write_bad), write_4.payload[2:0]}),
    .wr_room(ring_room),
    .rd_valid(probe_valid), .rd_ready(probe_ready), .rd_data(probe_data),
    .rd_sbe(probe_sbe), .rd_dbe(probe_dbe),
    .level(replay_level),
    .scrub_tick, .scrub_force, .back_force, .scrub_addr(scrub_addr[8:0]), .scrub_miss(probe_miss),
    .ecc_valid(probe_ecc_valid), .ecc_dbe(probe_ecc_dbe), .ecc_scrub(probe_ecc_scrub), .ecc_addr(probe_ecc_addr)
  );

  // CLEAR LISTS
  // One block RAM holds a list of 512 words for each map, written in order by the write
  // step and read back by the clear step. A map clears as soon as its own probe is done,
  // so a long clear never holds up the maps of the crossings after it. A list holds one
  // crossing at most. The records of the crossing being written all wait in the probe
  // buffer until its probe starts, so the buffer's room keeps the list below 512 words.
  localparam int LIST_W = 12;
  localparam int LIST_CHECK = kc_pkg::secded_check_w(LIST_W);

  (* no_rw_check *) logic [LIST_CHECK+LIST_W-1:0] list_mem [MAPS * 512];

  // The block RAM comes up all zero, a good codeword, and the scrub reads words that were never
  // written.
  initial list_mem = '{default: '0};
  logic [MAPS-1:0][8:0]    list_count, list_count_d;
  logic [LIST_CHECK-1:0]   list_check;
  logic                    list_write, list_back, list_back_pending, list_back_cancel;
  logic [LIST_W-1:0]       list_back_data, list_wdata;
  logic [10:0]             list_waddr;

  assign list_write = write_valid[4] && !write_4.last && !write_4.drop && !write_4.single;
  assign list_back  = list_back_pending && !list_back_cancel && !list_write;
  assign list_waddr = list_write ? {write_4.map, list_count[write_4.map]} : scrub_addr[10:0];

  // The list write and the scrub's write-back share one encoder.
  assign list_wdata = list_write ? {write_4.bank, write_4.word} : list_back_data;

  kc_secded_enc #(.DATA_W(LIST_W)) list_encoder (.data(list_wdata), .check(list_check));

  always_ff @(posedge clk) begin
    if (list_write || list_back) list_mem[list_waddr] <= {list_check, list_wdata};
  end

  // PROBE STEP
  typedef struct packed {
    logic        last;
    logic        drop;
    logic        lost;      // end item lost to a double-bit error, here or in the input FIFO
    logic        check;     // first good end item after a lost one
    logic        has_map;
    logic [1:0]  map;
    logic [22:0] payload;
    logic [BANKS-1:0][9:0] addr_a;
    logic [BANKS-1:0][9:0] addr_b;
    logic [BANKS-1:0][7:0] mask_a;
    logic [BANKS-1:0][7:0] mask_b;
  } probe_stage_t;

  logic         probe_has_map;
  logic [1:0]   probe_map;
  logic         probe_full, probe_map_ready;
  logic [3:0]   out_count;
  logic [4:1]   probe_valid_stage;
  logic         probe_credit, probe_last, probe_single, probe_end_has_map;
  logic         probe_take, probe_start, probe_advance;
  probe_stage_t probe_in, probe_1, probe_2, probe_3, probe_4;
  logic         probe_bad, probe_bad_d;
  logic [11:0]  record_lin;
  logic         probe_lost, chain_broken, probe_bubble;

  assign probe_full   = map_full[probe_map];
  assign probe_map_ready = map_ready[probe_map];
  assign probe_last   = probe_data[24];
  assign probe_single = probe_data[23] && !probe_dbe;
  assign probe_lost   = probe_last && (probe_dbe || probe_data[23]);
  // Output room from the previous cycle, so one slot more is kept for a take then.
  kc_tmr_reg #(.W(1)) probe_credit_reg (
    .clk, .rst, .en(1'b1),
    .d(4'(out_count) + 4'(probe_valid_stage[1]) + 4'(probe_valid_stage[2])
       + 4'(probe_valid_stage[3]) + 4'(probe_valid_stage[4]) < 4'd7),
    .q(probe_credit)
  );
  // A record lost to a double-bit error is dropped without waiting for its map.
  logic probe_take_wanted;

  assign probe_take_wanted = probe_valid && probe_credit && !probe_bubble
                           && (probe_last || probe_dbe || probe_single
                               || probe_map_ready);
  assign probe_take        = probe_take_wanted && !map_scrub_first;
  assign probe_start = probe_take && !probe_last && !probe_dbe && !probe_single && probe_full;
  assign probe_ready = probe_take;

  // An end item tells whether its crossing took a map, and the records seen stand in
  // for it when the end item itself is uncorrectable.
  assign probe_end_has_map = probe_dbe ? probe_has_map : probe_data[22];
  assign probe_advance     = probe_take && probe_last && probe_end_has_map;

  kc_tmr_reg #(.W(1)) probe_has_map_reg (
    .clk, .rst, .en(probe_take && (probe_last || probe_start)), .d(!probe_last), .q(probe_has_map)
  );

  // LOST END ITEMS
  // A lost end item leaves with the next crossing in order and run 0, so the rest of its run
  // shows only when the next good end item arrives. That item is checked at the output
  // against the crossing expected, and the cycle after it is left empty for the end item
  // that fills the gap.
  kc_tmr_reg #(.W(2)) chain_reg (
    .clk, .rst, .en(1'b1),
    .d({(probe_take && probe_last) ? probe_lost : chain_broken,
        probe_take && probe_last && !probe_lost && chain_broken}),
    .q({chain_broken, probe_bubble})
  );


  // NEIGHBOURHOOD
  // Neighbourhood: the three columns fall in the three banks, and rows r-1 .. r+1
  // touch one word, or two when r sits on a word edge.
  always_comb begin
    logic [6:0] group, column_group;
    logic [1:0] phase, relative;
    logic [8:0] column;
    logic [5:0] row;
    logic [2:0] row_group, row_bit;
    logic       left_ok, right_ok, column_ok, cross_down, cross_up;

    group     = probe_data[22:16];
    phase     = probe_data[15:14];
    column    = {group, 2'b00} - 9'(group) + 9'(phase);
    row       = probe_data[13:8];
    row_group = row[5:3];
    row_bit   = row[2:0];
    left_ok   = group != 7'd0 || phase != 2'd0;
    right_ok  = group != 7'(LANE_COLUMNS / 3 - 1) || phase != 2'd2;
    cross_down = row_bit == 3'd0 && row != 6'd0;
    cross_up   = row_bit == 3'd7 && row != 6'd63;

    probe_in.last    = probe_last;
    probe_in.drop    = !probe_last && probe_dbe;
    probe_in.lost    = probe_lost;
    probe_in.check   = probe_last && !probe_lost && chain_broken;
    probe_in.has_map = probe_end_has_map;
    probe_in.map     = probe_map;
    probe_in.payload = {probe_last ? probe_data[22:14] : column, probe_data[13:0]};

    for (int b = 0; b < BANKS; b++) begin
      relative = 2'((b + 3 - int'(phase)) % 3);
      case (relative)
        2'd1:    begin column_group = phase == 2'd2 ? group + 7'd1 : group; column_ok = right_ok; end
        2'd2:    begin column_group = phase == 2'd0 ? group - 7'd1 : group; column_ok = left_ok;  end
        default: begin column_group = group;                                  column_ok = 1'b1;     end
      endcase
      probe_in.addr_a[b] = {column_group, row_group};
      probe_in.addr_b[b] = cross_down ? {column_group, row_group - 3'd1}
                         : cross_up   ? {column_group, row_group + 3'd1}
                         : {column_group, row_group};
      probe_in.mask_a[b] = '0;
      if (column_ok && !probe_single) begin
        if (row_bit != 3'd0) probe_in.mask_a[b][row_bit - 3'd1] = 1'b1;
        if (row_bit != 3'd7) probe_in.mask_a[b][row_bit + 3'd1] = 1'b1;
        if (relative != 2'd0) probe_in.mask_a[b][row_bit] = 1'b1;
      end
      probe_in.mask_b[b] = !column_ok || probe_single ? 8'h00 : cross_down ? 8'h80 : cross_up ? 8'h01 : 8'h00;
    end
  end

  kc_tmr_reg #(.W(4)) probe_valid_reg (
    .clk, .rst, .en(1'b1), .d({probe_valid_stage[3:1], probe_take}), .q(probe_valid_stage)
  );

  logic [BANKS-1:0][9:0] probe_addr_b;

  // ISOLATION
  // Isolation decision on the corrected neighbourhood words.
  logic [BANKS-1:0][7:0] near_a, near_b;
  logic [BANKS-1:0]      near_sbe_a, near_dbe_a, near_sbe_b, near_dbe_b;
  logic                  probe_hit, probe_map_dbe_any;
  logic [BANKS-1:0]      check_a, check_b;          // decoder words in use
  logic                  probe_record_3, probe_record_4, probe_end_4;
  logic                  probe_hit_4, probe_map_dbe_4;

  for (genvar b = 0; b < BANKS; b++) begin : g_probe_decode
    logic [MAP_W-1:0] word_a, word_b;
    always_comb begin
      word_a = '0;
      word_b = '0;
      for (int m = 0; m < MAPS; m++) begin
        word_a = word_a | map_q_a_probe[m][b];
        word_b = word_b | map_q_b_probe[m][b];
      end
    end
    kc_secded_dec #(.DATA_W(WORD_BITS)) decoder_a (
      .data(word_a[7:0]), .check(word_a[MAP_W-1:8]),
      .corrected(near_a[b]), .sbe(near_sbe_a[b]), .dbe(near_dbe_a[b])
    );
    kc_secded_dec #(.DATA_W(WORD_BITS)) decoder_b (
      .data(word_b[7:0]), .check(word_b[MAP_W-1:8]),
      .corrected(near_b[b]), .sbe(near_sbe_b[b]), .dbe(near_dbe_b[b])
    );
  end

  assign probe_record_3 = probe_valid_stage[3] && !probe_3.last && !probe_3.drop;

  always_comb begin
    probe_hit         = 1'b0;
    probe_map_dbe_any = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      probe_hit = probe_hit || |(near_a[b] & probe_3.mask_a[b]) || |(near_b[b] & probe_3.mask_b[b]);
      check_a[b] = probe_record_3 && probe_3.mask_a[b] != '0;
      check_b[b] = probe_record_3 && probe_3.mask_b[b] != '0;
      probe_map_dbe_any = probe_map_dbe_any || (check_a[b] && near_dbe_a[b]) || (check_b[b] && near_dbe_b[b]);
    end
  end

  // The decision is registered before it reaches the control state and the output.
  always_ff @(posedge clk) begin
    probe_4         <= probe_3;
    probe_hit_4     <= probe_hit;
    probe_map_dbe_4 <= probe_map_dbe_any;
  end

  assign probe_record_4 = probe_valid_stage[4] && !probe_4.last && !probe_4.drop;
  assign probe_end_4    = probe_valid_stage[4] && probe_4.last;

  assign probe_bad_d = (probe_end_4 ? 1'b0 : probe_bad)
                     | (probe_valid_stage[4] && !probe_4.last && (probe_4.drop || probe_map_dbe_4));

  kc_tmr_reg #(.W(1)) probe_bad_reg (
    .clk, .rst, .en(1'b1), .d(probe_bad_d), .q(probe_bad)
  );

  // CROSSING NUMBERS
  // Records carry the crossing number that follows the last end item and its run, and
  // the first crossing after reset takes it from the first item accepted.
  logic started;

  kc_tmr_reg #(.W(1)) started_reg (
    .clk, .rst, .en(in_take), .d(1'b1), .q(started)
  );

  logic [11:0] end_lin;
  logic [3:0]  fill_run;
  logic        gap, records_sent, deferred_valid;
  logic [44:0] deferred;

  // A lost end item goes out with the crossing expected, run 0 and the bad mark.
  logic [3:0] end_run, end_marks;

  assign end_lin   = probe_4.lost ? record_lin : probe_4.payload[21:10];
  assign end_run   = probe_4.lost ? 4'd0 : probe_4.payload[7:4];
  assign end_marks = probe_4.lost ? 4'b1000 : probe_4.payload[3:0];
  assign gap     = probe_end_4 && probe_4.check && end_lin != record_lin;

  always_ff @(posedge clk) begin
    if (!started && in_take) record_lin <= in_lin;
    else if (probe_end_4) record_lin <= end_lin + 12'(end_run) + 12'd1;
  end

  // The gap ends at the crossing before the good end item, or at the end of its group.
  assign fill_run = end_lin[11:4] == record_lin[11:4] ? end_lin[3:0] - record_lin[3:0] - 4'd1
                                                      : ~record_lin[3:0];

  kc_tmr_reg #(.W(2)) gap_reg (
    .clk, .rst, .en(1'b1),
    .d({probe_end_4 ? 1'b0 : records_sent || probe_record_4, gap}),
    .q({records_sent, deferred_valid})
  );

  // OUTPUT QUEUE
  // A gap goes out as one bad end item ahead of the good one. The records before it are
  // counted with the first crossing of the gap, so the good end item is marked bad as well.
  logic [44:0] out_entry, out_head;
  logic        out_queue_valid;

  always_comb begin
    out_entry = probe_4.last
      ? {1'b1, end_run, end_lin, end_marks | {probe_bad, 3'b0}, 24'b0}
      : {1'b0, 4'b0, record_lin, 4'b0, probe_4.payload, !probe_hit_4};
    if (gap) out_entry = {1'b1, fill_run, record_lin, 4'b1000, 24'b0};
    if (deferred_valid) out_entry = deferred;
  end

  always_ff @(posedge clk) begin
    deferred <= {1'b1, end_run, end_lin, end_marks | {records_sent, 3'b0}, 24'b0};
  end

  kc_tagger_queue #(.W(45), .DEPTH_LOG2(3)) out_queue (
    .clk, .rst,
    .push(probe_record_4 || probe_end_4 || deferred_valid), .push_data(out_entry),
    .pop(out_valid && out_ready),
    .head_valid(out_queue_valid), .head_data(out_head), .count(out_count)
  );

  assign {out_last, out_run, out_lin, out_marks, out_rec} = out_head;
  assign out_valid = out_queue_valid && !rst;

  // CLEAR STEP
  // One word is read per cycle, taking the maps with words left in turn. The map to read
  // is chosen a cycle ahead from the counts of the words left, which keeps the choice off
  // the block RAM address. A map is free once its last word has been read and
  // its zero write is under way. A word lost to a double-bit error is skipped, and its
  // map is swept before it is used again.
  logic [MAPS-1:0] clear_ok, clear_want, clear_issue, clear_start, clear_finish, clear_dbe_sets;
  logic [MAPS-1:0] clear_inflight, words_left, words_left_2;
  logic [1:0]      clear_turn, clear_pick, clear_pick_d;
  logic            clear_any, clear_any_d;
  logic [1:0]      clear_stage_valid;   // list word read, list word registered
  logic [1:0][1:0] clear_stage_map;
  logic [LIST_CHECK+LIST_W-1:0] list_q, list_word;
  logic [LIST_W-1:0] list_data;
  logic            clear_sbe, clear_dbe;
  logic            clear_write_valid;
  logic [1:0]      clear_write_map, clear_write_bank;
  logic [9:0]      clear_write_word;

  always_comb begin
    for (int m = 0; m < MAPS; m++) begin
      clear_ok[m]       = map_state[m] == MAP_DONE || map_state[m] == MAP_CLEAR;
      clear_issue[m]    = clear_any && clear_pick == 2'(m);
      clear_inflight[m] = (clear_stage_valid[0] && clear_stage_map[0] == 2'(m))
                       || (clear_stage_valid[1] && clear_stage_map[1] == 2'(m));
      clear_start[m]    = clear_issue[m] && map_state[m] == MAP_DONE;
      clear_finish[m]   = clear_ok[m] && !words_left[m] && !clear_inflight[m];
      clear_want[m]     = clear_ok[m] && (clear_issue[m] ? words_left_2[m] : words_left[m]);
    end
    clear_any_d  = 1'b0;
    clear_pick_d = '0;
    for (int k = MAPS - 1; k >= 0; k--)
      if (clear_want[2'(clear_turn + 2'(k))]) begin
        clear_any_d  = 1'b1;
        clear_pick_d = clear_turn + 2'(k);
      end
  end

  // A forced list scrub leaves the read port a cycle without a clear word.
  kc_tmr_reg #(.W(5)) clear_pick_reg (
    .clk, .rst, .en(1'b1),
    .d({clear_any_d && !(list_pending && list_force), clear_pick_d, clear_turn + 2'd1}),
    .q({clear_any, clear_pick, clear_turn})
  );

  kc_tmr_reg #(.W(6)) clear_stage_reg (
    .clk, .rst, .en(1'b1),
    .d({clear_stage_valid[0], clear_any, clear_stage_map[0], clear_pick}),
    .q({clear_stage_valid, clear_stage_map})
  );

  logic [10:0] list_raddr, list_addr_q, list_addr_word;
  logic [8:0]  pick_count, pick_below;
  logic        list_slot;
  logic [1:0]  list_stage;

  // The clear step reads at the count it leaves. The write step never grows the list of the
  // map being cleared, so the address takes the picked count less the issue and not the full
  // next count, which keeps the write step's valid off the block RAM address.
  assign pick_count = list_count[clear_pick];
  assign pick_below = pick_count - 9'd1;
  assign list_slot  = list_pending && !clear_any;
  assign list_raddr = list_slot ? scrub_addr[10:0] : {clear_pick, clear_any ? pick_below : pick_count};

  always_ff @(posedge clk) begin
    list_q         <= list_mem[list_raddr];
    list_word      <= list_q;
    list_addr_q    <= list_raddr;
    list_addr_word <= list_addr_q;
  end

  kc_secded_dec #(.DATA_W(LIST_W)) list_decoder (
    .data(list_word[LIST_W-1:0]), .check(list_word[LIST_W +: LIST_CHECK]),
    .corrected(list_data), .sbe(clear_sbe), .dbe(clear_dbe)
  );

  kc_tmr_reg #(.W(3)) clear_write_reg (
    .clk, .rst, .en(1'b1),
    .d({clear_stage_valid[1] && !clear_dbe, clear_stage_map[1]}),
    .q({clear_write_valid, clear_write_map})
  );

  always_ff @(posedge clk) begin
    clear_write_bank <= list_data[11:10];
    clear_write_word <= list_data[9:0];
  end

  // LIST SCRUB
  // The word comes out of the decoder two cycles after its read. A single error is written
  // back in a cycle without a list write, and once forced the write step gives way while it
  // waits.
  kc_tmr_reg #(.W(5)) list_scrub_reg (
    .clk, .rst, .en(1'b1),
    .d({scrub_tick || (list_pending && !list_slot), list_stage[0], list_slot,
        list_stage[1] ? clear_sbe : list_back_pending && !list_back && !list_back_cancel,
        (list_slot ? 1'b0 : list_back_cancel) || (list_write && list_waddr == scrub_addr[10:0])}),
    .q({list_pending, list_stage, list_back_pending, list_back_cancel})
  );

  always_ff @(posedge clk) begin
    if (list_stage[1]) list_back_data <= list_data;
  end

  assign list_miss = scrub_tick && (list_pending || list_stage != '0 || list_back_pending);

  for (genvar m = 0; m < MAPS; m++) begin : g_clear_events
    assign clear_dbe_sets[m] = clear_stage_valid[1] && clear_stage_map[1] == 2'(m) && clear_dbe;
  end

  // LIST LENGTHS
  // A list is read from its top down, so one count per map serves both steps. The write
  // step writes at the count, and the clear step reads at the count it leaves. The two never
  // meet in one map, and a map is taken only with its list empty.
  logic [MAPS-1:0] list_grow, list_shrink;

  always_comb begin
    for (int m = 0; m < MAPS; m++) begin
      list_grow[m]    = list_write && write_4.map == 2'(m);
      list_shrink[m]  = clear_issue[m];
      list_count_d[m] = list_count[m] + {{8{list_shrink[m]}}, list_shrink[m] || list_grow[m]};
    end
  end

  kc_tmr_reg #(.W(MAPS * 9), .SPLIT_CARRY(1'b1)) list_reg (
    .clk, .rst, .en(1'b1), .d(list_count_d), .q(list_count)
  );

  // Words left in each list, one and two or more
  always_comb begin
    for (int m = 0; m < MAPS; m++) begin
      words_left[m]   = list_count[m] != '0;
      words_left_2[m] = list_count[m][8:1] != '0;
    end
  end

  // SWEEP
  logic       sweep_run, sweep_start, sweep_step, sweep_done, any_swait;
  logic [9:0] sweep_addr, zero_word;

  always_comb begin
    any_swait = 1'b0;
    for (int m = 0; m < MAPS; m++) any_swait = any_swait || map_state[m] == MAP_SWAIT;
  end

  // The sweep and the clear step share one address for their zero words, and the sweep gives
  // way in a cycle in which the clear step writes. The run flag is the top bit of the count,
  // so the carry out of the last address ends the sweep and leaves the address at zero.
  assign sweep_start = !sweep_run && any_swait;
  assign sweep_step  = sweep_run && !clear_write_valid;
  assign sweep_done  = sweep_step && sweep_addr == 10'd1023;
  assign zero_word   = clear_write_valid ? clear_write_word : sweep_addr;

  kc_tmr_reg #(.W(11), .SPLIT_CARRY(1'b1)) sweep_reg (
    .clk, .rst, .en(1'b1),
    .d({sweep_run, sweep_addr} + (sweep_run ? 11'(sweep_step) : sweep_start ? 11'h400 : 11'd0)),
    .q({sweep_run, sweep_addr})
  );

  kc_tmr_reg #(.W(1)) swept_reg (
    .clk, .rst, .en(sweep_done), .d(1'b1), .q(swept)
  );

  // CONTROL NEXT STATE
  logic probe_dbe_sets, write_dbe_sets;

  assign write_dbe_sets = write_valid[4] && write_map_dbe;
  assign probe_dbe_sets = probe_valid_stage[4] && probe_map_dbe_4;

  always_comb begin
    state_d     = state_q;
    order_d     = order_q;
    sweep_req_d = sweep_req | clear_dbe_sets;

    if (write_alloc) order_d[2*alloc_ptr +: 2] = alloc_map;

    if (write_dbe_sets) sweep_req_d[write_4.map] = 1'b1;
    if (probe_dbe_sets) sweep_req_d[probe_4.map] = 1'b1;

    // A lost probe word leaves its map bit to the clear list. The map is swept as well, so
    // that the map comes back clean without relying on the clear list alone.
    if (probe_valid_stage[4] && probe_4.drop && probe_4.has_map) sweep_req_d[probe_4.map] = 1'b1;

    for (int m = 0; m < MAPS; m++) begin
      map_state_t next;
      next = map_state[m];
      if (write_alloc && alloc_map == 2'(m)) next = MAP_WRITE;
      if (write_valid[4] && write_4.last && write_4.has_map && write_4.map == 2'(m)) next = MAP_FULL;
      if (probe_start && probe_map == 2'(m)) next = MAP_PROBE;
      if (probe_end_4 && probe_4.has_map && probe_4.map == 2'(m)) next = MAP_DONE;
      if (clear_start[m]) next = MAP_CLEAR;
      if (clear_finish[m]) next = sweep_req[m] ? MAP_SWAIT : MAP_FREE;
      if (sweep_start && map_state[m] == MAP_SWAIT) begin
        next = MAP_SWEEP;
        sweep_req_d[m] = 1'b0;
      end
      if (sweep_done && map_state[m] == MAP_SWEEP) next = MAP_FREE;
      state_d[3*m +: 3] = next;
    end
  end

  kc_tmr_reg #(.W(2*MAPS)) order_reg (
    .clk, .rst, .en(1'b1), .d(order_d), .q(order_q)
  );

  kc_tmr_reg #(.W(MAPS)) sweep_req_reg (
    .clk, .rst, .en(1'b1), .d(sweep_req_d), .q(sweep_req)
  );

  logic [1:0] alloc_ptr_d, probe_ptr_d;

  assign alloc_ptr_d = alloc_ptr + 2'(write_alloc);
  assign probe_ptr_d = probe_ptr + 2'(probe_advance);

  kc_tmr_reg #(.W(4)) pointer_reg (
    .clk, .rst, .en(1'b1),
    .d({alloc_ptr_d, probe_ptr_d}),
    .q({alloc_ptr, probe_ptr})
  );

  // The map of the probe step is looked up a cycle ahead from the next pointer, to keep
  // the order lookup off the reader handshake. An entry written in this cycle shows a
  // cycle late, which is safe because no record of its crossing can reach the probe
  // buffer within four cycles of the allocation.
  kc_tmr_reg #(.W(2)) step_map_reg (
    .clk, .rst, .en(1'b1),
    .d(order_q[2*probe_ptr_d +: 2]),
    .q(probe_map)
  );

  // MAP SCRUB
  // A map scrub reads the three banks of one map on port B through the probe's stage-1 slot
  // and its decoders. It takes a slot that the probe leaves free and in which the write step
  // doesn't write, and from its due cycle it goes ahead of the probe while the write step
  // waits. A single error is written back on port B of its bank, one bank at a time, in a
  // cycle in which the write step doesn't use the encoder and the probe doesn't read port B
  // of that map. A map that is free or waits for its sweep is written back with zero words,
  // and a double error there is written to zero too. A write-back is dropped when a
  // functional write or a clear reaches the word after the scrub read. Only one map's
  // write-backs wait at a time, so a second map with a single error at the same address in
  // the same tick is corrected on the next pass.
  // A write-back into a map under its sweep goes only to a word the sweep has passed, and one
  // ahead of the sweep is left to it. A write-back still waiting from the 52nd cycle holds the
  // probe and the write step until it is done, so that it ends before the tick, which brings
  // the next address. Only then can it move a frame on the line.
  logic [MAPS-1:0]        map_pending, map_pending_d;
  logic [1:0]             map_pick, back_map, read_map_4;
  logic [BANKS-1:0]       back_mask, back_mask_d, back_take, read_need_4, need_4, cancel_2, cancel_3, cancel_4;
  logic [BANKS-1:0][7:0]  back_word, read_word_4;
  logic [1:0]             back_bank;
  logic                   map_port_free, map_read_go, map_write_go, back_allowed, map_block, map_work;
  logic [4:1]             map_read_stage;
  logic [1:0]             scrub_map_1;
  logic                   map_write_1;
  logic [1:0]             map_write_bank_1;
  logic [WORD_BITS-1:0]   map_write_data_1;
  logic [MAPS-1:0][BANKS-1:0] map_hit;
  logic                   scrub_zero_3, read_zero_4, back_zero, back_hold, probe_reads_back, sweep_passed;

  // Maps that the write step doesn't write are read first, so the write step waits only for
  // the read of its own map and for write-backs.
  logic [MAPS-1:0] pending_calm;

  always_comb begin
    map_pick = '0;
    for (int m = MAPS - 1; m >= 0; m--) begin
      pending_calm[m] = map_pending[m] && map_state[m] != MAP_WRITE;
      if (map_pending[m]) map_pick = 2'(m);
    end
    for (int m = MAPS - 1; m >= 0; m--) if (pending_calm[m]) map_pick = 2'(m);
    back_bank = back_mask[0] ? 2'd0 : back_mask[1] ? 2'd1 : 2'd2;
  end

  // Functional writes that reach the scrubbed word of each bank. The word compares are made
  // a stage early and registered, against the address before a tick changes it. A hit in the
  // cycle of the tick is unused, because no map scrub read or write-back is in flight then.
  logic write_word_hit, clear_word_hit;

  always_ff @(posedge clk) begin
    write_word_hit <= write_3.word == scrub_addr[9:0];
    clear_word_hit <= list_data[9:0] == scrub_addr[9:0];
  end

  always_comb begin
    for (int m = 0; m < MAPS; m++)
      for (int b = 0; b < BANKS; b++)
        map_hit[m][b] = (write_record_4 && write_4.map == 2'(m) && write_4.bank == 2'(b) && write_word_hit)
                     || (clear_write_valid && clear_write_map == 2'(m) && clear_write_bank == 2'(b)
                         && clear_word_hit);
  end

  // The write step writes in neither the cycle of a write-back nor the cycle before. A clear
  // that writes the word in the cycle of the write-back takes the bank's write enable from it,
  // and the sweep has passed the word or is not running.
  assign sweep_passed     = scrub_addr[9:0] < sweep_addr;
  assign back_allowed     = map_state[back_map] == MAP_SWEEP ? back_zero && sweep_passed
                          : map_state[back_map] != MAP_SWAIT || !sweep_start;
  assign back_take        = back_mask & ~map_hit[back_map];
  assign map_port_free    = !write_record_3 && !write_record_4;
  assign probe_reads_back = probe_take_wanted && probe_map == back_map && probe_in.mask_b != '0;
  assign map_write_go     = back_mask != '0 && back_allowed && map_port_free && map_pending == '0
                          && !map_hit[back_map][back_bank] && (!probe_reads_back || map_block) && !scrub_last;
  assign map_read_go      = map_pending != '0 && !map_write_go
                          && !(write_record_3 && write_3.map == map_pick) && !(write_record_4 && write_4.map == map_pick);
  assign map_scrub_go     = map_write_go || (map_read_go && (!probe_take_wanted || map_block));
  assign map_scrub_map = map_write_go ? back_map : map_pick;

  // From the due cycle the probe gives the scrub a cycle in which the write step doesn't
  // write, and the write step waits. Both are decided a cycle ahead from registers, so that
  // they stay off the probe's ready and the write step's issue.
  assign map_work        = map_pending != '0;
  assign map_scrub_first = map_block;

  logic map_wait_write;

  // The hold takes whether any write-back is left after this cycle from both outcomes of
  // the write-back issue, so the late issue decision only selects between two results.
  logic [BANKS-1:0] back_rest;
  logic             back_left;

  assign back_rest = back_take & ~(BANKS'(1) << back_bank);
  assign back_left = back_mask == '0 ? need_4 != '0
                   : back_allowed && (map_write_go ? back_rest != '0 : back_take != '0);

  assign map_wait_write = map_pending != '0 && pending_calm == '0;
  assign back_hold      = back_left && !scrub_tick && scrub_late;

  kc_tmr_reg #(.W(2)) scrub_block_reg (
    .clk, .rst, .en(1'b1),
    .d({(map_due && (pending_calm != '0 || (map_work && !write_record_3
                                            && !(write_valid[2] && !write_2.last && !write_2.drop && !write_2.single))))
        || back_hold,
        (map_due && map_wait_write) || (list_back_pending && back_force) || back_hold}),
    .q({map_block, scrub_hold})
  );

  always_comb begin
    map_pending_d = map_pending;
    if (map_scrub_go && map_read_go) map_pending_d[map_pick] = 1'b0;
    if (scrub_tick) map_pending_d = '1;
  end

  assign map_miss = scrub_tick && (map_pending != '0 || map_read_stage != '0);

  kc_tmr_reg #(.W(MAPS + 5)) map_scrub_reg (
    .clk, .rst, .en(1'b1),
    .d({map_pending_d, map_read_stage[3:1], map_scrub_go && map_read_go, map_scrub_go && map_write_go}),
    .q({map_pending, map_read_stage, map_write_1})
  );

  always_ff @(posedge clk) begin
    scrub_map_1      <= map_scrub_map;
    map_write_bank_1 <= back_bank;
    map_write_data_1 <= back_zero ? 8'd0 : back_word[back_bank];
    cancel_2         <= map_hit[scrub_map_1];
    cancel_3         <= cancel_2 | map_hit[probe_2.map];
    cancel_4         <= cancel_3 | map_hit[probe_3.map];
  end

  // Read result, registered: the banks to write back and the words to write. A map that is
  // free or waits for its sweep is written back with zero words, which is applied once, to the
  // word that goes out.
  assign scrub_zero_3 = map_state[probe_3.map] inside {MAP_FREE, MAP_SWAIT, MAP_SWEEP};

  always_ff @(posedge clk) begin
    read_map_4  <= probe_3.map;
    read_zero_4 <= scrub_zero_3;
    read_word_4 <= near_b;
    for (int b = 0; b < BANKS; b++) read_need_4[b] <= near_sbe_b[b] || (scrub_zero_3 && near_dbe_b[b]);
  end

  // Write-backs of one map wait at a time. A result that finds another map's write-back
  // still pending is dropped, and so is a write-back still pending at the tick.
  always_comb begin
    need_4 = map_read_stage[4] ? read_need_4 & ~cancel_4 & ~map_hit[read_map_4] : '0;
    if (back_mask == '0) back_mask_d = need_4;
    else begin
      back_mask_d = back_allowed ? back_take : '0;
      if (map_scrub_go && map_write_go) back_mask_d[back_bank] = 1'b0;
    end
    if (scrub_tick) back_mask_d = '0;
  end

  kc_tmr_reg #(.W(BANKS)) back_mask_reg (
    .clk, .rst, .en(1'b1), .d(back_mask_d), .q(back_mask)
  );

  always_ff @(posedge clk) begin
    if (back_mask == '0) begin
      back_map  <= read_map_4;
      back_zero <= read_zero_4;
      back_word <= read_word_4;
    end
  end

  // MAPS
  // Port A reads for the write step and the probe and writes the zero words of the
  // clear step and the sweep. Port B writes for the write step, reads for the probe and
  // serves the scrub.
  logic [WORD_BITS-1:0]  map_data_b;
  logic [WORD_CHECK-1:0] map_check_b;

  // The write step and the scrub's write-back share the encoder of port B.
  assign map_data_b = map_write_1 ? map_write_data_1 : write_data_4;

  kc_secded_enc #(.DATA_W(WORD_BITS)) map_encoder (.data(map_data_b), .check(map_check_b));

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      probe_addr_b[b] = map_read_stage[1] ? scrub_addr[9:0] : probe_1.addr_b[b];
  end

  // A map scrub read takes the probe's stage-1 slot with its own map and port-B address, and
  // the stages after it carry both on for the read result and the ECC event.
  always_ff @(posedge clk) begin
    probe_1        <= probe_in;
    probe_2        <= probe_1;
    probe_2.addr_b <= probe_addr_b;
    probe_2.map    <= map_read_stage[1] ? scrub_map_1 : probe_1.map;
    probe_3        <= probe_2;
  end

  for (genvar m = 0; m < MAPS; m++) begin : g_map
    logic [9:0] step_addr;

    // The write step's and the zero words' address is chosen once per map, and each bank
    // only puts its probe address in front of it.
    assign step_addr = map_state[m] == MAP_WRITE ? write_1.word : zero_word;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic [9:0] addr_a, addr_b;
      logic       we_a, we_b, back_b;

      always_comb begin
        addr_a = map_state[m] == MAP_PROBE ? probe_1.addr_a[b] : step_addr;
        back_b = map_write_1 && scrub_map_1 == 2'(m) && map_write_bank_1 == 2'(b);
        addr_b = back_b ? scrub_addr[9:0]
               : map_state[m] == MAP_PROBE || (map_read_stage[1] && scrub_map_1 == 2'(m)) ? probe_addr_b[b]
               : write_4.word;
        // A zero word of the clear step is written while its map is still in the clear state,
        // because the map is freed only once the word has left the list stages.
        we_a = (clear_write_valid && clear_write_map == 2'(m) && clear_write_bank == 2'(b))
            || (map_state[m] == MAP_SWEEP && sweep_step);
        we_b = (map_state[m] == MAP_WRITE && write_record_4 && write_4.map == 2'(m) && write_4.bank == 2'(b))
            || (back_b && !map_hit[m][b]);
      end

      kc_tagger_bank #(.W(MAP_W), .DEPTH_LOG2(MAP_ADDR_W)) bank (
        .clk,
        .addr_a, .we_a,
        .addr_b, .we_b, .wdata_b({map_check_b, map_data_b}),
        .drop_a_write(!(write_valid[2] && write_2.map == 2'(m) && write_2.bank == 2'(b))),
        .drop_a_probe(!(probe_valid_stage[2] && probe_2.map == 2'(m))),
        .drop_b_probe(!((probe_valid_stage[2] || map_read_stage[2]) && probe_2.map == 2'(m))),
        .q_a_write(map_q_a_write[m][b]),
        .q_a_probe(map_q_a_probe[m][b]),
        .q_b_probe(map_q_b_probe[m][b])
      );
    end
  end

  // ECC EVENTS
  // One event per decoder check that found an error, registered once more here.
  localparam int EVENTS = 10;

  logic [EVENTS-1:0]  event_valid;
  kc_pkg::ecc_event_t event_record [EVENTS];

  // Unit number of a map bank, 3 x map + bank, by shift and add: a product here is mapped to a DSP.
  function automatic logic [3:0] bank_unit(input logic [1:0] map, input logic [3:0] bank);
    return {1'b0, map, 1'b0} + {2'b00, map} + bank;
  endfunction

  always_comb begin
    event_valid[0]  = fifo_ecc_valid;
    event_record[0] = '{dbe: fifo_ecc_dbe, scrub: fifo_ecc_scrub, ram_class: kc_pkg::ECC_TAG_FIFO,
                        unit: 4'd0, addr: 12'(fifo_ecc_addr)};
    event_valid[1]  = probe_ecc_valid;
    event_record[1] = '{dbe: probe_ecc_dbe, scrub: probe_ecc_scrub, ram_class: kc_pkg::ECC_PROBE_CLEAR,
                        unit: 4'd0, addr: 12'(probe_ecc_addr)};
    event_valid[2]  = (clear_stage_valid[1] || list_stage[1]) && (clear_sbe || clear_dbe);
    event_record[2] = '{dbe: clear_dbe, scrub: list_stage[1], ram_class: kc_pkg::ECC_PROBE_CLEAR,
                        unit: 4'd1, addr: 12'(list_addr_word)};
    event_valid[3]  = write_valid[4] && (write_map_sbe || write_map_dbe);
    event_record[3] = '{dbe: write_map_dbe, scrub: 1'b0, ram_class: kc_pkg::ECC_TAG_MAP,
                        unit: bank_unit(2'(write_4.map), 4'(write_4.bank)), addr: 12'(write_4.word)};
    for (int b = 0; b < BANKS; b++) begin
      event_valid[4 + b]  = check_a[b] && (near_sbe_a[b] || near_dbe_a[b]);
      event_record[4 + b] = '{dbe: near_dbe_a[b], scrub: 1'b0, ram_class: kc_pkg::ECC_TAG_MAP,
                              unit: bank_unit(2'(probe_3.map), 4'(b)), addr: 12'(probe_3.addr_a[b])};
      event_valid[7 + b]  = (check_b[b] || map_read_stage[3]) && (near_sbe_b[b] || near_dbe_b[b]);
      event_record[7 + b] = '{dbe: near_dbe_b[b], scrub: map_read_stage[3], ram_class: kc_pkg::ECC_TAG_MAP,
                              unit: bank_unit(2'(probe_3.map), 4'(b)),
                              addr: 12'(probe_3.addr_b[b])};
    end
  end

  always_ff @(posedge clk) begin
    ecc_valid <= rst ? '0 : event_valid;
    ecc_event <= event_record;
  end

  // STATUS
  logic [9:0] fifo_level_q, replay_level_q;

  always_ff @(posedge clk) begin
    fifo_level_q   <= fifo_level;
    replay_level_q <= replay_level;
    if (rst) begin
      fifo_depth_max   <= '0;
      replay_depth_max <= '0;
    end else begin
      if (fifo_level_q > fifo_depth_max) fifo_depth_max <= fifo_level_q;
      if (replay_level_q > replay_depth_max) replay_depth_max <= replay_level_q;
    end
  end

endmodule
