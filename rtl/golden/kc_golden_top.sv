// Golden image: host port, flash access and boot control, and diagnostics of the input links.
module kc_golden_top
  import kc_pkg::*;
#(
  parameter int SECOND_CYCLES = 25_000_000
) (
  input  logic [11:0] link_in,        // LVDS, left side
  input  logic        xing_clk,       // LVDS, left GPLL input
  input  logic        cmd_in,         // LVDS, left side, unused
  output logic [11:0] link_out,       // LVDS, right side, idle commas

  input  logic        osc_clk,        // 3.3 V, top
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        alarm,
  output logic        reconfig_n,     // to PROGRAMN

  output logic        flash_cs_n,     // 3.3 V, configuration bank
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // OSC RESET
  // Three kept power-on counts, voted, as in the main image's reset sequencer.
  logic [2:0] power_done;
  logic       osc_rst;

  for (genvar copy = 0; copy < 3; copy++) begin : g_power_on
    kc_power_on power_on (.osc_clk, .done(power_done[copy]));
  end

  assign osc_rst = !((power_done[0] & power_done[1]) | (power_done[0] & power_done[2]) |
                     (power_done[1] & power_done[2]));

  // CLOCKS
  // The core clock of the shared clock tree has no load here.
  logic       core_clk;
  logic       lrx_clk;
  logic       ltx_clk;
  logic [1:0] lrx_eclk;
  logic [1:0] ltx_eclk;
  logic       left_ready;
  logic       right_ready;

  kc_clocks clocks (
    .xing_clk, .osc_clk, .osc_rst,
    .core_clk, .lrx_clk, .lrx_eclk, .ltx_clk, .ltx_eclk,
    .left_ready, .right_ready, .left_lock(), .right_lock()
  );

  logic lrx_rst_req;
  logic lrx_rst;
  logic ltx_rst;

  assign lrx_rst_req = osc_rst || !left_ready;

  kc_reset_sync lrx_reset (.clk(lrx_clk), .arst(lrx_rst_req), .rst(lrx_rst));
  kc_reset_sync ltx_reset (.clk(ltx_clk), .arst(osc_rst || !right_ready), .rst(ltx_rst));

  // HOST PORT
  logic                  bus_read, bus_write, bus_rvalid, slave_error;
  logic [REG_ADDR_W-1:0] bus_addr;
  logic [31:0]           bus_wdata, bus_rdata;
  logic                  flash_read, flash_write, flash_error;
  logic [31:0]           flash_rdata;
  logic [LINKS-1:0]      link_aligned;
  logic [LINKS-1:0][7:0][15:0] link_values;
  logic [2:0]            status_in;
  logic                  lrx_busy;

  kc_spi_slave spi (
    .clk(osc_clk), .rst(osc_rst), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rvalid, .bus_rdata, .bus_error(slave_error)
  );

  kc_sync #(.W(1), .INIT(1'b1)) lrx_busy_sync (
    .clk(osc_clk), .rst(osc_rst), .d(lrx_rst), .q(lrx_busy)
  );

  assign status_in = {lrx_busy, right_ready, left_ready};

  kc_golden_regs regs (
    .clk(osc_clk), .rst(osc_rst),
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rvalid, .bus_rdata, .slave_error,
    .flash_read, .flash_write, .flash_rdata, .flash_error,
    .status_in, .link_aligned,
    .lrx_clk, .lrx_rst, .link_values
  );

  // FLASH AND BOOT
  logic flash_sck;

  kc_flash_boot #(.GOLDEN(1'b1), .SECOND_CYCLES(SECOND_CYCLES)) flash_boot (
    .clk(osc_clk), .rst(osc_rst),
    .bus_read(flash_read), .bus_write(flash_write), .bus_addr(bus_addr[3:0]), .bus_wdata,
    .bus_rdata(flash_rdata), .bus_error(flash_error),
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_sck, .reconfig_n
  );

  // The flash clock leaves on the configuration clock pin, which only USRMCLK can drive.
  USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  // LINK INPUTS
  for (genvar link = 0; link < LINKS; link++) begin : g_rx
    logic                 delayed;
    logic [3:0]           bits;                 // [0] received first
    logic                 delay_loadn, delay_move, delay_direction;
    logic                 link_rst;
    logic                 packet_valid;
    logic [RX_WORD_W-1:0] packet;
    logic                 link_up;
    logic                 link_up_seen;
    logic [15:0]          code_errors, crc_errors, range_errors, realigns;
    logic [15:0]          good_packets, losses;
    logic [6:0]           center_tap;
    logic [7:0]           eye_width;

    kc_reset_sync reset (.clk(lrx_clk), .arst(lrx_rst_req), .rst(link_rst));

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(link_in[link]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(delayed), .CFLAG()
    );

    IDDRX2F #(.GSR("DISABLED")) ddr (
      .D(delayed), .SCLK(lrx_clk), .ECLK(lrx_eclk[link / 6]), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(bits[0]), .Q1(bits[1]), .Q2(bits[2]), .Q3(bits[3])
    );

    kc_link_rx receiver (
      .clk(lrx_clk), .rst(link_rst), .rx_bits(bits), .orbit_len(13'(ORBIT_DEFAULT)),
      .loss_limit(6'd48), .loss_step(6'd16),
      .delay_loadn, .delay_move, .delay_direction,
      .out_valid(packet_valid), .out_data(packet), .link_up,
      .code_errors, .crc_errors, .range_errors, .realigns,
      .center_tap, .eye_width
    );

    // good packets and losses
    always_ff @(posedge lrx_clk) begin
      if (link_rst) begin
        good_packets <= '0;
        losses       <= '0;
        link_up_seen <= 1'b0;
      end else begin
        good_packets <= good_packets + 16'(packet_valid);
        losses       <= losses + 16'(link_up_seen && !link_up);
        link_up_seen <= link_up;
      end
    end

    assign link_values[link] = {eye_width, 1'b0, center_tap, realigns, losses, 16'd0, range_errors,
                                code_errors, crc_errors, good_packets};

    kc_sync #(.W(1)) aligned_sync (
      .clk(osc_clk), .rst(osc_rst), .d(link_up), .q(link_aligned[link])
    );

    logic unused;
    assign unused = ^packet;
  end

  // LINK OUTPUTS
  // Every output link sends K28.5 of alternating disparity, so the far end sees an idle link.
  // The pattern step is kept in a count that leaves any upset within a pattern.
  localparam logic [19:0] IDLE_BITS = 20'b1010000011_0101111100;   // bit 0 sent first

  logic [2:0] idle_step;

  always_ff @(posedge ltx_clk) begin
    if (ltx_rst || idle_step >= 3'd4) idle_step <= '0;
    else                              idle_step <= idle_step + 3'd1;
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_tx
    logic [3:0] bits;                     // [0] sent first

    always_ff @(posedge ltx_clk) bits <= IDLE_BITS[4*idle_step +: 4];

    ODDRX2F #(.GSR("DISABLED")) ddr (
      .SCLK(ltx_clk), .ECLK(ltx_eclk[link / 6]), .RST(1'b0),
      .D0(bits[0]), .D1(bits[1]), .D2(bits[2]), .D3(bits[3]), .Q(link_out[link])
    );
  end

  // UNUSED PORTS
  assign alarm = 1'b0;

  logic unused;
  assign unused = ^{cmd_in, core_clk};

endmodule
