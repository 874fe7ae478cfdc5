// Scrub schedule: one triplicated address stepped by a tick every 64 core cycles.
module kc_scrub_sched #(
  parameter int MISSES = 1
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scrub_enable,

  output logic                              scrub_tick,
  output logic [kc_pkg::SCRUB_ADDR_W-1:0]   scrub_addr,

  input  logic [MISSES-1:0]                 scrub_miss,

  output logic [31:0]                       scrub_passes,
  output logic [31:0]                       scrub_pass_time,
  output logic [31:0]                       scrub_misses
);

  localparam int ADDR_W     = kc_pkg::SCRUB_ADDR_W;
  localparam int INTERVAL_W = $clog2(kc_pkg::SCRUB_INTERVAL);
  localparam int COUNT_W    = ADDR_W + INTERVAL_W;

  // ADDRESS AND INTERVAL
  // One counter holds the address above the interval, so the address steps when the interval
  // wraps. It only runs while scrubbing is enabled, so a disabled period stretches the current
  // interval instead of shortening the next one. The address starts at the last word, so the
  // first tick scrubs word 0.
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W:0]   count_next;
  logic               step;

  assign count_next = count_q + 1'b1;
  assign step       = scrub_enable && count_q[INTERVAL_W-1:0] == '1;
  assign scrub_addr = count_q[COUNT_W-1:INTERVAL_W];

  kc_tmr_reg #(.W(COUNT_W), .INIT({{ADDR_W{1'b1}}, {INTERVAL_W{1'b0}}})) count_reg (
    .clk, .rst, .en(scrub_enable), .d(count_next[COUNT_W-1:0]), .q(count_q)
  );

  kc_tmr_reg #(.W(1)) tick_reg (.clk, .rst, .en(1'b1), .d(step), .q(scrub_tick));

  // PASSES
  // A pass ends at a tick for word 0 after the first one, and its time runs from the
  // previous tick for word 0. The tick for word 0 follows the step out of the last word,
  // where the counter carries out.
  logic [31:0] pass_cycles;
  logic        pass_end, first_seen;

  always_ff @(posedge clk) begin
    if (rst) pass_end <= 1'b0;
    else     pass_end <= scrub_enable && count_next[COUNT_W];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_cycles     <= '0;
      first_seen      <= 1'b0;
      scrub_passes    <= '0;
      scrub_pass_time <= '0;
    end else begin
      pass_cycles <= pass_end ? 32'd1 : pass_cycles + 1'b1;
      if (pass_end) first_seen <= 1'b1;
      if (pass_end && first_seen) begin
        scrub_passes    <= scrub_passes + 1'b1;
        scrub_pass_time <= pass_cycles;
      end
    end
  end

  // MISSES
  logic [$clog2(MISSES + 1)-1:0] miss_step;

  always_ff @(posedge clk) begin
    miss_step <= $bits(miss_step)'($countones(scrub_miss));
    if (rst) scrub_misses <= '0;
    else     scrub_misses <= scrub_misses + 32'(miss_step);
  end

endmodule
