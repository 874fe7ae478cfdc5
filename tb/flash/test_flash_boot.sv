// Testbench of the flash access and boot control against a flash model, with power failures.
`timescale 1ns / 1ps

module test_flash_boot;

  localparam int SECOND_CYCLES = 100;          // hold-off second, shortened
  localparam int HOLDOFF       = 30;           // BOOT_HOLDOFF reset value
  localparam int PULSE_CYCLES  = 250;

  localparam int MARK_ADDR  = 32'h7F0000;
  localparam int SLOT_ADDR  = 32'h400000;
  localparam int SLOT_BYTES = 32'h3F0000;
  localparam int SECTOR     = 1 << 16;
  localparam int PAGE       = 256;
  localparam logic [31:0] MAGIC = 32'h4B43_564D;

  localparam int IMAGE_A_BYTES = 100_000;
  localparam int IMAGE_B_BYTES = 140_000;      // three sectors

  // Registers, as offsets from 0x050
  localparam logic [3:0] FLASH_CONTROL      = 4'h0;
  localparam logic [3:0] FLASH_DATA         = 4'h1;
  localparam logic [3:0] FLASH_STATUS       = 4'h2;
  localparam logic [3:0] FLASH_CHECK_BASE   = 4'h3;
  localparam logic [3:0] FLASH_CHECK_LENGTH = 4'h4;
  localparam logic [3:0] FLASH_CHECK_START  = 4'h5;
  localparam logic [3:0] FLASH_CHECK_RESULT = 4'h6;
  localparam logic [3:0] BOOT_CONTROL       = 4'h8;
  localparam logic [3:0] BOOT_STATUS        = 4'h9;
  localparam logic [3:0] BOOT_HOLDOFF       = 4'hA;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        bus_read = 1'b0;
  logic        bus_write = 1'b0;
  logic [3:0]  bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic        flash_cs_n, flash_mosi, flash_miso, flash_sck;
  logic        reconfig_n;

  always #20 clk = !clk;                       // 25 MHz

  kc_flash_boot #(.GOLDEN(1'b1), .SECOND_CYCLES(SECOND_CYCLES)) dut (
    .clk, .rst, .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rdata, .bus_error,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_sck, .reconfig_n
  );

  // Busy times cut to keep the run short; the sequence depends on the status bit only.
  kc_flash_model #(.PROGRAM_TIME(20us), .ERASE_TIME(400us)) flash (
    .sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso)
  );

  int checks = 0;
  int errors = 0;
  int scenarios = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL at %0t: %s", $time, what);
  endtask

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) fail(what);
  endtask

  // CRC-32 OF THE MODEL CONTENT
  function automatic logic [31:0] crc32(input int base, input int length);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < length; i++) begin
      crc ^= 32'(flash.memory[base + i]);
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] flash_word(input int address);
    return {flash.memory[address], flash.memory[address + 1], flash.memory[address + 2],
            flash.memory[address + 3]};
  endfunction

  // The start rule, judged on the flash content as it is.
  function automatic logic image_startable();
    logic [31:0] length;
    length = flash_word(MARK_ADDR + 4);
    if (flash_word(MARK_ADDR) != MAGIC || length == 0 || length > SLOT_BYTES) return 1'b0;
    return crc32(SLOT_ADDR, int'(length)) == flash_word(MARK_ADDR + 8);
  endfunction

  logic host_started = 1'b0;

  // START MONITOR
  // Every fall of reconfig_n is judged against the flash content of that moment, and its
  // width is measured.
  int   starts = 0;
  int   bad_starts = 0;
  int   low_cycles = 0;
  longint released_at = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(negedge reconfig_n) begin
    starts++;
    if (!image_startable()) begin
      bad_starts++;
      fail("reconfig_n pulsed for a main image without a valid mark and CRC");
    end
    if (cycle - released_at < longint'(HOLDOFF * SECOND_CYCLES)
        && !host_started)
      fail($sformatf("start %0d cycles after power-up, before the hold-off", cycle - released_at));
  end

  always @(posedge clk) begin
    if (rst) low_cycles <= 0;
    else if (!reconfig_n) low_cycles <= low_cycles + 1;
    else if (low_cycles != 0) begin
      if (low_cycles != PULSE_CYCLES) fail($sformatf("reconfig_n low for %0d cycles", low_cycles));
      low_cycles <= 0;
    end
  end

  // WAKE-UP
  // Every flop is 0 before the first clock edge, as the device leaves configuration.
  initial begin
    #1ns;
    check(reconfig_n === 1'b1 && flash_cs_n === 1'b1, "reconfig_n or chip select active at wake-up");
  end

  // BUS
  task automatic bus_write_reg(input logic [3:0] addr, input logic [31:0] value);
    @(negedge clk);
    bus_write = 1'b1; bus_addr = addr; bus_wdata = value;
    @(negedge clk);
    bus_write = 1'b0;
  endtask

  task automatic bus_read_reg(input logic [3:0] addr, output logic [31:0] value);
    @(negedge clk);
    bus_read = 1'b1; bus_addr = addr;
    @(negedge clk);
    bus_read = 1'b0;
    value = bus_rdata;
  endtask

  // HOST FLASH ACCESS
  logic [3:0] control_now = '0;

  task automatic transfer(input int bytes, input logic [31:0] data, input logic deselect,
                          output logic [31:0] received);
    logic [31:0] status;
    logic [3:0]  control;
    control = {deselect, 3'(bytes)};
    if (control != control_now) begin
      bus_write_reg(FLASH_CONTROL, {23'd0, deselect, 5'd0, 3'(bytes)});
      control_now = control;
    end
    bus_write_reg(FLASH_DATA, data);
    do bus_read_reg(FLASH_STATUS, status); while (status[0]);
    bus_read_reg(FLASH_DATA, received);
  endtask

  task automatic command(input int bytes, input logic [31:0] data);
    logic [31:0] unused;
    transfer(bytes, data, 1'b1, unused);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    do transfer(2, 32'h0500_0000, 1'b1, status); while (status[0]);
  endtask

  task automatic erase_sector(input int address);
    command(1, 32'h0600_0000);
    command(4, {8'hD8, 24'(address)});
    wait_ready();
  endtask

  task automatic program_page(input int address, input logic [7:0] data [], input int offset,
                              input int length);
    logic [31:0] unused;
    logic [31:0] word;
    command(1, 32'h0600_0000);
    transfer(4, {8'h02, 24'(address)}, 1'b0, unused);
    for (int i = 0; i < length; i += 4) begin
      word = '1;
      for (int b = 0; b < 4; b++) if (i + b < length) word[31 - 8*b -: 8] = data[offset + i + b];
      transfer(4, word, i + 4 >= length, unused);
    end
    wait_ready();
  endtask

  task automatic crc_check(input int base, input int length, output logic [31:0] result);
    logic [31:0] status;
    bus_write_reg(FLASH_CHECK_BASE, 32'(base));
    bus_write_reg(FLASH_CHECK_LENGTH, 32'(length));
    bus_write_reg(FLASH_CHECK_START, 32'h0);
    do bus_read_reg(FLASH_STATUS, status); while (status[2]);
    bus_read_reg(FLASH_CHECK_RESULT, result);
  endtask

  // IMAGES
  logic [7:0] image_a [];
  logic [7:0] image_b [];

  function automatic logic [31:0] image_crc(input logic [7:0] image []);
    logic [31:0] crc;
    crc = '1;
    foreach (image[i]) begin
      crc ^= 32'(image[i]);
      for (int b = 0; b < 8; b++) crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
    end
    return ~crc;
  endfunction

  // Loaded straight into the model, as the factory programming would.
  task automatic load_image(input logic [7:0] image [], input logic with_mark);
    logic [31:0] crc;
    for (int i = SLOT_ADDR; i < MARK_ADDR + SECTOR; i++) flash.memory[i] = 8'hFF;
    foreach (image[i]) flash.memory[SLOT_ADDR + i] = image[i];
    if (with_mark) begin
      crc = image_crc(image);
      for (int b = 0; b < 4; b++) begin
        flash.memory[MARK_ADDR + b]     = MAGIC[31 - 8*b -: 8];
        flash.memory[MARK_ADDR + 4 + b] = 8'(image.size() >> (24 - 8*b));
        flash.memory[MARK_ADDR + 8 + b] = crc[31 - 8*b -: 8];
      end
    end
  endtask

  // POWER CYCLE
  // The image is reset and the flash loses its write in progress. With no host access the
  // golden image must wait out its hold-off, check and decide. A scenario expects a start (1),
  // none (0), or leaves it to the flash content after a cut write (-1).
  localparam int ANY = -1;

  task automatic power_cycle(input string what, input int expect_start);
    logic        startable;
    logic [31:0] status;
    int          first_starts;
    int          wait_cycles;
    void'(flash.power_fail());
    rst = 1'b1;
    control_now = '0;
    host_started = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    released_at = cycle;
    scenarios++;
    startable = image_startable();
    check(expect_start == ANY || int'(startable) == expect_start,
          $sformatf("%s: flash content startable %0d, the scenario expects %0d", what, startable,
                    expect_start));
    first_starts = starts;

    // hold-off, then the check over at most the whole slot
    wait_cycles = 0;
    do begin
      repeat (50) @(negedge clk);
      wait_cycles += 50;
      bus_read_reg(BOOT_STATUS, status);
    end while (status[1:0] < 2'd2 && wait_cycles < HOLDOFF * SECOND_CYCLES + 20 * IMAGE_B_BYTES + 20_000);
    repeat (PULSE_CYCLES + 2000) @(negedge clk);
    check(status[1:0] == (startable ? 2'd2 : 2'd3),
          $sformatf("%s: BOOT_STATUS mark %0d, expected %0d", what, status[1:0], startable ? 2 : 3));
    check(starts - first_starts == (startable ? 1 : 0),
          $sformatf("%s: %0d starts, expected %0d", what, starts - first_starts, startable ? 1 : 0));
  endtask

  // UPDATE SEQUENCE
  // The host side of an update, by the update rules: mark erase, slot sector erases, page
  // programs, read-back CRC, mark write. A power failure follows every step, after it ends
  // or, for the writes named in cut_steps, while the flash is still busy. After a failure in
  // mid-write the step is done again.
  int steps = 0;
  int cut_failures = 0;

  task automatic after_step(input string what, input int expect_start);
    steps++;
    power_cycle(what, expect_start);
    bus_write_reg(BOOT_CONTROL, 32'h4254_0002);     // cancel the hold-off for the rest
  endtask

  // Power fails while the flash is busy with this write, then the host does the write again.
  task automatic cut_during_write(input string what, input int address, input logic erase,
                                  input logic [7:0] data [], input int offset, input int length);
    logic [31:0] unused;
    command(1, 32'h0600_0000);
    if (erase) command(4, {8'hD8, 24'(address)});
    else begin
      transfer(4, {8'h02, 24'(address)}, 1'b0, unused);
      for (int i = 0; i < length; i += 4) begin
        logic [31:0] word;
        word = '1;
        for (int b = 0; b < 4; b++) if (i + b < length) word[31 - 8*b -: 8] = data[offset + i + b];
        transfer(4, word, i + 4 >= length, unused);
      end
    end
    check(flash.busy, {what, ": flash not busy when the power fails"});
    cut_failures++;
    steps++;
    power_cycle({what, " (cut)"}, ANY);
    bus_write_reg(BOOT_CONTROL, 32'h4254_0002);
    if (erase) erase_sector(address);
    else program_page(address, data, offset, length);
  endtask

  task automatic update(input logic [7:0] image []);
    logic [7:0]  mark [];
    logic [31:0] crc;
    logic [31:0] result;
    int          sectors;
    int          pages;

    // 1: the mark goes first
    cut_during_write("mark erase", MARK_ADDR, 1'b1, image, 0, 0);
    erase_sector(MARK_ADDR);
    after_step("mark erase", 0);

    sectors = (image.size() + SECTOR - 1) / SECTOR;
    for (int s = 0; s < sectors; s++) begin
      if (s == 1) cut_during_write("sector erase", SLOT_ADDR + s * SECTOR, 1'b1, image, 0, 0);
      erase_sector(SLOT_ADDR + s * SECTOR);
      after_step($sformatf("sector erase %0d", s), 0);
    end

    pages = (image.size() + PAGE - 1) / PAGE;
    for (int p = 0; p < pages; p++) begin
      int length;
      length = image.size() - p * PAGE < PAGE ? image.size() - p * PAGE : PAGE;
      if (p == pages / 2)
        cut_during_write("page program", SLOT_ADDR + p * PAGE, 1'b0, image, p * PAGE, length);
      else program_page(SLOT_ADDR + p * PAGE, image, p * PAGE, length);
      after_step($sformatf("page program %0d", p), 0);
    end

    // 2: read-back CRC, then the mark
    crc = image_crc(image);
    crc_check(SLOT_ADDR, image.size(), result);
    check(result == crc, $sformatf("read-back CRC %h, image %h", result, crc));
    after_step("read-back", 0);

    mark = new[12];
    for (int b = 0; b < 4; b++) begin
      mark[b]     = MAGIC[31 - 8*b -: 8];
      mark[4 + b] = 8'(image.size() >> (24 - 8*b));
      mark[8 + b] = crc[31 - 8*b -: 8];
    end
    cut_during_write("mark write", MARK_ADDR, 1'b0, mark, 0, 12);
    after_step("mark write", 1);
  endtask

  // HOST REGISTER PATH
  task automatic register_checks();
    logic [31:0] value;
    logic [31:0] result;
    int          programs;
    int          erases;
    logic [7:0]  golden_before [64];

    for (int i = 0; i < 64; i++) golden_before[i] = flash.memory[i];
    programs = flash.programs;
    erases = flash.erases;

    // legal ranges of FLASH_CONTROL and the BOOT_CONTROL key
    bus_write_reg(FLASH_CONTROL, 32'h0000_0104);
    bus_read_reg(FLASH_CONTROL, value);
    check(value == 32'h0000_0104, $sformatf("FLASH_CONTROL reads %h", value));
    for (int bytes = 0; bytes < 8; bytes += 5) begin
      @(negedge clk);
      bus_write = 1'b1; bus_addr = FLASH_CONTROL; bus_wdata = 32'(bytes);
      @(negedge clk);
      bus_write = 1'b0;
      check(bus_error, $sformatf("FLASH_CONTROL bytes %0d not refused", bytes));
    end
    bus_read_reg(FLASH_CONTROL, value);
    check(value == 32'h0000_0104, "a refused FLASH_CONTROL value was written");
    control_now = 4'b1100;
    @(negedge clk);
    bus_write = 1'b1; bus_addr = BOOT_CONTROL; bus_wdata = 32'h4255_0001;
    @(negedge clk);
    bus_write = 1'b0;
    check(bus_error, "BOOT_CONTROL with a wrong key not refused");
    bus_read_reg(BOOT_STATUS, value);
    check(value[1:0] != 2'd1, "BOOT_CONTROL with a wrong key started a check");

    // program and erase below the main slot are never sent
    command(1, 32'h0600_0000);
    command(4, 32'hD83F_0000);
    bus_read_reg(FLASH_STATUS, value);
    check(value[1], "erase at 0x3F0000 not refused");
    command(1, 32'h0600_0000);
    transfer(1, 32'hD800_0000, 1'b0, value);
    transfer(3, 32'h0000_0000, 1'b1, value);
    bus_read_reg(FLASH_STATUS, value);
    check(value[1], "erase at 0 sent over two transfers not refused");
    command(1, 32'h0600_0000);
    transfer(4, 32'h0200_0000, 1'b0, value);
    bus_read_reg(FLASH_STATUS, value);
    check(value[1], "page program at 0 not refused");
    command(4, 32'h0000_0000);
    command(1, 32'h0600_0000);
    command(1, 32'hC700_0000);
    bus_read_reg(FLASH_STATUS, value);
    check(value[1], "chip erase not refused");
    command(1, 32'hB700_0000);
    bus_read_reg(FLASH_STATUS, value);
    check(value[1], "4-byte address mode not refused");
    wait_ready();
    bus_read_reg(FLASH_STATUS, value);
    check(!value[1], "accepted transfer did not clear the refusal");
    check(flash.programs == programs && flash.erases == erases,
          "a refused command reached the flash");
    for (int i = 0; i < 64; i++) check(flash.memory[i] == golden_before[i], "golden image changed");

    // an erase at the slot start is sent
    erase_sector(SLOT_ADDR);
    check(flash.erases == erases + 1, "erase at 0x400000 not executed");

    // a CRC over the golden area against the model
    crc_check(32'h000100, 5000, result);
    check(result == crc32(32'h000100, 5000), $sformatf("CRC of 0x100..+5000: %h, model %h", result,
                                                       crc32(32'h000100, 5000)));
    crc_check(32'h000100, 0, result);
    check(result == 32'h0, "CRC of an empty range");

    // a transfer during a check is refused
    bus_write_reg(FLASH_CHECK_LENGTH, 32'd4000);
    bus_write_reg(FLASH_CHECK_START, 32'h0);
    command(1, 32'h0500_0000);
    bus_read_reg(FLASH_STATUS, value);
    check(value[1] && value[2], $sformatf("transfer during a check not refused, status %h", value));
    do bus_read_reg(FLASH_STATUS, value); while (value[2]);
    check(flash.lowest_write >= SLOT_ADDR, "the flash saw a write below the main slot");
    reset_checks();
  endtask

  // RESET IN MID-TRANSFER
  // The block is reset while it shifts a read, and the first cycle after the release carries a
  // register write. The flash sees chip select rise inside a byte and drops the command.
  task automatic reset_checks();
    logic [31:0] value;
    bus_write_reg(FLASH_CONTROL, 32'h0000_0004);
    bus_write_reg(FLASH_DATA, 32'h0300_0100);
    repeat (20) @(negedge clk);
    rst = 1'b1;
    @(negedge clk);
    check(flash_cs_n, "chip select low in reset");
    rst = 1'b0;
    bus_write = 1'b1; bus_addr = FLASH_CONTROL; bus_wdata = 32'h0000_0103;
    @(negedge clk);
    bus_write = 1'b0;
    bus_write_reg(BOOT_CONTROL, 32'h4254_0002);
    bus_read_reg(FLASH_CONTROL, value);
    check(value == 32'h0000_0103, $sformatf("write in the first cycle after reset: FLASH_CONTROL %h", value));
    control_now = 4'b1011;
    transfer(4, 32'h0300_0100, 1'b0, value);
    transfer(3, 32'h0, 1'b1, value);
    check(value[23:0] == {flash.memory[32'h100], flash.memory[32'h101], flash.memory[32'h102]},
          $sformatf("read after a reset in mid-transfer: %h", value));
    check(flash.protocol_errors == 0, "SPI protocol error after a reset in mid-transfer");
  endtask

  // HOST START AND CANCEL
  task automatic host_start(input string what);
    logic [31:0] status;
    int first_starts;
    logic startable;
    first_starts = starts;
    startable = image_startable();
    host_started = 1'b1;
    bus_write_reg(BOOT_CONTROL, 32'h4254_0001);
    do begin
      repeat (100) @(negedge clk);
      bus_read_reg(BOOT_STATUS, status);
    end while (status[1:0] < 2'd2);
    repeat (PULSE_CYCLES + 100) @(negedge clk);
    check(status[1:0] == (startable ? 2'd2 : 2'd3), {what, ": host start, wrong BOOT_STATUS"});
    check(starts - first_starts == (startable ? 1 : 0), {what, ": host start, wrong start count"});
    host_started = 1'b0;
  endtask

  initial begin
    logic [31:0] status;
    int          first_starts;

    #1ns;                                      // after the model has erased itself
    image_a = new[IMAGE_A_BYTES];
    image_b = new[IMAGE_B_BYTES];
    foreach (image_a[i]) image_a[i] = 8'($urandom);
    foreach (image_b[i]) image_b[i] = 8'($urandom);
    for (int i = 0; i < 32'h10000; i++) flash.memory[i] = 8'($urandom);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    released_at = cycle;

    // empty slot, then a good image A
    power_cycle("blank slot", 0);
    load_image(image_a, 1'b1);
    power_cycle("image A with its mark", 1);

    // register path, with the hold-off cancelled
    power_cycle("image A again", 1);
    bus_write_reg(BOOT_CONTROL, 32'h4254_0002);
    bus_read_reg(BOOT_STATUS, status);
    check(!status[2], "hold-off still running after cancel");
    register_checks();

    // valid mark, slot changed under it: the rule 1 skipped
    load_image(image_a, 1'b1);
    erase_sector(SLOT_ADDR + SECTOR);
    power_cycle("mark valid, CRC mismatch", 0);
    host_start("mark valid, CRC mismatch");

    // cancelled hold-off never starts
    load_image(image_a, 1'b1);
    void'(flash.power_fail());
    rst = 1'b1;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    released_at = cycle;
    first_starts = starts;
    bus_write_reg(BOOT_CONTROL, 32'h4254_0002);
    repeat (2 * HOLDOFF * SECOND_CYCLES) @(negedge clk);
    check(starts == first_starts, "start after the hold-off was cancelled");
    host_start("host start of image A");

    // BOOT_HOLDOFF 0: no start by itself
    bus_write_reg(BOOT_HOLDOFF, 32'd0);
    repeat (2 * HOLDOFF * SECOND_CYCLES) @(negedge clk);
    check(starts == first_starts + 1, "start with BOOT_HOLDOFF 0");

    // update from A to B with a power failure after every step
    load_image(image_a, 1'b1);
    power_cycle("image A before the update", 1);
    bus_write_reg(BOOT_CONTROL, 32'h4254_0002);
    update(image_b);

    check(flash.lowest_write >= SLOT_ADDR, "the flash saw a write below the main slot");
    check(flash.protocol_errors == 0, "SPI protocol errors at the flash");
    check(bad_starts == 0, "start without a valid mark and CRC");

    $display("test_flash_boot: %0d checks, %0d power-ups, %0d update steps (%0d cut in mid-write), %0d starts, %0d errors",
             checks, scenarios, steps, cut_failures, starts, errors);
    if (errors == 0) $display("RESULT: PASS");
    else $display("RESULT: FAIL");
    $finish;
  end

endmodule
