// Insert pipeline of the crossing sorter, one packet per crossing period.
module kc_sorter_insert
  import kc_sorter_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               xing_stb,
  input  logic                               sweeping,
  input  logic [kc_pkg::LIN_W-1:0]           read_pointer,
  input  logic [BUCKET_W-1:0]                next_bucket,    // bucket of read_pointer + 1
  input  logic                               pointer_held,   // bucket of read_pointer is not read yet

  // INSERT STREAM
  input  logic                               ins_valid,
  output logic                               ins_ready,
  input  logic [kc_pkg::LIN_W-1:0]           ins_lin,
  input  logic [kc_pkg::ASIC_W-1:0]          ins_asic,
  input  logic [kc_pkg::ADDR_W-1:0]          ins_addr,
  input  logic [kc_pkg::HITMAP_W-1:0]        ins_hitmap,

  // FREE ENTRIES
  input  logic                               free_valid,
  input  logic [kc_pkg::PTR_W-1:0]           free_entry,
  output logic                               free_take,

  // BUCKET PORT A
  output logic [BUCKET_W-1:0]                bucket_addr,
  output logic                               bucket_write,
  output logic [BUCKET_WORD_W-1:0]           bucket_write_data,
  input  logic [BUCKET_WORD_W-1:0]           bucket_read_data,

  // STORE WRITE PORTS
  output logic                               payload_write,
  output logic [kc_pkg::PTR_W-1:0]           payload_addr,
  output logic [PAYLOAD_W-1:0]               payload_write_data,  // check bits are added at the RAM
  output logic                               next_write,
  output logic [kc_pkg::PTR_W-1:0]           next_addr,
  output logic [kc_pkg::PTR_W-1:0]           next_write_data,

  // SCRUB SLOT
  input  logic                               scrub_request,  // a bucket scrub waits for a slot
  input  logic                               scrub_force,    // take the next slot from the packets
  input  logic [BUCKET_W-1:0]                scrub_bucket,
  output logic                               scrub_issue,

  // READOUT INTERLOCK
  input  logic                               pointer_step,   // readout pointer moves this cycle
  output logic                               probe_busy,     // a slot for the pointer's bucket is in flight

  // EVENTS
  output logic                               late_event,
  output logic                               full_event,
  output logic                               overrun_event,
  output logic [kc_pkg::LIN_W-1:0]           overrun_lin,
  output logic                               sbe_event,
  output logic                               dbe_event,
  output logic                               event_scrub,
  output logic [BUCKET_W-1:0]                event_bucket,
  output logic                               leak_event
);

  localparam int LIN_W = kc_pkg::LIN_W;
  localparam int PTR_W = kc_pkg::PTR_W;

  // ISSUE
  logic             fire;
  logic [LIN_W-1:0] offset, late_diff;
  logic             late, overrun, accept, unused_borrow;

  // A scrub rides a slot without a packet, or takes one from the packets once it has
  // waited too long.
  logic scrub_slot;

  assign ins_ready   = xing_stb && !sweeping && !scrub_force;
  assign fire        = ins_valid && ins_ready;
  assign scrub_slot  = scrub_request && (!ins_valid || scrub_force);
  assign scrub_issue = xing_stb && !sweeping && scrub_slot;

  // A packet for R is late unless the readout holds R after a restart. The held bit borrows
  // from a second subtraction, whose top bit is then set for an offset below 0 or, without
  // the hold, of 0. Its sign alone misses an offset of -2048, which the offset's own sign
  // takes. This keeps an equality test and the hold off the accept path.
  assign offset                   = ins_lin - read_pointer;
  assign {late_diff, unused_borrow} = {ins_lin, pointer_held} - {read_pointer, 1'b1};
  assign late                     = late_diff[LIN_W-1] || offset[LIN_W-1];
  assign overrun   = !late && offset[LIN_W-2];
  assign accept    = fire && !late && !overrun;
  assign free_take = accept && free_valid;

  // Without a free entry the packet is dropped, and its slot still marks the bucket bad.
  assign late_event    = fire && late;
  assign full_event    = accept && !free_valid;
  assign overrun_event = fire && overrun;
  assign overrun_lin   = ins_lin;

  // STAGE REGISTERS
  // Stage 1 addresses port A, stage 3 holds the registered bucket word, stage 4 writes.
  logic                      s1_valid, s2_valid, s3_valid, s4_valid;
  logic                      s1_scrub, s2_scrub, s3_scrub, s4_scrub;  // scrub slot
  logic                      s4_port;                                 // slot on port A in stage 4
  logic                      s1_full, s2_full, s3_full, s4_full;  // no entry, bucket marked only
  logic [LIN_W-1:0]          s1_lin, s2_lin, s3_lin, s4_lin;
  logic [PTR_W-1:0]          s1_entry, s2_entry, s3_entry, s4_entry;
  logic [PAYLOAD_W-1:0]      s1_payload, s2_payload, s3_payload, s4_payload;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s1_scrub <= 1'b0;
      s2_scrub <= 1'b0;
      s3_scrub <= 1'b0;
      s4_scrub <= 1'b0;
      s4_port  <= 1'b0;
    end else begin
      s1_valid <= accept;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s1_scrub <= scrub_issue;
      s2_scrub <= s1_scrub;
      s3_scrub <= s2_scrub;
      s4_scrub <= s3_scrub;
      s4_port  <= s3_valid || s3_scrub;
    end
  end

  always_ff @(posedge clk) begin
    s1_full         <= !free_valid && !scrub_slot;
    s2_full         <= s1_full;
    s3_full         <= s2_full;
    s4_full         <= s3_full;
    s1_lin          <= scrub_slot ? LIN_W'(scrub_bucket) : ins_lin;
    s1_entry        <= free_entry;
    s1_payload      <= {ins_asic, ins_addr, ins_hitmap};
    s2_lin          <= s1_lin;
    s2_entry        <= s1_entry;
    s2_payload      <= s1_payload;
    s3_lin          <= s2_lin;
    s3_entry        <= s2_entry;
    s3_payload      <= s2_payload;
    s4_lin          <= s3_lin;
    s4_entry        <= s3_entry;
    s4_payload      <= s3_payload;
  end

  // WRITE-BACK REGISTER
  // Holds the bucket written by the insert one slot ahead. That insert writes after
  // this one has read port A, so its word is taken from here instead of the RAM.
  logic               wb_fresh, wb_bad, wb_valid;
  logic [LIN_W-1:0]   wb_lin;
  logic [PTR_W-1:0]   wb_head, wb_tail;
  bucket_t            new_word;

  always_ff @(posedge clk) begin
    if (rst) wb_fresh <= 1'b0;
    else     wb_fresh <= s4_valid;
    if (s4_valid) begin
      wb_lin  <= s4_lin;
      wb_head <= new_word.head;
      wb_tail <= new_word.tail;
      wb_bad  <= new_word.bad;
      wb_valid <= new_word.valid;
    end
  end

  // STAGE 3: CORRECT AND COMPARE
  logic [BUCKET_DATA_W-1:0] corrected;
  logic                     read_sbe, read_dbe;
  bucket_t                  read_word;

  kc_secded_dec #(.DATA_W(BUCKET_DATA_W)) bucket_decoder (
    .data(bucket_read_data[BUCKET_DATA_W-1:0]),
    .check(bucket_read_data[BUCKET_WORD_W-1:BUCKET_DATA_W]),
    .corrected, .sbe(read_sbe), .dbe(read_dbe)
  );

  assign read_word = bucket_t'(corrected);

  logic             s4_bypass, s4_read_same, s4_read_hit, s4_read_stale, s4_wb_same, s4_sbe, s4_dbe;
  logic             s4_read_bad;
  logic [TAG_W-1:0] s4_read_tag;
  logic [PTR_W-1:0] s4_read_head, s4_read_tail;

  always_ff @(posedge clk) begin
    s4_bypass     <= wb_fresh && wb_lin[BUCKET_W-1:0] == s3_lin[BUCKET_W-1:0];
    s4_wb_same    <= wb_lin[LIN_W-1:BUCKET_W] == s3_lin[LIN_W-1:BUCKET_W];
    s4_read_same  <= !read_dbe && (read_word.tag == s3_lin[LIN_W-1:BUCKET_W] || s3_scrub);
    s4_read_hit   <= !read_dbe && read_word.valid && (read_word.tag == s3_lin[LIN_W-1:BUCKET_W] || s3_scrub);
    s4_read_stale <= !read_dbe && read_word.valid && read_word.tag != s3_lin[LIN_W-1:BUCKET_W] && !s3_scrub;
    s4_read_head  <= read_word.head;
    s4_read_tail  <= read_word.tail;
    s4_read_bad   <= read_word.bad;
    s4_read_tag   <= read_word.tag;
    s4_sbe        <= read_sbe;
    s4_dbe        <= read_dbe;
  end

  // STAGE 4: APPEND AND WRITE
  // A word of the same crossing keeps its bad bit, also when it holds no list yet.
  // A scrub slot keeps the word it read. Its tag counts as the slot's own, so the
  // same encoder makes the check bits of its write-back.
  logic             same, hit, lost, old_bad, keep;
  logic [PTR_W-1:0] old_head, old_tail;

  assign old_head = s4_bypass ? wb_head : s4_read_head;
  assign old_tail = s4_bypass ? wb_tail : s4_read_tail;
  assign old_bad  = s4_bypass ? wb_bad  : s4_read_bad;
  assign same     = s4_bypass ? s4_wb_same : s4_read_same;
  assign hit      = s4_bypass ? s4_wb_same && wb_valid : s4_read_hit;
  assign lost     = !s4_bypass && (s4_dbe || s4_read_stale);

  assign keep = s4_full || s4_scrub;

  always_comb begin
    new_word.head  = hit || keep ? old_head : s4_entry;
    new_word.tail  = keep ? old_tail : s4_entry;
    new_word.tag   = s4_scrub ? s4_read_tag : s4_lin[LIN_W-1:BUCKET_W];
    new_word.valid = hit || !keep;
    new_word.bad   = (same && old_bad) || lost || s4_full;
  end

  logic [BUCKET_CHECK_W-1:0] new_check;

  kc_secded_enc #(.DATA_W(BUCKET_DATA_W)) bucket_encoder (.data(new_word), .check(new_check));

  // SCRUB WRITE-BACK
  // A scrub slot writes its corrected word back after a single-bit error, unless the
  // slot ahead wrote the bucket after the scrub read it.
  logic scrub_write;

  assign scrub_write = s4_scrub && s4_sbe && !s4_bypass;

  // Reads fall in the odd cycle after issue and writes in the even cycle four after it.
  assign bucket_addr       = s4_port ? s4_lin[BUCKET_W-1:0] : s1_lin[BUCKET_W-1:0];
  assign bucket_write      = s4_valid || scrub_write;
  assign bucket_write_data = {new_check, new_word};

  assign payload_write      = s4_valid && !s4_full;
  assign payload_addr       = s4_entry;
  assign payload_write_data = s4_payload;

  assign next_write      = s4_valid && !s4_full && hit;
  assign next_addr       = old_tail;
  assign next_write_data = s4_entry;

  // A scrub reports what it read also when the slot ahead has rewritten the word since.
  assign sbe_event    = ((s4_valid && !s4_bypass) || s4_scrub) && s4_sbe;
  assign dbe_event    = ((s4_valid && !s4_bypass) || s4_scrub) && s4_dbe;
  assign event_scrub  = s4_scrub;
  assign event_bucket = s4_lin[BUCKET_W-1:0];
  assign leak_event   = s4_valid && lost;

  // INTERLOCK
  // Each stage learns a cycle ahead whether its bucket is the pointer's or the next
  // one, because the pointer moves by at most one crossing per cycle. A packet just
  // issued can only meet the pointer after it moves, and only if it is one ahead.
  // A scrub slot can meet the pointer from its first stage. In its issue cycle it needs
  // no term, because a read of its bucket in that cycle comes before its own read.
  logic [BUCKET_W-1:0] pointer_bucket;
  logic [4:1]          on_pointer, on_next;
  logic                stepped;

  assign pointer_bucket = read_pointer[BUCKET_W-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      on_pointer <= '0;
      on_next    <= '0;
      stepped    <= 1'b0;
    end else begin
      on_pointer <= {(s3_valid || s3_scrub) && s3_lin[BUCKET_W-1:0] == pointer_bucket,
                     (s2_valid || s2_scrub) && s2_lin[BUCKET_W-1:0] == pointer_bucket,
                     (s1_valid || s1_scrub) && s1_lin[BUCKET_W-1:0] == pointer_bucket,
                     scrub_issue && scrub_bucket == pointer_bucket};
      on_next    <= {(s3_valid || s3_scrub) && s3_lin[BUCKET_W-1:0] == next_bucket,
                     (s2_valid || s2_scrub) && s2_lin[BUCKET_W-1:0] == next_bucket,
                     (s1_valid || s1_scrub) && s1_lin[BUCKET_W-1:0] == next_bucket,
                     (accept && offset == LIN_W'(1)) || (scrub_issue && scrub_bucket == next_bucket)};
      stepped    <= pointer_step;
    end
  end

  assign probe_busy = stepped ? on_next != '0 : on_pointer != '0;

endmodule
