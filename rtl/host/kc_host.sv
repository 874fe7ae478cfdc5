// Host port: SPI register bus, configuration, status, event counters and the alarm output.
module kc_host #(
  parameter logic [7:0] IMAGE = 8'h01           // 0x01 main, 0x02 golden
) (
  // OSC DOMAIN
  input  logic                      osc_clk,
  input  logic                      osc_rst,
  input  logic                      spi_sck,
  input  logic                      spi_cs_n,
  input  logic                      spi_mosi,
  output logic                      spi_miso,
  output logic                      alarm,
  output logic                      port_rst,         // host port soft reset, also for the flash block

  output logic                      flash_read,       // registers 0x050 .. 0x05F
  output logic                      flash_write,
  output logic [3:0]                flash_addr,
  output logic [31:0]               flash_wdata,
  input  logic [31:0]               flash_rdata,      // one cycle after flash_read
  input  logic                      flash_error,

  input  logic                      left_lock,
  input  logic                      right_lock,
  input  logic                      xing_present,     // crossing clock seen by the loss monitor
  input  logic [2:0]                domain_busy,      // {ltx, lrx, core} in reset or flushing
  input  logic [2:0]                domain_rst_req,   // {ltx, lrx, core} reset requests
  input  logic                      counter_rst_req,  // reset request of the crossing counter
  output logic [2:0]                reset_request,    // {ltx, lrx, core}, one pulse each
  output logic [7:0]                clock_loss_limit,

  output logic                      ecc_valid,        // counter RAM, class 9
  output kc_pkg::ecc_event_t        ecc_event,

  // LINK-RX DOMAIN
  input  logic                      lrx_clk,
  output logic [5:0]                loss_limit,
  output logic [5:0]                loss_step,
  input  logic [11:0]               link_up,
  input  logic [11:0][6:0][15:0]    link_counts,      // wrapping, see the event counter map

  // LINK-TX DOMAIN
  input  logic                      ltx_clk,
  output logic [15:0]               comma_interval,

  // CORE DOMAIN
  input  logic                      core_clk,
  input  logic                      core_rst,         // crossing counter reset
  output logic [12:0]               orbit_len,        // as written, for the crossing counter
  output logic [11:0]               sync_offset,
  output logic [11:0]               link_enable,
  output logic                      scrub_enable,

  input  logic [3:0][11:0]          lane_lag,
  input  logic [3:0][12:0]          lane_occupancy,
  input  logic [3:0][9:0]           lane_fifo_max,
  input  logic [3:0][2:0][9:0]      lane_fill_max,
  input  logic [3:0]                lane_sweeping,
  input  logic [11:0]               link_marked,
  input  logic [3:0][7:0][15:0]     lane_counts,

  input  logic [11:0]               now_bx,
  input  logic [11:0]               now_lin,
  input  logic [15:0]               orbit_cnt,
  input  logic                      sync_cmd,
  input  logic                      sync_load,
  input  logic [15:0]               sync_slip_count,
  input  logic [15:0]               bad_check_count,
  input  logic                      orbit_reset_cmd,
  input  logic                      counter_reset_cmd,

  input  logic [9:0]                log_count,
  input  logic [28:0]               log_entry,
  output logic                      log_pop,
  input  logic [31:0]               scrub_passes,
  input  logic [31:0]               scrub_pass_time,
  input  logic [31:0]               scrub_misses,
  input  logic [8:0][1:0][15:0]     ecc_counts,
  input  logic [15:0]               ecc_not_logged
);

  import kc_pkg::*;

  // SPI SLAVE
  logic        bus_read, bus_write, bus_error, bus_rvalid;
  logic [9:0]  bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  kc_spi_slave spi (
    .clk(osc_clk), .rst(port_rst), .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .bus_read, .bus_write, .bus_addr, .bus_wdata, .bus_rvalid, .bus_rdata, .bus_error
  );

  // HOST PORT SOFT RESET
  // RESET[3] restarts the SPI slave and the flash block for eight cycles.
  logic       port_reset_write;
  logic [3:0] port_timer;

  always_ff @(posedge osc_clk) begin
    if (osc_rst)               port_timer <= '0;
    else if (port_reset_write) port_timer <= 4'd8;
    else if (port_timer != '0) port_timer <= port_timer - 4'd1;
  end

  assign port_rst = osc_rst || port_timer != '0;

  // ADDRESS DECODE
  localparam logic [9:0] A_ID             = 10'h000;
  localparam logic [9:0] A_STATUS         = 10'h001;
  localparam logic [9:0] A_STATUS_CLEAR   = 10'h002;
  localparam logic [9:0] A_RESET          = 10'h003;
  localparam logic [9:0] A_ALARM_MASK     = 10'h004;
  localparam logic [9:0] A_ORBIT_LEN      = 10'h010;
  localparam logic [9:0] A_SYNC_OFFSET    = 10'h011;
  localparam logic [9:0] A_COMMA_INTERVAL = 10'h012;
  localparam logic [9:0] A_LINK_ENABLE    = 10'h013;
  localparam logic [9:0] A_LINK_LOSS      = 10'h014;
  localparam logic [9:0] A_CLOCK_LOSS     = 10'h015;
  localparam logic [9:0] A_SCRUB_CONTROL  = 10'h016;
  localparam logic [9:0] A_LINK_ALIGNED   = 10'h020;
  localparam logic [9:0] A_LINK_LOST_SEEN = 10'h022;
  localparam logic [9:0] A_LANE_MAX_CLEAR = 10'h034;
  localparam logic [9:0] A_LOG_POP        = 10'h042;

  logic is_core_read, is_core_write, is_flash, is_counter;

  // Ranges are decoded from the address bits, which takes fewer LUTs than magnitude compares.
  always_comb begin
    unique case (bus_addr)
      10'h021, 10'h028, 10'h029, 10'h02A, 10'h02B, 10'h02C, 10'h02D, 10'h02E, 10'h02F,
      10'h030, 10'h031, 10'h032, 10'h033, 10'h035, 10'h036, 10'h040, 10'h041,
      10'h048, 10'h049, 10'h04A:
               is_core_read = 1'b1;
      default: is_core_read = 1'b0;
    endcase
  end

  assign is_core_write = bus_addr == A_LANE_MAX_CLEAR || bus_addr == A_LOG_POP;
  assign is_flash      = bus_addr[9:4] == FLASH_BLOCK;
  assign is_counter    = bus_addr[9:8] == 2'b01 && !(bus_addr[7] && (bus_addr[6] || (bus_addr[5] && bus_addr[4])));

  // CONFIGURATION
  // Every register keeps its value in three voted copies. A write outside the legal range is
  // refused and flagged.
  logic [13:0] alarm_mask;                     // STATUS[21:8]
  logic [12:0] cfg_orbit_len;
  logic [11:0] cfg_sync_offset;
  logic [15:0] cfg_comma;
  logic [11:0] cfg_link_enable;
  logic [5:0]  cfg_loss_limit, cfg_loss_step;
  logic [7:0]  cfg_clock_loss;
  logic        cfg_scrub;

  logic [12:0] new_orbit;
  logic [11:0] new_offset;
  logic [15:0] new_comma;
  logic [5:0]  new_limit, new_step;
  logic [7:0]  new_clock;
  logic        orbit_ok, offset_ok, comma_ok, loss_ok, clock_ok, reset_ok;

  assign new_orbit  = bus_wdata[12:0];
  assign new_offset = bus_wdata[11:0];
  assign new_comma  = bus_wdata[15:0];
  assign new_limit  = bus_wdata[5:0];
  assign new_step   = bus_wdata[13:8];
  assign new_clock  = bus_wdata[7:0];

  // ORBIT_MIN and ORBIT_MAX are 2,048 and 4,096, so the range is a test of the top bits.
  assign orbit_ok  = (new_orbit[12] ? new_orbit[11:0] == '0 : new_orbit[11])
                     && new_orbit > 13'(cfg_sync_offset);
  assign offset_ok = 13'(new_offset) < cfg_orbit_len;
  assign comma_ok  = new_comma[5:0] == '0 || new_comma[15:6] != '0;
  assign loss_ok   = new_limit != '0 && new_step != '0;
  assign clock_ok  = new_clock[7:3] != '0;
  assign reset_ok  = bus_wdata[31:16] == 16'h5253;

  logic write_ok, write_refused;

  always_comb begin
    write_ok = 1'b0;
    unique case (bus_addr)
      A_STATUS_CLEAR, A_ALARM_MASK, A_LINK_ENABLE, A_SCRUB_CONTROL, A_LINK_LOST_SEEN,
      A_LANE_MAX_CLEAR, A_LOG_POP, {FLASH_BLOCK, FLASH_CONTROL}, {FLASH_BLOCK, FLASH_DATA},
      {FLASH_BLOCK, FLASH_CHECK_BASE}, {FLASH_BLOCK, FLASH_CHECK_LENGTH},
      {FLASH_BLOCK, FLASH_CHECK_START}, {FLASH_BLOCK, BOOT_CONTROL}, {FLASH_BLOCK, BOOT_HOLDOFF}:
                         write_ok = 1'b1;
      A_RESET:           write_ok = reset_ok;
      A_ORBIT_LEN:       write_ok = orbit_ok;
      A_SYNC_OFFSET:     write_ok = offset_ok;
      A_COMMA_INTERVAL:  write_ok = comma_ok;
      A_LINK_LOSS:       write_ok = loss_ok;
      A_CLOCK_LOSS:      write_ok = clock_ok;
      default:           write_ok = 1'b0;
    endcase
  end

  assign write_refused = bus_write && !write_ok;

  logic write_valid;
  assign write_valid = bus_write && write_ok;

  kc_tmr_reg #(.W(14), .INIT(14'h3901)) alarm_mask_reg (
    .clk(osc_clk), .rst(osc_rst), .en(write_valid && bus_addr == A_ALARM_MASK),
    .d(bus_wdata[21:8]), .q(alarm_mask)
  );
  kc_tmr_reg #(.W(13), .INIT(13'(ORBIT_DEFAULT))) orbit_len_reg (
    .clk(osc_clk), .rst(osc_rst), .en(write_valid && bus_addr == A_ORBIT_LEN),
    .d(new_orbit), .q(cfg_orbit_len)
  );
  kc_tmr_reg #(.W(12), .INIT(12'd0)) sync_offset_reg (
    .clk(osc_clk), .rst(osc_rst), .en(write_valid && bus_addr == A_SYNC_OFFSET),
    .d(new_offset), .q(cfg_sync_offset)
  );
  kc_tmr_reg #(.W(16), .INIT(16'(COMMA_INTERVAL_DEFAULT))) comma_reg (
    .clk(osc_clk), .rst(osc_rst), .en(write_valid && bus_addr == A_COMMA_INTERVAL),
    .d(new_comma), .q(cfg_comma)
  );
  kc_tmr_reg #(.W(12), .INIT(12'hFFF)) link_enable_reg (
    .clk(osc_clk), .rst(osc_rst), .en(write_valid && bus_addr == A_LINK_ENABLE),
    .d(bus_wdata[11:0]), .q(cfg_link_enable)
  );
  kc_tmr_reg #(.W(12), .INIT({6'd16, 6'd48})) link_loss_reg (
    .clk(osc_clk), .rst(osc_rst), .en(write_valid && bus_addr == A_LINK_LOSS),
    .d({new_step, new_limit}), .q({cfg_loss_step, cfg_loss_limit})
  );
  kc_tmr_reg #(.W(8), .INIT(8'd16)) clock_loss_reg (
    .clk(osc_clk), .rst(osc_rst), .en(write_valid && bus_addr == A_CLOCK_LOSS),
    .d(new_clock), .q(cfg_clock_loss)
  );
  kc_tmr_reg #(.W(1), .INIT(1'b1)) scrub_reg (
    .clk(osc_clk), .rst(osc_rst), .en(write_valid && bus_addr == A_SCRUB_CONTROL),
    .d(bus_wdata[0]), .q(cfg_scrub)
  );

  assign clock_loss_limit = cfg_clock_loss;

  // DOMAIN COPIES
  // The update toggle flips a cycle after every configuration write, so each copy loads a
  // value that has been steady for at least one osc cycle and two cycles of its own clock.
  logic config_written, update;

  always_ff @(posedge osc_clk) begin
    config_written <= write_valid && bus_addr[9:4] == 6'h01;
    if (osc_rst)             update <= 1'b0;
    else if (config_written) update <= !update;
  end

  logic core_copy_rst, lrx_copy_rst, ltx_copy_rst;

  kc_reset_sync core_copy_reset (.clk(core_clk), .arst(domain_rst_req[0]), .rst(core_copy_rst));
  kc_reset_sync lrx_copy_reset  (.clk(lrx_clk),  .arst(domain_rst_req[1]), .rst(lrx_copy_rst));
  kc_reset_sync ltx_copy_reset  (.clk(ltx_clk),  .arst(domain_rst_req[2]), .rst(ltx_copy_rst));

  kc_host_copy #(.W(12 + 1), .INIT({12'hFFF, 1'b1})) core_copy (
    .clk(core_clk), .rst(core_copy_rst), .update,
    .value({cfg_link_enable, cfg_scrub}),
    .q({link_enable, scrub_enable})
  );

  // The crossing counter takes the length and offset at a sync, which can come while the core
  // is in reset, so their copy is reset only with the counter.
  kc_host_copy #(.W(13 + 12), .INIT({13'(ORBIT_DEFAULT), 12'd0})) counter_copy (
    .clk(core_clk), .rst(core_rst), .update,
    .value({cfg_orbit_len, cfg_sync_offset}),
    .q({orbit_len, sync_offset})
  );

  kc_host_copy #(.W(6 + 6), .INIT({6'd48, 6'd16})) lrx_copy (
    .clk(lrx_clk), .rst(lrx_copy_rst), .update,
    .value({cfg_loss_limit, cfg_loss_step}),
    .q({loss_limit, loss_step})
  );

  kc_host_copy #(.W(16), .INIT(16'(COMMA_INTERVAL_DEFAULT))) ltx_copy (
    .clk(ltx_clk), .rst(ltx_copy_rst), .update, .value(cfg_comma), .q(comma_interval)
  );

  // RESET REQUESTS
  always_ff @(posedge osc_clk) begin
    if (osc_rst) reset_request <= '0;
    else         reset_request <= (write_valid && bus_addr == A_RESET) ? bus_wdata[2:0] : 3'b000;
  end

  assign port_reset_write = write_valid && bus_addr == A_RESET && bus_wdata[3];

  // CORE SIDE
  logic        core_read_request, core_read_answer, core_poll_answer;
  logic [6:0]  core_read_addr;
  logic        core_read_write;
  logic [31:0] core_read_data, core_poll_data;
  logic [6:0]  poll_word;
  logic        core_poll_request, lrx_poll_request, lrx_poll_answer;
  logic [31:0] lrx_poll_data;
  logic [3:0]  core_levels;
  logic        store_high;

  kc_host_core core (
    .clk(core_clk), .rst(core_rst),
    .read_request(core_read_request), .read_addr(core_read_addr), .read_write(core_read_write),
    .read_data(core_read_data), .read_answer(core_read_answer),
    .poll_request(core_poll_request), .poll_word, .poll_data(core_poll_data),
    .poll_answer(core_poll_answer),
    .lane_lag, .lane_occupancy, .lane_fifo_max, .lane_fill_max, .lane_sweeping, .link_marked,
    .lane_counts, .now_bx, .now_lin, .orbit_cnt, .sync_cmd, .sync_load, .sync_slip_count,
    .bad_check_count, .orbit_reset_cmd,
    .log_count, .log_entry, .log_pop, .scrub_passes, .scrub_pass_time, .scrub_misses,
    .ecc_counts, .ecc_not_logged,
    .levels(core_levels), .store_high
  );

  // LINK-RX COUNTS
  // Word w < 48 holds counters 2w and 2w + 1, those of link w / 4. Only the low 10 bits of each
  // count are taken, because no link count moves by 1,024 between two visits. The selection is
  // an OR of the counts, each gated by its word.
  localparam int LINK_COUNT_W = 10;

  logic [1:0][15:0] lrx_pair;

  always_comb begin
    lrx_pair = '0;
    for (int link = 0; link < LINKS; link++)
      for (int pair = 0; pair < 4; pair++)
        if (poll_word == 7'(4 * link + pair)) begin
          lrx_pair[0] |= 16'(link_counts[link][2 * pair][LINK_COUNT_W-1:0]);
          if (pair < 3) lrx_pair[1] |= 16'(link_counts[link][2 * pair + 1][LINK_COUNT_W-1:0]);
        end
  end

  kc_host_poll #(.W(32)) lrx_poll (
    .clk(lrx_clk), .rst(lrx_copy_rst), .request(lrx_poll_request), .value(lrx_pair),
    .held(lrx_poll_data), .answer(lrx_poll_answer), .taken()
  );

  // STATUS INPUTS
  logic [11:0] aligned, aligned_seen;
  logic [3:0]  levels;
  logic        store_high_sync, store_high_seen;
  logic        counter_reset_osc;
  logic        clocks_up, clocks_up_seen;
  logic [2:0]  rst_req_seen;

  kc_sync #(.W(12)) aligned_sync (.clk(osc_clk), .rst(osc_rst), .d(link_up), .q(aligned));
  kc_sync #(.W(5)) level_sync (
    .clk(osc_clk), .rst(osc_rst), .d({store_high, core_levels}), .q({store_high_sync, levels})
  );

  kc_pulse_sync counter_reset_sync (
    .src_clk(core_clk), .src_rst(core_rst), .src_pulse(counter_reset_cmd),
    .dst_clk(osc_clk), .dst_rst(osc_rst), .dst_pulse(counter_reset_osc)
  );

  assign clocks_up = left_lock && right_lock && xing_present;

  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      aligned_seen    <= '0;
      store_high_seen <= 1'b0;
      clocks_up_seen  <= 1'b0;
      rst_req_seen    <= 3'b111;
    end else begin
      aligned_seen    <= aligned;
      store_high_seen <= store_high_sync;
      clocks_up_seen  <= clocks_up;
      rst_req_seen    <= domain_rst_req;
    end
  end

  // STICKY STATUS
  // STATUS[21:16] and LINK_LOST_SEEN, triplicated, set by events and cleared by the host.
  logic [5:0]  sticky, sticky_set;
  logic [11:0] lost_seen;
  logic        void_read, host_error;
  logic        dbe_counted, not_logged_counted;

  assign host_error = bus_error || write_refused || flash_error;
  assign sticky_set = {not_logged_counted, store_high_sync != store_high_seen, dbe_counted,
                       host_error, void_read, clocks_up_seen && !clocks_up};

  kc_tmr_reg #(.W(6)) sticky_reg (
    .clk(osc_clk), .rst(osc_rst), .en(1'b1),
    .d(sticky_set | (sticky & ~((write_valid && bus_addr == A_STATUS_CLEAR) ? bus_wdata[21:16] : 6'd0))),
    .q(sticky)
  );

  kc_tmr_reg #(.W(12)) lost_seen_reg (
    .clk(osc_clk), .rst(osc_rst), .en(1'b1),
    .d((aligned_seen & ~aligned)
       | (lost_seen & ~((write_valid && bus_addr == A_LINK_LOST_SEEN) ? bus_wdata[11:0] : 12'd0))),
    .q(lost_seen)
  );

  logic [31:0] status;
  logic        alarm_next;

  // STATUS[10] is the alarm itself, so its mask bit is left out of the alarm.
  assign alarm_next = ((status[21:8] & alarm_mask) & ~14'h0004) != '0;

  assign status = {10'd0, sticky, 5'd0, alarm, levels[3], levels[2], levels[1], levels[0],
                   domain_busy, xing_present, right_lock, left_lock};

  always_ff @(posedge osc_clk) begin
    if (osc_rst) alarm <= 1'b0;
    else         alarm <= alarm_next;
  end

  // EVENT COUNTERS
  logic        counter_read, counter_valid;
  logic [31:0] counter_data;

  assign counter_read = bus_read && is_counter;

  kc_host_counters counters (
    .clk(osc_clk), .rst(osc_rst),
    .read(counter_read), .read_index(bus_addr[7:0]), .read_valid(counter_valid),
    .read_data(counter_data),
    .clear(counter_reset_osc || (write_valid && bus_addr == A_RESET && bus_wdata[4])),
    .poll_word, .lrx_request(lrx_poll_request), .lrx_answer(lrx_poll_answer),
    .lrx_data(lrx_poll_data), .core_request(core_poll_request), .core_answer(core_poll_answer),
    .core_data(core_poll_data),
    .group_reset({counter_rst_req, counter_rst_req, domain_rst_req[0], domain_rst_req[1]}),
    .clock_loss(clocks_up_seen && !clocks_up), .domain_reset(domain_rst_req & ~rst_req_seen),
    .host_error, .dbe_counted, .not_logged_counted, .ecc_valid, .ecc_event
  );

  // CORE REGISTER ACCESS
  // A read waits for the core's answer for at most 48 cycles. A read while the core is held
  // in reset, its clock is lost or an earlier request is still open returns zero and sets
  // void_read. Writes to the core take the same path and are dropped in those cases.
  localparam int CORE_TIMEOUT = 48;

  logic       core_answer_sync;
  logic       core_open;
  logic       core_waiting;
  logic [5:0] core_timer;
  logic       core_ready;
  logic       core_done;

  kc_sync #(.W(1)) core_answer_sync_reg (
    .clk(osc_clk), .rst(osc_rst), .d(core_read_answer), .q(core_answer_sync)
  );

  assign core_open  = core_answer_sync != core_read_request;
  assign core_ready = !domain_rst_req[0] && clocks_up && !core_open && !core_waiting;
  assign core_done  = core_waiting && (!core_open || core_timer == 6'(CORE_TIMEOUT));

  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      core_read_request <= 1'b0;
      core_read_addr    <= '0;
      core_read_write   <= 1'b0;
      core_waiting      <= 1'b0;
      core_timer        <= '0;
    end else begin
      if ((bus_read && is_core_read) || (write_valid && is_core_write)) begin
        if (core_ready) begin
          core_read_request <= !core_read_request;
          core_read_addr    <= bus_addr[6:0];
          core_read_write   <= bus_write;
          core_waiting      <= 1'b1;
          core_timer        <= '0;
        end
      end else if (core_done) begin
        core_waiting <= 1'b0;
      end else if (core_waiting) begin
        core_timer <= core_timer + 6'd1;
      end
    end
  end

  // READ ANSWER
  logic        local_valid;
  logic [31:0] local_data;
  logic        flash_pending, flash_valid;

  always_comb begin
    local_data = '0;
    case (bus_addr)
      A_ID:             local_data = {16'h4B43, IMAGE, 8'h01};
      A_STATUS:         local_data = status;
      A_ALARM_MASK:     local_data = {10'd0, alarm_mask, 8'd0};
      A_ORBIT_LEN:      local_data = {19'd0, cfg_orbit_len};
      A_SYNC_OFFSET:    local_data = {20'd0, cfg_sync_offset};
      A_COMMA_INTERVAL: local_data = {16'd0, cfg_comma};
      A_LINK_ENABLE:    local_data = {20'd0, cfg_link_enable};
      A_LINK_LOSS:      local_data = {18'd0, cfg_loss_step, 2'd0, cfg_loss_limit};
      A_CLOCK_LOSS:     local_data = {24'd0, cfg_clock_loss};
      A_SCRUB_CONTROL:  local_data = {31'd0, cfg_scrub};
      A_LINK_ALIGNED:   local_data = {20'd0, aligned};
      A_LINK_LOST_SEEN: local_data = {20'd0, lost_seen};
      default:          local_data = '0;
    endcase
  end

  always_ff @(posedge osc_clk) begin
    if (port_rst) begin
      flash_read    <= 1'b0;
      flash_write   <= 1'b0;
      flash_pending <= 1'b0;
      flash_valid   <= 1'b0;
    end else begin
      flash_read    <= bus_read && is_flash;
      flash_write   <= bus_write && is_flash;
      flash_pending <= flash_read;
      flash_valid   <= flash_pending;
    end
  end

  assign flash_addr  = bus_addr[3:0];
  assign flash_wdata = bus_wdata;

  logic [31:0] flash_data;

  always_ff @(posedge osc_clk) flash_data <= flash_pending ? flash_rdata : '0;

  assign local_valid = bus_read && !is_core_read && !is_flash && !is_counter;

  logic        answer_valid;
  logic [31:0] answer_data;
  logic        core_read_open;

  always_ff @(posedge osc_clk) begin
    if (port_rst) core_read_open <= 1'b0;
    else if (bus_read && is_core_read) core_read_open <= core_ready;
    else if (core_done) core_read_open <= 1'b0;
  end

  // A core answer is dropped if the core entered reset while it was on its way. Answers never
  // meet, because a transaction has at most one read, and the counter and flash data are 0
  // outside their answer cycle, so the data is an OR of the sources.
  logic core_void, core_valid;

  assign core_void  = core_open || domain_rst_req[0] || !clocks_up;
  assign core_valid = core_read_open && core_done;

  always_comb begin
    void_read    = 1'b0;
    answer_valid = local_valid || counter_valid || flash_valid || core_valid
                   || (bus_read && is_core_read && !core_ready);
    if (!local_valid && bus_read && is_core_read && !core_ready) void_read = 1'b1;
    if (!local_valid && core_valid && core_void) void_read = 1'b1;
    answer_data = (local_valid ? local_data : '0) | (core_valid && !core_void ? core_read_data : '0)
                  | counter_data | flash_data;
  end

  always_ff @(posedge osc_clk) begin
    if (port_rst) bus_rvalid <= 1'b0;
    else          bus_rvalid <= answer_valid;
    bus_rdata <= answer_data;
  end

endmodule
