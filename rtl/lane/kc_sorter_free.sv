// Free list of the store, fresh entries from a counter and returned ones through a FIFO.
module kc_sorter_free
  import kc_sorter_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,

  // RETURNED ENTRIES
  input  logic                            free_return,
  input  logic [kc_pkg::PTR_W-1:0]        free_return_entry,
  input  logic [PTR_CHECK_W-1:0]          free_return_check,

  // PREFETCH QUEUE
  output logic                            free_valid,
  output logic [kc_pkg::PTR_W-1:0]        free_entry,
  input  logic                            free_take,

  // FIFO RAM
  output logic                            ram_write,
  output logic [kc_pkg::PTR_W-1:0]        ram_write_addr,
  output logic [PTR_WORD_W-1:0]           ram_write_data,
  output logic [kc_pkg::PTR_W-1:0]        ram_read_addr,
  input  logic [PTR_WORD_W-1:0]           ram_read_data,

  // SCRUB
  input  logic                            scrub_tick,
  input  logic [kc_pkg::PTR_W-1:0]        scrub_addr,
  output logic                            scrub_miss,

  // EVENTS
  output logic                            sbe_event,
  output logic                            dbe_event,
  output logic                            event_scrub,
  output logic [kc_pkg::PTR_W-1:0]        event_addr
);

  localparam int PTR_W   = kc_pkg::PTR_W;
  localparam int QUEUE_N = 2;
  localparam int INDEX_W = $clog2(QUEUE_N);

  // FIFO POINTERS
  // The read pointer hands out the fresh entries 0 to 4095 itself and goes on as the
  // FIFO's read pointer at 4096, so the FIFO holds write - read + 4096 entries from then
  // on. Both pointers carry a wrap bit.
  logic [PTR_W:0]   write_ptr_q, read_ptr_q;
  logic             fresh_done_q;  // every entry has been handed out once
  logic [INDEX_W:0] queue_count_q, queue_write_q, queue_read_q;
  logic             r1_valid, r2_valid;
  logic             fresh_left, fill, take_fresh, take_fifo, push;
  logic [PTR_W-1:0] push_entry;

  logic             empty_q, empty_d;  // the pointers meet, so the FIFO holds nothing
  logic [PTR_W:0]   fifo_read_ptr;

  assign fresh_left = !fresh_done_q && !read_ptr_q[PTR_W];
  assign fill       = 3'(queue_count_q) + 3'(r1_valid) + 3'(r2_valid) < 3'(QUEUE_N);
  assign take_fresh = fill && fresh_left;
  assign take_fifo  = fill && !fresh_left && !empty_q;

  kc_tmr_reg #(.W(2 * (PTR_W + 1) + 1), .SPLIT_CARRY(1'b1)) fifo_reg (
    .clk, .rst, .en(1'b1),
    .d({write_ptr_q + (PTR_W + 1)'(free_return), read_ptr_q + (PTR_W + 1)'(take_fresh || take_fifo),
        fresh_done_q || read_ptr_q[PTR_W]}),
    .q({write_ptr_q, read_ptr_q, fresh_done_q})
  );

  // EMPTY FLAG
  // The pointer compare is registered to keep it off the read address. Each pointer moves
  // by at most one, so the next compare is the present one or one of two compares at a
  // distance of one, taken from the registered pointers and not from their adders.
  assign fifo_read_ptr = {!read_ptr_q[PTR_W], read_ptr_q[PTR_W-1:0]};

  always_comb begin
    case ({free_return, take_fresh || take_fifo})
      2'b10:   empty_d = write_ptr_q + 1'b1 == fifo_read_ptr;
      2'b01:   empty_d = write_ptr_q == fifo_read_ptr + 1'b1;
      default: empty_d = empty_q;
    endcase
  end

  kc_tmr_reg #(.W(1)) empty_reg (.clk, .rst, .en(1'b1), .d(empty_d), .q(empty_q));

  // SCRUB
  // The scrub address holds from one tick to the next, so it is used as it comes.
  // The scrub reads in a cycle without a pop, which comes within three cycles, and
  // writes back in a cycle without a push. A push to the word from the read on cancels
  // the write-back, and a push in the read cycle itself also voids what was read.
  typedef enum logic [1:0] {SCRUB_IDLE, SCRUB_READ, SCRUB_WAIT, SCRUB_WRITE} scrub_e;

  scrub_e           scrub_q, scrub_d;
  logic [PTR_W-1:0] read_entry;
  logic             read_sbe, read_dbe;
  logic             scrub_read, scrub_write, push_hit, sr1_valid, sr2_valid, sr1_void, cancel_q;
  logic             cancel_d;
  logic [PTR_W-1:0] scrub_data_q;

  assign scrub_read  = scrub_q == SCRUB_READ && !take_fifo;
  assign push_hit    = free_return && write_ptr_q[PTR_W-1:0] == scrub_addr;
  assign scrub_write = scrub_q == SCRUB_WRITE && !cancel_q && !free_return &&
                       !(take_fifo && read_ptr_q[PTR_W-1:0] == scrub_addr);

  always_comb begin
    scrub_d  = scrub_q;
    cancel_d = cancel_q || push_hit;
    case (scrub_q)
      SCRUB_READ:  if (scrub_read) begin
        scrub_d  = SCRUB_WAIT;
        cancel_d = push_hit;
      end
      SCRUB_WAIT:  if (sr2_valid) scrub_d = read_sbe && !cancel_q ? SCRUB_WRITE : SCRUB_IDLE;
      SCRUB_WRITE: if (scrub_write || cancel_q) scrub_d = SCRUB_IDLE;
      default: ;
    endcase
    if (scrub_tick) scrub_d = SCRUB_READ;
  end

  assign scrub_miss = scrub_tick && scrub_q != SCRUB_IDLE;

  kc_tmr_reg #(.W(2 + 3)) scrub_reg (
    .clk, .rst, .en(1'b1),
    .d({scrub_d, scrub_read, sr1_valid, cancel_d}),
    .q({scrub_q, sr1_valid, sr2_valid, cancel_q})
  );

  always_ff @(posedge clk) begin
    sr1_void <= scrub_read && push_hit;
    if (sr2_valid) scrub_data_q <= read_entry;
  end

  // RAM PORTS
  // A push comes with its check bits, and only the scrub write-back is encoded here.
  logic [PTR_CHECK_W-1:0] scrub_check;

  kc_secded_enc #(.DATA_W(PTR_W)) scrub_encoder (.data(scrub_data_q), .check(scrub_check));

  assign ram_write      = free_return || scrub_write;
  assign ram_write_addr = free_return ? write_ptr_q[PTR_W-1:0] : scrub_addr;
  assign ram_write_data = free_return ? {free_return_check, free_return_entry}
                                      : {scrub_check, scrub_data_q};
  assign ram_read_addr  = take_fifo ? read_ptr_q[PTR_W-1:0] : scrub_addr;

  kc_tmr_reg #(.W(2)) read_valid_reg (
    .clk, .rst, .en(1'b1), .d({take_fifo, r1_valid}), .q({r1_valid, r2_valid})
  );

  kc_secded_dec #(.DATA_W(PTR_W)) read_decoder (
    .data(ram_read_data[PTR_W-1:0]), .check(ram_read_data[PTR_WORD_W-1:PTR_W]),
    .corrected(read_entry), .sbe(read_sbe), .dbe(read_dbe)
  );

  // EVENTS
  // A scrub read voided by a push in its cycle reports nothing.
  logic             scrub_data, sr2_void;
  logic [PTR_W-1:0] r1_addr, r2_addr;

  always_ff @(posedge clk) begin
    sr2_void <= sr1_void;
    r1_addr  <= ram_read_addr;
    r2_addr  <= r1_addr;
  end

  assign scrub_data  = sr2_valid && !sr2_void;
  assign sbe_event   = (r2_valid || scrub_data) && read_sbe;
  assign dbe_event   = (r2_valid || scrub_data) && read_dbe;
  assign event_scrub = !r2_valid;
  assign event_addr  = r2_addr;

  // An uncorrectable index is dropped and its entry leaks.
  assign push       = take_fresh || (r2_valid && !read_dbe);
  assign push_entry = take_fresh ? read_ptr_q[PTR_W-1:0] : read_entry;

  // PREFETCH QUEUE
  logic [PTR_W-1:0] slot_q [QUEUE_N];

  for (genvar i = 0; i < QUEUE_N; i++) begin : g_slot
    kc_tmr_reg #(.W(PTR_W)) slot_reg (
      .clk, .rst, .en(push && queue_write_q[INDEX_W-1:0] == INDEX_W'(i)), .d(push_entry), .q(slot_q[i])
    );
  end

  // The indices carry a wrap bit, so the count is their difference.
  kc_tmr_reg #(.W(INDEX_W + 1)) queue_write_reg (
    .clk, .rst, .en(push), .d(queue_write_q + 1'b1), .q(queue_write_q)
  );

  kc_tmr_reg #(.W(INDEX_W + 1)) queue_read_reg (
    .clk, .rst, .en(free_take), .d(queue_read_q + 1'b1), .q(queue_read_q)
  );

  assign queue_count_q = queue_write_q - queue_read_q;
  assign free_valid    = queue_write_q != queue_read_q;
  assign free_entry    = slot_q[queue_read_q[INDEX_W-1:0]];

endmodule
