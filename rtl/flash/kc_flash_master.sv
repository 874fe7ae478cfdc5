// SPI master of the configuration flash, transfers of 1 to 4 bytes at half the osc rate.
module kc_flash_master (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [2:0]  bytes,            // 1 .. 4
  input  logic [31:0] data,             // first byte in [31:24]
  input  logic        deselect,         // release chip select after the transfer
  output logic        busy,
  output logic        selected,         // a command is open
  output logic        refused,          // pulse, transfer not sent and chip select released
  output logic        byte_valid,       // pulse per received byte
  output logic [7:0]  byte_data,
  output logic [31:0] received,         // last byte in [7:0]

  output logic        flash_cs_n,
  output logic        flash_sck,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  localparam logic [7:0] OP_PAGE_PROGRAM      = 8'h02;
  localparam logic [7:0] OP_QUAD_PROGRAM      = 8'h32;
  localparam logic [7:0] OP_ERASE_4K          = 8'h20;
  localparam logic [7:0] OP_ERASE_32K         = 8'h52;
  localparam logic [7:0] OP_ERASE_64K         = 8'hD8;
  localparam logic [7:0] OP_CHIP_ERASE        = 8'hC7;
  localparam logic [7:0] OP_CHIP_ERASE_ALT    = 8'h60;
  localparam logic [7:0] OP_ENTER_4BYTE       = 8'hB7;
  localparam logic [7:0] OP_PROGRAM_4BYTE     = 8'h12;
  localparam logic [7:0] OP_QUAD_PROGRAM_4BYTE = 8'h34;
  localparam logic [7:0] OP_ERASE_4K_4BYTE    = 8'h21;
  localparam logic [7:0] OP_ERASE_32K_4BYTE   = 8'h5C;
  localparam logic [7:0] OP_ERASE_64K_4BYTE   = 8'hDC;

  localparam logic [7:0] FIRST_FREE_HIGH = 8'h40;   // address 0x400000
  localparam int         DESELECT_CYCLES = 4;

  // CONTROL STATE
  typedef struct packed {
    logic       active;        // shifting a byte
    logic       tail;          // clock low after the last bit
    logic [1:0] left;          // bytes left after this one
    logic [3:0] phase;         // two osc cycles per bit
    logic       deselect;
    logic       selected;
    logic [1:0] position;      // byte of the open command, 2 for any later byte
    logic       addressed;     // the open command is a program or erase with an address
    logic [2:0] gap;           // chip select high time still to run
  } control_t;

  control_t control;
  control_t control_next;

  kc_tmr_reg #(.W($bits(control_t))) control_reg (
    .clk, .rst, .en(1'b1), .d(control_next), .q(control)
  );

  assign busy     = control.active || control.tail || control.gap != '0;
  assign selected = control.selected;

  // PROTECTION
  // The decision is taken on the whole transfer before its first bit. Chip erase and the
  // commands that change the address width have no legal use, so they are never sent. An
  // addressed program or erase is judged on its high address byte, before that byte goes out, so
  // the flash has seen at most the opcode when chip select rises and drops the command.
  function automatic logic always_refused(input logic [7:0] opcode);
    return opcode inside {OP_CHIP_ERASE, OP_CHIP_ERASE_ALT, OP_ENTER_4BYTE, OP_PROGRAM_4BYTE,
                          OP_QUAD_PROGRAM_4BYTE, OP_ERASE_4K_4BYTE, OP_ERASE_32K_4BYTE,
                          OP_ERASE_64K_4BYTE};
  endfunction

  function automatic logic addressed(input logic [7:0] opcode);
    return opcode inside {OP_PAGE_PROGRAM, OP_QUAD_PROGRAM, OP_ERASE_4K, OP_ERASE_32K,
                          OP_ERASE_64K};
  endfunction

  // Only the opcode and the first address byte are judged, so only the first two bytes of a
  // transfer can meet them.
  logic       refuse;
  logic       addressed_after;
  logic [1:0] position_after;

  always_comb begin
    logic [1:0] position;
    position        = control.selected ? control.position : 2'd0;
    refuse          = 1'b0;
    addressed_after = control.selected && control.addressed;
    position_after  = position;
    if (bytes != '0)
      case (position)
        2'd0: begin
          addressed_after = addressed(data[31:24]);
          refuse          = always_refused(data[31:24]) ||
                            (bytes != 3'd1 && addressed_after && data[23:16] < FIRST_FREE_HIGH);
          position_after  = bytes == 3'd1 ? 2'd1 : 2'd2;
        end
        2'd1: begin
          refuse         = addressed_after && data[31:24] < FIRST_FREE_HIGH;
          position_after = 2'd2;
        end
        default: ;
      endcase
  end

  // SEQUENCE
  logic take;
  logic byte_end;

  assign take     = start && !busy;
  assign byte_end = control.active && control.phase == 4'd15;

  always_comb begin
    control_next = control;
    if (control.gap != '0) control_next.gap = control.gap - 3'd1;

    if (take && refuse) begin
      control_next.selected = 1'b0;
      control_next.gap      = 3'(DESELECT_CYCLES);
    end else if (take) begin
      control_next.active    = 1'b1;
      control_next.left      = 2'(bytes - 3'd1);
      control_next.phase     = '0;
      control_next.deselect  = deselect;
      control_next.selected  = 1'b1;
      control_next.addressed = addressed_after;
      control_next.position  = position_after;
    end

    if (control.active) begin
      control_next.phase = control.phase + 4'd1;
      if (byte_end) begin
        control_next.left = control.left - 2'd1;
        if (control.left == '0) begin
          control_next.active = 1'b0;
          control_next.tail   = 1'b1;
        end
      end
    end

    if (control.tail) begin
      control_next.tail = 1'b0;
      if (control.deselect) begin
        control_next.selected = 1'b0;
        control_next.gap      = 3'(DESELECT_CYCLES);
      end
    end
  end

  // DATA
  // Bits go out on the falling clock and are taken in on the rising clock, SPI mode 0.
  logic [31:0] shift_out;
  logic [31:0] shift_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_out <= '0;
      shift_in  <= '0;
    end else if (take && !refuse) begin
      shift_out <= data;
      shift_in  <= '0;
    end else if (control.active && control.phase[0]) begin
      shift_out <= {shift_out[30:0], 1'b0};
      shift_in  <= {shift_in[30:0], flash_miso};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_valid <= 1'b0;
      byte_data  <= '0;
      refused    <= 1'b0;
    end else begin
      byte_valid <= byte_end;
      if (byte_end) byte_data <= {shift_in[6:0], flash_miso};
      refused    <= take && refuse;
    end
  end

  assign received = shift_in;

  // PINS
  // The pad outputs are registered, so the voted control never reaches a pin through logic. The
  // chip select register is active high, so the flop's wake-up value of 0 leaves the flash
  // deselected.
  logic cs;

  always_ff @(posedge clk) begin
    if (rst) begin
      cs         <= 1'b0;
      flash_sck  <= 1'b0;
      flash_mosi <= 1'b0;
    end else begin
      cs         <= control.selected;
      flash_sck  <= control.active && control.phase[0];
      flash_mosi <= shift_out[31];
    end
  end

  assign flash_cs_n = !cs;

endmodule
