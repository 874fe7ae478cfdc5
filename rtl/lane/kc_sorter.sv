// Crossing sorter of one lane: bucket table, linked store and free list.
module kc_sorter
  import kc_sorter_pkg::*;
#(
  parameter bit RUNS = 1'b1,  // end items may close runs of empty crossings
  localparam int ECC_EVENTS = 5
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               xing_stb,
  input  logic [kc_pkg::LIN_W-1:0]           now_lin,

  // INSERT STREAM
  input  logic                               ins_valid,
  output logic                               ins_ready,
  input  logic [kc_pkg::LIN_W-1:0]           ins_lin,
  input  logic [kc_pkg::ASIC_W-1:0]          ins_asic,
  input  logic [kc_pkg::ADDR_W-1:0]          ins_addr,
  input  logic [kc_pkg::HITMAP_W-1:0]        ins_hitmap,

  // LINK-MISSING STATE
  input  logic [2:0]                         mark_on,
  input  logic [2:0][kc_pkg::LIN_W-1:0]      mark_first,
  input  logic [2:0]                         mark_open,
  input  logic [2:0][kc_pkg::LIN_W-1:0]      mark_end,

  // READOUT STREAM
  output logic                               out_valid,
  input  logic                               out_ready,
  output logic                               out_last,
  output logic [3:0]                         out_run,
  output logic [kc_pkg::LIN_W-1:0]           out_lin,
  output logic [kc_pkg::MARKS_W-1:0]         out_marks,
  output logic [kc_pkg::REC_W-1:0]           out_rec,

  // STATUS
  // SCRUB AND ECC EVENTS
  input  logic                               scrub_tick,
  input  logic [kc_pkg::SCRUB_ADDR_W-1:0]    scrub_addr,
  output logic                               scrub_miss,
  output logic [ECC_EVENTS-1:0]              ecc_valid,
  output kc_pkg::ecc_event_t                 ecc_event [ECC_EVENTS],

  output logic                               sweeping,
  output logic [kc_pkg::PTR_W:0]             occupancy,
  output logic [kc_pkg::LIN_W-1:0]           lag,
  output logic [kc_pkg::LIN_W-1:0]           read_pointer,
  output logic [15:0]                        late_count,
  output logic [15:0]                        full_count,
  output logic [15:0]                        overrun_count,
  output logic [15:0]                        leak_count
);

  localparam int PTR_W = kc_pkg::PTR_W;
  localparam int LIN_W = kc_pkg::LIN_W;

  // BUCKET TABLE
  logic [BUCKET_W-1:0]      bucket_a_addr, bucket_b_addr;
  logic                     bucket_a_write, bucket_b_write;
  logic [BUCKET_WORD_W-1:0] bucket_a_write_data, bucket_b_write_data;
  logic [BUCKET_WORD_W-1:0] bucket_a_read_data, bucket_b_read_data;

  kc_sorter_bucket_ram #(.WIDTH(BUCKET_WORD_W), .DEPTH(kc_pkg::BUCKETS)) bucket_table (
    .clk,
    .a_addr(bucket_a_addr), .a_write(bucket_a_write),
    .a_write_data(bucket_a_write_data), .a_read_data(bucket_a_read_data),
    .b_addr(bucket_b_addr), .b_write(bucket_b_write),
    .b_write_data(bucket_b_write_data), .b_read_data(bucket_b_read_data)
  );

  // STORE
  // The insert writes the store, and a scrub write-back takes the port in a cycle without
  // an insert write. The address and data follow the insert's write enable, which comes
  // straight from registers, so the scrub's slower enable only reaches the RAM's own.
  // Both writers share one encoder per RAM behind that selection.
  logic                      payload_write, next_write;
  logic [PTR_W-1:0]          payload_write_addr, next_write_addr, store_read_addr;
  logic [PAYLOAD_W-1:0]      payload_write_data, payload_scrub_data, payload_data;
  logic [PTR_W-1:0]          next_write_data, next_scrub_data, next_data;
  logic [PAYLOAD_CHECK_W-1:0] payload_check;
  logic [PTR_CHECK_W-1:0]    next_check;
  logic [PAYLOAD_WORD_W-1:0] payload_read_data;
  logic [PTR_WORD_W-1:0]     next_read_data;
  logic                      payload_scrub_write, next_scrub_write;
  logic [PTR_W-1:0]          scrub_entry;

  assign payload_data = payload_write ? payload_write_data : payload_scrub_data;
  assign next_data    = next_write ? next_write_data : next_scrub_data;

  kc_secded_enc #(.DATA_W(PAYLOAD_W)) payload_encoder (.data(payload_data), .check(payload_check));
  kc_secded_enc #(.DATA_W(PTR_W))     next_encoder    (.data(next_data), .check(next_check));

  kc_sorter_ram #(.WIDTH(PAYLOAD_WORD_W), .DEPTH(kc_pkg::STORE_ENTRIES)) payload_store (
    .clk, .write_en(payload_write || payload_scrub_write),
    .write_addr(payload_write ? payload_write_addr : scrub_entry),
    .write_data({payload_check, payload_data}),
    .read_addr(store_read_addr), .read_data(payload_read_data)
  );

  kc_sorter_ram #(.WIDTH(PTR_WORD_W), .DEPTH(kc_pkg::STORE_ENTRIES)) next_store (
    .clk, .write_en(next_write || next_scrub_write),
    .write_addr(next_write ? next_write_addr : scrub_entry),
    .write_data({next_check, next_data}),
    .read_addr(store_read_addr), .read_data(next_read_data)
  );

  // FREE LIST
  logic                  free_valid, free_take, free_return;
  logic [PTR_W-1:0]      free_entry, free_return_entry;
  logic [PTR_CHECK_W-1:0] free_return_check;
  logic                  free_ram_write;
  logic [PTR_W-1:0]      free_ram_write_addr, free_ram_read_addr;
  logic [PTR_WORD_W-1:0] free_ram_write_data, free_ram_read_data;
  logic                  free_sbe, free_dbe, free_event_scrub, free_scrub_miss;
  logic [PTR_W-1:0]      free_event_addr;

  kc_sorter_ram #(.WIDTH(PTR_WORD_W), .DEPTH(kc_pkg::STORE_ENTRIES)) free_fifo (
    .clk, .write_en(free_ram_write), .write_addr(free_ram_write_addr),
    .write_data(free_ram_write_data), .read_addr(free_ram_read_addr), .read_data(free_ram_read_data)
  );

  kc_sorter_free free_list (
    .clk, .rst,
    .free_return, .free_return_entry, .free_return_check,
    .free_valid, .free_entry, .free_take,
    .ram_write(free_ram_write), .ram_write_addr(free_ram_write_addr),
    .ram_write_data(free_ram_write_data), .ram_read_addr(free_ram_read_addr),
    .ram_read_data(free_ram_read_data),
    .scrub_tick, .scrub_addr(scrub_addr[PTR_W-1:0]), .scrub_miss(free_scrub_miss),
    .sbe_event(free_sbe), .dbe_event(free_dbe),
    .event_scrub(free_event_scrub), .event_addr(free_event_addr)
  );

  // INSERT
  logic [LIN_W-1:0]    overrun_lin, start_lin;
  logic [BUCKET_W-1:0] next_bucket;
  logic                pointer_step, pointer_held, probe_busy, start;
  logic                late_event, full_event, overrun_event;
  logic                insert_sbe, insert_dbe, insert_leak, insert_event_scrub;
  logic [BUCKET_W-1:0] insert_event_bucket;
  logic                slot_request, slot_force, slot_issue;
  logic [BUCKET_W-1:0] slot_bucket;

  kc_sorter_insert insert (
    .clk, .rst, .xing_stb, .sweeping, .read_pointer, .next_bucket, .pointer_held,
    .ins_valid, .ins_ready, .ins_lin, .ins_asic, .ins_addr, .ins_hitmap,
    .free_valid, .free_entry, .free_take,
    .bucket_addr(bucket_a_addr), .bucket_write(bucket_a_write),
    .bucket_write_data(bucket_a_write_data), .bucket_read_data(bucket_a_read_data),
    .payload_write, .payload_addr(payload_write_addr), .payload_write_data,
    .next_write, .next_addr(next_write_addr), .next_write_data,
    .scrub_request(slot_request), .scrub_force(slot_force), .scrub_bucket(slot_bucket),
    .scrub_issue(slot_issue),
    .pointer_step, .probe_busy,
    .late_event, .full_event, .overrun_event, .overrun_lin,
    .sbe_event(insert_sbe), .dbe_event(insert_dbe),
    .event_scrub(insert_event_scrub), .event_bucket(insert_event_bucket), .leak_event(insert_leak)
  );

  // BUCKET READOUT
  logic             list_ready;
  list_t            list_first;
  logic             list_pop;
  logic [LIN_W-1:0] readout_frontier, walk_frontier, closing;
  logic             readout_hold;
  logic             readout_sbe, readout_dbe, readout_leak;
  logic [BUCKET_W-1:0] readout_event_bucket;

  kc_sorter_readout readout (
    .clk, .rst, .now_lin,
    .sweeping, .start, .start_lin, .read_pointer, .next_bucket, .pointer_held, .lag,
    .bucket_addr(bucket_b_addr), .bucket_write(bucket_b_write),
    .bucket_write_data(bucket_b_write_data), .bucket_read_data(bucket_b_read_data),
    .pointer_step, .probe_busy, .closing,
    .overrun_event, .overrun_lin,
    .list_ready, .list_first, .list_pop, .frontier(readout_frontier), .frontier_hold(readout_hold),
    .sbe_event(readout_sbe), .dbe_event(readout_dbe), .event_bucket(readout_event_bucket),
    .leak_event(readout_leak)
  );

  // LIST WALK
  logic [3:0] item_count;
  logic       item_write;
  item_t      item;
  logic [1:0] walk_sbe, walk_dbe;
  logic       walk_leak;
  logic       store_free;
  logic [PAYLOAD_W-1:0] read_payload;
  logic [PTR_W-1:0]     read_next;
  logic       read_payload_sbe, read_payload_dbe, read_next_sbe, read_next_dbe;

  kc_sorter_walk walk (
    .clk, .rst, .start, .start_lin,
    .list_ready, .list_first, .list_pop, .readout_frontier, .readout_hold, .frontier(walk_frontier),
    .store_addr(store_read_addr), .payload_read_data, .next_read_data,
    .store_free, .scrub_entry, .read_payload, .read_payload_sbe, .read_payload_dbe,
    .read_next, .read_next_sbe, .read_next_dbe,
    .free_return, .free_return_entry, .free_return_check,
    .item_count, .item_write, .item,
    .sbe_events(walk_sbe), .dbe_events(walk_dbe), .leak_event(walk_leak)
  );

  // STORE SCRUB AND BUCKET SLOT PACING
  logic scrub_payload_sbe, scrub_payload_dbe, scrub_next_sbe, scrub_next_dbe, store_scrub_miss;

  kc_sorter_scrub store_scrub (
    .clk, .rst, .sweeping, .scrub_tick, .scrub_addr, .scrub_miss(store_scrub_miss),
    .slot_request, .slot_force, .slot_bucket, .slot_issue,
    .store_free, .scrub_entry, .read_payload, .read_payload_sbe, .read_payload_dbe,
    .read_next, .read_next_sbe, .read_next_dbe,
    .payload_write, .payload_write_addr, .next_write, .next_write_addr,
    .payload_scrub_write, .payload_scrub_data, .next_scrub_write, .next_scrub_data,
    .payload_sbe_event(scrub_payload_sbe), .payload_dbe_event(scrub_payload_dbe),
    .next_sbe_event(scrub_next_sbe), .next_dbe_event(scrub_next_dbe)
  );

  // ECC EVENTS
  // A store scrub read and a walk read never return in one cycle, so they share a slot.
  function automatic kc_pkg::ecc_event_t ecc_record(input logic dbe, input logic scrub,
                                                    input logic [3:0] ram_class,
                                                    input logic [11:0] addr);
    return '{dbe: dbe, scrub: scrub, ram_class: ram_class, unit: 4'd0, addr: addr};
  endfunction

  logic walk_read;

  assign walk_read = walk_sbe[0] || walk_dbe[0] || walk_sbe[1] || walk_dbe[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_valid  <= '0;
      scrub_miss <= 1'b0;
    end else begin
      ecc_valid  <= {readout_sbe || readout_dbe,
                     insert_sbe || insert_dbe,
                     free_sbe || free_dbe,
                     walk_sbe[1] || walk_dbe[1] || scrub_next_sbe || scrub_next_dbe,
                     walk_sbe[0] || walk_dbe[0] || scrub_payload_sbe || scrub_payload_dbe};
      scrub_miss <= store_scrub_miss || free_scrub_miss;
    end
    ecc_event[0] <= ecc_record(walk_dbe[0] || scrub_payload_dbe, !walk_read, kc_pkg::ECC_STORE_PAYLOAD,
                               walk_read ? free_return_entry : scrub_entry);
    ecc_event[1] <= ecc_record(walk_dbe[1] || scrub_next_dbe, !walk_read, kc_pkg::ECC_STORE_NEXT,
                               walk_read ? free_return_entry : scrub_entry);
    ecc_event[2] <= ecc_record(free_dbe, free_event_scrub, kc_pkg::ECC_FREE_LIST, free_event_addr);
    ecc_event[3] <= ecc_record(insert_dbe, insert_event_scrub, kc_pkg::ECC_BUCKET,
                               12'(insert_event_bucket));
    ecc_event[4] <= ecc_record(readout_dbe, 1'b0, kc_pkg::ECC_BUCKET, 12'(readout_event_bucket));
  end

  // READOUT STREAM
  kc_sorter_outq #(.RUNS(RUNS)) output_queue (
    .clk, .rst, .start, .start_lin, .frontier(walk_frontier),
    .item_write, .item, .item_count, .closing,
    .mark_on, .mark_first, .mark_open, .mark_end,
    .out_valid, .out_ready, .out_last, .out_run, .out_lin, .out_marks, .out_rec
  );

  // STATUS COUNTERS
  // Events are registered before they are counted, to keep the counters off the
  // issue and decode paths. The counts wrap, because the host reads them by difference.
  // The occupancy step is registered as its sign and its size, so it adds as it is.
  logic [2:0] leak_step;
  logic       late_step, full_step, overrun_step, occupancy_down, occupancy_change;

  always_ff @(posedge clk) begin
    leak_step        <= 3'(insert_leak) + 3'(readout_leak) + 3'(walk_leak) + 3'(free_dbe && !free_event_scrub);
    late_step        <= late_event;
    full_step        <= full_event;
    overrun_step     <= overrun_event;
    occupancy_down   <= free_return && !free_take;
    occupancy_change <= free_take ^ free_return;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy     <= '0;
      late_count    <= '0;
      full_count    <= '0;
      overrun_count <= '0;
      leak_count    <= '0;
    end else begin
      occupancy     <= occupancy + {{PTR_W{occupancy_down}}, occupancy_change};
      late_count    <= late_count + 16'(late_step);
      full_count    <= full_count + 16'(full_step);
      overrun_count <= overrun_count + 16'(overrun_step);
      leak_count    <= leak_count + 16'(leak_step);
    end
  end

endmodule
