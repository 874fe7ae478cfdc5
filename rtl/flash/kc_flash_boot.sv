// Flash access and boot registers of the host port, 0x050 to 0x05F.
module kc_flash_boot #(
  parameter bit GOLDEN        = 1'b0,
  parameter int SECOND_CYCLES = 25_000_000,
  parameter int POLL_LIMIT    = 1 << 22
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_read,
  input  logic        bus_write,
  input  logic [3:0]  bus_addr,            // address - 0x050
  input  logic [31:0] bus_wdata,
  output logic [31:0] bus_rdata,           // one cycle after bus_read
  output logic        bus_error,           // pulse, value refused

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_sck,           // to USRMCLK
  output logic        reconfig_n
);

  import kc_pkg::*;

  localparam logic [15:0] BOOT_KEY = 16'h4254;

  // CONFIGURATION
  logic [3:0]  control;                    // {deselect, bytes}
  logic [23:0] check_base;
  logic [23:0] check_length;
  logic [15:0] holdoff;

  logic write_control, write_data, write_base, write_length, write_start, write_boot, write_holdoff;
  logic control_legal, boot_key;

  assign write_control = bus_write && bus_addr == FLASH_CONTROL;
  assign write_data    = bus_write && bus_addr == FLASH_DATA;
  assign write_base    = bus_write && bus_addr == FLASH_CHECK_BASE;
  assign write_length  = bus_write && bus_addr == FLASH_CHECK_LENGTH;
  assign write_start   = bus_write && bus_addr == FLASH_CHECK_START;
  assign write_boot    = bus_write && bus_addr == BOOT_CONTROL;
  assign write_holdoff = bus_write && bus_addr == BOOT_HOLDOFF;

  assign control_legal = bus_wdata[2:0] inside {3'd1, 3'd2, 3'd3, 3'd4};
  assign boot_key      = bus_wdata[31:16] == BOOT_KEY;

  kc_tmr_reg #(.W(4)) control_reg (
    .clk, .rst, .en(write_control && control_legal), .d({bus_wdata[8], bus_wdata[2:0]}), .q(control)
  );

  kc_tmr_reg #(.W(24), .INIT(24'h400000)) base_reg (
    .clk, .rst, .en(write_base), .d(bus_wdata[23:0]), .q(check_base)
  );

  kc_tmr_reg #(.W(24)) length_reg (
    .clk, .rst, .en(write_length), .d(bus_wdata[23:0]), .q(check_length)
  );

  kc_tmr_reg #(.W(16), .INIT(16'd30)) holdoff_reg (
    .clk, .rst, .en(write_holdoff), .d(bus_wdata[15:0]), .q(holdoff)
  );

  // FLASH MASTER
  // The check owns the master while it runs. A host request meets a busy master, a running
  // check or a check about to start, and is refused.
  logic        master_start, master_deselect, master_busy, master_selected, master_refused;
  logic [2:0]  master_bytes;
  logic [31:0] master_data, master_received;
  logic        byte_valid;
  logic [7:0]  byte_data;

  logic        check_xfer_start, check_xfer_deselect, check_busy, check_done;
  logic [2:0]  check_xfer_bytes;
  logic [31:0] check_xfer_data, check_result;
  logic        check_mark_ok, check_crc_ok;
  logic        mark_start;

  logic flash_free;
  logic host_xfer, host_check, host_refused;

  assign flash_free   = !master_busy && !check_busy && !master_selected;
  assign host_xfer    = write_data && control[2:0] != '0 && !master_busy && !check_busy && !mark_start;
  assign host_check   = write_start && flash_free && !mark_start;
  assign host_refused = (write_data && !host_xfer) || (write_start && !host_check);

  assign master_start    = check_busy ? check_xfer_start    : host_xfer;
  assign master_bytes    = check_busy ? check_xfer_bytes    : control[2:0];
  assign master_data     = check_busy ? check_xfer_data     : bus_wdata;
  assign master_deselect = check_busy ? check_xfer_deselect : control[3];

  kc_flash_master master (
    .clk, .rst,
    .start(master_start), .bytes(master_bytes), .data(master_data), .deselect(master_deselect),
    .busy(master_busy), .selected(master_selected), .refused(master_refused),
    .byte_valid, .byte_data, .received(master_received),
    .flash_cs_n, .flash_sck, .flash_mosi, .flash_miso
  );

  kc_flash_check #(.POLL_LIMIT(POLL_LIMIT)) check (
    .clk, .rst,
    .range_start(host_check), .range_base(check_base), .range_length(check_length),
    .mark_start, .busy(check_busy), .done(check_done),
    .mark_ok(check_mark_ok), .crc_ok(check_crc_ok), .crc_result(check_result),
    .xfer_start(check_xfer_start), .xfer_bytes(check_xfer_bytes), .xfer_data(check_xfer_data),
    .xfer_deselect(check_xfer_deselect), .xfer_busy(master_busy),
    .byte_valid, .byte_data
  );

  // Set by a refused request, cleared by an accepted transfer.
  logic refused_seen;

  always_ff @(posedge clk) begin
    if (rst)                                     refused_seen <= 1'b0;
    else if (host_refused || master_refused)     refused_seen <= 1'b1;
    else if (host_xfer)                          refused_seen <= 1'b0;
  end

  // BOOT CONTROL
  // The hold-off restarts a cycle after the write, from the register.
  logic [31:0] boot_status;
  logic        holdoff_written;

  always_ff @(posedge clk) begin
    if (rst) holdoff_written <= 1'b0;
    else     holdoff_written <= write_holdoff;
  end

  kc_boot_control #(.GOLDEN(GOLDEN), .SECOND_CYCLES(SECOND_CYCLES)) boot (
    .clk, .rst,
    .start_request(write_boot && boot_key && bus_wdata[0]),
    .cancel_request(write_boot && boot_key && bus_wdata[1]),
    .return_request(write_boot && boot_key && bus_wdata[2]),
    .holdoff_load(holdoff_written), .holdoff,
    .flash_free, .mark_start,
    .check_done, .check_mark_ok, .check_crc_ok,
    .status(boot_status), .reconfig_n
  );

  // READ
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_rdata <= '0;
      bus_error <= 1'b0;
    end else begin
      bus_error <= (write_control && !control_legal) || (write_boot && !boot_key);
      if (bus_read) begin
        unique case (bus_addr)
          FLASH_CONTROL:      bus_rdata <= {23'd0, control[3], 5'd0, control[2:0]};
          FLASH_DATA:         bus_rdata <= master_received;
          FLASH_STATUS:       bus_rdata <= {29'd0, check_busy, refused_seen, master_busy};
          FLASH_CHECK_BASE:   bus_rdata <= {8'd0, check_base};
          FLASH_CHECK_LENGTH: bus_rdata <= {8'd0, check_length};
          FLASH_CHECK_RESULT: bus_rdata <= check_result;
          BOOT_STATUS:        bus_rdata <= boot_status;
          BOOT_HOLDOFF:       bus_rdata <= {16'd0, holdoff};
          default:            bus_rdata <= '0;
        endcase
      end
    end
  end

endmodule
