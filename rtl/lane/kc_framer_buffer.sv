// Frame buffer of one output link: SECDED words of three symbols, drained into the link stream.
module kc_framer_buffer (
  input  logic        clk,
  input  logic        rst,

  // WRITE PORT
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [26:0] wr_symbols,     // three {k, byte} symbols, first in the low bits
  input  logic        commit,         // frame complete up to commit_ptr
  input  logic [8:0]  commit_ptr,

  // LINK STREAM
  output logic        sym_valid,
  input  logic        sym_ready,
  output logic [8:0]  sym_data,

  // SCRUB READ
  input  logic        scrub_want,     // a scrub read is due
  input  logic        scrub_force,    // take the read port from the drain
  input  logic [8:0]  scrub_addr,
  output logic        scrub_read,     // read port taken in this cycle
  output logic [33:0] scrub_data,     // word read, in the next cycle

  // STATE
  output logic [8:0]  read_ptr,
  output logic        sbe,           // pulse per corrected word
  output logic        dbe,
  output logic [8:0]  error_addr     // word of the sbe or dbe pulse
);

  localparam logic [8:0] SYM_FILL = {1'b1, kc_pkg::K28_5};
  localparam logic [8:0] SYM_SOF  = {1'b1, kc_pkg::K27_7};
  localparam logic [8:0] SYM_EOF  = {1'b1, kc_pkg::K29_7};

  // STORAGE
  // A drain read never meets a framer write on one word, because the drain reads only
  // committed words. A scrub read that meets one can return any value and has its
  // write-back dropped. A write-back that meets a drain read is dropped here, so the drain
  // reads the word as it was. The collision check is therefore off.
  (* no_rw_check *) logic [33:0] mem [512];

  // The block RAM comes up all zero, a good codeword, and the scrub reads words that were never
  // written.
  initial mem = '{default: '0};
  logic [6:0]  wr_check;

  // Writes are registered ahead of the encoder, so a commit must come a cycle after
  // the last word of its frame.
  logic        write_en;
  logic [8:0]  write_addr;
  logic [26:0] write_symbols;

  always_ff @(posedge clk) begin
    write_en      <= wr_en && !rst;
    write_addr    <= wr_addr;
    write_symbols <= wr_symbols;
  end

  kc_secded_enc #(.DATA_W(27)) encoder (.data(write_symbols), .check(wr_check));

  logic collide;

  always_ff @(posedge clk) begin
    if (write_en && !collide) mem[write_addr] <= {wr_check, write_symbols};
  end

  // COMMITTED END
  logic [8:0] committed;

  kc_tmr_reg #(.W(9)) committed_reg (
    .clk, .rst, .en(commit), .d(commit_ptr), .q(committed)
  );

  // READ PIPELINE
  // Three stages that hold while the serializer works on a word: the block RAM register
  // through its clock enable, the output register, and the corrected word.
  logic [2:0]  stage_valid;
  logic        pop, advance_out, advance_ram, issue;
  logic [33:0] ram_q, read_word;

  // A read is issued only while a stage is empty, never on the pop itself, which keeps the
  // serializer off the pointer enable. A word takes at least three cycles to send, so the
  // pipeline still stays full.
  // The scrub reads while the first stage is empty, which it is in the cycle after every
  // pop of a full pipeline, and takes the place of the drain's read. A forced read with the
  // first stage full holds the serializer for that cycle, so no pop can move the stages, and
  // the first stage's word is read again later unless it moves on in that same cycle. Both
  // decisions come from registers, which keeps the serializer off the read pointer.
  logic steal, clobber, read_next, moving;

  assign advance_out = !stage_valid[1] || !stage_valid[2] || pop;
  assign advance_ram = !stage_valid[0] || advance_out;
  assign read_next   = stage_valid != 3'b111 && read_ptr != committed;
  assign scrub_read  = scrub_want && (!stage_valid[0] || scrub_force);
  assign steal       = scrub_want && scrub_force && stage_valid[0];
  assign moving      = !stage_valid[1] || !stage_valid[2];
  assign issue       = read_next && !scrub_read;
  assign clobber     = steal && !moving;
  assign collide     = write_en && issue && write_addr == read_ptr;

  // One adder adds one for an issue and all ones for a clobber.
  kc_tmr_reg #(.W(9)) read_ptr_reg (
    .clk, .rst, .en(issue || clobber), .d(read_ptr + {{8{clobber}}, 1'b1}), .q(read_ptr)
  );

  kc_tmr_reg #(.W(3)) stage_valid_reg (
    .clk, .rst, .en(advance_ram || clobber),
    .d({(!stage_valid[2] || pop) ? stage_valid[1] : stage_valid[2],
        advance_out ? stage_valid[0] : stage_valid[1],
        issue}),
    .q(stage_valid)
  );

  logic [8:0] ram_addr, word_addr;

  always_ff @(posedge clk) begin
    if (advance_ram || scrub_read) ram_q <= mem[scrub_read ? scrub_addr : read_ptr];
    if (advance_out) read_word <= ram_q;
    if (advance_ram) ram_addr <= read_ptr;
    if (advance_out) word_addr <= ram_addr;
  end

  assign scrub_data = ram_q;

  logic [26:0] corrected;
  logic        read_sbe, read_dbe;
  logic        head_valid;
  logic [27:0] head;
  logic [2:0]  head_fill, head_sof, head_eof;  // symbol kinds of the head word

  kc_secded_dec #(.DATA_W(27)) decoder (
    .data(read_word[26:0]), .check(read_word[33:27]),
    .corrected, .sbe(read_sbe), .dbe(read_dbe)
  );

  always_ff @(posedge clk) begin
    if (!stage_valid[2] || pop) begin
      head       <= {read_dbe, corrected};
      for (int k = 0; k < 3; k++) begin
        head_fill[k] <= corrected[9*k +: 9] == SYM_FILL;
        head_sof[k]  <= corrected[9*k +: 9] == SYM_SOF;
        head_eof[k]  <= corrected[9*k +: 9] == SYM_EOF;
      end
      sbe        <= stage_valid[1] && read_sbe;
      dbe        <= stage_valid[1] && read_dbe;
      error_addr <= word_addr;
    end else begin
      sbe <= 1'b0;
      dbe <= 1'b0;
    end
  end

  assign head_valid = stage_valid[2];

  // SERIALIZER
  // The CRC goes out ahead of the end symbol. A frame that read an uncorrectable word
  // gets its CRC inverted, because the CRC is taken over the symbols as sent.
  typedef enum logic [1:0] {
    SEND_DATA   = 2'd0,
    SEND_CRC_LO = 2'd1,
    SEND_EOF    = 2'd2
  } send_t;

  logic [1:0]  index;
  send_t       phase;
  logic [1:0]  phase_q;
  logic [8:0]  symbol;
  logic        is_fill, is_sof, is_eof, advance, fire;
  logic [15:0] crc, crc_d;
  logic        crc_bad, crc_bad_d;
  logic [1:0]  index_d;
  send_t       phase_d;

  assign phase   = send_t'(phase_q);
  // The symbol kinds are decoded as the head word loads, so the serializer state
  // selects a flag and no symbol compare follows its voter.
  assign symbol  = head[9*index +: 9];
  assign is_fill = head_fill[index];
  assign is_sof  = head_sof[index];
  assign is_eof  = head_eof[index];

  function automatic logic [15:0] crc_byte(input logic [15:0] value, input logic [7:0] data);
    logic [15:0] next;
    next = value;
    for (int i = 7; i >= 0; i--)
      next = {next[14:0], 1'b0} ^ ((next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return next;
  endfunction

  always_comb begin
    sym_valid = 1'b0;
    sym_data  = symbol;
    advance   = 1'b0;
    case (phase)
      SEND_CRC_LO: begin sym_valid = 1'b1; sym_data = {1'b0, crc[7:0] ^ {8{crc_bad}}}; end
      SEND_EOF:    begin sym_valid = 1'b1; sym_data = SYM_EOF; end
      default: begin
        if (head_valid && !is_fill) begin
          sym_valid = 1'b1;
          if (is_eof) sym_data = {1'b0, crc[15:8] ^ {8{crc_bad}}};
        end
      end
    endcase
    if (rst || steal) sym_valid = 1'b0;
    fire = sym_valid && sym_ready;

    phase_d   = phase;
    crc_d     = crc;
    crc_bad_d = crc_bad || (head_valid && head[27]);
    case (phase)
      SEND_CRC_LO: if (fire) phase_d = SEND_EOF;
      SEND_EOF: if (fire) begin
        phase_d = SEND_DATA;
        advance = 1'b1;
      end
      default: begin
        if (head_valid && is_fill && !steal) advance = 1'b1;
        else if (fire && is_eof) phase_d = SEND_CRC_LO;
        else if (fire) begin
          advance = 1'b1;
          if (is_sof) begin
            crc_d     = 16'hFFFF;
            crc_bad_d = head[27];
          end else if (!symbol[8]) crc_d = crc_byte(crc, symbol[7:0]);
        end
      end
    endcase
    pop     = advance && index == 2'd2;
    index_d = pop ? 2'd0 : index + 2'(advance);
  end

  kc_tmr_reg #(.W(4)) serializer_reg (
    .clk, .rst, .en(1'b1), .d({index_d, 2'(phase_d)}), .q({index, phase_q})
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc     <= 16'hFFFF;
      crc_bad <= 1'b0;
    end else begin
      crc     <= crc_d;
      crc_bad <= crc_bad_d;
    end
  end

endmodule
