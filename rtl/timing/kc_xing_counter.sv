// Crossing strobe and crossing counters of the core domain.
module kc_xing_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic [12:0] written_len,        // ORBIT_LEN as written, 2048 to 4096
  input  logic [11:0] written_offset,     // SYNC_OFFSET as written, below written_len
  input  logic        sync_cmd,           // decoder strobe, two cycles after the last sample
  input  logic        orbit_reset_cmd,

  output logic        xing_stb,
  output logic [11:0] now_lin,
  output logic [11:0] now_bx,
  output logic [12:0] orbit_len,          // in force, taken at a sync
  output logic        orbit_len_update,   // toggles a cycle after every sync load
  output logic [15:0] orbit_cnt,
  output logic        sync_load,          // first cycle of the crossing loaded by a sync
  output logic        sync_slip,          // with sync_load when the counter was out of step
  output logic [15:0] sync_slip_count     // saturates
);

  // PHASE
  logic second;
  logic advance;

  kc_tmr_reg #(.W(1)) phase_reg (
    .clk, .rst, .en(1'b1), .d(!second), .q(second)
  );

  assign xing_stb = !second;
  assign advance  = second;

  // COMMAND DELAY
  // The decoder strobe comes two cycles after the input register sampled the last bit, so it
  // always falls in the crossing after the one holding that bit, in either of its cycles. The
  // load then takes the advance at the end of the strobe's own crossing.
  logic sync_wait, sync_wait_now;
  logic orbit_wait, orbit_wait_now;
  logic load_sync;
  logic clear_orbit;

  assign sync_wait_now  = sync_cmd || sync_wait;
  assign orbit_wait_now = orbit_reset_cmd || orbit_wait;
  assign load_sync      = advance && sync_wait_now;
  assign clear_orbit    = advance && orbit_wait_now;

  kc_tmr_reg #(.W(2)) wait_reg (
    .clk, .rst, .en(1'b1), .d({sync_wait_now && !advance, orbit_wait_now && !advance}),
    .q({sync_wait, orbit_wait})
  );

  // LENGTH IN FORCE
  // A sync takes the written length with its offset, and only the power-up reset returns it to
  // the default. A register write between syncs or a core reset must not move the counter.
  kc_tmr_reg #(.W(13), .INIT(13'(kc_pkg::ORBIT_DEFAULT))) len_reg (
    .clk, .rst, .en(load_sync), .d(written_len), .q(orbit_len)
  );

  // COUNTERS
  // The count and the length move only at an advance, and every advance follows a cycle
  // without one, so the wrap is compared in that cycle and taken from a register.
  logic        wrap, wrap_now;
  logic [11:0] bx_step;
  logic [11:0] bx_next;
  logic [11:0] lin_next;
  logic [15:0] orbit_next;
  logic        slip;

  assign wrap_now = {1'b0, now_bx} >= orbit_len - 13'd1;

  kc_tmr_reg #(.W(1)) wrap_reg (
    .clk, .rst, .en(1'b1), .d(wrap_now), .q(wrap)
  );

  assign bx_step    = wrap ? 12'd0 : now_bx + 12'd1;
  assign bx_next    = load_sync ? written_offset : bx_step;
  assign slip       = load_sync && bx_step != written_offset;
  assign lin_next   = now_lin + 12'd1;
  assign orbit_next = clear_orbit ? 16'd0 : (wrap ? orbit_cnt + 16'd1 : orbit_cnt);

  kc_tmr_reg #(.W(12)) lin_reg (
    .clk, .rst, .en(advance), .d(lin_next), .q(now_lin)
  );

  kc_tmr_reg #(.W(12)) bx_reg (
    .clk, .rst, .en(advance), .d(bx_next), .q(now_bx)
  );

  kc_tmr_reg #(.W(16)) orbit_reg (
    .clk, .rst, .en(advance), .d(orbit_next), .q(orbit_cnt)
  );

  kc_tmr_reg #(.W(2)) sync_flag_reg (
    .clk, .rst, .en(1'b1), .d({load_sync, slip}), .q({sync_load, sync_slip})
  );

  kc_tmr_reg #(.W(1)) len_update_reg (
    .clk, .rst, .en(sync_load), .d(!orbit_len_update), .q(orbit_len_update)
  );

  // SLIP COUNT
  always_ff @(posedge clk) begin
    if (rst)                                      sync_slip_count <= '0;
    else if (sync_slip && sync_slip_count != '1)  sync_slip_count <= sync_slip_count + 16'd1;
  end

endmodule
