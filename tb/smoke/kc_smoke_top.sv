// Synthesized image under the name and signals that the top-level harness reads, with the upsets of
// a fault-injection run when KC_FAULT_INJECTION is defined.
module kc_top (
  input  logic [11:0] link_in,
  input  logic        xing_clk,
  input  logic        cmd_in,
  output logic [11:0] link_out,
  input  logic        osc_clk,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        alarm,
  output logic        reconfig_n,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  kc_top_netlist netlist (.*);

  // NETS OF THE NETLIST
  logic        core_rst;
  logic [11:0] now_lin;
  logic [11:0] rx_up;

  assign core_rst = netlist.core_rst;
  assign now_lin  = netlist.now_lin;
  assign rx_up    = netlist.rx_up;

  logic core_rst_req, lrx_rst_req, ltx_rst_req, port_rst;

  assign core_rst_req = netlist.core_rst_req;
  assign lrx_rst_req  = netlist.lrx_rst_req;
  assign ltx_rst_req  = netlist.ltx_rst_req;
  assign port_rst     = netlist.port_rst;

`ifdef KC_FAULT_INJECTION
  `include "kc_fault_upsets.svh"
`endif

endmodule
