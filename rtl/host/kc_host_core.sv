// Core-domain side of the host port: register reads, largest values, counts and status levels.
module kc_host_core (
  input  logic                      clk,
  input  logic                      rst,              // crossing counter reset, power-up only

  // REGISTER HANDSHAKE
  input  logic                      read_request,     // osc toggle
  input  logic [6:0]                read_addr,        // register address [6:0], steady
  input  logic                      read_write,       // the request is a write action
  output logic [31:0]               read_data,
  output logic                      read_answer,      // toggle

  // COUNT POLL
  input  logic                      poll_request,     // osc toggle
  input  logic [6:0]                poll_word,        // counter pair, steady
  output logic [31:0]               poll_data,        // {odd, even} counts of the pair
  output logic                      poll_answer,

  // LANE STATUS
  input  logic [3:0][11:0]          lane_lag,
  input  logic [3:0][12:0]          lane_occupancy,
  input  logic [3:0][9:0]           lane_fifo_max,
  input  logic [3:0][2:0][9:0]      lane_fill_max,
  input  logic [3:0]                lane_sweeping,
  input  logic [11:0]               link_marked,
  input  logic [3:0][7:0][15:0]     lane_counts,      // wrapping, see the event counter map

  // CROSSING COUNTER AND COMMANDS
  input  logic [11:0]               now_bx,
  input  logic [11:0]               now_lin,
  input  logic [15:0]               orbit_cnt,
  input  logic                      sync_cmd,
  input  logic                      sync_load,
  input  logic [15:0]               sync_slip_count,
  input  logic [15:0]               bad_check_count,
  input  logic                      orbit_reset_cmd,

  // ECC LOG AND SCRUB
  input  logic [9:0]                log_count,
  input  logic [28:0]               log_entry,
  output logic                      log_pop,
  input  logic [31:0]               scrub_passes,
  input  logic [31:0]               scrub_pass_time,
  input  logic [31:0]               scrub_misses,
  input  logic [8:0][1:0][15:0]     ecc_counts,       // class, {double, single}
  input  logic [15:0]               ecc_not_logged,

  // LEVELS AND EVENTS TOWARDS OSC
  output logic [3:0]                levels,           // {log_waiting, link_marked, synced, sweeping}
  output logic                      store_high        // toggle, a lane store passed 2,048 entries
);

  import kc_pkg::*;

  // WRITE ACTIONS
  localparam logic [6:0] LANE_MAX_CLEAR = 7'h34;
  localparam logic [6:0] LOG_POP        = 7'h42;

  logic [31:0] register_value;
  logic        read_taken;
  logic        max_clear;

  kc_host_poll #(.W(32)) read_poll (
    .clk, .rst, .request(read_request), .value(register_value), .held(read_data),
    .answer(read_answer), .taken(read_taken)
  );

  assign log_pop   = read_taken && read_write && read_addr == LOG_POP;
  assign max_clear = read_taken && read_write && read_addr == LANE_MAX_CLEAR;

  // LANE INPUTS
  // The lane figures cross the die, so they are registered before any compare.
  logic [3:0][11:0]      lag;
  logic [3:0][12:0]      occupancy;
  logic [3:0][2:0][9:0]  fill;

  always_ff @(posedge clk) begin
    lag       <= lane_lag;
    occupancy <= lane_occupancy;
    fill      <= lane_fill_max;
  end

  // LARGEST VALUES
  logic [3:0][11:0] lag_max;
  logic [3:0][12:0] occupancy_max;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst || max_clear) begin
        lag_max[lane]       <= '0;
        occupancy_max[lane] <= '0;
      end else begin
        if (lag[lane] > lag_max[lane] && !lag[lane][11]) lag_max[lane] <= lag[lane];
        if (occupancy[lane] > occupancy_max[lane]) occupancy_max[lane] <= occupancy[lane];
      end
    end
  end

  // The framer keeps the largest fill of each buffer itself, so no clear reaches it, and the
  // largest of a lane's three links is taken only for the lane being read.
  logic [2:0][9:0] fill_read;
  logic [9:0]      fill_01, fill_max;

  always_comb begin
    fill_read = '0;
    for (int lane = 0; lane < LANES; lane++)
      if (read_addr == 7'('h30 + lane)) fill_read |= fill[lane];
  end

  assign fill_01  = fill_read[1] > fill_read[0] ? fill_read[1] : fill_read[0];
  assign fill_max = fill_read[2] > fill_01 ? fill_read[2] : fill_01;

  // REGISTER VALUES
  always_comb begin
    register_value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_addr == 7'('h28 + lane))
        register_value |= {4'd0, lag_max[lane], 4'd0, lag[lane]};
      if (read_addr == 7'('h2C + lane))
        register_value |= {3'd0, occupancy_max[lane], 3'd0, occupancy[lane]};
      if (read_addr == 7'('h30 + lane))
        register_value |= {6'd0, fill_max, 6'd0, lane_fifo_max[lane]};
    end
    if (read_addr == 7'h21) register_value |= {20'd0, link_marked};
    if (read_addr == 7'h35) register_value |= {4'd0, now_lin, 4'd0, now_bx};
    if (read_addr == 7'h36) register_value |= {16'd0, orbit_cnt};
    if (read_addr == 7'h40) register_value |= {22'd0, log_count};
    if (read_addr == 7'h41) register_value |= {3'd0, log_entry};
    if (read_addr == 7'h48) register_value |= scrub_passes;
    if (read_addr == 7'h49) register_value |= scrub_pass_time;
    if (read_addr == 7'h4A) register_value |= scrub_misses;
  end

  // OWN COUNTS
  // Commands are at least 250 ns apart, so 8 bits hold the commands between two visits.
  logic [7:0] sync_count, orbit_reset_count;
  logic       unused;

  assign unused = ^{sync_slip_count[15:8], bad_check_count[15:8]};

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_count        <= '0;
      orbit_reset_count <= '0;
    end else begin
      sync_count        <= sync_count + 8'(sync_cmd);
      orbit_reset_count <= orbit_reset_count + 8'(orbit_reset_cmd);
    end
  end

  // COUNT SELECTION
  // Word w holds counters 2w and 2w + 1 of the map at 0x100, and only the core-domain counts
  // are filled in here.
  logic [1:0][15:0] pair;

  // Lane counts are taken by their low 12 bits, which no lane count passes between two visits.
  // The selection is an OR of the sources, each gated by its word, so the decoders of the
  // word are shared over the bits.
  always_comb begin
    pair = '0;
    for (int lane = 0; lane < LANES; lane++)
      for (int index = 0; index < 4; index++)
        if (poll_word == 7'('h30 + 4 * lane + index)) begin
          pair[0] |= 16'(lane_counts[lane][2 * index][11:0]);
          // count 5 has no source in the sorter and reads 0
          if (index != 2) pair[1] |= 16'(lane_counts[lane][2 * index + 1][11:0]);
        end
    for (int ram_class = 0; ram_class < 9; ram_class++)
      if (poll_word == 7'('h40 + ram_class)) pair |= ecc_counts[ram_class];
    if (poll_word == 7'h50) pair |= {8'd0, sync_slip_count[7:0], 8'd0, sync_count};
    if (poll_word == 7'h51) pair[0] |= 16'(bad_check_count[7:0]);
    if (poll_word == 7'h52) pair[0] |= 16'(orbit_reset_count);
    if (poll_word == 7'h54) pair[0] |= ecc_not_logged;
  end

  kc_host_poll #(.W(32)) count_poll (
    .clk, .rst, .request(poll_request), .value(pair), .held(poll_data), .answer(poll_answer),
    .taken()
  );

  // LEVELS
  logic synced;
  logic store_over;

  always_ff @(posedge clk) begin
    if (rst) synced <= 1'b0;
    else if (sync_load) synced <= 1'b1;
  end

  always_ff @(posedge clk) begin
    levels <= {log_count != '0, link_marked != '0, synced, lane_sweeping != '0};
    store_over <= 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (occupancy[lane][12] || (occupancy[lane][11] && occupancy[lane][10:0] != '0)) store_over <= 1'b1;
  end

  logic store_over_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_over_seen <= 1'b0;
      store_high      <= 1'b0;
    end else begin
      store_over_seen <= store_over;
      if (store_over && !store_over_seen) store_high <= !store_high;
    end
  end

endmodule
