// Bucket readout of the crossing sorter on port B, with the reset sweep and the head queue.
module kc_sorter_readout
  import kc_sorter_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic [kc_pkg::LIN_W-1:0]   now_lin,

  output logic                       sweeping,
  output logic                       start,          // last sweep cycle
  output logic [kc_pkg::LIN_W-1:0]   start_lin,
  output logic [kc_pkg::LIN_W-1:0]   read_pointer,
  output logic [BUCKET_W-1:0]        next_bucket,    // bucket of read_pointer + 1
  output logic                       pointer_held,   // restart hold, bucket R is not read yet
  output logic [kc_pkg::LIN_W-1:0]   lag,

  // BUCKET PORT B
  output logic [BUCKET_W-1:0]        bucket_addr,
  output logic                       bucket_write,
  output logic [BUCKET_WORD_W-1:0]   bucket_write_data,
  input  logic [BUCKET_WORD_W-1:0]   bucket_read_data,

  // INTERLOCK
  output logic                       pointer_step,
  input  logic                       probe_busy,
  input  logic [kc_pkg::LIN_W-1:0]   closing,        // crossing the output queue closes next

  // OVERRUN FROM THE INSERT ISSUE
  input  logic                       overrun_event,
  input  logic [kc_pkg::LIN_W-1:0]   overrun_lin,

  // HEAD QUEUE
  output logic                       list_ready,
  output list_t                      list_first,
  input  logic                       list_pop,
  output logic [kc_pkg::LIN_W-1:0]   frontier,       // every crossing before it is queued or clean
  output logic                       frontier_hold,  // the head refills, keep the last frontier

  // EVENTS
  output logic                       sbe_event,
  output logic                       dbe_event,
  output logic [BUCKET_W-1:0]        event_bucket,
  output logic                       leak_event
);

  localparam int LIN_W   = kc_pkg::LIN_W;
  localparam int QUEUE_N = 16;                 // body slots behind the head register
  localparam int INDEX_W = $clog2(QUEUE_N);
  localparam int COUNT_W = INDEX_W + 2;        // lists queued and reads in flight

  // SWEEP
  logic                sweep_q;
  logic [BUCKET_W-1:0] sweep_addr_q;
  logic                sweep_end;

  assign sweeping  = sweep_q;
  assign sweep_end = sweep_q && sweep_addr_q == '1;
  assign start     = sweep_end;
  assign start_lin = now_lin + LIN_W'(kc_pkg::EARLY_LIMIT);

  kc_tmr_reg #(.W(1), .INIT(1'b1)) sweep_reg (
    .clk, .rst, .en(sweep_end), .d(1'b0), .q(sweep_q)
  );

  kc_tmr_reg #(.W(BUCKET_W)) sweep_addr_reg (
    .clk, .rst, .en(sweep_q), .d(sweep_addr_q + 1'b1), .q(sweep_addr_q)
  );

  // READ POINTER
  logic [LIN_W-1:0]   pointer_q, unsent;
  logic               go, due, room, near, hold;
  logic [COUNT_W-1:0] in_flight, list_count;
  logic               push;
  logic               p1_valid, p2_valid, p3_valid;
  logic [LIN_W-1:0]   p1_lin, p2_lin;

  // The pointer runs at most one crossing ahead of now_lin - D, so only a lag of -1 waits.
  // A second register follows the pointer at pointer + D - 1 from reset on, so the wait is
  // an equality with now_lin and the two subtractions stay off the pointer enable. The lag
  // now_lin - D - pointer is then now_lin - wait_lin - 1. It is taken from a subtraction
  // one bit wider whose low bit borrows the one, which maps to the carry chain alone.
  localparam logic [LIN_W-1:0] WAIT_OFFSET = LIN_W'(kc_pkg::READOUT_DELAY - 1);

  logic [LIN_W-1:0] wait_lin, next_pointer;
  logic             unused_borrow;

  assign read_pointer        = pointer_q;
  assign next_pointer        = pointer_q + 1'b1;
  assign next_bucket         = next_pointer[BUCKET_W-1:0];
  assign {lag, unused_borrow} = {now_lin, 1'b0} - {wait_lin, 1'b1};

  assign due       = wait_lin != now_lin && !hold;
  assign in_flight = COUNT_W'(p1_valid) + COUNT_W'(p2_valid) + COUNT_W'(push);  // a clean crossing in stage 3 needs no slot

  // Room is judged a cycle early with one slot in hand, which keeps the count off the
  // read path. The count grows by at most the one read issued in between.
  kc_tmr_reg #(.W(1), .INIT(1'b1)) room_reg (
    .clk, .rst, .en(1'b1), .d(list_count + in_flight < COUNT_W'(QUEUE_N)), .q(room)
  );

  // Clean empty crossings pass the walk, so a stalled readout stream would otherwise
  // let the pointer run a whole count period ahead of the crossings sent.
  assign unsent    = pointer_q - closing;
  assign near      = unsent < LIN_W'(kc_pkg::BUCKETS);
  assign go        = !sweep_q && due && room && near && !probe_busy;

  assign pointer_step = go;

  kc_tmr_reg #(.W(LIN_W)) pointer_reg (
    .clk, .rst, .en(sweep_end || go),
    .d(sweep_end ? start_lin : next_pointer), .q(pointer_q)
  );

  kc_tmr_reg #(.W(LIN_W), .INIT(WAIT_OFFSET)) wait_lin_reg (
    .clk, .rst, .en(sweep_end || go),
    .d(sweep_end ? start_lin + WAIT_OFFSET : wait_lin + 1'b1), .q(wait_lin)
  );

  // After the sweep the pointer starts at E + 16, the first crossing whose packets can all
  // arrive after the lane accepts again, and it holds until that crossing is D old. The insert
  // accepts packets for the held crossing, because its bucket can't be read in the same cycle.
  // The hold drops a cycle before the first read can issue, when a packet accepted in the last
  // held cycle is in stage 1 of the insert, so the interlock sees it from that read on.
  kc_tmr_reg #(.W(1)) hold_reg (
    .clk, .rst, .en(sweep_end || wait_lin == now_lin), .d(sweep_end), .q(hold)
  );

  assign pointer_held = hold;

  // PORT B
  // One read-before-write access reads the crossing's bucket and leaves it invalid.
  // The all-zero word is an invalid bucket with its check bits.
  assign bucket_addr       = sweep_q ? sweep_addr_q : pointer_q[BUCKET_W-1:0];
  assign bucket_write      = sweep_q || go;
  assign bucket_write_data = '0;

  // OVERRUN RANGE
  // Overrun crossings are marked bad as one range from the lowest to the highest,
  // which is cleared once the range has been read out. An overrun crossing is at
  // least 1024 crossings ahead of the pointer, so its event can wait a cycle.
  logic             overrun_seen;
  logic [LIN_W-1:0] overrun_seen_lin;

  always_ff @(posedge clk) begin
    if (rst) overrun_seen <= 1'b0;
    else     overrun_seen <= overrun_event;
    overrun_seen_lin <= overrun_lin;
  end

  logic             overrun_on_q;
  logic [LIN_W-1:0] overrun_first_q, overrun_last_q;
  logic             range_bad, range_done, first_passed;
  logic [LIN_W-1:0] first_offset, last_offset, below_first, above_last;
  logic             overrun_on_d;
  logic [LIN_W-1:0] overrun_first_d, overrun_last_d;

  assign first_offset = overrun_first_q - pointer_q;
  assign last_offset  = overrun_last_q - pointer_q;

  // The pointer has reached the first crossing when pointer - first is below 2048, which
  // is first - pointer at 0 or from 2049 on.
  assign first_passed = first_offset[LIN_W-1] ^ (first_offset[LIN_W-2:0] == '0);

  assign range_bad  = overrun_on_q && first_passed && !last_offset[LIN_W-1];
  assign range_done = p1_valid && overrun_on_q && p1_lin == overrun_last_q;

  // A new event lies 1023 to 2047 ahead of the pointer, and a first or last crossing that
  // the pointer has not passed lies 0 to 2047 ahead of it, so the sign of the difference
  // of two crossings orders them.
  assign below_first = overrun_seen_lin - overrun_first_q;
  assign above_last  = overrun_last_q - overrun_seen_lin;

  always_comb begin
    overrun_on_d    = overrun_on_q && !range_done;
    overrun_first_d = overrun_first_q;
    overrun_last_d  = overrun_last_q;
    if (overrun_seen) begin
      if (!overrun_on_d) begin
        overrun_first_d = overrun_seen_lin;
        overrun_last_d  = overrun_seen_lin;
      end else begin
        if (!first_offset[LIN_W-1] && below_first[LIN_W-1]) overrun_first_d = overrun_seen_lin;
        if (above_last[LIN_W-1]) overrun_last_d = overrun_seen_lin;
      end
      overrun_on_d = 1'b1;
    end
  end

  kc_tmr_reg #(.W(1 + 2 * LIN_W)) overrun_reg (
    .clk, .rst, .en(1'b1),
    .d({overrun_on_d, overrun_first_d, overrun_last_d}),
    .q({overrun_on_q, overrun_first_q, overrun_last_q})
  );

  // READ PIPELINE
  logic             p1_bad, p2_bad;

  kc_tmr_reg #(.W(3)) stage_valid_reg (
    .clk, .rst, .en(1'b1), .d({go, p1_valid, p2_valid}), .q({p1_valid, p2_valid, p3_valid})
  );

  always_ff @(posedge clk) begin
    p1_lin <= pointer_q;
    p1_bad <= range_bad;
    p2_lin <= p1_lin;
    p2_bad <= p1_bad;
  end

  logic [BUCKET_DATA_W-1:0] corrected;
  logic                     read_sbe, read_dbe;
  bucket_t                  word;
  logic                     owned, marked, stale;
  list_t                    p3_list;
  logic                     p3_sbe, p3_dbe, p3_stale;

  kc_secded_dec #(.DATA_W(BUCKET_DATA_W)) bucket_decoder (
    .data(bucket_read_data[BUCKET_DATA_W-1:0]),
    .check(bucket_read_data[BUCKET_WORD_W-1:BUCKET_DATA_W]),
    .corrected, .sbe(read_sbe), .dbe(read_dbe)
  );

  assign word  = bucket_t'(corrected);
  assign owned = !read_dbe && word.valid && word.tag == p2_lin[LIN_W-1:BUCKET_W];
  assign stale = !read_dbe && word.valid && word.tag != p2_lin[LIN_W-1:BUCKET_W];
  assign marked = !read_dbe && word.bad && word.tag == p2_lin[LIN_W-1:BUCKET_W];  // with or without a list

  always_ff @(posedge clk) begin
    p3_list.lin    <= p2_lin;
    p3_list.head   <= word.head;
    p3_list.tail   <= word.tail;
    p3_list.filled <= owned;
    p3_list.bad    <= p2_bad || read_dbe || stale || marked;
    p3_sbe         <= read_sbe;
    p3_dbe         <= read_dbe;
    p3_stale       <= stale;
  end

  assign sbe_event  = p3_valid && p3_sbe;
  assign dbe_event  = p3_valid && p3_dbe;
  assign event_bucket = p3_list.lin[BUCKET_W-1:0];
  assign leak_event = p3_valid && (p3_dbe || p3_stale);

  // HEAD QUEUE
  // Only crossings with a list or a bad mark are queued. A clean empty crossing only
  // moves the frontier, and the output queue closes it without a walk cycle. The walk
  // sees a head register in front of the queue body, so its choice needs no slot mux.
  // The head refills in the cycle after a pop. A new list goes straight to an empty
  // head when the body is empty too, otherwise through the body.
  logic [INDEX_W:0] write_index_q, read_index_q, body_count;
  list_t            head_q, stored;
  logic             head_valid_q, body_ready, head_load, head_direct, to_body;
  logic [LIN_W-1:0] decoded;

  assign push        = p3_valid && (p3_list.filled || p3_list.bad);
  assign body_ready  = write_index_q != read_index_q;
  assign head_load   = !head_valid_q && body_ready;
  assign head_direct = !head_valid_q && !body_ready && push;
  assign to_body     = push && !head_direct;

  // QUEUE BODY
  // The body is distributed RAM in three copies written together and read through a
  // voter, and only its indices are triplicated registers. A slot is rewritten by every
  // pass of the indices, so an upset in one copy lasts at most until the slot is reused.
  list_t stored_a, stored_b, stored_c;

  if (1) begin : copy_a
    list_t slot [QUEUE_N];
    always_ff @(posedge clk) if (to_body) slot[write_index_q[INDEX_W-1:0]] <= p3_list;
    assign stored_a = slot[read_index_q[INDEX_W-1:0]];
  end

  if (1) begin : copy_b
    list_t slot [QUEUE_N];
    always_ff @(posedge clk) if (to_body) slot[write_index_q[INDEX_W-1:0]] <= p3_list;
    assign stored_b = slot[read_index_q[INDEX_W-1:0]];
  end

  if (1) begin : copy_c
    list_t slot [QUEUE_N];
    always_ff @(posedge clk) if (to_body) slot[write_index_q[INDEX_W-1:0]] <= p3_list;
    assign stored_c = slot[read_index_q[INDEX_W-1:0]];
  end

  assign stored = (stored_a & stored_b) | (stored_a & stored_c) | (stored_b & stored_c);

  kc_tmr_reg #(.W(INDEX_W + 1)) queue_write_reg (
    .clk, .rst, .en(to_body), .d(write_index_q + 1'b1), .q(write_index_q)
  );

  kc_tmr_reg #(.W(INDEX_W + 1)) queue_read_reg (
    .clk, .rst, .en(head_load), .d(read_index_q + 1'b1), .q(read_index_q)
  );

  kc_tmr_reg #(.W(LIST_W)) head_reg (
    .clk, .rst, .en(head_load || head_direct), .d(head_load ? stored : p3_list), .q(head_q)
  );

  kc_tmr_reg #(.W(1)) head_valid_reg (
    .clk, .rst, .en(1'b1), .d(head_valid_q ? !list_pop : body_ready || push), .q(head_valid_q)
  );

  assign body_count = write_index_q - read_index_q;
  assign list_count = COUNT_W'(body_count) + COUNT_W'(head_valid_q);
  assign list_ready = head_valid_q;
  assign list_first = head_q;

  // FRONTIER
  // Every crossing before the oldest queued list, or before the next one to decode
  // when nothing is queued, is with the walk already or empty and clean. While the
  // head refills from the body the last frontier is kept, which is never too far.
  // The next crossing to decode trails the pointer by the reads in the three stages,
  // and the sweep leaves none in flight when it loads the pointer.
  logic [1:0] in_stages;

  assign in_stages = 2'(p1_valid) + 2'(p2_valid) + 2'(p3_valid);
  assign decoded   = pointer_q - LIN_W'(in_stages);

  assign frontier      = head_valid_q ? head_q.lin : decoded;
  assign frontier_hold = !head_valid_q && body_ready;

endmodule
