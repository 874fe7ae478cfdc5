// Central ECC error log: one entry per cycle into a 512-entry circular log, with the event counts.
module kc_ecc_log #(
  parameter int LANES  = kc_pkg::LANES,
  parameter int STEP_W = kc_scrub_pkg::STEP_W
) (
  input  logic                                              clk,
  input  logic                                              rst,

  input  logic                                              scrub_tick,
  input  logic [kc_pkg::SCRUB_ADDR_W-1:0]                   scrub_addr,
  output logic                                              scrub_miss,

  // LANE COLLECTORS
  input  logic [LANES-1:0]                                  lane_valid,
  input  kc_pkg::ecc_event_t [LANES-1:0]                    lane_event,
  input  logic [LANES-1:0][STEP_W-1:0]                      lane_dropped,

  // HOST REGISTERS
  output logic [9:0]                                        log_count,
  output logic [kc_scrub_pkg::ENTRY_W-1:0]                  log_entry,
  input  logic                                              log_pop,
  output logic [kc_pkg::ECC_CLASSES-1:0][15:0]              single_count,
  output logic [kc_pkg::ECC_CLASSES-1:0][15:0]              double_count,
  output logic [15:0]                                       not_logged_count
);

  import kc_pkg::*;
  import kc_scrub_pkg::ENTRY_W, kc_scrub_pkg::ecc_entry;

  localparam int LOG_DEPTH = 512;

  localparam int CHECK_W = secded_check_w(ENTRY_W);    // 7
  localparam int WORD_W  = ENTRY_W + CHECK_W;          // 36
  localparam int INDEX_W = $clog2(LOG_DEPTH);          // 9
  localparam int SOURCES = LANES + 1;

  // INPUT REGISTERS
  // The lanes are far apart, so their collectors are registered again here.
  logic [LANES-1:0]             valid_q;
  ecc_event_t [LANES-1:0]       event_q;
  logic [LANES-1:0][STEP_W-1:0] dropped_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= '0;
      dropped_q <= '0;
    end else begin
      valid_q   <= lane_valid;
      dropped_q <= lane_dropped;
    end
    event_q <= lane_event;
  end

  // LOG RAM
  logic               ram_write;
  logic [INDEX_W-1:0] ram_write_addr, ram_read_addr;
  logic [WORD_W-1:0]  ram_write_data, ram_read_data;

  (* no_rw_check *) logic [WORD_W-1:0] mem [LOG_DEPTH];
  logic [WORD_W-1:0] array_out;

  // The block RAM comes up all zero, which is a good codeword, and the scrub reads words
  // that were never written.
  initial mem = '{default: '0};

  always_ff @(posedge clk) begin
    if (ram_write) mem[ram_write_addr] <= ram_write_data;
    array_out     <= mem[ram_read_addr];
    ram_read_data <= array_out;
  end

  // POINTERS
  // The pointers carry a wrap bit, so their difference is the count from 0 to 512.
  logic [INDEX_W:0] write_ptr_q, read_ptr_q;
  logic             full, append, pop;

  assign log_count = write_ptr_q - read_ptr_q;
  assign full      = log_count[INDEX_W];

  kc_tmr_reg #(.W(2 * (INDEX_W + 1)), .SPLIT_CARRY(1'b1)) pointer_reg (
    .clk, .rst, .en(1'b1),
    .d({write_ptr_q + (INDEX_W + 1)'(append), read_ptr_q + (INDEX_W + 1)'(pop)}),
    .q({write_ptr_q, read_ptr_q})
  );

  // HEAD
  // The oldest entry is fetched into a register and stays there until it is popped. A pop
  // drops a fetch in flight, which was for the entry just removed.
  logic head_valid_q, head_valid_d, fetch, f1_valid, f2_valid;
  logic [ENTRY_W-1:0] head_q;

  assign pop   = log_pop && log_count != '0;
  assign fetch = !head_valid_q && !f1_valid && !f2_valid && log_count != '0 && !pop;

  // SCRUB
  // The scrub reads in a cycle without a fetch and writes back in a cycle without an
  // append or a fetch. An append to the word from the read cycle on cancels the write-back,
  // and one in the read cycle also voids what was read.
  typedef enum logic [1:0] {SCRUB_IDLE, SCRUB_READ, SCRUB_WAIT, SCRUB_WRITE} scrub_e;

  scrub_e             scrub_q, scrub_d;
  logic [INDEX_W-1:0] scrub_addr_q;
  logic               scrub_read, scrub_write, append_hit, s1_valid, s2_valid, cancel_q, cancel_d;
  logic               s1_void, s2_void;
  logic [ENTRY_W-1:0] scrub_entry_q;

  // DECODER
  logic [ENTRY_W-1:0] corrected;
  logic               read_sbe, read_dbe;

  kc_secded_dec #(.DATA_W(ENTRY_W)) decoder (
    .data(ram_read_data[ENTRY_W-1:0]), .check(ram_read_data[WORD_W-1:ENTRY_W]),
    .corrected, .sbe(read_sbe), .dbe(read_dbe)
  );

  assign scrub_read  = scrub_q == SCRUB_READ && !fetch;
  assign append_hit  = append && write_ptr_q[INDEX_W-1:0] == scrub_addr_q;
  assign scrub_write = scrub_q == SCRUB_WRITE && !cancel_q && !append && !fetch;

  always_comb begin
    scrub_d  = scrub_q;
    cancel_d = cancel_q || append_hit;
    case (scrub_q)
      SCRUB_READ:  if (scrub_read) begin
        scrub_d  = SCRUB_WAIT;
        cancel_d = append_hit;
      end
      SCRUB_WAIT:  if (s2_valid) scrub_d = read_sbe && !cancel_q ? SCRUB_WRITE : SCRUB_IDLE;
      SCRUB_WRITE: if (scrub_write || cancel_q) scrub_d = SCRUB_IDLE;
      default: ;
    endcase
    if (scrub_tick) scrub_d = SCRUB_READ;
  end

  assign scrub_miss = scrub_tick && scrub_q != SCRUB_IDLE;

  kc_tmr_reg #(.W(2 + INDEX_W + 3)) scrub_reg (
    .clk, .rst, .en(1'b1),
    .d({scrub_d, scrub_tick ? scrub_addr[INDEX_W-1:0] : scrub_addr_q, scrub_read, s1_valid, cancel_d}),
    .q({scrub_q, scrub_addr_q, s1_valid, s2_valid, cancel_q})
  );

  always_ff @(posedge clk) begin
    s1_void <= scrub_read && append_hit;
    s2_void <= s1_void;
    if (s2_valid) scrub_entry_q <= corrected;
  end

  // FETCH PIPELINE AND HEAD REGISTER
  logic [INDEX_W-1:0] f1_addr, f2_addr;

  always_comb begin
    head_valid_d = head_valid_q;
    if (f2_valid && !pop) head_valid_d = 1'b1;
    if (pop)              head_valid_d = 1'b0;
  end

  kc_tmr_reg #(.W(3)) fetch_reg (
    .clk, .rst, .en(1'b1),
    .d({head_valid_d, fetch, f1_valid && !pop}), .q({head_valid_q, f1_valid, f2_valid})
  );

  // The head register is cleared by the pop, so it reads 0 whenever no entry is held.
  always_ff @(posedge clk) begin
    f1_addr <= ram_read_addr;
    f2_addr <= f1_addr;
    if (rst || pop)    head_q <= '0;
    else if (f2_valid) head_q <= corrected;
  end

  assign log_entry = head_q;

  // OWN EVENTS
  logic       own_valid;
  ecc_event_t own_event;

  assign own_valid = (f2_valid || (s2_valid && !s2_void)) && (read_sbe || read_dbe);
  assign own_event = '{dbe: read_dbe, scrub: !f2_valid, ram_class: ECC_LOG, unit: 4'd0,
                       addr: 12'(f2_addr)};

  // APPEND
  // One entry per cycle: the log's own event first, then the lanes in order. Every other
  // error of the cycle, and every error while the log is full, is counted as not logged.
  logic [SOURCES-1:0]              wants;
  logic [SOURCES-1:0][ENTRY_W-1:0] offers;
  logic [ENTRY_W-1:0]              chosen;
  logic                            any;

  assign wants = {valid_q, own_valid};

  always_comb begin
    offers[0] = ecc_entry(own_event, 2'd0);
    for (int l = 0; l < LANES; l++) offers[l + 1] = ecc_entry(event_q[l], 2'(l));
  end

  always_comb begin
    chosen = '0;
    any    = 1'b0;
    for (int i = SOURCES - 1; i >= 0; i--)
      if (wants[i]) begin
        chosen = offers[i];
        any    = 1'b1;
      end
  end

  // The append and the scrub write-back never share a cycle, so they share the encoder.
  logic [ENTRY_W-1:0] write_entry;
  logic [CHECK_W-1:0] write_check;

  assign append      = any && !full;
  assign write_entry = append ? chosen : scrub_entry_q;

  kc_secded_enc #(.DATA_W(ENTRY_W)) encoder (.data(write_entry), .check(write_check));

  assign ram_write      = append || scrub_write;
  assign ram_write_addr = append ? write_ptr_q[INDEX_W-1:0] : scrub_addr_q;
  assign ram_write_data = {write_check, write_entry};
  assign ram_read_addr  = fetch ? read_ptr_q[INDEX_W-1:0] : scrub_addr_q;

  // UNUSED
  // The log is shallower than the scrub address.
  logic unused;
  assign unused = ^scrub_addr[kc_pkg::SCRUB_ADDR_W-1:INDEX_W];

  // COUNTS
  // Each lane's forwarded event and the log's own are counted in their class, and the sums
  // are registered before they reach the free-running counters. The counter RAM's events are
  // counted in the host port.
  localparam int COUNTED  = int'(ECC_LOG) + 1;
  localparam int CLASS_W  = $clog2(LANES + 2);
  localparam int MISSED_W = STEP_W + 3;

  logic [COUNTED-1:0][CLASS_W-1:0] single_sum, double_sum;
  logic [MISSED_W-1:0]             missed_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      single_sum <= '0;
      double_sum <= '0;
      missed_sum <= '0;
    end else begin
      for (int c = 0; c < COUNTED; c++) begin
        logic [CLASS_W-1:0] single_add, double_add;
        single_add = '0;
        double_add = '0;
        for (int l = 0; l < LANES; l++)
          if (valid_q[l] && event_q[l].ram_class == 4'(c)) begin
            single_add = single_add + CLASS_W'(!event_q[l].dbe);
            double_add = double_add + CLASS_W'(event_q[l].dbe);
          end
        if (own_valid && c == int'(ECC_LOG)) begin
          single_add = single_add + CLASS_W'(!read_dbe);
          double_add = double_add + CLASS_W'(read_dbe);
        end
        single_sum[c] <= single_add;
        double_sum[c] <= double_add;
      end
      begin
        logic [MISSED_W-1:0] missed;
        missed = MISSED_W'($countones(wants)) - MISSED_W'(append);
        for (int l = 0; l < LANES; l++) missed = missed + MISSED_W'(dropped_q[l]);
        missed_sum <= missed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      single_count     <= '0;
      double_count     <= '0;
      not_logged_count <= '0;
    end else begin
      for (int c = 0; c < COUNTED; c++) begin
        single_count[c] <= single_count[c] + 16'(single_sum[c]);
        double_count[c] <= double_count[c] + 16'(double_sum[c]);
      end
      not_logged_count <= not_logged_count + 16'(missed_sum);
    end
  end

endmodule
