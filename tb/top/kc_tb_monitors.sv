// Testbench monitors of the receivers, FIFOs, lanes and block RAMs, reported to the harness.
module kc_tb_link_monitor (
  input logic        clk,
  input logic        rst,
  input logic        out_valid,
  input logic [15:0] code_errors,
  input logic [15:0] crc_errors,
  input logic [15:0] range_errors,
  input logic [15:0] realigns
);

  import "DPI-C" function int kc_tb_register(input string kind, input string path);
  import "DPI-C" function void kc_tb_packet(input int id);
  import "DPI-C" function void kc_tb_link_counts(input int id, input int code, input int crc, input int range,
                                                 input int realign);

  int id;
  logic [63:0] counts_q;

  initial id = kc_tb_register("link", $sformatf("%m"));

  always @(posedge clk) begin
    if (!rst && out_valid) kc_tb_packet(id);
    if (!rst && counts_q != {code_errors, crc_errors, range_errors, realigns})
      kc_tb_link_counts(id, int'(code_errors), int'(crc_errors), int'(range_errors), int'(realigns));
    counts_q <= rst ? '0 : {code_errors, crc_errors, range_errors, realigns};
  end

endmodule

module kc_tb_fifo_monitor (
  input logic wr_clk,
  input logic wr_overflow
);

  import "DPI-C" function int kc_tb_register(input string kind, input string path);
  import "DPI-C" function void kc_tb_overflow(input int id);

  int id;

  initial id = kc_tb_register("fifo", $sformatf("%m"));

  always @(posedge wr_clk)
    if (wr_overflow) kc_tb_overflow(id);

endmodule

module kc_tb_lane_monitor #(
  parameter int LANE = 0
) (
  input logic                     clk,
  input logic                     rst,
  input logic                     sweeping,
  input logic [kc_pkg::PTR_W:0]   occupancy,
  input logic [kc_pkg::LIN_W-1:0] lag,
  input logic [kc_pkg::LIN_W-1:0] now_lin,
  input logic                     ins_valid,
  input logic                     ins_ready,
  input logic [kc_pkg::LIN_W-1:0] ins_lin
);

  import "DPI-C" function void kc_tb_lane_sample(input int lane, input int occupancy, input int lag, input int now_lin);
  import "DPI-C" function void kc_tb_insert(input int lane, input int lin);

  always @(posedge clk)
    if (!rst && ins_valid && ins_ready) kc_tb_insert(LANE, int'(ins_lin));

  // The pointer is only meaningful once the sweep has ended.
  always @(posedge clk)
    if (!rst && !sweeping) kc_tb_lane_sample(LANE, int'(occupancy), int'(lag), int'(now_lin));

endmodule

// Names a block RAM array to the harness, which reaches it through the scope
// of the RAM's own instance in the model (public_flat_rw in kc_tb_top.vlt).
module kc_tb_ram_tag #(
  parameter string ARRAY = "mem"
) ();

  import "DPI-C" function int kc_tb_register(input string kind, input string path);

  initial void'(kc_tb_register({"ram ", ARRAY}, $sformatf("%m")));

endmodule

bind kc_link_rx kc_tb_link_monitor link_monitor (
  .clk, .rst, .out_valid, .code_errors, .crc_errors, .range_errors, .realigns
);

bind kc_async_fifo kc_tb_fifo_monitor fifo_monitor (.wr_clk, .wr_overflow);

bind kc_lane kc_tb_lane_monitor #(.LANE(LANE)) lane_monitor (
  .clk, .rst(sorter_rst), .sweeping, .occupancy, .lag, .now_lin, .ins_valid, .ins_ready, .ins_lin
);

bind kc_sorter_ram kc_tb_ram_tag ram_tag ();
bind kc_sorter_bucket_ram kc_tb_ram_tag ram_tag ();
bind kc_tagger_ring kc_tb_ram_tag ram_tag ();
bind kc_tagger_bank kc_tb_ram_tag ram_tag ();
bind kc_tagger kc_tb_ram_tag #(.ARRAY("list_mem")) ram_tag ();
bind kc_framer_buffer kc_tb_ram_tag ram_tag ();
