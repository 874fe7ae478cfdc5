// One sensor lane: merge, crossing sorter, isolation tagger and output framer.
module kc_lane #(
  parameter int LANE = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_request,   // asynchronous, from the sequencer
  input  logic                                   rst,           // root of the lane reset

  // CROSSING COUNTER
  input  logic                                   xing_stb,
  input  logic [kc_pkg::LIN_W-1:0]               now_lin,
  input  logic [kc_pkg::BX_W-1:0]                now_bx,
  input  logic [15:0]                            orbit_cnt,
  input  logic [12:0]                            orbit_len,
  input  logic                                   sync_load,
  input  logic                                   counter_rst,   // reset of the crossing counter
  input  logic                                   tx_flush,      // start of a transmit FIFO flush

  // LINK FIFO READ SIDES
  input  logic [2:0]                             in_valid,
  output logic [2:0]                             in_ready,
  input  logic [2:0][kc_pkg::RX_WORD_W-1:0]      in_data,
  input  logic [2:0]                             in_up,

  // OUTPUT FIFO WRITE SIDES
  output logic [2:0]                             out_valid,
  input  logic [2:0]                             out_ready,
  output logic [2:0][8:0]                        out_data,

  // SCRUB AND ECC EVENTS
  input  logic                                   scrub_tick,
  input  logic [kc_pkg::SCRUB_ADDR_W-1:0]        scrub_addr,
  output logic                                   scrub_miss,
  output logic                                   ecc_valid,     // first event of the cycle
  output kc_pkg::ecc_event_t                     ecc_event,
  output logic [kc_scrub_pkg::STEP_W-1:0]        ecc_dropped,
  input  logic [2:0]                             eof_toggle,    // EOF sent, synchronized

  // HOST STATUS
  output logic [7:0][15:0]                       counts,        // event counter map order
  output logic                                   record_taken,  // a record enters the framer
  output logic [kc_pkg::LIN_W-1:0]               status_lag,
  output logic [kc_pkg::PTR_W:0]                 status_occupancy,
  output logic                                   status_sweeping,
  output logic [9:0]                             status_fifo_max,
  output logic [2:0][9:0]                        status_fill_max,
  output logic [2:0]                             status_marked
);

  import kc_pkg::*;

  // RESET COPIES
  // Each unit takes its own copy of the root, so no reset net spans the lane. The FIFO sides
  // in the top level take copies at the same depth.
  logic merge_rst, sorter_rst, tagger_rst, slice_rst, framer_rst, output_rst, ecc_rst;

  kc_reset_copy merge_reset  (.clk, .arst(rst_request), .root(rst), .rst(merge_rst));
  kc_reset_copy sorter_reset (.clk, .arst(rst_request), .root(rst), .rst(sorter_rst));
  kc_reset_copy tagger_reset (.clk, .arst(rst_request), .root(rst), .rst(tagger_rst));
  kc_reset_copy slice_reset  (.clk, .arst(rst_request), .root(rst), .rst(slice_rst));
  kc_reset_copy framer_reset (.clk, .arst(rst_request), .root(rst), .rst(framer_rst));
  kc_reset_copy output_reset (.clk, .arst(rst_request), .root(rst), .rst(output_rst));
  kc_reset_copy ecc_reset    (.clk, .arst(rst_request), .root(rst), .rst(ecc_rst));

  logic [2:0] buffer_rst;                 // framer's link buffers

  for (genvar link = 0; link < 3; link++) begin : g_buffer_reset
    kc_reset_copy reset (.clk, .arst(rst_request), .root(rst), .rst(buffer_rst[link]));
  end

  // SCRUB SCHEDULE COPIES
  // Sorter, tagger and framer each take tick and address from a copy of their own at the
  // lane's edge, so no single copy is routed to all three units. The copies are in parallel
  // and keep the one cycle of the lane's register.
  logic                    sorter_scrub_tick, tagger_scrub_tick, framer_scrub_tick;
  logic [SCRUB_ADDR_W-1:0] sorter_scrub_addr, tagger_scrub_addr, framer_scrub_addr;

  kc_tmr_reg #(.W(1 + SCRUB_ADDR_W)) sorter_scrub_copy (
    .clk, .rst(ecc_rst), .en(1'b1), .d({scrub_tick, scrub_addr}), .q({sorter_scrub_tick, sorter_scrub_addr})
  );

  kc_tmr_reg #(.W(1 + SCRUB_ADDR_W)) tagger_scrub_copy (
    .clk, .rst(ecc_rst), .en(1'b1), .d({scrub_tick, scrub_addr}), .q({tagger_scrub_tick, tagger_scrub_addr})
  );

  kc_tmr_reg #(.W(1 + SCRUB_ADDR_W)) framer_scrub_copy (
    .clk, .rst(ecc_rst), .en(1'b1), .d({scrub_tick, scrub_addr}), .q({framer_scrub_tick, framer_scrub_addr})
  );

  // MERGE
  logic                   ins_valid;
  logic                   ins_ready;
  logic [LIN_W-1:0]       ins_lin;
  logic [ASIC_W-1:0]      ins_asic;
  logic [ADDR_W-1:0]      ins_addr;
  logic [HITMAP_W-1:0]    ins_hitmap;
  logic [2:0]             mark_on;
  logic [2:0][LIN_W-1:0]  mark_first;
  logic [2:0]             mark_open;
  logic [2:0][LIN_W-1:0]  mark_end;
  logic [15:0]            merge_early, merge_late, merge_discard;
  logic [LIN_W-1:0]       lag;                     // readout pointer behind now_lin - D
  logic [LIN_W-1:0]       read_pointer;

  kc_merge merge (
    .clk, .rst(merge_rst), .now_lin, .now_bx, .orbit_len, .sync_event(sync_load), .counter_rst,
    .read_pointer,
    .link_up(in_up),
    .link_valid(in_valid), .link_ready(in_ready), .link_data(in_data),
    .ins_valid, .ins_ready, .ins_lin, .ins_asic, .ins_addr, .ins_hitmap,
    .mark_on, .mark_first, .mark_open, .mark_end,
    .early_count(merge_early), .late_count(merge_late), .discard_count(merge_discard)
  );

  // SORTER
  logic               sorted_valid, sorted_ready, sorted_last;
  logic [3:0]         sorted_run;                  // further empty crossings closed by this end
  logic [LIN_W-1:0]   sorted_lin;
  logic [MARKS_W-1:0] sorted_marks;
  logic [REC_W-1:0]   sorted_rec;
  logic               sweeping;
  logic [PTR_W:0]     occupancy;
  logic [15:0]        sort_late, sort_overrun, sort_leak, sort_full;
  logic               sorter_scrub_miss;
  logic [4:0]         sorter_ecc_valid;
  ecc_event_t         sorter_ecc_event [5];

  kc_sorter sorter (
    .clk, .rst(sorter_rst), .xing_stb, .now_lin,
    .ins_valid, .ins_ready, .ins_lin, .ins_asic, .ins_addr, .ins_hitmap,
    .mark_on, .mark_first, .mark_open, .mark_end,
    .out_valid(sorted_valid), .out_ready(sorted_ready), .out_last(sorted_last),
    .out_run(sorted_run), .out_lin(sorted_lin), .out_marks(sorted_marks), .out_rec(sorted_rec),
    .scrub_tick(sorter_scrub_tick), .scrub_addr(sorter_scrub_addr), .scrub_miss(sorter_scrub_miss),
    .ecc_valid(sorter_ecc_valid), .ecc_event(sorter_ecc_event),
    .sweeping, .occupancy, .lag, .read_pointer,
    .late_count(sort_late), .overrun_count(sort_overrun), .full_count(sort_full),
    .leak_count(sort_leak)
  );

  // TAGGER
  logic               tagged_valid, tagged_ready, tagged_last;
  logic [3:0]         tagged_run;
  logic [LIN_W-1:0]   tagged_lin;
  logic [MARKS_W-1:0] tagged_marks;
  logic [REC_W-1:0]   tagged_rec;
  logic [3:0]         busy_maps;
  logic [9:0]         tag_fifo_max, tag_replay_max;

  logic               tagger_scrub_miss;
  logic [9:0]         tagger_ecc_valid;
  ecc_event_t         tagger_ecc_event [10];

  kc_tagger tagger (
    .clk, .rst(tagger_rst),
    .in_valid(sorted_valid), .in_ready(sorted_ready), .in_last(sorted_last), .in_run(sorted_run),
    .in_lin(sorted_lin), .in_marks(sorted_marks), .in_rec(sorted_rec),
    .out_valid(tagged_valid), .out_ready(tagged_ready), .out_last(tagged_last), .out_run(tagged_run),
    .out_lin(tagged_lin), .out_marks(tagged_marks), .out_rec(tagged_rec),
    .busy_maps, .fifo_depth_max(tag_fifo_max), .replay_depth_max(tag_replay_max),
    .scrub_tick(tagger_scrub_tick), .scrub_addr(tagger_scrub_addr), .scrub_miss(tagger_scrub_miss),
    .ecc_valid(tagger_ecc_valid), .ecc_event(tagger_ecc_event)
  );

  // SLICE
  // The tagger output queue, the framer's choice of link and its buffer addresses form one
  // combinational loop through valid and ready, so a register slice sits between them.
  logic               framed_valid, framed_ready, framed_last;
  logic [3:0]         framed_run;
  logic [LIN_W-1:0]   framed_lin;
  logic [MARKS_W-1:0] framed_marks;
  logic [REC_W-1:0]   framed_rec;

  kc_lane_slice #(.W(5 + LIN_W + MARKS_W + REC_W)) tagged_slice (
    .clk, .rst(slice_rst),
    .in_valid(tagged_valid), .in_ready(tagged_ready),
    .in_data({tagged_last, tagged_run, tagged_lin, tagged_marks, tagged_rec}),
    .out_valid(framed_valid), .out_ready(framed_ready),
    .out_data({framed_last, framed_run, framed_lin, framed_marks, framed_rec})
  );

  // FRAMER
  logic [2:0]      symbol_valid;
  logic [2:0]      symbol_ready;
  logic [2:0][8:0] symbol_data;
  logic [2:0][9:0] fill_max;
  logic [15:0]     frame_count, drop_count, skip_count;
  logic            frame_scrub_miss;
  logic [3:0]      frame_ecc_valid;
  ecc_event_t      frame_ecc_event [4];

  // A flush clears the output slices a cycle later, when the FIFOs have stopped taking
  // symbols. The framer restarts in that cycle too, from its own copy.
  logic restart_tx;

  kc_tmr_reg #(.W(1)) restart_tx_reg (
    .clk, .rst(framer_rst), .en(1'b1), .d(tx_flush), .q(restart_tx)
  );

  kc_framer #(.LANE(LANE)) framer (
    .clk, .rst(framer_rst), .buffer_rst,
    .in_valid(framed_valid), .in_ready(framed_ready), .in_last(framed_last), .in_run(framed_run),
    .in_lin(framed_lin), .in_marks(framed_marks), .in_rec(framed_rec),
    .now_lin, .now_bx, .orbit_cnt, .orbit_len,
    .counter_rst, .tx_flush, .eof_toggle,
    .mark_on, .mark_first, .mark_open, .mark_end,
    .sym_valid(symbol_valid), .sym_ready(symbol_ready), .sym_data(symbol_data),
    .fill_max, .frame_count, .drop_count, .skip_count,
    .scrub_tick(framer_scrub_tick), .scrub_addr(framer_scrub_addr), .scrub_miss(frame_scrub_miss),
    .ecc_valid(frame_ecc_valid), .ecc_event(frame_ecc_event)
  );

  // OUTPUT SLICES
  // The transmit FIFO's ready depends on its pointers and its reset, and the framer buffer
  // turns ready into its read enables, so a slice on each link keeps the two apart.
  for (genvar link = 0; link < 3; link++) begin : g_output
    kc_lane_slice #(.W(9)) slice (
      .clk, .rst(output_rst || restart_tx),
      .in_valid(symbol_valid[link]), .in_ready(symbol_ready[link]), .in_data(symbol_data[link]),
      .out_valid(out_valid[link]), .out_ready(out_ready[link]), .out_data(out_data[link])
    );
  end

  // ECC EVENTS
  localparam int SORTER_EVENTS = 5;
  localparam int TAGGER_EVENTS = 10;
  localparam int FRAMER_EVENTS = 4;
  localparam int LANE_EVENTS   = SORTER_EVENTS + TAGGER_EVENTS + FRAMER_EVENTS;

  logic [LANE_EVENTS-1:0] lane_ecc_valid;
  ecc_event_t             lane_ecc_event [LANE_EVENTS];

  assign lane_ecc_valid = {frame_ecc_valid, tagger_ecc_valid, sorter_ecc_valid};

  always_comb begin
    for (int i = 0; i < SORTER_EVENTS; i++) lane_ecc_event[i] = sorter_ecc_event[i];
    for (int i = 0; i < TAGGER_EVENTS; i++) lane_ecc_event[SORTER_EVENTS + i] = tagger_ecc_event[i];
    for (int i = 0; i < FRAMER_EVENTS; i++)
      lane_ecc_event[SORTER_EVENTS + TAGGER_EVENTS + i] = frame_ecc_event[i];
  end

  kc_ecc_collect #(.EVENTS(LANE_EVENTS)) ecc_collect (
    .clk, .rst(ecc_rst), .ecc_valid(lane_ecc_valid), .ecc_event(lane_ecc_event),
    .first_valid(ecc_valid), .first_event(ecc_event), .dropped(ecc_dropped)
  );

  always_ff @(posedge clk) begin
    if (ecc_rst) scrub_miss <= 1'b0;
    else         scrub_miss <= sorter_scrub_miss || tagger_scrub_miss || frame_scrub_miss;
  end

  // HOST STATUS
  // The list walk limit has no count in the sorter yet, and records are counted in the top
  // level from record_taken.
  assign counts = {frame_count, 16'd0, 16'd0, sort_leak, sort_full, sort_overrun, merge_early,
                   16'(merge_late + sort_late)};
  assign record_taken     = framed_valid && framed_ready && !framed_last;
  assign status_lag       = lag;
  assign status_occupancy = occupancy;
  assign status_sweeping  = sweeping;
  assign status_fifo_max  = tag_fifo_max;
  assign status_fill_max  = fill_max;
  assign status_marked    = mark_on;

  // UNUSED
  // Lane figures without a host register, gathered into one sink.
  logic unused;
  assign unused = ^{merge_discard, busy_maps, tag_replay_max, drop_count, skip_count};

endmodule
