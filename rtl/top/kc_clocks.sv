// Clock tree of the main image, both PLLs locked to the crossing clock.
module kc_clocks (
  input  logic       xing_clk,       // 40 MHz from the left GPLL input pair
  input  logic       osc_clk,        // 25 MHz
  input  logic       osc_rst,

  output logic       core_clk,       // 80 MHz
  output logic       lrx_clk,        // 120 MHz
  output logic [1:0] lrx_eclk,       // 240 MHz, bank 7 and bank 6
  output logic       ltx_clk,        // 120 MHz
  output logic [1:0] ltx_eclk,       // 240 MHz, bank 2 and bank 3

  output logic       left_ready,     // osc domain
  output logic       right_ready,
  output logic       left_lock,      // PLL LOCK, asynchronous
  output logic       right_lock
);

  // LEFT PLL
  // VCO 480 MHz: 40 MHz x 6 on the CLKOP feedback, CLKOP /2 = 240 MHz, CLKOS /6 = 80 MHz.
  logic left_edge;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (6),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .CLKOS_DIV    (6),
    .CLKOS_CPHASE (5),
    .CLKOS_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) left_pll (
    .CLKI(xing_clk), .CLKFB(left_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(left_edge), .CLKOS(core_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(left_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // RIGHT PLL
  // Same VCO, reference taken from the crossing clock over fabric routing.
  logic right_edge;

  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (6),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0),
    .CLKOP_ENABLE ("ENABLED"),
    .FEEDBK_PATH  ("CLKOP")
  ) right_pll (
    .CLKI(xing_clk), .CLKFB(right_edge), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(right_edge), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(right_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // EDGE CLOCK START
  // The edge clocks are stopped while the dividers leave reset, so every SCLK starts on
  // the same edge clock phase as its IDDRX2F and ODDRX2F.
  logic left_stop, left_divider_rst;
  logic right_stop, right_divider_rst;

  kc_eclk_start left_start (
    .osc_clk, .osc_rst, .lock(left_lock),
    .stop(left_stop), .divider_rst(left_divider_rst), .ready(left_ready)
  );

  kc_eclk_start right_start (
    .osc_clk, .osc_rst, .lock(right_lock),
    .stop(right_stop), .divider_rst(right_divider_rst), .ready(right_ready)
  );

  // LEFT EDGE CLOCKS
  ECLKSYNCB lrx_upper_sync (.ECLKI(left_edge), .STOP(left_stop), .ECLKO(lrx_eclk[0]));
  ECLKSYNCB lrx_lower_sync (.ECLKI(left_edge), .STOP(left_stop), .ECLKO(lrx_eclk[1]));

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) lrx_divider (
    .CLKI(lrx_eclk[0]), .RST(left_divider_rst), .ALIGNWD(1'b0), .CDIVX(lrx_clk)
  );

  // RIGHT EDGE CLOCKS
  ECLKSYNCB ltx_upper_sync (.ECLKI(right_edge), .STOP(right_stop), .ECLKO(ltx_eclk[0]));
  ECLKSYNCB ltx_lower_sync (.ECLKI(right_edge), .STOP(right_stop), .ECLKO(ltx_eclk[1]));

  CLKDIVF #(.DIV("2.0"), .GSR("DISABLED")) ltx_divider (
    .CLKI(ltx_eclk[0]), .RST(right_divider_rst), .ALIGNWD(1'b0), .CDIVX(ltx_clk)
  );

endmodule
