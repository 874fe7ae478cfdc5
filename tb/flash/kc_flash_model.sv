// Behavioral SPI NOR flash: read, page program, 64 KB sector erase, write enable, read status.
`timescale 1ns / 1ps

module kc_flash_model #(
  parameter int      SIZE_BYTES    = 1 << 24,     // 128 Mbit
  parameter int      SECTOR_BYTES  = 1 << 16,
  parameter int      PAGE_BYTES    = 256,
  parameter realtime PROGRAM_TIME  = 700us,
  parameter realtime ERASE_TIME    = 150ms,
  parameter realtime DESELECT_TIME = 50ns          // chip select high between commands
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  localparam logic [7:0] OP_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OP_READ_STATUS  = 8'h05;
  localparam logic [7:0] OP_READ         = 8'h03;
  localparam logic [7:0] OP_PAGE_PROGRAM = 8'h02;
  localparam logic [7:0] OP_SECTOR_ERASE = 8'hD8;

  logic [7:0] memory [SIZE_BYTES];

  // STATUS
  logic    busy = 1'b0;            // status bit 0, write in progress
  logic    write_enabled = 1'b0;   // status bit 1
  int      operation = 0;          // serial number, so a power failure cancels its completion
  realtime busy_until;

  // RECORD OF EXECUTED COMMANDS
  int programs = 0;
  int erases = 0;
  int lowest_write = SIZE_BYTES;    // lowest address programmed or erased
  int protocol_errors = 0;

  // COMMAND STATE
  logic [7:0]  opcode;
  logic [7:0]  shift;
  int          bit_count;
  int          byte_count;
  logic [23:0] address;
  logic [7:0]  page_data [PAGE_BYTES];
  logic        page_written [PAGE_BYTES];
  logic [7:0]  out_byte;
  realtime     deselected_at = 0;

  // WRITE IN PROGRESS
  int         pending_base;
  logic       pending_erase;
  logic [7:0] pending_data [PAGE_BYTES];
  logic       pending_mask [PAGE_BYTES];

  initial begin
    foreach (memory[i]) memory[i] = 8'hFF;
    miso = 1'b1;
  end

  function automatic void protocol_error(input string what);
    protocol_errors++;
    if (protocol_errors <= 10) $display("FAIL flash model at %0t: %s", $time, what);
  endfunction

  // SELECT
  always @(negedge cs_n) begin
    if ($realtime - deselected_at < DESELECT_TIME) protocol_error("chip select high time too short");
    if (sck !== 1'b0) protocol_error("clock not low at select (mode 0)");
    bit_count  = 0;
    byte_count = 0;
    opcode     = 8'h00;
    address    = '0;
    foreach (page_written[i]) page_written[i] = 1'b0;
  end

  // SHIFT IN
  always @(posedge sck) begin
    if (!cs_n) begin
      shift = {shift[6:0], mosi};
      bit_count++;
      if (bit_count % 8 == 0) take_byte(shift);
    end
  end

  task automatic take_byte(input logic [7:0] value);
    int index;
    index = byte_count;
    byte_count++;
    if (index == 0) opcode = value;
    else if (index <= 3) address = {address[15:0], value};
    else if (opcode == OP_PAGE_PROGRAM) begin
      // Bytes past the page end wrap to its start.
      page_data[(int'(address) + index - 4) % PAGE_BYTES] = value;
      page_written[(int'(address) + index - 4) % PAGE_BYTES] = 1'b1;
    end
  endtask

  // SHIFT OUT
  // Data changes after the falling clock, so the master takes it at the next rising edge.
  always @(negedge sck) begin
    if (!cs_n && bit_count % 8 == 0) begin
      if (opcode == OP_READ_STATUS && bit_count >= 8) out_byte = {6'd0, write_enabled, busy};
      else if (opcode == OP_READ && bit_count >= 32 && !busy)
        out_byte = memory[(int'(address) + bit_count / 8 - 4) % SIZE_BYTES];
      else out_byte = 8'hFF;
    end
    if (!cs_n) miso = out_byte[7 - bit_count % 8];
  end

  // EXECUTE
  always @(posedge cs_n) begin
    deselected_at = $realtime;
    miso = 1'b1;
    if (sck !== 1'b0) protocol_error("clock not low at deselect (mode 0)");
    if (bit_count % 8 != 0 || bit_count == 0 || busy) begin
      // incomplete byte, nothing sent, or a write in progress: ignored
    end else if (opcode == OP_WRITE_ENABLE && byte_count == 1) begin
      write_enabled = 1'b1;
    end else if (opcode == OP_PAGE_PROGRAM && byte_count > 4 && write_enabled) begin
      start_program();
    end else if (opcode == OP_SECTOR_ERASE && byte_count == 4 && write_enabled) begin
      start_erase();
    end
  end

  task automatic start_program();
    int base;
    int serial;
    logic [7:0] data [PAGE_BYTES];
    logic       mask [PAGE_BYTES];
    base = int'(address) / PAGE_BYTES * PAGE_BYTES;
    data = page_data;
    mask = page_written;
    programs++;
    if (base < lowest_write) lowest_write = base;
    busy = 1'b1;
    operation++;
    serial = operation;
    busy_until = $realtime + PROGRAM_TIME;
    fork begin
      #(PROGRAM_TIME);
      if (operation == serial && busy) begin
        for (int i = 0; i < PAGE_BYTES; i++) if (mask[i]) memory[base + i] &= data[i];
        busy = 1'b0;
        write_enabled = 1'b0;
      end
    end join_none
    pending_base = base;
    pending_data = data;
    pending_mask = mask;
    pending_erase = 1'b0;
  endtask

  task automatic start_erase();
    int base;
    int serial;
    base = int'(address) / SECTOR_BYTES * SECTOR_BYTES;
    erases++;
    if (base < lowest_write) lowest_write = base;
    busy = 1'b1;
    operation++;
    serial = operation;
    busy_until = $realtime + ERASE_TIME;
    fork begin
      #(ERASE_TIME);
      if (operation == serial && busy) begin
        for (int i = 0; i < SECTOR_BYTES; i++) memory[base + i] = 8'hFF;
        busy = 1'b0;
        write_enabled = 1'b0;
      end
    end join_none
    pending_base = base;
    pending_erase = 1'b1;
  endtask

  // POWER FAILURE
  // A write cut short leaves its bytes undefined. An erase leaves random bytes in the sector, a
  // program clears a random part of the bits it was to clear.

  function automatic logic power_fail();
    logic cut;
    cut = busy;
    if (busy && pending_erase) begin
      for (int i = 0; i < SECTOR_BYTES; i++) memory[pending_base + i] = 8'($urandom);
    end else if (busy) begin
      for (int i = 0; i < PAGE_BYTES; i++)
        if (pending_mask[i]) memory[pending_base + i] &= pending_data[i] | 8'($urandom);
    end
    operation++;
    busy = 1'b0;
    write_enabled = 1'b0;
    miso = 1'b1;
    return cut;
  endfunction

endmodule
