// Main image of the module readout: twelve links in, four lanes, twelve links out.
module kc_top (
  input  logic [11:0] link_in,        // LVDS, left side
  input  logic        xing_clk,       // LVDS, left GPLL input
  input  logic        cmd_in,         // LVDS, left side
  output logic [11:0] link_out,       // LVDS, right side

  input  logic        osc_clk,        // 3.3 V, top
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        alarm,
  output logic        reconfig_n,     // to PROGRAMN

  output logic        flash_cs_n,     // 3.3 V, configuration bank
  output logic        flash_mosi,
  input  logic        flash_miso
);

  import kc_pkg::*;

  // CLOCKS
  logic       core_clk;
  logic       lrx_clk;
  logic       ltx_clk;
  logic [1:0] lrx_eclk;
  logic [1:0] ltx_eclk;
  logic       left_ready;
  logic       right_ready;
  logic       left_lock;
  logic       right_lock;
  logic       osc_rst;

  kc_clocks clocks (
    .xing_clk, .osc_clk, .osc_rst,
    .core_clk, .lrx_clk, .lrx_eclk, .ltx_clk, .ltx_eclk,
    .left_ready, .right_ready, .left_lock, .right_lock
  );

  // CROSSING-CLOCK LOSS
  // The crossing clock pin is a GPLL input, not a PCLK pin, so it reaches the global buffer of the
  // loss monitor's divider over fabric routing, as it reaches the right PLL.
  logic xing_global;
  logic clock_lost, clock_loss_event, crossing_clock, left_locked, right_locked;
  logic [7:0] clock_loss_limit;           // CLOCK_LOSS, from the host port

  DCCA xing_buffer (.CLKI(xing_clk), .CE(1'b1), .CLKO(xing_global));

  kc_loss_monitor loss_monitor (
    .xing_clk(xing_global), .osc_clk, .osc_rst,
    .left_lock, .right_lock,
    .loss_limit(clock_loss_limit),
    .clock_lost, .loss_event(clock_loss_event), .crossing_clock, .left_locked, .right_locked
  );

  // RESETS
  // Every link and every lane has its own reset synchronizer and its own flush synchronizers,
  // placed beside it. One synchronous reset net per domain would cross the die within a cycle.
  logic [2:0]       core_request, lrx_request, ltx_request;
  logic [LINKS-1:0] rx_wr_ack, rx_rd_ack, tx_wr_ack, tx_rd_ack;
  logic             core_rst_req, lrx_rst_req, ltx_rst_req;
  logic             rx_wr_flush_req, rx_rd_flush_req, tx_wr_flush_req, tx_rd_flush_req;

  logic [2:0] host_request;                // {ltx, lrx, core}

  kc_reset_seq #(.ACKS(LINKS)) reset_seq (
    .osc_clk, .osc_rst,
    .left_ready, .right_ready, .clock_lost,
    .core_request, .lrx_request, .ltx_request, .host_request,
    .rx_wr_flush_ack(rx_wr_ack), .rx_rd_flush_ack(rx_rd_ack),
    .tx_wr_flush_ack(tx_wr_ack), .tx_rd_flush_ack(tx_rd_ack),
    .core_rst_req, .lrx_rst_req, .ltx_rst_req,
    .rx_wr_flush(rx_wr_flush_req), .rx_rd_flush(rx_rd_flush_req),
    .tx_wr_flush(tx_wr_flush_req), .tx_rd_flush(tx_rd_flush_req)
  );

  logic core_rst;                         // timing units

  logic power_up;                         // until the first core reset release

  // The crossing counter and the command decoder are reset at power-up only, so their request
  // follows the core reset request until its first release and stays low afterwards. Through a
  // clock loss the counter runs on the coasting core clock or stops with it, and the first SYNC
  // after the loss sets now_bx again.
  kc_tmr_reg #(.W(1), .INIT(1'b1)) power_up_reg (
    .clk(osc_clk), .rst(osc_rst), .en(!core_rst_req), .d(1'b0), .q(power_up)
  );

  kc_reset_sync core_reset (.clk(core_clk), .arst(core_rst_req && power_up), .rst(core_rst));

  // A lane reset root feeds one registered copy per FIFO side and per lane unit, all at the
  // same depth, so every part of the lane and its FIFO sides leaves reset on one edge.
  logic [LANES-1:0] lane_rst;             // roots
  logic [LINKS-1:0] rx_side_rst;          // core sides of the receive FIFOs
  logic [LINKS-1:0] tx_side_rst;          // core sides of the transmit FIFOs
  logic [LANES-1:0] lane_flush_rst;
  logic [LANES-1:0] lane_rx_flush;
  logic [LANES-1:0] lane_tx_flush;
  logic [LANES-1:0] lane_tx_flushed;      // lane_tx_flush a cycle ago

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    kc_reset_sync reset (.clk(core_clk), .arst(core_rst_req), .rst(lane_rst[lane]));

    kc_reset_copy flush_reset (
      .clk(core_clk), .arst(core_rst_req), .root(lane_rst[lane]), .rst(lane_flush_rst[lane])
    );

    kc_sync #(.W(2)) flush_sync (
      .clk(core_clk), .rst(lane_flush_rst[lane]),
      .d({tx_wr_flush_req, rx_rd_flush_req}), .q({lane_tx_flush[lane], lane_rx_flush[lane]})
    );

    kc_tmr_reg #(.W(1)) flushed_reg (
      .clk(core_clk), .rst(lane_flush_rst[lane]), .en(1'b1), .d(lane_tx_flush[lane]),
      .q(lane_tx_flushed[lane])
    );
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_side_reset
    kc_reset_copy rx_reset (
      .clk(core_clk), .arst(core_rst_req), .root(lane_rst[link / 3]), .rst(rx_side_rst[link])
    );
    kc_reset_copy tx_reset (
      .clk(core_clk), .arst(core_rst_req), .root(lane_rst[link / 3]), .rst(tx_side_rst[link])
    );
  end

  // HOST CONFIGURATION AND STATUS
  logic [12:0]                orbit_len;          // core copies
  logic [11:0]                sync_offset;
  logic [LINKS-1:0]           link_enable;
  logic [12:0]                lrx_orbit_len;      // link-rx copies
  logic [5:0]                 loss_limit, loss_step;
  logic [15:0]                comma_interval;     // link-tx copy
  logic [LINKS-1:0][6:0][15:0] link_counts;
  logic [LANES-1:0][7:0][15:0] lane_counts;
  logic [LANES-1:0][11:0]     lane_lag;
  logic [LANES-1:0][12:0]     lane_occupancy;
  logic [LANES-1:0]           lane_sweeping;
  logic [LANES-1:0][9:0]      lane_fifo_max;
  logic [LANES-1:0][2:0][9:0] lane_fill_max;
  logic [LINKS-1:0]           link_marked;

  // TIMING COMMANDS
  logic [1:0] cmd_sample;

  IDDRX1F #(.GSR("DISABLED")) cmd_ddr (
    .D(cmd_in), .SCLK(core_clk), .RST(1'b0), .Q0(cmd_sample[0]), .Q1(cmd_sample[1])
  );

  logic        sync_cmd, orbit_reset_cmd;
  logic        core_reset_cmd, lrx_reset_cmd, ltx_reset_cmd, counter_reset_cmd;
  logic [3:0]  cmd_arg;
  logic        bad_check_stb;
  logic [15:0] bad_check_count;

  kc_cmd_decoder cmd_decoder (
    .clk(core_clk), .rst(core_rst), .sample(cmd_sample),
    .sync_stb(sync_cmd), .orbit_reset_stb(orbit_reset_cmd),
    .core_reset_stb(core_reset_cmd), .lrx_reset_stb(lrx_reset_cmd), .ltx_reset_stb(ltx_reset_cmd),
    .counter_reset_stb(counter_reset_cmd), .cmd_arg,
    .bad_check_stb, .bad_check_count
  );

  for (genvar copy = 0; copy < 3; copy++) begin : g_request
    kc_event_copy core_event (
      .src_clk(core_clk), .src_pulse(core_reset_cmd),
      .dst_clk(osc_clk), .dst_rst(osc_rst), .dst_pulse(core_request[copy])
    );
    kc_event_copy lrx_event (
      .src_clk(core_clk), .src_pulse(lrx_reset_cmd),
      .dst_clk(osc_clk), .dst_rst(osc_rst), .dst_pulse(lrx_request[copy])
    );
    kc_event_copy ltx_event (
      .src_clk(core_clk), .src_pulse(ltx_reset_cmd),
      .dst_clk(osc_clk), .dst_rst(osc_rst), .dst_pulse(ltx_request[copy])
    );
  end

  // CROSSING COUNTER
  logic        xing_stb;
  logic [11:0] now_lin;
  logic [11:0] now_bx;
  logic [15:0] orbit_cnt;
  logic        sync_load;
  logic        sync_slip;
  logic [15:0] sync_slip_count;

  kc_xing_counter xing_counter (
    .clk(core_clk), .rst(core_rst),
    .orbit_len, .sync_offset,
    .sync_cmd, .orbit_reset_cmd,
    .xing_stb, .now_lin, .now_bx, .orbit_cnt,
    .sync_load, .sync_slip, .sync_slip_count
  );

  // LINK INPUTS
  logic [LINKS-1:0]           rx_valid;
  logic [LINKS-1:0]           rx_ready;
  logic [RX_WORD_W-1:0]       rx_data [LINKS];
  logic [LINKS-1:0]           rx_up;
  logic [LINKS-1:0]           rx_overflow;
  logic [LINKS-1:0]           core_valid;
  logic [LINKS-1:0]           core_ready;
  logic [LINKS-1:0][RX_WORD_W-1:0] core_data;
  logic [LINKS-1:0]           core_up;

  for (genvar link = 0; link < LINKS; link++) begin : g_rx
    logic       delayed;
    logic [3:0] bits;                     // [0] received first
    logic       delay_loadn, delay_move, delay_direction;
    logic [15:0] code_errors, crc_errors, range_errors, realigns;
    logic [15:0] good_packets, dropped_packets, losses;
    logic       link_rst;                 // receiver
    logic       fifo_rst;                 // FIFO write side and its flush synchronizer
    logic       counts_rst;
    logic       wr_flush;

    logic       link_root;

    // The synchronizer's chains are reached only through the asynchronous request, so the
    // placer may put them far from the link. Each unit of the link takes its own voted copy,
    // so no reset net spans the receiver and the FIFO, and all copies leave reset on one edge.
    kc_reset_sync reset (.clk(lrx_clk), .arst(lrx_rst_req), .rst(link_root));
    kc_reset_copy local_reset (.clk(lrx_clk), .arst(lrx_rst_req), .root(link_root), .rst(link_rst));
    kc_reset_copy fifo_reset (.clk(lrx_clk), .arst(lrx_rst_req), .root(link_root), .rst(fifo_rst));
    kc_reset_copy counts_reset (.clk(lrx_clk), .arst(lrx_rst_req), .root(link_root), .rst(counts_rst));

    kc_sync #(.W(1)) flush_sync (.clk(lrx_clk), .rst(fifo_rst), .d(rx_wr_flush_req), .q(wr_flush));

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(link_in[link]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(delayed), .CFLAG()
    );

    IDDRX2F #(.GSR("DISABLED")) ddr (
      .D(delayed), .SCLK(lrx_clk), .ECLK(lrx_eclk[link / 6]), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(bits[0]), .Q1(bits[1]), .Q2(bits[2]), .Q3(bits[3])
    );

    // Each receiver takes its configuration through its own register, so the voted copy in the
    // host port does not reach the score logic of twelve receivers within one cycle. The
    // register reloads every cycle, so an upset in it lasts one cycle.
    logic [12:0] link_orbit_len;
    logic [5:0]  link_loss_limit, link_loss_step;

    always_ff @(posedge lrx_clk)
      {link_orbit_len, link_loss_limit, link_loss_step} <= {lrx_orbit_len, loss_limit, loss_step};

    kc_link_rx receiver (
      .clk(lrx_clk), .rst(link_rst), .rx_bits(bits), .orbit_len(link_orbit_len),
      .loss_limit(link_loss_limit), .loss_step(link_loss_step),
      .delay_loadn, .delay_move, .delay_direction,
      .out_valid(rx_valid[link]), .out_data(rx_data[link]), .link_up(rx_up[link]),
      .code_errors, .crc_errors, .range_errors, .realigns,
      .center_tap(), .eye_width()
    );

    // The receiver has no back-pressure. A full FIFO drops the packet and counts it.
    kc_async_fifo #(.W(RX_WORD_W), .DEPTH_LOG2(4)) fifo (
      .wr_clk(lrx_clk), .wr_rst(fifo_rst), .wr_flush(wr_flush), .wr_flush_ack(rx_wr_ack[link]),
      .wr_valid(rx_valid[link]), .wr_ready(rx_ready[link]), .wr_data(rx_data[link]),
      .rd_clk(core_clk), .rd_rst(rx_side_rst[link]), .rd_flush(lane_rx_flush[link / 3]),
      .rd_flush_ack(rx_rd_ack[link]),
      .rd_valid(core_valid[link]), .rd_ready(core_ready[link]), .rd_data(core_data[link]),
      .wr_overflow(rx_overflow[link])
    );

    kc_sync #(.W(1)) up_sync (
      .clk(core_clk), .rst(rx_side_rst[link]), .d(rx_up[link]), .q(core_up[link])
    );

    kc_link_counts counts (
      .clk(lrx_clk), .rst(counts_rst), .packet(rx_valid[link]), .dropped(rx_overflow[link]),
      .link_up(rx_up[link]), .good_count(good_packets), .drop_count(dropped_packets),
      .lost_count(losses)
    );

    assign link_counts[link] = {realigns, losses, dropped_packets, range_errors, code_errors,
                                crc_errors, good_packets};

    logic unused;
    assign unused = rx_ready[link];
  end

  // SCRUB SCHEDULE
  localparam int STEP_W = kc_scrub_pkg::STEP_W;

  logic                    scrub_enable;
  logic                    scrub_tick;
  logic [SCRUB_ADDR_W-1:0] scrub_addr;
  logic [LANES:0]          scrub_miss;            // lanes and the ECC log
  logic [31:0]             scrub_passes, scrub_pass_time, scrub_misses;

  kc_scrub_sched #(.MISSES(LANES + 1)) scrub_sched (
    .clk(core_clk), .rst(core_rst), .scrub_enable, .scrub_tick, .scrub_addr, .scrub_miss,
    .scrub_passes, .scrub_pass_time, .scrub_misses
  );

  // LANES
  // A link-tx reset drops queued frames, so the flush of the transmit FIFOs also restarts
  // every framer. Each transmitter reports its EOFs to its lane through a synchronizer
  // that only the crossing counter's reset clears.
  logic [LINKS-1:0]     frame_valid;
  logic [LINKS-1:0]     frame_ready;
  logic [LINKS-1:0][8:0] frame_data;
  logic [LANES-1:0]                                     lane_ecc_valid;
  ecc_event_t [LANES-1:0]                               lane_ecc_event;
  logic [LANES-1:0][STEP_W-1:0]                         lane_ecc_dropped;
  logic [LINKS-1:0]     eof_toggle;
  logic [LINKS-1:0]     eof_sync;

  kc_sync #(.W(LINKS)) eof_synchronizer (.clk(core_clk), .rst(core_rst), .d(eof_toggle), .q(eof_sync));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0][15:0] counts;
    logic             record_taken;
    logic [15:0]      records;

    // Local configuration register, as for the receivers.
    logic [12:0] lane_orbit_len;

    always_ff @(posedge core_clk) lane_orbit_len <= orbit_len;

    // A disabled link looks lost to its merge, which discards and marks it.
    kc_lane #(.LANE(lane)) lane_path (
      .clk(core_clk), .rst_request(core_rst_req), .rst(lane_rst[lane]),
      .xing_stb, .now_lin, .now_bx, .orbit_cnt, .orbit_len(lane_orbit_len), .sync_load,
      .counter_rst(core_rst),
      .tx_flush(lane_tx_flush[lane] && !lane_tx_flushed[lane]),
      .in_valid(core_valid[3*lane +: 3]), .in_ready(core_ready[3*lane +: 3]),
      .in_data(core_data[3*lane +: 3]), .in_up(core_up[3*lane +: 3] & link_enable[3*lane +: 3]),
      .out_valid(frame_valid[3*lane +: 3]), .out_ready(frame_ready[3*lane +: 3]),
      .out_data(frame_data[3*lane +: 3]),
      .scrub_tick, .scrub_addr, .scrub_miss(scrub_miss[lane]),
      .ecc_valid(lane_ecc_valid[lane]), .ecc_event(lane_ecc_event[lane]),
      .ecc_dropped(lane_ecc_dropped[lane]),
      .eof_toggle(eof_sync[3*lane +: 3]),
      .counts, .record_taken,
      .status_lag(lane_lag[lane]), .status_occupancy(lane_occupancy[lane]),
      .status_sweeping(lane_sweeping[lane]), .status_fifo_max(lane_fifo_max[lane]),
      .status_fill_max(lane_fill_max[lane]), .status_marked(link_marked[3*lane +: 3])
    );

    // RECORD COUNT
    always_ff @(posedge core_clk) begin
      if (lane_rst[lane]) records <= '0;
      else                records <= records + 16'(record_taken);
    end

    assign lane_counts[lane] = {counts[7], records, counts[5:0]};

    logic unused;
    assign unused = ^counts[6];
  end

  // ECC LOG
  // The event counter RAM's ECC events stay in the osc domain, where the host counts them.
  logic                                  log_pop;
  logic [9:0]                            log_count;
  logic [kc_scrub_pkg::ENTRY_W-1:0]      log_entry;
  logic [ECC_CLASSES-1:0][15:0]          ecc_single_count, ecc_double_count;
  logic [15:0]                           ecc_not_logged_count;

  kc_ecc_log #(.LANES(LANES)) ecc_log (
    .clk(core_clk), .rst(core_rst), .scrub_tick, .scrub_addr, .scrub_miss(scrub_miss[LANES]),
    .lane_valid(lane_ecc_valid), .lane_event(lane_ecc_event), .lane_dropped(lane_ecc_dropped),
    .log_count, .log_entry, .log_pop,
    .single_count(ecc_single_count), .double_count(ecc_double_count),
    .not_logged_count(ecc_not_logged_count)
  );

  // LINK OUTPUTS
  logic [LINKS-1:0] tx_valid;
  logic [LINKS-1:0] tx_ready;
  logic [8:0]       tx_data [LINKS];
  logic [LINKS-1:0] tx_overflow;

  for (genvar link = 0; link < LINKS; link++) begin : g_tx
    logic [3:0] bits;                     // [0] sent first
    logic       link_rst;                 // transmitter
    logic       fifo_rst;                 // FIFO read side and its flush synchronizer
    logic       rd_flush;

    logic       link_root;

    kc_reset_sync reset (.clk(ltx_clk), .arst(ltx_rst_req), .rst(link_root));
    kc_reset_copy local_reset (.clk(ltx_clk), .arst(ltx_rst_req), .root(link_root), .rst(link_rst));
    kc_reset_copy fifo_reset (.clk(ltx_clk), .arst(ltx_rst_req), .root(link_root), .rst(fifo_rst));

    kc_sync #(.W(1)) flush_sync (.clk(ltx_clk), .rst(fifo_rst), .d(tx_rd_flush_req), .q(rd_flush));

    kc_async_fifo #(.W(9), .DEPTH_LOG2(4)) fifo (
      .wr_clk(core_clk), .wr_rst(tx_side_rst[link]), .wr_flush(lane_tx_flush[link / 3]),
      .wr_flush_ack(tx_wr_ack[link]),
      .wr_valid(frame_valid[link]), .wr_ready(frame_ready[link]), .wr_data(frame_data[link]),
      .rd_clk(ltx_clk), .rd_rst(fifo_rst), .rd_flush(rd_flush), .rd_flush_ack(tx_rd_ack[link]),
      .rd_valid(tx_valid[link]), .rd_ready(tx_ready[link]), .rd_data(tx_data[link]),
      .wr_overflow(tx_overflow[link])
    );

    // Local configuration register, as for the receivers.
    logic [15:0] link_comma_interval;

    always_ff @(posedge ltx_clk) link_comma_interval <= comma_interval;

    kc_link_tx transmitter (
      .clk(ltx_clk), .rst(link_rst), .comma_interval(link_comma_interval),
      .in_valid(tx_valid[link]), .in_ready(tx_ready[link]), .in_data(tx_data[link]),
      .tx_bits(bits), .eof_toggle(eof_toggle[link])
    );

    ODDRX2F #(.GSR("DISABLED")) ddr (
      .SCLK(ltx_clk), .ECLK(ltx_eclk[link / 6]), .RST(1'b0),
      .D0(bits[0]), .D1(bits[1]), .D2(bits[2]), .D3(bits[3]), .Q(link_out[link])
    );
  end

  // FLASH AND BOOT
  // The host port's soft reset restarts the flash master too.
  logic        flash_sck;
  logic        port_rst;
  logic        flash_read, flash_write;
  logic [3:0]  flash_addr;
  logic [31:0] flash_wdata, flash_rdata;
  logic        flash_error;

  kc_flash_boot #(.GOLDEN(1'b0)) flash_boot (
    .clk(osc_clk), .rst(osc_rst || port_rst),
    .bus_read(flash_read), .bus_write(flash_write), .bus_addr(flash_addr), .bus_wdata(flash_wdata),
    .bus_rdata(flash_rdata), .bus_error(flash_error),
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_sck, .reconfig_n
  );

  USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  // HOST PORT
  // The counter RAM's own ECC events are in the osc domain, and the host counts them itself, so
  // they do not reach the core-domain log.
  logic                  host_ecc_valid;
  ecc_event_t            host_ecc_event;
  logic [8:0][1:0][15:0] ecc_counts;

  for (genvar c = 0; c < 9; c++) begin : g_ecc_counts
    assign ecc_counts[c] = {ecc_double_count[c], ecc_single_count[c]};
  end

  kc_host #(.IMAGE(8'h01)) host (
    .osc_clk, .osc_rst, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso, .alarm, .port_rst,
    .flash_read, .flash_write, .flash_addr, .flash_wdata, .flash_rdata, .flash_error,
    .left_lock(left_locked), .right_lock(right_locked), .xing_present(crossing_clock),
    .domain_busy({ltx_rst_req || tx_rd_flush_req, lrx_rst_req || rx_wr_flush_req,
                  core_rst_req || rx_rd_flush_req || tx_wr_flush_req}),
    .domain_rst_req({ltx_rst_req, lrx_rst_req, core_rst_req}),
    .counter_rst_req(core_rst_req && power_up),
    .reset_request(host_request), .clock_loss_limit,
    .ecc_valid(host_ecc_valid), .ecc_event(host_ecc_event),
    .lrx_clk, .lrx_orbit_len, .loss_limit, .loss_step, .link_up(rx_up), .link_counts,
    .ltx_clk, .comma_interval,
    .core_clk, .core_rst, .orbit_len, .sync_offset, .link_enable, .scrub_enable,
    .lane_lag, .lane_occupancy, .lane_fifo_max, .lane_fill_max, .lane_sweeping, .link_marked,
    .lane_counts,
    .now_bx, .now_lin, .orbit_cnt, .sync_cmd, .sync_load, .sync_slip_count, .bad_check_count,
    .orbit_reset_cmd, .counter_reset_cmd,
    .log_count, .log_entry, .log_pop,
    .scrub_passes, .scrub_pass_time, .scrub_misses,
    .ecc_counts, .ecc_not_logged(ecc_not_logged_count)
  );

  // UNUSED
  // Outputs without a reader. The host port takes the counts beside these pulses, and the
  // counter RAM's own events and class 9 counts stay in the host port. A transmit FIFO
  // overflow flag marks a write held by ready, where the lane keeps the symbol, so it is not
  // counted.
  logic unused;
  assign unused = ^{cmd_arg, bad_check_stb, sync_slip, host_ecc_valid, host_ecc_event,
                    ecc_single_count[9], ecc_double_count[9],
                    clock_loss_event, tx_overflow};

endmodule
