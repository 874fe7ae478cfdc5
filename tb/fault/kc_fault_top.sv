// Synthesized image with the upsets of a fault-injection run, under the name the harness expects.
`timescale 1ps / 1fs

module kc_top #(
  // The netlist is synthesized with the defaults of the image, so they must stand here too.
  parameter logic [12:0] ORBIT_LEN      = 13'(kc_pkg::ORBIT_DEFAULT),
  parameter logic [11:0] SYNC_OFFSET    = 12'd0,
  parameter logic [15:0] COMMA_INTERVAL = 16'(kc_pkg::COMMA_INTERVAL_DEFAULT)
) (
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

  import "DPI-C" function void kc_fault_start();
  import "DPI-C" function int kc_fault_ff_target();
  import "DPI-C" function int kc_fault_ram_target();
  import "DPI-C" function void kc_fault_output(input int value);
  import "DPI-C" function void kc_fault_finish();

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

  // UPSET TARGETS
  // The cells compare their own number with these. A flip-flop target holds for longer than the
  // slowest clock period, a RAM target until its cell has taken it.
  logic [31:0] fault_ff = 0;
  logic [31:0] fault_ram = 0;

  initial begin
    kc_fault_start();
    forever begin
      #2000;
      fault_ff = kc_fault_ff_target();
      fault_ram = kc_fault_ram_target();
    end
  end

  // OUTPUT STREAM
  always @(link_out) kc_fault_output(32'(link_out));

  final kc_fault_finish();

endmodule
