// Testbench of the golden image top: host SPI registers, flash access through USRMCLK, start.
`timescale 1ns / 1ps

module test_golden_top;

  localparam int SECOND_CYCLES = 1000;         // hold-off second, shortened
  localparam int IMAGE_BYTES   = 3000;
  localparam logic [31:0] MAGIC = 32'h4B43_564D;

  logic [11:0] link_in = '0;
  logic        xing_clk = 1'b0;
  logic        cmd_in = 1'b0;
  logic [11:0] link_out;
  logic        osc_clk = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        alarm;
  logic        reconfig_n;
  logic        flash_cs_n, flash_mosi, flash_miso;

  always #12.5 xing_clk = !xing_clk;           // 40 MHz
  always #20   osc_clk = !osc_clk;             // 25 MHz

  kc_golden_top #(.SECOND_CYCLES(SECOND_CYCLES)) dut (
    .link_in, .xing_clk, .cmd_in, .link_out, .osc_clk, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .alarm, .reconfig_n, .flash_cs_n, .flash_mosi, .flash_miso
  );

  kc_flash_model #(.PROGRAM_TIME(20us), .ERASE_TIME(400us)) flash (
    .sck(dut.flash_clock.MCLK), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );

  int checks = 0;
  int errors = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // HOST SPI
  // Mode 0 at 2.5 MHz, most significant bit first.
  localparam realtime HALF = 200ns;

  task automatic spi_transaction(input logic write, input logic [9:0] addr, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    logic [15:0] header;
    header = {write, 5'd0, addr};
    rdata = '0;
    spi_cs_n = 1'b0;
    #(HALF);
    for (int i = 15; i >= 0; i--) begin
      spi_mosi = header[i];
      #(HALF); spi_sck = 1'b1; #(HALF); spi_sck = 1'b0;
    end
    if (write) begin
      for (int i = 31; i >= 0; i--) begin
        spi_mosi = wdata[i];
        #(HALF); spi_sck = 1'b1; #(HALF); spi_sck = 1'b0;
      end
    end else begin
      spi_mosi = 1'b0;
      for (int i = 0; i < 8; i++) begin #(HALF); spi_sck = 1'b1; #(HALF); spi_sck = 1'b0; end
      for (int i = 31; i >= 0; i--) begin
        #(HALF); spi_sck = 1'b1; rdata[i] = spi_miso; #(HALF); spi_sck = 1'b0;
      end
    end
    #(HALF);
    spi_cs_n = 1'b1;
    #(2 * HALF);
  endtask

  task automatic reg_write(input logic [9:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    spi_transaction(1'b1, addr, value, unused);
  endtask

  task automatic reg_read(input logic [9:0] addr, output logic [31:0] value);
    spi_transaction(1'b0, addr, '0, value);
  endtask

  task automatic flash_transfer(input logic [8:0] control, input logic [31:0] data,
                                output logic [31:0] received);
    logic [31:0] status;
    reg_write(10'h050, 32'(control));
    reg_write(10'h051, data);
    do reg_read(10'h052, status); while (status[0]);
    reg_read(10'h051, received);
  endtask

  // START MONITOR
  int     starts = 0;
  realtime start_time;

  always @(negedge reconfig_n) begin
    starts++;
    start_time = $realtime;
  end

  initial begin
    logic [31:0] value;
    logic [31:0] crc;
    logic [7:0]  image [IMAGE_BYTES];
    realtime     released;

    // a valid main image in the model, after the model has erased itself
    #1ns;
    for (int i = 0; i < 256; i++) flash.memory[i] = 8'($urandom);
    crc = '1;
    for (int i = 0; i < IMAGE_BYTES; i++) begin
      image[i] = 8'($urandom);
      flash.memory[32'h400000 + i] = image[i];
      crc ^= 32'(image[i]);
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
    end
    crc = ~crc;
    for (int b = 0; b < 4; b++) begin
      flash.memory[32'h7F0000 + b] = MAGIC[31 - 8*b -: 8];
      flash.memory[32'h7F0004 + b] = 8'(IMAGE_BYTES >> (24 - 8*b));
      flash.memory[32'h7F0008 + b] = crc[31 - 8*b -: 8];
    end

    wait (!dut.osc_rst);
    released = $realtime;
    #20us;

    // identity and status
    reg_read(10'h000, value);
    check(value == 32'h4B43_0201, $sformatf("ID %h", value));
    reg_read(10'h001, value);
    check(value[1:0] == 2'b11 && !value[4], $sformatf("STATUS %h: PLLs not ready or link-rx in reset", value));
    reg_read(10'h059, value);
    check(value[2] && value[31:16] != 0 && value[31:16] <= 30, $sformatf("BOOT_STATUS %h: no hold-off", value));
    check(!alarm && link_out !== 'x, "alarm high or output links unknown");

    // link-rx registers answer through the handshake
    reg_read(10'h060, value);
    check(!value[16], $sformatf("LINK_EYE 0 %h: locked without input", value));
    reg_read(10'h101, value);
    check(value == 0, $sformatf("CRC error count of link 0 %h", value));
    reg_read(10'h001, value);
    check(!value[17], "void_read set by a link-rx read while the domain runs");

    // a flash read through the registers and USRMCLK
    flash_transfer(9'h004, 32'h0300_0100, value);
    flash_transfer(9'h104, 32'h0, value);
    check(value == {flash.memory[32'h100], flash.memory[32'h101], flash.memory[32'h102],
                    flash.memory[32'h103]}, $sformatf("flash bytes at 0x100: %h", value));

    // an erase of the golden image is refused, a wrong boot key is a host error
    flash_transfer(9'h104, 32'hD800_0000, value);
    reg_read(10'h052, value);
    check(value[1], "erase at 0 not refused");
    reg_write(10'h058, 32'h1234_0001);
    reg_read(10'h001, value);
    check(value[18], "wrong BOOT_CONTROL key not flagged as host error");
    check(flash.erases == 0 && flash.protocol_errors == 0, "erase sent or SPI protocol error");

    // the hold-off ends, the check passes and the main image is started
    wait (starts != 0 || $realtime - released > 40 * SECOND_CYCLES * 40ns + 2ms);
    check(starts == 1, "main image not started after the hold-off");
    check(start_time - released >= 30 * SECOND_CYCLES * 40ns, "main image started before the hold-off");
    #20us;
    reg_read(10'h059, value);
    check(value[1:0] == 2'd2, $sformatf("BOOT_STATUS %h after the start", value));

    $display("test_golden_top: %0d checks, %0d starts, %0d errors", checks, starts, errors);
    if (errors == 0) $display("RESULT: PASS");
    else $display("RESULT: FAIL");
    $finish;
  end

endmodule
