// Testbench monitors of the scrub schedule and of the ECC events of each RAM owner.
module kc_tb_scrub_monitor (
  input logic        clk,
  input logic        scrub_tick,
  input logic [11:0] scrub_addr
);

  import "DPI-C" function int kc_tb_register(input string kind, input string path);
  import "DPI-C" function void kc_tb_scrub_tick(input int address);

  initial void'(kc_tb_register("scrub", $sformatf("%m")));

  always @(posedge clk)
    if (scrub_tick) kc_tb_scrub_tick(int'(scrub_addr));

endmodule

module kc_tb_ecc_monitor #(
  parameter int N = 1
) (
  input logic                    clk,
  input logic [N-1:0]            ecc_valid,
  input kc_pkg::ecc_event_t      ecc_event [N]
);

  import "DPI-C" function int kc_tb_register(input string kind, input string path);
  import "DPI-C" function void kc_tb_ecc(input int id, input int record);

  int id;

  initial id = kc_tb_register("ecc", $sformatf("%m"));

  always @(posedge clk)
    for (int i = 0; i < N; i++)
      if (ecc_valid[i]) kc_tb_ecc(id, int'(ecc_event[i]));

endmodule

module kc_tb_log_monitor (
  input logic                                      clk,
  input logic [9:0]                                log_count,
  input logic [kc_pkg::ECC_CLASSES-1:0][15:0]      single_count,
  input logic [kc_pkg::ECC_CLASSES-1:0][15:0]      double_count
);

  import "DPI-C" function int kc_tb_register(input string kind, input string path);
  import "DPI-C" function void kc_tb_log_counts(input int entries, input int ram_class, input int single_errors,
                                                input int double_errors);

  logic [9:0] count_q;
  logic [kc_pkg::ECC_CLASSES-1:0][31:0] counts_q;

  initial void'(kc_tb_register("ram mem", $sformatf("%m")));

  always @(posedge clk) begin
    for (int c = 0; c < kc_pkg::ECC_CLASSES; c++)
      if (counts_q[c] != {single_count[c], double_count[c]} || count_q != log_count)
        kc_tb_log_counts(int'(log_count), c, int'(single_count[c]), int'(double_count[c]));
    count_q <= log_count;
    for (int c = 0; c < kc_pkg::ECC_CLASSES; c++) counts_q[c] <= {single_count[c], double_count[c]};
  end

endmodule

// The binds follow the units that have their scrub and ECC ports (make defines the macros).
`ifdef KC_TB_SCRUB
bind kc_scrub_sched kc_tb_scrub_monitor scrub_monitor (.clk, .scrub_tick, .scrub_addr);
`endif
`ifdef KC_TB_ECC_LOG
bind kc_ecc_log kc_tb_log_monitor log_monitor (.clk, .log_count, .single_count, .double_count);
`endif
`ifdef KC_TB_ECC_SORTER
bind kc_sorter kc_tb_ecc_monitor #(.N($bits(ecc_valid))) ecc_monitor (.clk, .ecc_valid, .ecc_event);
`endif
`ifdef KC_TB_ECC_TAGGER
bind kc_tagger kc_tb_ecc_monitor #(.N($bits(ecc_valid))) ecc_monitor (.clk, .ecc_valid, .ecc_event);
`endif
`ifdef KC_TB_ECC_FRAMER
bind kc_framer kc_tb_ecc_monitor #(.N($bits(ecc_valid))) ecc_monitor (.clk, .ecc_valid, .ecc_event);
`endif
