// Circular buffer in one block RAM with SECDED words and a stallable read pipeline.
module kc_tagger_ring
  import kc_tagger_pkg::less_than;
#(
  parameter int DATA_W = 24,
  parameter int DEPTH_LOG2 = 9,
  parameter int ROOM = 1,                  // free words needed for wr_room
  parameter bit PUSH_ON_ROOM = 1'b0        // the writer pushes only while wr_room is high
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  wr_valid,
  input  logic [DATA_W-1:0]     wr_data,   // top bit is the end flag
  input  logic                  wr_idle,   // the writer has nothing to push in this cycle
  output logic                  wr_room,

  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [DATA_W-1:0]     rd_data,
  output logic                  rd_sbe,
  output logic                  rd_dbe,

  output logic [DEPTH_LOG2:0]   level,

  // SCRUB
  input  logic                  scrub_tick,
  input  logic                  scrub_force,   // the tick has waited its longest
  input  logic                  back_force,    // a write-back has waited its longest
  input  logic [DEPTH_LOG2-1:0] scrub_addr,    // held from the tick to the next
  output logic                  scrub_miss,
  output logic                  ecc_valid,     // a decoder check found an error
  output logic                  ecc_dbe,
  output logic                  ecc_scrub,
  output logic [DEPTH_LOG2-1:0] ecc_addr
);

  localparam int CHECK_W = kc_pkg::secded_check_w(DATA_W);
  localparam int FLAG_COPIES = 4;
  localparam int WORD_W = FLAG_COPIES + CHECK_W + DATA_W;
  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  // STORAGE
  // The end flag is kept four more times so that it survives a double-bit error. A read
  // never needs a word written in the same cycle: a functional read issues only words
  // counted in the level a cycle earlier, and a scrub read that meets a push to its word
  // drops its write-back. The collision check is therefore off.
  (* no_rw_check *) logic [WORD_W-1:0] mem [DEPTH];

  // The block RAM comes up all zero, which is a good codeword with a clear end flag, and the
  // scrub reads words that were never written.
  initial mem = '{default: '0};

  logic [PTR_W-1:0] wr_ptr, rd_ptr;

  logic                    write_back, back_pending, back_cancel;
  logic [DATA_W-1:0]       back_data, write_data;
  logic [CHECK_W-1:0]      push_check, back_check, write_check;
  logic [DEPTH_LOG2-1:0]   write_addr;

  // The scrub writes a corrected word back in a cycle without a push. A writer that pushes
  // only with room can't push while it is idle or once a forced write-back has taken the
  // room away, so its push handshake stays off the write port.
  // The push and the write-back have an encoder each, so the choice between them is made
  // after encoding and the scrub's voted state only reaches the last multiplexer.
  assign write_back = back_pending && !back_cancel && (PUSH_ON_ROOM ? !wr_room || wr_idle : !wr_valid);
  assign write_addr = write_back ? scrub_addr : wr_ptr[DEPTH_LOG2-1:0];

  kc_secded_enc #(.DATA_W(DATA_W)) push_encoder (.data(wr_data), .check(push_check));
  kc_secded_enc #(.DATA_W(DATA_W)) back_encoder (.data(back_data), .check(back_check));

  assign write_data  = write_back ? back_data : wr_data;
  assign write_check = write_back ? back_check : push_check;

  always_ff @(posedge clk) begin
    if (wr_valid || write_back)
      mem[write_addr] <= {{FLAG_COPIES{write_data[DATA_W-1]}}, write_check, write_data};
  end

  // The pointers take their enables into the adders, which leaves the voters without a
  // reload multiplexer.
  kc_tmr_reg #(.W(PTR_W), .SPLIT_CARRY(1'b1)) wr_ptr_reg (
    .clk, .rst, .en(1'b1), .d(wr_ptr + PTR_W'(wr_valid)), .q(wr_ptr)
  );

  assign level = wr_ptr - rd_ptr;

  // Room as of the previous cycle, so the level can reach DEPTH - ROOM + 1 and ROOM - 1 words
  // stay free. The writer counts its own words in flight against that. The two words in the
  // read stages keep their slots, because a scrub can send them back to be read again. A
  // write-back waits for a cycle without a push, and once forced it takes the room away
  // until it finds one. Earlier it leaves the room alone, so it moves no push.
  logic [1:0] stage_valid;
  logic [2:0] below;

  // The level is compared with the three limits side by side, so no adder follows it.
  always_comb begin
    for (int k = 0; k < 3; k++) below[k] = less_than(10'(level), 10'(DEPTH - ROOM - k));
  end

  kc_tmr_reg #(.W(1)) room_reg (
    .clk, .rst, .en(1'b1),
    .d(below[2'(stage_valid[0]) + 2'(stage_valid[1])] && !(back_pending && back_force)),
    .q(wr_room)
  );

  // READ PIPELINE
  // The block RAM register and the output register hold only on a full spare entry, which
  // is registered, so the reader's ready reaches no further than the output word and the
  // spare. A word that finds the output word held and not taken waits in the spare.
  logic       out_valid, spare_valid;
  logic       advance_out, advance_ram, issue, scrub_slot, scrub_pending;
  logic [1:0] scrub_stage, unissue;
  logic       take, load_out, fill_spare;
  logic [WORD_W-1:0] ram_q, read_word;
  logic [DEPTH_LOG2-1:0] read_addr, ram_addr, word_addr;

  assign advance_out = !stage_valid[1] || !spare_valid;
  assign advance_ram = !stage_valid[0] || advance_out;

  // SCRUB SLOT
  // The scrub read takes a cycle in which the port issues no word, or on its last cycle one
  // in which it would. The words in the two read stages that can't move on are then sent back
  // to be read again, which frees the stage register for the scrub word. No word is lost,
  // because their slots are kept from the writer.
  assign scrub_slot = scrub_pending && (!(advance_ram && wr_ptr != rd_ptr) || scrub_force);
  assign issue      = advance_ram && wr_ptr != rd_ptr && !scrub_slot;
  assign unissue    = 2'(stage_valid[0]) + 2'(stage_valid[1] && spare_valid);

  kc_tmr_reg #(.W(PTR_W), .SPLIT_CARRY(1'b1)) rd_ptr_reg (
    .clk, .rst, .en(1'b1), .d(rd_ptr + (scrub_slot ? -PTR_W'(unissue) : PTR_W'(issue))), .q(rd_ptr)
  );

  kc_tmr_reg #(.W(2)) stage_valid_reg (
    .clk, .rst, .en(advance_ram || scrub_slot),
    .d(scrub_slot ? 2'b00 : {advance_out ? stage_valid[0] : stage_valid[1], issue}),
    .q(stage_valid)
  );

  kc_tmr_reg #(.W(3)) scrub_reg (
    .clk, .rst, .en(1'b1),
    .d({scrub_tick || (scrub_pending && !scrub_slot), scrub_stage[0], scrub_slot}),
    .q({scrub_pending, scrub_stage})
  );

  // The read address goes along with the word, the scrub's too, for the ECC event.
  assign read_addr = scrub_slot ? scrub_addr : rd_ptr[DEPTH_LOG2-1:0];

  always_ff @(posedge clk) begin
    if (advance_ram || scrub_slot) begin
      ram_q    <= mem[read_addr];
      ram_addr <= read_addr;
    end
    if (advance_out) begin
      read_word <= ram_q;
      word_addr <= ram_addr;
    end
  end

  // CORRECTION
  logic [DATA_W-1:0] corrected;
  logic              sbe, dbe;
  logic [2:0]        flag_votes;

  kc_secded_dec #(.DATA_W(DATA_W)) decoder (
    .data(read_word[DATA_W-1:0]), .check(read_word[DATA_W +: CHECK_W]),
    .corrected, .sbe, .dbe
  );

  always_comb begin
    flag_votes = 3'(read_word[DATA_W-1]);
    for (int i = 0; i < FLAG_COPIES; i++) flag_votes = flag_votes + 3'(read_word[DATA_W + CHECK_W + i]);
  end

  // OUTPUT WORD AND SPARE
  logic [DATA_W+1:0] word_in, spare_word;
  logic              word_ready;

  assign word_in    = {sbe, dbe, flag_votes >= 3'd3, corrected[DATA_W-2:0]};

  // SCRUB RESULT
  // A single error is written back unless a push reaches the word first, and a double error
  // is left for the functional read to find. A tick that finds the last one still open is
  // a miss.
  always_ff @(posedge clk) begin
    if (scrub_stage[1]) back_data <= {flag_votes >= 3'd3, corrected[DATA_W-2:0]};
  end

  kc_tmr_reg #(.W(2)) back_reg (
    .clk, .rst, .en(1'b1),
    .d({scrub_stage[1] ? sbe : back_pending && !write_back && !back_cancel,
        (scrub_slot ? 1'b0 : back_cancel) || (wr_valid && wr_ptr[DEPTH_LOG2-1:0] == scrub_addr)}),
    .q({back_pending, back_cancel})
  );

  assign scrub_miss = scrub_tick && (scrub_pending || scrub_stage != '0 || back_pending);

  always_ff @(posedge clk) begin
    ecc_valid <= (scrub_stage[1] || word_ready) && (sbe || dbe);
    ecc_dbe   <= dbe;
    ecc_scrub <= scrub_stage[1];
    ecc_addr  <= word_addr;
    if (rst) ecc_valid <= 1'b0;
  end
  assign word_ready = stage_valid[1] && !spare_valid;
  assign take       = out_valid && rd_ready;
  assign load_out   = !out_valid || take;
  assign fill_spare = word_ready && !load_out;

  kc_tmr_reg #(.W(2)) out_valid_reg (
    .clk, .rst, .en(1'b1),
    .d({load_out ? (spare_valid || word_ready) : 1'b1,
        load_out ? 1'b0 : (spare_valid || fill_spare)}),
    .q({out_valid, spare_valid})
  );

  always_ff @(posedge clk) begin
    if (fill_spare) spare_word <= word_in;
    if (load_out) {rd_sbe, rd_dbe, rd_data} <= spare_valid ? spare_word : word_in;
  end

  assign rd_valid = out_valid;

endmodule
