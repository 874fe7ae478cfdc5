// Testbench of kc_spi_slave: mode 0 writes and reads, turnaround, malformed transactions and resets.
`timescale 1ns / 1ps

module test_spi_slave;

  // CLOCK AND PINS
  logic osc_clk = 1'b0;
  always #20 osc_clk = !osc_clk;          // 25 MHz

  logic        rst = 1'b1;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic        bus_read, bus_write, bus_error;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_rvalid = 1'b0;
  logic [31:0] bus_rdata = '0;

  kc_spi_slave dut (
    .clk(osc_clk), .rst, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rvalid, .bus_rdata, .bus_error
  );

  int checks = 0;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("FAIL at %0t: %s", $time, what);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) fail(what);
  endtask

  // REGISTER MODEL
  // Reads answer after a random delay up to the bus limit.
  logic [31:0] regs [1024];
  int reads = 0, writes = 0, bus_errors = 0;
  int max_delay = kc_pkg::REG_READ_CYCLES;

  always @(posedge osc_clk) begin
    if (bus_write) begin
      regs[bus_addr] <= bus_wdata;
      writes++;
    end
    if (bus_error) bus_errors++;
  end

  always @(posedge osc_clk) begin
    if (bus_read) begin
      int delay;
      logic [9:0] addr;
      reads++;
      addr = bus_addr;
      delay = 1 + int'($urandom % max_delay);
      repeat (delay - 1) @(posedge osc_clk);
      bus_rvalid <= 1'b1;
      bus_rdata  <= regs[addr];
      @(posedge osc_clk);
      bus_rvalid <= 1'b0;
      bus_rdata  <= $urandom;
    end
  end

  // STROBE WIDTH
  logic read_seen, write_seen, error_seen;

  always @(posedge osc_clk) begin
    read_seen  <= bus_read;
    write_seen <= bus_write;
    error_seen <= bus_error;
    if ((read_seen && bus_read) || (write_seen && bus_write) || (error_seen && bus_error))
      fail("strobe longer than one cycle");
  end

  // MODE 0 OUTPUT
  // MISO may change only while SCK is low, and is 0 outside a transaction.
  always @(spi_miso) begin
    if (spi_sck && !spi_cs_n && !rst) fail("spi_miso changed while spi_sck was high");
  end

  always @(posedge osc_clk) begin
    if (rst && spi_miso) fail("spi_miso high in reset");
  end

  // SPI MASTER
  // A half period of 200 ns is the 2.5 MHz limit, and a random stretch tests slower hosts.
  int half = 200;
  int stretch = 0;

  task automatic half_wait();
    #(half + (stretch == 0 ? 0 : int'($urandom % stretch)));
  endtask

  task automatic transfer(input logic [63:0] out, input int count, output logic [63:0] in);
    in = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = out[63 - i];
      half_wait();
      spi_sck = 1'b1;
      in = {in[62:0], spi_miso};
      half_wait();
      spi_sck = 1'b0;
    end
    half_wait();
    spi_cs_n = 1'b1;
    half_wait();
    half_wait();
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] value);
    logic [63:0] in;
    transfer({1'b1, 5'b0, addr, value, 16'h0}, 48, in);
    check(in == '0, "spi_miso not zero during a write");
  endtask

  task automatic read_reg(input logic [9:0] addr, input int count, output logic [31:0] value);
    logic [63:0] in;
    transfer({1'b0, 5'b0, addr, 48'h0}, count, in);
    check(in[count - 1 -: 24] == '0, "spi_miso not zero during header and turnaround");
    value = 32'(in >> (count - 56));
    if (count > 56) check((in & ((64'd1 << (count - 56)) - 1)) == '0, "trailing bits not zero");
  endtask

  // MALFORMED TRANSACTION
  // No write reaches the bus, one error strobe is given, and the read data is zero.
  task automatic expect_refused(input logic [63:0] out, input int count, input bit error);
    logic [63:0] in;
    int writes_before = writes;
    int errors_before = bus_errors;
    int reads_before  = reads;
    transfer(out, count, in);
    repeat (4) @(posedge osc_clk);
    check(writes == writes_before, $sformatf("%0d-bit transaction %h wrote", count, out[63:48]));
    check(bus_errors == errors_before + int'(error),
          $sformatf("%0d-bit transaction %h: %0d error strobes, expected %0d", count, out[63:48],
                    bus_errors - errors_before, error));
    check(in == '0, $sformatf("%0d-bit transaction %h returned data", count, out[63:48]));
    if (out[62:58] != '0) check(reads == reads_before, "read with a reserved bit set reached the bus");
  endtask

  initial begin
    logic [31:0] model [1024];
    logic [31:0] value;
    logic [9:0]  addr;
    int          count;

    foreach (regs[i]) begin
      regs[i]  = 32'hDEAD0000 | i;
      model[i] = 32'hDEAD0000 | i;
    end

    repeat (5) @(posedge osc_clk);
    rst = 1'b0;
    repeat (5) @(posedge osc_clk);

    // writes and reads at the limit
    for (int n = 0; n < 60; n++) begin
      addr = $urandom;
      value = $urandom;
      write_reg(addr, value);
      model[addr] = value;
      addr = $urandom;
      count = 56 + int'($urandom % 9);
      read_reg(addr, count, value);
      check(value == model[addr], $sformatf("read %03h: %h, expected %h", addr, value, model[addr]));
    end
    check(writes == 60 && reads == 60 && bus_errors == 0,
          $sformatf("strobes: %0d writes %0d reads %0d errors", writes, reads, bus_errors));

    // slower and uneven clock
    stretch = 300;
    for (int n = 0; n < 20; n++) begin
      addr = $urandom;
      value = $urandom;
      write_reg(addr, value);
      model[addr] = value;
      read_reg(addr, 56, value);
      check(value == model[addr], $sformatf("slow read %03h: %h, expected %h", addr, value, model[addr]));
    end
    stretch = 0;

    // a read cut short after the header or inside the data has no side effect
    for (int n = 16; n < 56; n += 13) begin
      logic [63:0] in;
      int errors_before;
      errors_before = bus_errors;
      transfer({1'b0, 5'b0, 10'h011, 48'h0}, n, in);
      check(bus_errors == errors_before, $sformatf("%0d-bit read gave an error", n));
    end

    // wrong bit counts of a write
    foreach (model[i]) regs[i] = model[i];
    expect_refused({1'b1, 5'b0, 10'h2A5, 32'h12345678, 16'h0}, 47, 1'b1);
    expect_refused({1'b1, 5'b0, 10'h2A5, 32'h12345678, 16'h0}, 49, 1'b1);
    expect_refused({1'b1, 5'b0, 10'h2A5, 32'h12345678, 16'h0}, 16, 1'b1);
    expect_refused({1'b1, 5'b0, 10'h2A5, 32'h12345678, 16'h0}, 64, 1'b1);

    // short headers
    for (int n = 1; n < 16; n += 3) expect_refused({1'b1, 63'h0}, n, 1'b1);
    for (int n = 1; n < 16; n += 4) expect_refused({1'b0, 63'h0}, n, 1'b1);

    // chip select without clocks
    expect_refused('0, 0, 1'b0);

    // every reserved bit, in reads and writes
    for (int b = 10; b < 15; b++) begin
      logic [15:0] header;
      header = 16'h0123 | (16'd1 << b);
      expect_refused({header, 48'h0}, 56, 1'b1);
      expect_refused({header | 16'h8000, 32'hFFFFFFFF, 16'h0}, 48, 1'b1);
    end
    check(regs[10'h123] == model[10'h123], "a refused write changed the register");

    // a transaction cut by a reset is ignored, and the next one is served
    begin
      logic [63:0] out, in;
      int writes_before, errors_before;
      writes_before = writes;
      errors_before = bus_errors;
      out = {1'b1, 5'b0, 10'h077, 32'hCAFEF00D, 16'h0};
      fork
        begin
          #3000 rst = 1'b1;
          #400 rst = 1'b0;
        end
        transfer(out, 48, in);
      join
      repeat (4) @(posedge osc_clk);
      check(writes == writes_before && bus_errors == errors_before,
            $sformatf("a transaction cut by a reset acted: %0d writes %0d errors", writes - writes_before, bus_errors - errors_before));
      write_reg(10'h077, 32'h600DF00D);
      read_reg(10'h077, 56, value);
      check(value == 32'h600DF00D, $sformatf("first transaction after a reset: %h", value));
    end

    // a reset released with the chip select low ignores the rest of that transaction
    begin
      logic [63:0] in;
      int writes_before, errors_before;
      writes_before = writes;
      errors_before = bus_errors;
      rst = 1'b1;
      spi_cs_n = 1'b0;
      #500 rst = 1'b0;
      #500;
      transfer({1'b1, 5'b0, 10'h078, 32'h11111111, 16'h0}, 48, in);
      repeat (4) @(posedge osc_clk);
      check(writes == writes_before && bus_errors == errors_before,
            "a transaction under way at the reset release acted");
      write_reg(10'h078, 32'h22222222);
      read_reg(10'h078, 56, value);
      check(value == 32'h22222222, $sformatf("transaction after a late release: %h", value));
    end

    // a chip select that falls as the reset ends is served, one that falls a cycle earlier is not
    for (int early = 0; early < 2; early++) begin
      logic [63:0] in;
      int writes_before, errors_before;
      @(posedge osc_clk);
      #1 rst = 1'b1;
      repeat (8) @(posedge osc_clk);
      #1;
      writes_before = writes;
      errors_before = bus_errors;
      if (early == 0) begin
        rst = 1'b0;
        transfer({1'b1, 5'b0, 10'h079, 32'h33333333, 16'h0}, 48, in);
      end else begin
        fork
          begin
            @(posedge osc_clk);
            #1 rst = 1'b0;
          end
          transfer({1'b1, 5'b0, 10'h079, 32'h44444444, 16'h0}, 48, in);
        join
      end
      repeat (4) @(posedge osc_clk);
      check(writes == writes_before + (early == 0 ? 1 : 0) && bus_errors == errors_before,
            $sformatf("chip select falling %0d cycles before the reset ends: %0d writes",
                      early, writes - writes_before));
    end
    read_reg(10'h079, 56, value);
    check(value == 32'h33333333, $sformatf("transaction started as the reset ended: %h", value));

    $display("test_spi_slave: %0d checks, %0d reads, %0d writes, %0d failed",
             checks, reads, writes, errors);
    if (errors != 0) $fatal(1, "test_spi_slave FAILED");
    $display("RESULT: PASS");
    $finish;
  end

endmodule
