// CRC-32 of a flash range, and the valid-mark check of the main slot.
module kc_flash_check #(
  parameter logic [23:0] MARK_ADDR  = 24'h7F0000,
  parameter logic [23:0] SLOT_ADDR  = 24'h400000,
  parameter logic [31:0] SLOT_BYTES = 32'h3F0000,
  parameter logic [31:0] MAGIC      = 32'h4B43_564D,
  parameter int          POLL_LIMIT = 1 << 22       // status reads before a busy flash is given up
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        range_start,      // CRC over base and length
  input  logic [23:0] range_base,
  input  logic [23:0] range_length,
  input  logic        mark_start,       // mark, then CRC over the slot as the mark gives it
  output logic        busy,
  output logic        done,             // pulse
  output logic        mark_ok,          // with done
  output logic        crc_ok,           // with done, CRC equal to the mark's
  output logic [31:0] crc_result,       // CRC of the last range read

  output logic        xfer_start,       // to the flash master
  output logic [2:0]  xfer_bytes,
  output logic [31:0] xfer_data,
  output logic        xfer_deselect,
  input  logic        xfer_busy,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data
);

  localparam logic [7:0] OP_READ        = 8'h03;
  localparam logic [7:0] OP_READ_STATUS = 8'h05;
  localparam int         POLL_W         = $clog2(POLL_LIMIT) + 1;

  // CONTROL STATE
  // Each issue state starts one transfer, and its wait state follows the master until it is
  // idle again.
  typedef enum logic [3:0] {
    IDLE, POLL, POLL_WAIT, MARK_ADDRESS, MARK_ADDRESS_WAIT, MARK_READ, MARK_READ_WAIT, MARK_JUDGE,
    DATA_ADDRESS, DATA_ADDRESS_WAIT, DATA_READ, DATA_READ_WAIT, DATA_FINISH, FINISH
  } step_t;

  typedef struct packed {
    step_t       step;
    logic        mark;           // the check started from the mark
    logic        mark_good;
    logic [1:0]  words;          // mark words still to read
    logic [23:0] left;           // bytes still to read
  } control_t;

  control_t control;
  control_t control_next;

  kc_tmr_reg #(.W($bits(control_t))) control_reg (
    .clk, .rst, .en(1'b1), .d(control_next), .q(control)
  );

  assign busy = control.step != IDLE;

  // READ ADDRESS AND POLL COUNT
  // These only decide which bytes the CRC covers and when a check gives up, so an upset there
  // can only fail a good check, and they are kept single. Both are loaded before they are used.
  logic [23:0]       base;
  logic [POLL_W-1:0] polls;

  always_ff @(posedge clk) begin
    if (control.step == IDLE && !mark_start && range_start) base <= range_base;
    else if (control.step == MARK_JUDGE)                    base <= SLOT_ADDR;

    if (control.step == IDLE)      polls <= '0;
    else if (control.step == POLL) polls <= polls + 1'b1;
  end

  // MARK WORDS
  // The mark is data, so an upset there can only fail a good check.
  logic [95:0] mark_words;         // magic, length, CRC
  logic [31:0] mark_length;
  logic [31:0] mark_crc;

  always_ff @(posedge clk) begin
    if (rst)                                  mark_words <= '0;
    else if (byte_valid && control.step == MARK_READ_WAIT) mark_words <= {mark_words[87:0], byte_data};
  end

  assign mark_length = mark_words[63:32];
  assign mark_crc    = mark_words[31:0];

  // Comparison with a constant, bit by bit from the top, so that it maps to LUTs rather than to
  // a carry chain.
  function automatic logic at_most(input logic [31:0] value, input logic [31:0] limit);
    logic below, equal;
    below = 1'b0;
    equal = 1'b1;
    for (int i = 31; i >= 0; i--) begin
      below = below || (equal && !value[i] && limit[i]);
      equal = equal && value[i] == limit[i];
    end
    return below || equal;
  endfunction

  logic mark_valid;
  assign mark_valid = mark_words[95:64] == MAGIC && mark_length != '0 && at_most(mark_length, SLOT_BYTES);

  // CRC-32
  // IEEE 802.3 polynomial, reflected, initial value and final inversion all ones, one bit per
  // cycle from the least significant bit of each byte. A byte arrives every 16 cycles at most.
  // The register holds the CRC inverted, so it starts at 0 and needs no final inversion.
  logic [31:0] crc;
  logic [7:0]  crc_byte;
  logic [3:0]  crc_bits;           // bits of crc_byte still to take

  always_ff @(posedge clk) begin
    if (rst) begin
      crc      <= '0;
      crc_byte <= '0;
      crc_bits <= '0;
    end else if (control.step == DATA_ADDRESS) begin
      crc      <= '0;
      crc_bits <= '0;
    end else if (byte_valid && control.step == DATA_READ_WAIT) begin
      crc_byte <= byte_data;
      crc_bits <= 4'd8;
    end else if (crc_bits != '0) begin
      crc      <= {1'b1, crc[31:1]} ^ (crc[0] == crc_byte[0] ? 32'hEDB8_8320 : 32'h0);
      crc_byte <= crc_byte >> 1;
      crc_bits <= crc_bits - 4'd1;
    end
  end

  // SEQUENCE
  logic more, none;                // more than one transfer left, nothing left

  assign more = control.left[23:3] != '0 || (control.left[2] && control.left[1:0] != '0);
  assign none = !more && control.left[2:0] == '0;

  always_comb begin
    control_next = control;
    xfer_start    = 1'b0;
    xfer_bytes    = 3'd4;
    xfer_data     = '0;
    xfer_deselect = 1'b0;

    unique case (control.step)
      IDLE: begin
        control_next.mark_good = 1'b0;
        if (mark_start) begin
          control_next.step = POLL;
          control_next.mark = 1'b1;
        end else if (range_start) begin
          control_next.step = POLL;
          control_next.mark = 1'b0;
          control_next.left = range_length;
        end
      end

      // A flash still programming or erasing answers no read, so the check waits for it.
      POLL: begin
        xfer_start    = 1'b1;
        xfer_bytes    = 3'd2;
        xfer_data     = {OP_READ_STATUS, 24'h0};
        xfer_deselect = 1'b1;
        control_next.step  = POLL_WAIT;
      end
      POLL_WAIT:
        if (!xfer_busy) begin
          if (!byte_data[0])                      control_next.step = control.mark ? MARK_ADDRESS : DATA_ADDRESS;
          else if (!at_most(32'(polls), 32'(POLL_LIMIT - 1))) control_next.step = FINISH;
          else                                    control_next.step = POLL;
        end

      MARK_ADDRESS: begin
        xfer_start = 1'b1;
        xfer_data  = {OP_READ, MARK_ADDR};
        control_next.step  = MARK_ADDRESS_WAIT;
        control_next.words = 2'd3;
      end
      MARK_ADDRESS_WAIT:
        if (!xfer_busy) control_next.step = MARK_READ;

      MARK_READ: begin
        xfer_start    = 1'b1;
        xfer_deselect = control.words == 2'd1;
        control_next.step  = MARK_READ_WAIT;
        control_next.words = control.words - 2'd1;
      end
      MARK_READ_WAIT:
        if (!xfer_busy) control_next.step = control.words == '0 ? MARK_JUDGE : MARK_READ;

      MARK_JUDGE: begin
        control_next.mark_good = mark_valid;
        control_next.left      = mark_length[23:0];
        control_next.step      = mark_valid ? DATA_ADDRESS : FINISH;
      end

      DATA_ADDRESS: begin
        xfer_start = !none;
        xfer_data  = {OP_READ, base};
        control_next.step = none ? DATA_FINISH : DATA_ADDRESS_WAIT;
      end
      DATA_ADDRESS_WAIT:
        if (!xfer_busy) control_next.step = DATA_READ;

      DATA_READ: begin
        xfer_start    = 1'b1;
        xfer_bytes    = more ? 3'd4 : control.left[2:0];
        xfer_deselect = !more;
        control_next.step = DATA_READ_WAIT;
        control_next.left = more ? {control.left[23:2] - 22'd1, control.left[1:0]} : '0;
      end
      DATA_READ_WAIT:
        if (!xfer_busy) control_next.step = none ? DATA_FINISH : DATA_READ;

      DATA_FINISH:
        if (crc_bits == '0) control_next.step = FINISH;

      FINISH:
        control_next.step = IDLE;

      default:
        control_next.step = IDLE;
    endcase
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      done       <= 1'b0;
      mark_ok    <= 1'b0;
      crc_ok     <= 1'b0;
      crc_result <= '0;
    end else begin
      done <= control.step == FINISH;
      if (control.step == FINISH) begin
        mark_ok <= control.mark && control.mark_good;
        crc_ok  <= control.mark && control.mark_good && crc == mark_crc;
      end
      if (control.step == DATA_FINISH && crc_bits == '0) crc_result <= crc;
    end
  end

endmodule
