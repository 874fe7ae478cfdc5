BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 2.5 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;
BANK 8 VCCIO 3.3 V;

# CROSSING CLOCK AND COMMANDS
# Only the true pin of each LVDS pair is placed, and the complement follows it. The 100 ohm
# termination of every LVDS input is on the board.
LOCATE COMP "xing_clk" SITE "A4";
IOBUF PORT "xing_clk" IO_TYPE=LVDS;
FREQUENCY PORT "xing_clk" 40 MHz;
LOCATE COMP "cmd_in" SITE "C4";
IOBUF PORT "cmd_in" IO_TYPE=LVDS;

# DERIVED CLOCKS
# The loss monitor's divider runs on the crossing clock through its own global buffer.
FREQUENCY NET "xing_global" 40 MHz;
FREQUENCY NET "core_clk" 80 MHz;
FREQUENCY NET "lrx_clk" 120 MHz;
FREQUENCY NET "ltx_clk" 120 MHz;

# LINK INPUTS
LOCATE COMP "link_in[0]" SITE "E4";
IOBUF PORT "link_in[0]" IO_TYPE=LVDS;
LOCATE COMP "link_in[1]" SITE "F4";
IOBUF PORT "link_in[1]" IO_TYPE=LVDS;
LOCATE COMP "link_in[2]" SITE "A2";
IOBUF PORT "link_in[2]" IO_TYPE=LVDS;
LOCATE COMP "link_in[3]" SITE "C1";
IOBUF PORT "link_in[3]" IO_TYPE=LVDS;
LOCATE COMP "link_in[4]" SITE "H4";
IOBUF PORT "link_in[4]" IO_TYPE=LVDS;
LOCATE COMP "link_in[5]" SITE "G3";
IOBUF PORT "link_in[5]" IO_TYPE=LVDS;
LOCATE COMP "link_in[6]" SITE "G2";
IOBUF PORT "link_in[6]" IO_TYPE=LVDS;
LOCATE COMP "link_in[7]" SITE "J4";
IOBUF PORT "link_in[7]" IO_TYPE=LVDS;
LOCATE COMP "link_in[8]" SITE "K2";
IOBUF PORT "link_in[8]" IO_TYPE=LVDS;
LOCATE COMP "link_in[9]" SITE "M4";
IOBUF PORT "link_in[9]" IO_TYPE=LVDS;
LOCATE COMP "link_in[10]" SITE "N3";
IOBUF PORT "link_in[10]" IO_TYPE=LVDS;
LOCATE COMP "link_in[11]" SITE "N2";
IOBUF PORT "link_in[11]" IO_TYPE=LVDS;

# LINK OUTPUTS
LOCATE COMP "link_out[0]" SITE "D18";
IOBUF PORT "link_out[0]" IO_TYPE=LVDS;
LOCATE COMP "link_out[1]" SITE "F17";
IOBUF PORT "link_out[1]" IO_TYPE=LVDS;
LOCATE COMP "link_out[2]" SITE "H18";
IOBUF PORT "link_out[2]" IO_TYPE=LVDS;
LOCATE COMP "link_out[3]" SITE "K16";
IOBUF PORT "link_out[3]" IO_TYPE=LVDS;
LOCATE COMP "link_out[4]" SITE "C20";
IOBUF PORT "link_out[4]" IO_TYPE=LVDS;
LOCATE COMP "link_out[5]" SITE "E20";
IOBUF PORT "link_out[5]" IO_TYPE=LVDS;
LOCATE COMP "link_out[6]" SITE "L16";
IOBUF PORT "link_out[6]" IO_TYPE=LVDS;
LOCATE COMP "link_out[7]" SITE "N16";
IOBUF PORT "link_out[7]" IO_TYPE=LVDS;
LOCATE COMP "link_out[8]" SITE "N19";
IOBUF PORT "link_out[8]" IO_TYPE=LVDS;
LOCATE COMP "link_out[9]" SITE "P20";
IOBUF PORT "link_out[9]" IO_TYPE=LVDS;
LOCATE COMP "link_out[10]" SITE "T19";
IOBUF PORT "link_out[10]" IO_TYPE=LVDS;
LOCATE COMP "link_out[11]" SITE "U18";
IOBUF PORT "link_out[11]" IO_TYPE=LVDS;

# OSCILLATOR
LOCATE COMP "osc_clk" SITE "B11";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "osc_clk" 25 MHz;

# HOST PORT
LOCATE COMP "spi_sck" SITE "A12";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_cs_n" SITE "A13";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_mosi" SITE "B13";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "C13";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33;

# STATUS AND RECONFIGURATION
LOCATE COMP "alarm" SITE "A14";
IOBUF PORT "alarm" IO_TYPE=LVCMOS33;
LOCATE COMP "reconfig_n" SITE "C14";
IOBUF PORT "reconfig_n" IO_TYPE=LVCMOS33;

# CONFIGURATION FLASH
# The flash clock leaves on the dedicated MCLK pin through USRMCLK and has no LOCATE.
LOCATE COMP "flash_cs_n" SITE "R2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "W2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "V2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
