// Scrub of the sorter's store words and pacing of its bucket scrub slot.
module kc_sorter_scrub
  import kc_sorter_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             sweeping,

  input  logic                             scrub_tick,
  input  logic [kc_pkg::SCRUB_ADDR_W-1:0]  scrub_addr,
  output logic                             scrub_miss,

  // BUCKET SCRUB SLOT
  output logic                             slot_request,
  output logic                             slot_force,
  output logic [BUCKET_W-1:0]              slot_bucket,
  input  logic                             slot_issue,

  // STORE READ PORTS, SHARED WITH THE WALK
  input  logic                             store_free,
  output logic [kc_pkg::PTR_W-1:0]         scrub_entry,
  input  logic [PAYLOAD_W-1:0]             read_payload,
  input  logic                             read_payload_sbe,
  input  logic                             read_payload_dbe,
  input  logic [kc_pkg::PTR_W-1:0]         read_next,
  input  logic                             read_next_sbe,
  input  logic                             read_next_dbe,

  // INSERT WRITES
  input  logic                             payload_write,
  input  logic [kc_pkg::PTR_W-1:0]         payload_write_addr,
  input  logic                             next_write,
  input  logic [kc_pkg::PTR_W-1:0]         next_write_addr,

  // WRITE-BACK
  output logic                             payload_scrub_write,
  output logic [PAYLOAD_W-1:0]             payload_scrub_data,  // corrected, encoded again at the RAM
  output logic                             next_scrub_write,
  output logic [kc_pkg::PTR_W-1:0]         next_scrub_data,

  // EVENTS
  output logic                             payload_sbe_event,
  output logic                             payload_dbe_event,
  output logic                             next_sbe_event,
  output logic                             next_dbe_event
);

  localparam int PTR_W   = kc_pkg::PTR_W;
  localparam int COUNT_W = $clog2(kc_pkg::SCRUB_DEADLINE);

  // STORE SCRUB
  // The scrub address holds from one tick to the next in the lane's own copy, so it is
  // used as it comes and not loaded again here.
  // The read takes a cycle that the walk leaves free. The write-back waits for a free cycle
  // without an insert write to that RAM, which the bucket scrub slot always gives, in its
  // write cycle or the cycle after. An insert write to the entry from the read cycle on
  // cancels the write-back, and one in the read cycle also voids what was read.
  typedef enum logic [1:0] {STORE_IDLE, STORE_READ, STORE_WAIT, STORE_WRITE} store_e;

  store_e           store_q, store_d;
  logic             read_now, payload_hit, next_hit;
  logic             sr1_valid, sr2_valid;
  logic             payload_fix_q, next_fix_q, payload_fix_d, next_fix_d;
  logic             payload_cancel_q, next_cancel_q, payload_cancel_d, next_cancel_d;
  logic             payload_void_q, next_void_q;

  assign scrub_entry = scrub_addr[PTR_W-1:0];
  assign read_now    = store_q == STORE_READ && store_free;
  assign payload_hit = payload_write && payload_write_addr == scrub_entry;
  assign next_hit    = next_write && next_write_addr == scrub_entry;

  assign payload_scrub_write = store_q == STORE_WRITE && payload_fix_q && !payload_cancel_q &&
                               store_free && !payload_write;
  assign next_scrub_write    = store_q == STORE_WRITE && next_fix_q && !next_cancel_q &&
                               store_free && !next_write;

  always_comb begin
    store_d          = store_q;
    payload_fix_d    = payload_fix_q;
    next_fix_d       = next_fix_q;
    payload_cancel_d = payload_cancel_q || payload_hit;
    next_cancel_d    = next_cancel_q || next_hit;
    case (store_q)
      STORE_READ: if (read_now) begin
        store_d          = STORE_WAIT;
        payload_cancel_d = payload_hit;
        next_cancel_d    = next_hit;
      end
      STORE_WAIT: if (sr2_valid) begin
        payload_fix_d = read_payload_sbe && !payload_cancel_q;
        next_fix_d    = read_next_sbe && !next_cancel_q;
        store_d       = (read_payload_sbe && !payload_cancel_q) || (read_next_sbe && !next_cancel_q)
                        ? STORE_WRITE : STORE_IDLE;
      end
      STORE_WRITE: begin
        if (payload_scrub_write || payload_cancel_q) payload_fix_d = 1'b0;
        if (next_scrub_write || next_cancel_q)       next_fix_d    = 1'b0;
        if (!payload_fix_d && !next_fix_d) store_d = STORE_IDLE;
      end
      default: ;
    endcase
    if (scrub_tick) store_d = STORE_READ;
  end

  kc_tmr_reg #(.W(2 + 6)) store_reg (
    .clk, .rst, .en(1'b1),
    .d({store_d, read_now, sr1_valid, payload_fix_d, next_fix_d, payload_cancel_d, next_cancel_d}),
    .q({store_q, sr1_valid, sr2_valid, payload_fix_q, next_fix_q, payload_cancel_q, next_cancel_q})
  );

  logic payload_void_1, next_void_1;

  always_ff @(posedge clk) begin
    payload_void_1 <= read_now && payload_hit;
    next_void_1    <= read_now && next_hit;
    payload_void_q <= payload_void_1;
    next_void_q    <= next_void_1;
    if (sr2_valid) begin
      payload_scrub_data <= read_payload;
      next_scrub_data    <= read_next;
    end
  end

  assign payload_sbe_event = sr2_valid && !payload_void_q && read_payload_sbe;
  assign payload_dbe_event = sr2_valid && !payload_void_q && read_payload_dbe;
  assign next_sbe_event    = sr2_valid && !next_void_q && read_next_sbe;
  assign next_dbe_event    = sr2_valid && !next_void_q && read_next_dbe;

  // BUCKET SLOT
  // The slot is requested once the store read is out, so its write cycle always comes
  // after the store words are corrected. The sweep rewrites every bucket, so a tick during
  // the sweep needs no slot.
  logic               slot_pending_q, slot_armed_q, slot_pending_d, slot_armed_d, wait_full;
  logic [COUNT_W-1:0] wait_q;

  always_comb begin
    slot_pending_d = slot_pending_q && !slot_issue && !sweeping;
    slot_armed_d   = slot_armed_q || read_now;
    if (scrub_tick) begin
      slot_pending_d = !sweeping;
      slot_armed_d   = 1'b0;
    end
  end

  // The force is asserted from the 32nd cycle after the tick. Its limit is registered with
  // the count, taken a cycle early, which keeps the compare off the insert's ready.
  kc_tmr_reg #(.W(3 + COUNT_W)) slot_reg (
    .clk, .rst, .en(1'b1),
    .d({slot_pending_d, slot_armed_d, !scrub_tick && wait_q >= COUNT_W'('1) - 1'b1,
        scrub_tick ? COUNT_W'(0) : wait_q + COUNT_W'(wait_q != '1)}),
    .q({slot_pending_q, slot_armed_q, wait_full, wait_q})
  );

  assign slot_request = slot_pending_q && slot_armed_q;
  assign slot_force   = slot_request && wait_full;
  assign slot_bucket  = scrub_addr[BUCKET_W-1:0];

  assign scrub_miss = scrub_tick && (store_q != STORE_IDLE || slot_pending_q);

endmodule
