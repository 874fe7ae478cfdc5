// Front-end link receiver: eye search, symbol and packet alignment, decode and checks.
module kc_link_rx
  import kc_pkg::*;
  import kc_8b10b_pkg::*;
#(
  parameter int SETTLE_CYCLES  = 12,       // delay step to first trusted symbol
  parameter int SCAN_SYMBOLS   = 64,       // clean symbols that pass a tap
  parameter int HUNT_SYMBOLS   = 32,       // clean symbols that confirm the symbol boundary
  parameter int TAP_BUDGET     = 1023,     // cycles allowed to pass one tap
  parameter int MIN_EYE        = 8,        // narrowest usable eye in taps
  parameter int FRAME_LIMIT    = 255,      // characters allowed to find the packet boundary
  parameter int PROBE_PERIOD   = 1 << 17,  // cycles between guard probes
  parameter int PROBE_SYMBOLS  = 255,      // symbols checked at a guard probe
  parameter int PROBE_TAPS     = MIN_EYE / 4  // guard probe distance from the center
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [3:0]           rx_bits,          // IDDRX2F Q3..Q0, [0] received first
  input  logic [12:0]          orbit_len,        // quasi-static
  input  logic [5:0]           loss_limit,       // quasi-static, 48 by default
  input  logic [5:0]           loss_step,        // quasi-static, 16 by default

  output logic                 delay_loadn,      // DELAYF controls
  output logic                 delay_move,
  output logic                 delay_direction,

  output logic                 out_valid,
  output logic [RX_WORD_W-1:0] out_data,         // {bx, addr, hitmap}
  output logic                 link_up,

  output logic [15:0]          code_errors,      // event counts, wrapping
  output logic [15:0]          crc_errors,
  output logic [15:0]          range_errors,
  output logic [15:0]          realigns,

  output logic [6:0]           center_tap,       // chosen sampling tap
  output logic [7:0]           eye_width         // widest clean run of the last scan, in taps
);

  localparam int TAPS = 128;

  // CONTROL STATE
  // One-hot, so that every next-state bit is a short sum of terms.
  localparam int START       = 0;
  localparam int SCAN_SETTLE = 1;
  localparam int SCAN_TEST   = 2;
  localparam int SCAN_STEP   = 3;
  localparam int GOTO_CENTER = 4;
  localparam int HUNT_SETTLE = 5;
  localparam int HUNT        = 6;
  localparam int FRAME       = 7;
  localparam int CONFIRM     = 8;
  localparam int LOCKED      = 9;
  localparam int PROBE_OUT   = 10;
  localparam int PROBE_TEST  = 11;
  localparam int PROBE_BACK  = 12;
  localparam int STATES      = 13;

  typedef struct packed {
    logic [STATES-1:0] state;
    logic [6:0]        tap;          // present DELAYF setting
    logic [6:0]        center;       // chosen sampling tap
    logic [3:0]        position;     // start of the next symbol in the gearbox window
    logic [2:0]        phase;        // character within the packet
    logic [5:0]        score;        // leaky error bucket
    logic              failed;       // the last packet end failed
    logic              late_first;   // the failed packet points one character late
    logic              retry;        // try the next character as a packet end
    logic              early_pass;   // the window one character before the end passed
    logic              probe_side;   // 1 = later taps
    logic              probe_hit;
    logic              rephase;      // packet phase in doubt after a probe hit
    logic              step_up;      // the tap count follows MOVE in the next cycle
    logic              step_down;
  } control_t;

  localparam control_t CONTROL_INIT = '{state: STATES'(1) << START, default: '0};

  control_t          control;
  control_t          control_next;
  logic [STATES-1:0] state;

  kc_tmr_reg #(.W($bits(control_t)), .INIT(CONTROL_INIT)) control_reg (
    .clk, .rst, .en(1'b1), .d(control_next), .q(control)
  );

  assign state = control.state;

  assign center_tap = control.center;

  // Timers and the slip and confirmation counts restart with their states, and an upset only
  // stretches one wait or one test. The scan record lives for one scan, and an upset there can
  // only pick a poor center that the guard probes correct. All of these are kept single.
  typedef struct packed {
    logic [6:0] run_start;
    logic [7:0] run_length;
    logic [6:0] best_start;
    logic [7:0] best_length;
  } scan_t;

  scan_t       scan;
  scan_t       scan_next;

  assign eye_width = scan.best_length;

  logic [16:0] timer;
  logic        timer_clear;
  logic [8:0]  count;
  logic [8:0]  count_next;
  logic [2:0]  blank;
  logic [2:0]  blank_next;
  logic [3:0]  slips;
  logic [3:0]  slips_next;
  logic [1:0]  confirms;
  logic [1:0]  confirms_next;

  // GEARBOX
  // Four bits enter a 14-bit window per cycle, and a symbol is taken whenever one lies whole
  // inside it, two cycles in five. A slip skips one bit, which moves the boundary one bit later.
  logic [13:0] window;
  logic        slip;
  logic        symbol_ready;
  logic [9:0]  picked;
  logic [9:0]  code_word;
  logic        code_valid;

  always_ff @(posedge clk) window <= {rx_bits, window[13:4]};

  assign symbol_ready = control.position <= 4'd4;

  always_comb begin
    picked = window[9:0];
    for (int i = 1; i <= 4; i++) if (control.position == 4'(i)) picked = window[i +: 10];
  end

  always_ff @(posedge clk) begin
    code_valid <= symbol_ready && !rst;
    if (symbol_ready) code_word <= picked;
  end

  // DECODE
  // The table lookup is registered, and the running disparity is judged in the next cycle.
  received_t  received;
  logic       received_valid;
  logic       disparity;
  logic [7:0] decoded;
  logic       decoded_k;
  logic       decoded_code_err;
  logic       decoded_disp_err;
  logic       disparity_next;

  always_ff @(posedge clk) begin
    received_valid <= code_valid && !rst;
    received       <= lookup(code_word);
  end

  assign {disparity_next, decoded_disp_err, decoded_code_err, decoded_k, decoded}
      = judge(received, disparity);

  always_ff @(posedge clk) begin
    if (received_valid) disparity <= disparity_next;
  end

  // CHARACTER STAGE
  // Symbols reach this stage at most every other cycle, which the registered flags below rely on.
  logic       char_seen;       // a symbol was decoded
  logic       char_comma;      // K28.5, dropped
  logic       char_bad;        // code, disparity or control error
  logic       char_code_err;   // code or control error only
  logic       char_data;       // a packet character, bad ones included to keep the phase
  logic [7:0] char_value;
  logic       is_comma;

  assign is_comma = decoded_k && decoded == K28_5 && !decoded_code_err;

  always_ff @(posedge clk) begin
    char_seen     <= received_valid;
    char_comma    <= received_valid && is_comma;
    char_bad      <= received_valid && (decoded_code_err || decoded_disp_err
                                        || (decoded_k && !is_comma));
    char_code_err <= received_valid && (decoded_code_err || (decoded_k && !is_comma));
    char_data     <= received_valid && !is_comma;
    char_value    <= decoded;
  end

  // PACKET WINDOW AND CRC
  // A window whose CRC checks leaves a zero remainder.
  logic [PKT_W-1:0]      packet_window;
  logic [PKT_W-1:CRC7_W] packet_held;
  logic [PKT_W-1:CRC7_W] packet;
  logic [6:0]            remainder;
  logic [6:0]            remainder_held;
  logic [4:0]            bad_history;     // bad flags of the characters in the window
  logic                  window_bad;
  logic                  window_fresh;
  logic                  partial_fresh;
  logic                  packet_char;     // the window just took a character
  logic                  packet_crc_ok;
  logic                  packet_chars_bad; // the window held a bad character

  always_ff @(posedge clk) begin
    if (char_data) begin
      packet_window <= {packet_window[PKT_W-9:0], char_value};
      bad_history   <= {bad_history[3:0], char_bad};
    end
  end

  kc_crc7 #(.W(PKT_W)) window_crc (.data(packet_window), .crc(remainder));

  always_ff @(posedge clk) begin
    window_fresh  <= char_data && !rst;
    partial_fresh <= window_fresh && !rst;
    packet_char   <= partial_fresh && !rst;
    remainder_held <= remainder;
    window_bad    <= bad_history != '0;
    packet_crc_ok <= remainder_held == '0 && !window_bad;
    packet_chars_bad <= window_bad;
    packet_held   <= packet_window[PKT_W-1:CRC7_W];
    packet        <= packet_held;
  end

  // REGISTERED CONDITIONS
  // Each flag is compared a cycle ahead. The values behind them change on symbols, characters
  // or delay steps, never in two consecutive cycles, and a state change clears the timer flags.
  logic settle_done;
  logic budget_done;
  logic period_done;
  logic scan_count_done;
  logic hunt_count_done;
  logic probe_count_done;
  logic frame_count_done;
  logic offset_reached;
  logic slips_done;
  logic tap_at_center;
  logic tap_at_end;
  logic center_at_limit;
  logic eye_found;
  logic phase_at_end;
  logic confirms_done;
  logic lost;

  always_ff @(posedge clk) begin
    settle_done      <= !timer_clear && timer == 17'(SETTLE_CYCLES - 1);
    budget_done      <= !timer_clear && timer == 17'(TAP_BUDGET - 1);
    period_done      <= !timer_clear && timer == 17'(PROBE_PERIOD - 2);
    scan_count_done  <= count == 9'(SCAN_SYMBOLS - 1);
    hunt_count_done  <= count == 9'(HUNT_SYMBOLS - 1);
    probe_count_done <= count == 9'(PROBE_SYMBOLS);
    frame_count_done <= count == 9'(FRAME_LIMIT);
    offset_reached   <= count == 9'(PROBE_TAPS);
    slips_done       <= slips == 4'd9;
    tap_at_center    <= control.tap == control.center;
    tap_at_end       <= control.tap == 7'(TAPS - 1);
    center_at_limit  <= control.center < 7'(PROBE_TAPS) || control.center > 7'(TAPS - 1 - PROBE_TAPS);
    eye_found        <= scan.best_length >= 8'(MIN_EYE);
    phase_at_end     <= control.phase == 3'd4;
    confirms_done    <= confirms == 2'd2;
    lost             <= control.score >= loss_limit;
  end

  // TEST EVENTS
  // Symbols seen while testing a tap are registered once more, and the control acts on them a
  // cycle later. A symbol arrives at most every other cycle, so the counters and flags have
  // settled by then. The running disparity is unknown after a slip, so the first disparity
  // error after one is forgiven. Any further one counts like a code error, because a wrong
  // boundary shows far more disparity errors than code errors.
  logic test_clean;            // a symbol without error
  logic test_comma;
  logic test_error;            // an error, to be slipped past
  logic testing;
  logic listening;
  logic disparity_only;
  logic forgiven;

  assign testing        = state[SCAN_TEST] || state[HUNT];
  assign listening      = testing && char_seen && blank == '0;
  assign disparity_only = char_bad && !char_code_err;

  always_ff @(posedge clk) begin
    test_clean <= listening && !(char_code_err || (disparity_only && forgiven)) && !rst;
    test_comma <= char_comma;
    test_error <= listening && (char_code_err || (disparity_only && forgiven)) && !rst;
    if (rst || slip || !testing) forgiven <= 1'b0;
    else if (listening && disparity_only) forgiven <= 1'b1;
  end

  // BUCKET EVENTS
  // Errors reach the loss bucket and the counters a cycle later. A guard probe scores only
  // while the score is 0, and the way back from a failed one is exempt, because its errors are
  // expected and end at the center. Its symbols can also turn commas into characters and back,
  // which moves the packet phase by more than the repair reaches, so after a hit failed packets
  // are not scored until one passes. One line error scores once: the running disparity is
  // unknown after it, so a disparity error while the score is above zero is not scored, and a
  // failed packet is scored only when all its characters decoded cleanly.
  logic tracking;              // packet boundary known
  logic delivering;            // packets go out
  logic probing;               // sampling point off center
  logic doubting;              // packet phase in doubt after a guard probe
  logic searching;             // and a packet end has failed since
  logic restart;               // a passing window restarts the packet phase
  logic bucket_bad;
  logic bucket_good;
  logic code_event;
  logic crc_event;
  logic packet_fail;
  logic char_scored;
  logic [6:0] score_raised;

  assign score_raised = 7'(control.score) + 7'(loss_step);

  assign tracking    = state[CONFIRM] || delivering;
  assign delivering  = state[LOCKED] || state[PROBE_OUT] || state[PROBE_TEST] || state[PROBE_BACK];
  assign probing     = state[PROBE_OUT] || state[PROBE_TEST];
  assign doubting    = state[LOCKED] && control.rephase;
  assign searching   = doubting && control.failed;
  assign restart     = searching && packet_char && packet_crc_ok;
  assign packet_fail = delivering && packet_char && phase_at_end && !packet_crc_ok;
  assign char_scored = char_seen && (char_code_err || (char_bad && control.score == '0));

  always_ff @(posedge clk) begin
    bucket_bad  <= (state[FRAME] || (tracking && !state[PROBE_BACK] && !(probing && control.score != '0)))
                   && (char_scored || (packet_fail && !packet_chars_bad && !doubting)) && !rst;
    bucket_good <= char_seen && !char_bad && !rst;
    code_event  <= packet_fail && packet_chars_bad && !rst;
    crc_event   <= ((packet_fail && !packet_chars_bad) || (restart && !phase_at_end)) && !rst;
  end

  // NEXT STATE
  // Every reason to leave a state is registered first, and the state moves a cycle later. The
  // events behind the reasons come at most every other cycle, so none is lost meanwhile, and
  // the wide OR over the states stays out of the path into the timer.
  logic step_decide;           // second cycle of a delay step
  logic goto_stepping;         // past the load at the start of GOTO_CENTER
  logic scan_pass;
  logic hunt_pass;
  logic test_fail;
  logic packet_end;
  logic probe_hit_now;
  logic lock_event;

  // Delay steps take four cycles. The flags are fresh in the second, which decides, raises
  // MOVE and sets the step direction. The step happens as MOVE falls in the third, where the
  // tap count follows.
  assign step_decide   = timer[1:0] == 2'd1;
  assign goto_stepping = timer[16:2] != '0;
  assign scan_pass     = test_clean && scan_count_done;
  assign hunt_pass     = test_clean && (test_comma || hunt_count_done);
  assign test_fail     = budget_done || (test_error && slips_done);
  assign packet_end    = packet_char && phase_at_end;
  assign probe_hit_now = (char_seen && char_bad) || (packet_end && !packet_crc_ok);

  typedef struct packed {
    logic start_done;
    logic settled;
    logic scan_pass;
    logic hunt_pass;
    logic test_fail;
    logic scan_end;            // decision cycle at the last tap
    logic step_done;
    logic at_center;           // decision cycle at the center
    logic lost;
    logic frame_found;
    logic frame_missed;
    logic confirm_failed;
    logic confirm_done;
    logic period;
    logic offset_reached;
    logic probe_hit;
    logic probe_done;
  } request_t;

  request_t request;

  always_ff @(posedge clk) begin
    if (rst || timer_clear) begin
      request <= '0;
    end else begin
      request.start_done     <= timer[1:0] == 2'd3;
      request.settled        <= settle_done;
      request.scan_pass      <= scan_pass;
      request.hunt_pass      <= hunt_pass;
      request.test_fail      <= test_fail && !hunt_pass;
      request.scan_end       <= step_decide && tap_at_end;
      request.step_done      <= timer[1:0] == 2'd3;
      request.at_center      <= goto_stepping && step_decide && tap_at_center;
      request.lost           <= lost;
      request.frame_found    <= packet_char && packet_crc_ok;
      request.frame_missed   <= packet_char && !packet_crc_ok && frame_count_done;
      request.confirm_failed <= packet_end && !packet_crc_ok;
      request.confirm_done   <= packet_end && packet_crc_ok && confirms_done;
      request.period         <= period_done;
      request.offset_reached <= step_decide && offset_reached;
      request.probe_hit      <= probe_hit_now;
      request.probe_done     <= probe_count_done;
    end
  end

  logic [STATES-1:0] leave;

  always_comb begin
    leave              = '0;
    leave[START]       = request.start_done;
    leave[SCAN_SETTLE] = request.settled;
    leave[SCAN_TEST]   = request.scan_pass || request.test_fail;
    leave[SCAN_STEP]   = request.scan_end || request.step_done;
    leave[GOTO_CENTER] = request.at_center;
    leave[HUNT_SETTLE] = request.settled;
    leave[HUNT]        = request.hunt_pass || request.test_fail;
    leave[FRAME]       = request.lost || request.frame_found || request.frame_missed;
    leave[CONFIRM]     = request.lost || request.confirm_failed || request.confirm_done;
    leave[LOCKED]      = request.lost || request.period;
    leave[PROBE_OUT]   = request.lost || request.offset_reached;
    leave[PROBE_TEST]  = request.lost || request.probe_hit || request.probe_done;
    leave[PROBE_BACK]  = request.at_center;
  end

  assign timer_clear = |(state & leave);

  always_comb begin
    logic [STATES-1:0] stay;
    logic              scan_over;
    logic              lose;
    logic              give_up;
    stay      = state & ~leave;
    scan_over = state[SCAN_STEP] && request.scan_end;
    lose      = request.lost && (state[FRAME] || state[CONFIRM] || state[LOCKED]
                                 || state[PROBE_OUT] || state[PROBE_TEST]);
    give_up   = (scan_over && !eye_found)
             || (state[HUNT] && request.test_fail)
             || (state[FRAME] && !request.lost && request.frame_missed && !request.frame_found)
             || (state[LOCKED] && !request.lost && request.period && center_at_limit);

    control_next.state = stay;
    control_next.state[START]       = stay[START] || state == '0 || give_up;
    control_next.state[SCAN_SETTLE] = stay[SCAN_SETTLE] || (state[START] && leave[START])
        || (state[SCAN_STEP] && request.step_done && !request.scan_end);
    control_next.state[SCAN_TEST]   = stay[SCAN_TEST] || (state[SCAN_SETTLE] && request.settled);
    control_next.state[SCAN_STEP]   = stay[SCAN_STEP] || (state[SCAN_TEST] && leave[SCAN_TEST]);
    control_next.state[GOTO_CENTER] = stay[GOTO_CENTER] || (scan_over && eye_found) || lose;
    control_next.state[HUNT_SETTLE] = stay[HUNT_SETTLE]
        || (state[GOTO_CENTER] && request.at_center);
    control_next.state[HUNT]        = stay[HUNT] || (state[HUNT_SETTLE] && request.settled);
    control_next.state[FRAME]       = stay[FRAME] || (state[HUNT] && request.hunt_pass)
        || (state[CONFIRM] && !request.lost && request.confirm_failed);
    control_next.state[CONFIRM]     = stay[CONFIRM]
        || (state[FRAME] && !request.lost && request.frame_found);
    lock_event = state[CONFIRM] && !request.lost && request.confirm_done && !request.confirm_failed;
    control_next.state[LOCKED]      = stay[LOCKED] || lock_event
        || (state[PROBE_BACK] && request.at_center);
    control_next.state[PROBE_OUT]   = stay[PROBE_OUT]
        || (state[LOCKED] && !request.lost && request.period && !center_at_limit);
    control_next.state[PROBE_TEST]  = stay[PROBE_TEST]
        || (state[PROBE_OUT] && !request.lost && request.offset_reached);
    control_next.state[PROBE_BACK]  = stay[PROBE_BACK]
        || (state[PROBE_TEST] && !request.lost && (request.probe_hit || request.probe_done));
  end

  // DELAY STEPS
  logic loadn_next;
  logic direction_next;

  always_comb begin
    control_next.step_up =
        (state[SCAN_STEP] && step_decide && !tap_at_end)
        || (state[GOTO_CENTER] && goto_stepping && step_decide && !tap_at_center)
        || (state[PROBE_OUT] && !lost && step_decide && !offset_reached && control.probe_side)
        || (state[PROBE_BACK] && step_decide && !tap_at_center && !control.probe_side);
    control_next.step_down =
        (state[PROBE_OUT] && !lost && step_decide && !offset_reached && !control.probe_side)
        || (state[PROBE_BACK] && step_decide && !tap_at_center && control.probe_side);

    control_next.tap = control.tap + (control.step_down ? 7'h7F : 7'(control.step_up));
    if (state[START] || (state[GOTO_CENTER] && !goto_stepping)) control_next.tap = '0;

    loadn_next = !((state[START] || state[GOTO_CENTER]) && timer[16:1] == '0);
    direction_next = ((state[PROBE_OUT] || state[PROBE_TEST]) && !control.probe_side)
                  || (state[PROBE_BACK] && control.probe_side);
  end

  // ALIGNMENT RECORD
  logic slip_next;
  logic packet_take;
  logic late_take;
  logic early_skip;
  logic early_second;

  always_comb begin
    // gearbox position, four bits a cycle, ten per symbol taken
    control_next.position = (symbol_ready ? control.position + 4'd10 : control.position)
                            - 4'd4 + 4'(slip);

    // a code error while testing slips one bit, and ten slips fail the tap
    slip_next  = testing && test_error && !budget_done && !slips_done;
    blank_next = slip_next ? 3'd6 : (blank != '0) ? blank - 1'b1 : blank;
    slips_next = slips;
    if (testing && test_error && !budget_done) slips_next = slips + 1'b1;
    if ((state[SCAN_SETTLE] || state[HUNT_SETTLE]) && settle_done) slips_next = '0;

    // symbols, characters and steps counted per state
    count_next = count;
    if (testing && !budget_done) begin
      if (test_error) count_next = '0;
      else if (test_clean) count_next = count + 1'b1;
    end
    if ((state[FRAME] && packet_char) || (state[PROBE_TEST] && char_seen)
        || (state[PROBE_OUT] && (control.step_up || control.step_down)) || (doubting && packet_char))
      count_next = count + 1'b1;
    if ((state[SCAN_SETTLE] || state[HUNT_SETTLE]) && settle_done) count_next = '0;
    if ((state[HUNT] && hunt_pass) || (state[CONFIRM] && packet_end && !packet_crc_ok)
        || (state[LOCKED] && period_done) || (state[PROBE_OUT] && step_decide && offset_reached)
        || (state[PROBE_BACK] && leave[PROBE_BACK]))
      count_next = '0;

    // packet phase once the boundary is known
    // After two failed packet ends in a row, a clean window one character late or early moves
    // the phase there. A corrupted comma can decode as a data character and push the packets
    // one character late, and a data character can turn into a comma and pull them early. The
    // late packet is delivered and the early one is lost. Random data passes a shifted window
    // once in 128, so the first failed packet picks the side tried first. A bad character in
    // its window, or a pass one character after it, points late, and the early move then
    // waits a character for the late window to fail.
    late_take    = delivering && !doubting && packet_char && control.retry && packet_crc_ok;
    early_skip   = delivering && !doubting && packet_end && !packet_crc_ok && control.failed
                   && control.early_pass && !control.late_first;
    early_second = delivering && !doubting && packet_char && control.retry && !packet_crc_ok
                   && control.early_pass;

    control_next.phase = control.phase;
    if (tracking && packet_char) control_next.phase = phase_at_end ? 3'd0 : control.phase + 1'b1;
    if ((state[FRAME] && packet_char && packet_crc_ok) || restart) control_next.phase = '0;
    if (late_take) control_next.phase = '0;
    if (early_skip) control_next.phase = 3'd1;
    if (early_second) control_next.phase = 3'd2;
    packet_take = delivering && ((packet_end && packet_crc_ok) || late_take);

    control_next.failed     = control.failed;
    control_next.late_first = control.late_first;
    control_next.retry      = control.retry;
    control_next.early_pass = control.early_pass;
    if (packet_char) begin
      control_next.retry      = 1'b0;
      control_next.early_pass = control.phase == 3'd3 && packet_crc_ok;
      if (control.phase == 3'd0 && control.failed && packet_crc_ok) control_next.late_first = 1'b1;
    end
    if (packet_end) begin
      control_next.failed     = !packet_crc_ok && !early_skip;
      control_next.late_first = packet_chars_bad;
      control_next.retry      = !packet_crc_ok && control.failed && !early_skip;
      control_next.early_pass = control.early_pass && control.failed && control.late_first;
    end
    if (late_take || early_second) control_next.failed = 1'b0;
    if (doubting) control_next.retry = 1'b0;
    if (!delivering || (state[PROBE_BACK] && leave[PROBE_BACK])) begin
      control_next.failed = 1'b0;
      control_next.retry  = 1'b0;
    end

    // After a probe hit, the phase holds until a packet end fails. From then on any window that
    // passes starts the packet, until a packet end passes, or for FRAME_LIMIT characters. A
    // packet that only starts the phase is dropped, because one pass of random data is no proof.
    control_next.rephase = control.rephase;
    if (!state[LOCKED] || (doubting && packet_char && (packet_take || frame_count_done)))
      control_next.rephase = 1'b0;
    if (state[PROBE_BACK] && leave[PROBE_BACK] && control.probe_hit) control_next.rephase = 1'b1;

    confirms_next = confirms;
    if (state[FRAME]) confirms_next = '0;
    if (state[CONFIRM] && packet_end && packet_crc_ok) confirms_next = confirms + 1'b1;

    // loss bucket: a bad symbol or packet adds the step and a clean symbol takes 1 away
    control_next.score = control.score;
    if (bucket_bad)
      control_next.score = score_raised[6] ? 6'd63 : score_raised[5:0];
    else if (bucket_good && control.score != '0)
      control_next.score = control.score - 1'b1;
    if (state[START] || state[GOTO_CENTER] || (state[HUNT] && hunt_pass)
        || (state[PROBE_BACK] && leave[PROBE_BACK]))
      control_next.score = '0;

    // eye center and guard probes
    // The probe moves the data path's own sampling point, because the input pad has a single
    // DELAYF, so every symbol it samples past the eye edge is a lost data symbol. It therefore
    // goes out a fixed two taps and not a share of the eye found at alignment, which a phase
    // wander inside that eye can carry past the edge.
    control_next.center = control.center;
    if (state[SCAN_STEP] && step_decide && tap_at_end && eye_found)
      control_next.center = scan.best_start + 7'(scan.best_length >> 1);
    // an error at the probe point moves the center one tap away from it
    if (state[PROBE_TEST] && !request.lost && request.probe_hit)
      control_next.center = control.probe_side ? control.center - 1'b1 : control.center + 1'b1;

    control_next.probe_hit = control.probe_hit;
    if (state[LOCKED]) control_next.probe_hit = 1'b0;
    if (state[PROBE_TEST] && !request.lost && request.probe_hit) control_next.probe_hit = 1'b1;

    // after a hit the same side is probed again, which doubles the tracking rate
    control_next.probe_side = control.probe_side;
    if (state[GOTO_CENTER]) control_next.probe_side = 1'b0;
    if (state[PROBE_BACK] && leave[PROBE_BACK])
      control_next.probe_side = control.probe_side ^ !control.probe_hit;
  end

  // SCAN RECORD
  // A tap that passed only after a slip sampled a different bit, so it starts a new run even
  // when the tap before it passed.
  logic run_empty;
  logic run_beats_best;      // an extended run would be the longest
  logic best_empty;

  always_ff @(posedge clk) begin
    run_empty      <= scan.run_length == '0;
    run_beats_best <= scan.run_length >= scan.best_length;
    best_empty     <= scan.best_length == '0;
  end

  always_comb begin
    logic       fresh;
    logic [7:0] length;
    fresh     = run_empty || slips != '0;
    length    = fresh ? 8'd1 : scan.run_length + 1'b1;
    scan_next = scan;
    if (state[START]) begin
      scan_next.run_length  = '0;
      scan_next.best_length = '0;
    end
    if (state[SCAN_TEST] && request.scan_pass) begin
      scan_next.run_length = length;
      if (fresh) scan_next.run_start = control.tap;
      if (fresh ? best_empty : run_beats_best) begin
        scan_next.best_length = length;
        scan_next.best_start  = fresh ? control.tap : scan.run_start;
      end
    end else if (state[SCAN_TEST] && request.test_fail) begin
      scan_next.run_length = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scan     <= '0;
      timer    <= '0;
      count    <= '0;
      blank    <= '0;
      slip     <= 1'b0;
      slips    <= '0;
      confirms <= '0;
    end else begin
      scan     <= scan_next;
      timer    <= timer_clear ? '0 : timer + 1'b1;
      count    <= count_next;
      blank    <= blank_next;
      slip     <= slip_next;
      slips    <= slips_next;
      confirms <= confirms_next;
    end
  end

  // DELAY CONTROLS
  // MOVE rises with every step decision, so it follows the step bits.
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      link_up         <= 1'b0;
    end else begin
      delay_loadn     <= loadn_next;
      delay_move      <= control_next.step_up || control_next.step_down;
      delay_direction <= direction_next;
      link_up         <= delivering;
    end
  end

  // PACKET OUTPUT
  // Gray decoding and the range check take a cycle each.
  logic [BX_W-1:0]     bx_gray;
  logic [BX_W-1:0]     bx_decoded;
  logic [BX_W-1:0]     bx;
  logic [ADDR_W-1:0]   packet_addr;
  logic [ADDR_W-1:0]   decoded_addr;
  logic [HITMAP_W-1:0] packet_hitmap;
  logic [HITMAP_W-1:0] decoded_hitmap;
  logic                packet_valid;
  logic                decoded_valid;

  always_ff @(posedge clk) begin
    packet_valid  <= packet_take && !rst;
    bx_gray       <= packet[PKT_W-1 -: BX_W];
    packet_addr   <= packet[PKT_W-BX_W-1 -: ADDR_W];
    packet_hitmap <= packet[CRC7_W +: HITMAP_W];
  end

  always_comb begin
    bx_decoded[BX_W-1] = bx_gray[BX_W-1];
    for (int i = BX_W - 2; i >= 0; i--) bx_decoded[i] = bx_decoded[i + 1] ^ bx_gray[i];
  end

  always_ff @(posedge clk) begin
    decoded_valid  <= packet_valid && !rst;
    bx             <= bx_decoded;
    decoded_addr   <= packet_addr;
    decoded_hitmap <= packet_hitmap;
  end

  logic range_event;

  always_ff @(posedge clk) begin
    out_valid   <= decoded_valid && 13'(bx) < orbit_len && !rst;
    range_event <= decoded_valid && 13'(bx) >= orbit_len && !rst;
    out_data    <= {bx, decoded_addr, decoded_hitmap};
  end

  // EVENT COUNTS
  logic lock_seen;

  always_ff @(posedge clk) lock_seen <= lock_event && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_errors  <= '0;
      crc_errors   <= '0;
      range_errors <= '0;
      realigns     <= '0;
    end else begin
      code_errors  <= code_errors + 16'(code_event);
      crc_errors   <= crc_errors + 16'(crc_event);
      range_errors <= range_errors + 16'(range_event);
      realigns     <= realigns + 16'(lock_seen);
    end
  end

endmodule
