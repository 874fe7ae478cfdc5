// Testbench of kc_host through its SPI pins: registers, range checks, core reads, counters and ECC.
`timescale 1ns / 1ps

module test_host;

  import kc_pkg::*;

  // CLOCKS
  logic osc_clk = 1'b0, core_clk = 1'b0, lrx_clk = 1'b0, ltx_clk = 1'b0;
  always #20    osc_clk  = !osc_clk;        // 25 MHz
  always #6.25  core_clk = !core_clk;       // 80 MHz
  always #4.167 lrx_clk  = !lrx_clk;        // 120 MHz
  always #4.3   ltx_clk  = !ltx_clk;

  // DEVICE
  logic        osc_rst = 1'b1, core_rst = 1'b1;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic        spi_miso, alarm, port_rst;
  logic        flash_read, flash_write;
  logic [3:0]  flash_addr;
  logic [31:0] flash_wdata;
  logic [31:0] flash_rdata = '0;
  logic        flash_error = 1'b0;
  logic        left_lock = 1'b1, right_lock = 1'b1, xing_present = 1'b1;
  logic [2:0]  domain_busy = '0;
  logic [2:0]  domain_rst_req = 3'b111;
  logic        counter_rst_req = 1'b1;
  logic [2:0]  reset_request;
  logic [7:0]  clock_loss_limit;
  logic        ecc_valid;
  ecc_event_t  ecc_event;
  logic [12:0] orbit_len;
  logic [5:0]  loss_limit, loss_step;
  logic [11:0] link_up = '0;
  logic [11:0][6:0][15:0] link_counts = {84{16'hFE00}};   // wraps in the counter test
  logic [15:0] comma_interval;
  logic [11:0] sync_offset, link_enable;
  logic        scrub_enable;
  logic [3:0][11:0]     lane_lag = '0;
  logic [3:0][12:0]     lane_occupancy = '0;
  logic [3:0][9:0]      lane_fifo_max = '0;
  logic [3:0][2:0][9:0] lane_fill_max = '0;
  logic [3:0]           lane_sweeping = '0;
  logic [11:0]          link_marked = '0;
  logic [3:0][7:0][15:0] lane_counts = '0;
  logic [11:0] now_bx = '0, now_lin = '0;
  logic [15:0] orbit_cnt = '0;
  logic        sync_cmd = 1'b0, sync_load = 1'b0, orbit_reset_cmd = 1'b0, counter_reset_cmd = 1'b0;
  logic [15:0] sync_slip_count = '0, bad_check_count = '0;
  logic [9:0]  log_count = '0;
  logic [28:0] log_entry = '0;
  logic        log_pop;
  logic [31:0] scrub_passes = '0, scrub_pass_time = '0, scrub_misses = '0;
  logic [8:0][1:0][15:0] ecc_counts = '0;
  logic [15:0] ecc_not_logged = '0;

  kc_host #(.IMAGE(8'h01)) dut (.*);

  int checks = 0;
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL at %0t: %s", $time, what);
  endtask

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) fail(what);
  endtask

  // SPI MASTER
  task automatic transfer(input logic [63:0] out, input int count, output logic [63:0] in);
    in = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = out[63 - i];
      #200 spi_sck = 1'b1;
      in = {in[62:0], spi_miso};
      #200 spi_sck = 1'b0;
    end
    #200 spi_cs_n = 1'b1;
    #400;
  endtask

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] value);
    logic [63:0] in;
    transfer({1'b1, 5'b0, addr, value, 16'h0}, 48, in);
  endtask

  task automatic read_reg(input logic [9:0] addr, output logic [31:0] value);
    logic [63:0] in;
    transfer({1'b0, 5'b0, addr, 48'h0}, 56, in);
    value = in[31:0];
  endtask

  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_reg(addr, value);
    check(value == want, $sformatf("%s: register %03h reads %h, expected %h", what, addr, value, want));
  endtask

  task automatic status_bits(output logic [31:0] value);
    read_reg(10'h001, value);
  endtask

  task automatic clear_status();
    write_reg(10'h002, 32'hFFFFFFFF);
  endtask

  // A write that must be refused leaves the register and sets host_error.
  task automatic expect_refused(input logic [9:0] addr, input logic [31:0] value, input logic [31:0] keep);
    logic [31:0] status;
    clear_status();
    write_reg(addr, value);
    expect_reg(addr, keep, $sformatf("refused write of %h", value));
    status_bits(status);
    check(status[18], $sformatf("write of %h to %03h did not set host_error", value, addr));
  endtask

  task automatic expect_taken(input logic [9:0] addr, input logic [31:0] value, input logic [31:0] shown);
    logic [31:0] status;
    clear_status();
    write_reg(addr, value);
    expect_reg(addr, shown, $sformatf("legal write of %h", value));
    status_bits(status);
    check(!status[18], $sformatf("legal write of %h to %03h set host_error", value, addr));
  endtask

  // RESET REQUESTS
  logic [2:0] requests_seen = '0;
  always @(posedge osc_clk) requests_seen <= requests_seen | reset_request;

  // COUNTER CHECK
  task automatic expect_counter(input logic [7:0] index, input logic [31:0] want, input string what);
    expect_reg(10'h100 | 10'(index), want, what);
  endtask

  localparam int ROUNDS = 24;

  function automatic int link_step(input int round, input int k, input int j);
    return 40 * round + 7 * k + j + 1;
  endfunction

  function automatic int lane_step(input int lane, input int j);
    return 3000 + 100 * lane + j;
  endfunction

  function automatic int link_total(input int k, input int j);
    int total = 0;
    for (int round = 0; round < ROUNDS; round++) total += link_step(round, k, j);
    return total;
  endfunction

  int log_pops = 0;
  always @(posedge core_clk) if (log_pop) log_pops++;

  // RAM UPSETS
  task automatic flip(input int address, input int bit_index);
    dut.counters.mem[address][bit_index] = !dut.counters.mem[address][bit_index];
  endtask

  initial begin
    logic [31:0] value, status;

    // RESET RELEASE
    #500 osc_rst = 1'b0;
    #200 core_rst = 1'b0;
    #200 domain_rst_req = '0;
    counter_rst_req = 1'b0;
    #30000;

    // IDENTITY AND RESET VALUES
    expect_reg(10'h000, 32'h4B430101, "ID");
    expect_reg(10'h004, 32'h00390100, "ALARM_MASK reset");
    expect_reg(10'h010, 32'd3564, "ORBIT_LEN reset");
    expect_reg(10'h011, 32'd0, "SYNC_OFFSET reset");
    expect_reg(10'h012, 32'd256, "COMMA_INTERVAL reset");
    expect_reg(10'h013, 32'h00000FFF, "LINK_ENABLE reset");
    expect_reg(10'h014, 32'h00001030, "LINK_LOSS reset");
    expect_reg(10'h015, 32'd16, "CLOCK_LOSS reset");
    expect_reg(10'h016, 32'd1, "SCRUB_CONTROL reset");
    expect_reg(10'h022, 32'd0, "LINK_LOST_SEEN reset");
    expect_reg(10'h3FF, 32'd0, "unmapped address");
    status_bits(status);
    check(status[21:16] == '0 && !alarm, $sformatf("sticky bits after reset: %h", status));
    check(orbit_len == 13'd3564 && comma_interval == 16'd256
          && loss_limit == 6'd48 && loss_step == 6'd16 && link_enable == 12'hFFF && scrub_enable
          && clock_loss_limit == 8'd16, "domain copies after reset");

    // WRITE AND READ BACK, RANGE LIMITS
    expect_taken(10'h010, 32'd2048, 32'd2048);
    expect_taken(10'h010, 32'd4096, 32'd4096);
    expect_taken(10'h010, 32'hFFFFE000 | 32'd3000, 32'd3000);
    expect_refused(10'h010, 32'd2047, 32'd3000);
    expect_refused(10'h010, 32'd4097, 32'd3000);
    expect_taken(10'h011, 32'd2999, 32'd2999);
    expect_refused(10'h011, 32'd3000, 32'd2999);
    expect_refused(10'h010, 32'd2999, 32'd3000);
    expect_taken(10'h011, 32'd17, 32'd17);
    expect_taken(10'h012, 32'd0, 32'd0);
    expect_taken(10'h012, 32'd64, 32'd64);
    expect_taken(10'h012, 32'd65535, 32'd65535);
    expect_refused(10'h012, 32'd63, 32'd65535);
    expect_refused(10'h012, 32'd1, 32'd65535);
    expect_taken(10'h013, 32'hFFFFF5A5, 32'h5A5);
    expect_taken(10'h014, 32'h00003F01, 32'h00003F01);
    expect_refused(10'h014, 32'h00000030, 32'h00003F01);
    expect_refused(10'h014, 32'h00001000, 32'h00003F01);
    expect_taken(10'h015, 32'd8, 32'd8);
    expect_taken(10'h015, 32'd255, 32'd255);
    expect_refused(10'h015, 32'd7, 32'd255);
    expect_taken(10'h016, 32'd0, 32'd0);
    expect_taken(10'h004, 32'hFFFFFFFF, 32'h003FFF00);
    expect_taken(10'h004, 32'h00390100, 32'h00390100);
    expect_refused(10'h000, 32'd0, 32'h4B430101);
    expect_refused(10'h020, 32'd0, 32'd0);
    expect_refused(10'h1A0, 32'd5, 32'd0);

    // DOMAIN COPIES
    #2000;
    check(orbit_len == 13'd3000 && sync_offset == 12'd17
          && comma_interval == 16'd65535 && link_enable == 12'h5A5 && loss_limit == 6'd1
          && loss_step == 6'd63 && clock_loss_limit == 8'd255 && !scrub_enable,
          $sformatf("domain copies after writes: %0d %0d %0d %h %0d %0d %0d %b", orbit_len,
                    sync_offset, comma_interval, link_enable, loss_limit, loss_step,
                    clock_loss_limit, scrub_enable));

    // a core reset reloads the core copy from the osc registers
    dut.core_copy.copy.copy_a.state = '0;
    dut.core_copy.copy.copy_b.state = '0;
    dut.core_copy.copy.copy_c.state = '0;
    domain_rst_req[0] = 1'b1;
    #1000;
    check(link_enable == 12'hFFF, "core copy takes its reset value in reset");
    check(orbit_len == 13'd3000 && sync_offset == 12'd17,
          "a core reset leaves the counter's length and offset");
    domain_rst_req[0] = 1'b0;
    #500;
    check(orbit_len == 13'd3000 && sync_offset == 12'd17 && link_enable == 12'h5A5,
          "core copy reloaded after its reset");

    // SPI ERRORS
    clear_status();
    begin
      logic [63:0] in;
      transfer({1'b1, 5'b0, 10'h016, 32'd1, 16'h0}, 47, in);
    end
    status_bits(status);
    check(status[18], "short write did not set host_error");
    expect_reg(10'h016, 32'd0, "short write changed SCRUB_CONTROL");
    clear_status();
    status_bits(status);
    check(!status[18], "STATUS_CLEAR did not clear host_error");

    // RESET REQUESTS
    write_reg(10'h003, 32'h52520007);
    check(requests_seen == '0, "RESET with a wrong key acted");
    status_bits(status);
    check(status[18], "RESET with a wrong key did not set host_error");
    write_reg(10'h003, 32'h52530005);
    #200;
    check(requests_seen == 3'b101, $sformatf("RESET requests %b, expected 101", requests_seen));

    // host port soft reset, then the next transaction is served
    write_reg(10'h003, 32'h52530008);
    #1000;
    expect_reg(10'h000, 32'h4B430101, "first read after a host port reset");

    // CORE REGISTERS
    lane_lag = {12'd40, 12'd30, 12'd20, 12'd10};
    lane_occupancy = {13'd400, 13'd300, 13'd200, 13'd100};
    lane_fifo_max = {10'd4, 10'd3, 10'd2, 10'd1};
    lane_fill_max[2] = {10'd7, 10'd9, 10'd8};
    lane_fill_max[1] = {10'd4, 10'd2, 10'd11};
    lane_fill_max[3] = {10'd12, 10'd6, 10'd5};
    now_bx = 12'd1234;
    now_lin = 12'd567;
    orbit_cnt = 16'hBEEF;
    link_marked = 12'h801;
    log_count = 10'd3;
    log_entry = 29'h1ABCDEF0;
    scrub_passes = 32'd11;
    scrub_pass_time = 32'd262144;
    scrub_misses = 32'd2;
    #1000;
    lane_lag[1] = 12'd5;
    lane_occupancy[3] = 13'd3000;
    #1000;
    lane_occupancy[3] = 13'd50;
    #1000;
    expect_reg(10'h021, 32'h801, "LINK_MARKED");
    expect_reg(10'h029, {4'd0, 12'd20, 4'd0, 12'd5}, "LANE_LAG 1");
    expect_reg(10'h02F, {3'd0, 13'd3000, 3'd0, 13'd50}, "LANE_STORE 3");
    expect_reg(10'h032, {6'd0, 10'd9, 6'd0, 10'd3}, "LANE_QUEUES 2");
    expect_reg(10'h031, {6'd0, 10'd11, 6'd0, 10'd2}, "LANE_QUEUES 1");
    expect_reg(10'h033, {6'd0, 10'd12, 6'd0, 10'd4}, "LANE_QUEUES 3");
    expect_reg(10'h035, {4'd0, 12'd567, 4'd0, 12'd1234}, "CROSSING");
    expect_reg(10'h036, 32'hBEEF, "ORBIT");
    expect_reg(10'h040, 32'd3, "LOG_COUNT");
    expect_reg(10'h041, 32'h1ABCDEF0, "LOG_ENTRY");
    expect_reg(10'h048, 32'd11, "SCRUB_PASSES");
    expect_reg(10'h049, 32'd262144, "SCRUB_PASS_TIME");
    expect_reg(10'h04A, 32'd2, "SCRUB_MISSES");
    status_bits(status);
    check(status[9:8] == 2'b11 && status[20] && status[17:16] == 2'b00,
          $sformatf("STATUS after core status: %h", status));
    write_reg(10'h034, 32'd0);
    #500;
    expect_reg(10'h02F, {3'd0, 13'd50, 3'd0, 13'd50}, "LANE_STORE 3 after LANE_MAX_CLEAR");
    write_reg(10'h042, 32'd0);
    #500;
    check(log_pops == 1, $sformatf("LOG_POP gave %0d pops", log_pops));

    // reads during a core reset return zero and set void_read
    clear_status();
    domain_rst_req[0] = 1'b1;
    expect_reg(10'h036, 32'd0, "ORBIT during a core reset");
    write_reg(10'h042, 32'd0);
    domain_rst_req[0] = 1'b0;
    status_bits(status);
    check(status[17], "void_read not set by a read during a core reset");
    check(log_pops == 1, "LOG_POP during a core reset acted");
    clear_status();
    expect_reg(10'h036, 32'hBEEF, "ORBIT after a core reset");
    status_bits(status);
    check(!status[17], "void_read set by a read after a core reset");

    // EVENT COUNTERS
    // Sources count up in their own domains and the RAM counters follow within 50 us. Link
    // counts move by less than 1,024 between visits and lane counts by less than 4,096, and
    // both pass their 16-bit wrap.
    write_reg(10'h003, 32'h52530010);
    #2000;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int k = 0; k < 12; k++)
        for (int j = 0; j < 7; j++) link_counts[k][j] = link_counts[k][j] + 16'(link_step(round, k, j));
      for (int lane = 0; lane < 4; lane++)
        for (int j = 0; j < 8; j++) lane_counts[lane][j] = lane_counts[lane][j] + 16'(lane_step(lane, j));
      ecc_counts[3][1] = ecc_counts[3][1] + 16'd1;
      bad_check_count = bad_check_count + 16'd3;
      #60000;
    end
    for (int k = 0; k < 12; k += 5)
      for (int j = 0; j < 7; j++)
        expect_counter(8'(8 * k + j), 32'(link_total(k, j)), $sformatf("link %0d counter %0d", k, j));
    for (int lane = 0; lane < 4; lane += 3)
      for (int j = 0; j < 8; j++)
        expect_counter(8'(8'h60 + 8 * lane + j), j == 5 ? 32'd0 : 32'(ROUNDS * lane_step(lane, j)),
                       $sformatf("lane %0d counter %0d", lane, j));
    expect_counter(8'h87, 32'(ROUNDS), "ECC class 3 double");
    expect_counter(8'hA2, 32'(3 * ROUNDS), "bad commands");
    status_bits(status);
    check(status[19] && alarm, $sformatf("dbe_seen and alarm after ECC doubles: %h %b", status, alarm));

    // a link-rx reset restarts the link counts from zero, and nothing is counted twice
    domain_rst_req[1] = 1'b1;
    #5000;
    link_counts = '0;
    #2000;
    domain_rst_req[1] = 1'b0;
    #2000;
    link_counts[4][1] = 16'd77;
    #60000;
    expect_counter(8'(8 * 4 + 1), 32'(link_total(4, 1) + 77), "link 4 CRC errors across a link-rx reset");

    // COUNTER RAM UPSETS
    // A single error is corrected, a double error clears the pair and is counted.
    flip(8'h30, 5);
    expect_counter(8'h60, 32'(ROUNDS * lane_step(0, 0)), "lane 0 late after a single upset");
    flip(8'h31, 3);
    flip(8'h31, 40);
    #60000;
    expect_counter(8'h62, 32'd0, "lane 0 overrun after a double upset");
    expect_counter(8'h63, 32'd0, "lane 0 full after a double upset");
    read_reg(10'h193, value);
    check(value >= 32'd1, $sformatf("class 9 double count %0d", value));
    read_reg(10'h192, value);
    check(value >= 32'd1, $sformatf("class 9 single count %0d", value));
    lane_counts[0][2] = lane_counts[0][2] + 16'd9;
    #60000;
    expect_counter(8'h62, 32'd9, "lane 0 overrun counts again after a double upset");

    // 50 US BOUND
    // The read takes its value 6.6 us after it starts, so each event is checked 49.6 us after it.
    for (int n = 1; n <= 8; n++) begin
      #(1000 * (1 + $urandom % 30));
      link_counts[7][2] = link_counts[7][2] + 16'd1;
      lane_counts[2][3] = lane_counts[2][3] + 16'd1;
      #43000;
      if (n % 2 == 1) expect_counter(8'(8 * 7 + 2), 32'(link_total(7, 2) + n), "link 7 code errors within 50 us");
      else expect_counter(8'h73, 32'(ROUNDS * lane_step(2, 3) + n), "lane 2 full within 50 us");
    end
    expect_counter(8'(8 * 7 + 2), 32'(link_total(7, 2) + 8), "link 7 code errors");
    expect_counter(8'h73, 32'(ROUNDS * lane_step(2, 3) + 8), "lane 2 full");

    // HOST ERROR COUNT
    begin
      logic [31:0] count_before;
      read_reg(10'h1A9, count_before);
      write_reg(10'h015, 32'd1);
      #60000;
      expect_counter(8'hA9, count_before + 32'd1, "host errors after one refused write");
    end

    // COUNTER RESET COMMAND
    counter_reset_cmd = 1'b1;
    @(posedge core_clk);
    #1 counter_reset_cmd = 1'b0;
    #1000;
    expect_counter(8'h00, 32'd0, "link 0 good packets after COUNTER_RESET");
    link_counts[0][0] = link_counts[0][0] + 16'd5;
    #60000;
    expect_counter(8'h00, 32'd5, "link 0 good packets counted after COUNTER_RESET");

    $display("test_host: %0d checks, %0d failed", checks, errors);
    if (errors != 0) $fatal(1, "test_host FAILED");
    $display("RESULT: PASS");
    $finish;
  end

endmodule
