// Testbench of kc_tagger_ring: order, back-pressure, room, reset and SECDED errors at four sizes.
`timescale 1ns / 1ps

module test_tagger_ring_case #(
  parameter int DATA_W = 24,
  parameter int DEPTH_LOG2 = 9,
  parameter int ROOM = 1,
  parameter int SEED = 1
) (
  output int   checks,
  output int   errors,
  output int   latency,
  output int   rate_permille,
  output logic done
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int CHECK_W = kc_pkg::secded_check_w(DATA_W);
  localparam int FLAG_COPIES = 4;
  localparam int WORD_W = DATA_W + CHECK_W + FLAG_COPIES;
  localparam int FLAG = DATA_W - 1;
  localparam int COPY_BASE = DATA_W + CHECK_W;
  localparam int LEVEL_MAX = DEPTH - ROOM + 1;   // writer that writes on every cycle with room
  localparam int LATENCY_LIMIT = 6;
  localparam int RATE_CYCLES = 4000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // DEVICE
  logic                wr_valid = 1'b0;
  logic [DATA_W-1:0]   wr_data = '0;
  logic                wr_room;
  logic                rd_valid;
  logic                rd_ready = 1'b0;
  logic [DATA_W-1:0]   rd_data;
  logic                rd_sbe;
  logic                rd_dbe;
  logic [DEPTH_LOG2:0] level;

  kc_tagger_ring #(.DATA_W(DATA_W), .DEPTH_LOG2(DEPTH_LOG2), .ROOM(ROOM)) dut (
    .clk, .rst,
    .wr_valid, .wr_data, .wr_idle(!wr_valid), .wr_room,
    .rd_valid, .rd_ready, .rd_data, .rd_sbe, .rd_dbe,
    .level,
    .scrub_tick(1'b0), .scrub_force(1'b0), .back_force(1'b0), .scrub_addr('0), .scrub_miss(), .ecc_valid(), .ecc_dbe(),
    .ecc_scrub(), .ecc_addr()
  );

  string phase = "reset";

  task automatic fail(input string what);
    errors++;
    if (errors <= 20)
      $display("FAIL DATA_W=%0d DEPTH_LOG2=%0d ROOM=%0d at %0t ns (%s): %s", DATA_W, DEPTH_LOG2,
               ROOM, $time, phase, what);
  endtask

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) fail(what);
  endtask

  // SCOREBOARD
  typedef struct {
    logic [DATA_W-1:0] data;
    logic              sbe;
    logic              dbe;
    bit                injected;
    longint            written_at;
  } entry_t;

  entry_t expected [$];
  longint cycle = 0;
  int     written = 0;                  // since the last reset
  int     taken = 0;
  int     last_delay = -1;
  bit     after_reset = 1'b0;
  bit     room_known = 1'b0;
  bit     room_expect;
  int     room_level;
  bit     held = 1'b0;
  logic [DATA_W-1:0] held_data;
  logic   held_sbe, held_dbe;
  bit     edge_valid = 1'b0;
  bit     edge_take = 1'b0;
  int     sbe_seen = 0;
  int     dbe_seen = 0;
  int     level_peak = 0;

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      expected.delete();
      written = 0;
      taken = 0;
      after_reset = 1'b1;
      room_known = 1'b0;
      held = 1'b0;
      edge_valid = 1'b0;
      edge_take = 1'b0;
    end else begin
      int outstanding;
      outstanding = expected.size();

      if (after_reset) begin
        checks++;
        if (rd_valid !== 1'b0 || level !== '0)
          fail($sformatf("after reset rd_valid %b level %0d", rd_valid, level));
        after_reset = 1'b0;
      end

      // room as of the previous cycle
      checks++;
      if (room_known && wr_room !== room_expect)
        fail($sformatf("wr_room %b, level was %0d the cycle before", wr_room, room_level));
      // the words in the two read stages keep their slots
      room_level = int'(level) + int'(dut.stage_valid[0]) + int'(dut.stage_valid[1]);
      room_expect = room_level < DEPTH - ROOM;
      room_known = 1'b1;

      // level counts written words not yet issued
      checks++;
      if ($isunknown(level) || int'(level) > outstanding || int'(level) > LEVEL_MAX)
        fail($sformatf("level %0d with %0d words outstanding, limit %0d", level, outstanding, LEVEL_MAX));
      if (int'(level) > level_peak) level_peak = int'(level);

      // output held under back-pressure
      if (held) begin
        checks++;
        if (rd_valid !== 1'b1 || rd_data !== held_data || rd_sbe !== held_sbe || rd_dbe !== held_dbe)
          fail($sformatf("stalled output changed: valid %b data %h sbe %b dbe %b, was %h %b %b", rd_valid,
                         rd_data, rd_sbe, rd_dbe, held_data, held_sbe, held_dbe));
      end

      // output word
      checks++;
      if ($isunknown(rd_valid)) fail("rd_valid unknown");
      else if (rd_valid && outstanding == 0) fail($sformatf("rd_valid with nothing written, data %h", rd_data));
      else if (rd_valid && rd_ready) begin
        entry_t word;
        word = expected.pop_front();
        checks++;
        if (rd_data[FLAG] !== word.data[FLAG])
          fail($sformatf("word %0d: end flag %b, expected %b (sbe %b dbe %b)", taken, rd_data[FLAG],
                         word.data[FLAG], rd_sbe, rd_dbe));
        checks++;
        if (rd_sbe !== word.sbe || rd_dbe !== word.dbe)
          fail($sformatf("word %0d: sbe %b dbe %b, expected %b %b", taken, rd_sbe, rd_dbe, word.sbe,
                         word.dbe));
        if (!word.dbe) begin
          checks++;
          if (rd_data !== word.data)
            fail($sformatf("word %0d: data %h, expected %h", taken, rd_data, word.data));
        end
        sbe_seen += int'(rd_sbe === 1'b1);
        dbe_seen += int'(rd_dbe === 1'b1);
        last_delay = int'(cycle - word.written_at);
        taken++;
      end

      held = rd_valid && !rd_ready;
      held_data = rd_data;
      held_sbe = rd_sbe;
      held_dbe = rd_dbe;
      edge_valid = rd_valid;
      edge_take = rd_valid && rd_ready;

      // input word
      if (wr_valid) begin
        entry_t word;
        checks++;
        if (!wr_room) fail("testbench wrote without wr_room");
        word.data = wr_data;
        word.sbe = 1'b0;
        word.dbe = 1'b0;
        word.injected = 1'b0;
        word.written_at = cycle;
        expected.push_back(word);
        written++;
      end
    end
  end

  // ERROR INJECTION
  // The stored word holds the data with the end flag on top, the SECDED check bits and then
  // the flag copies.
  typedef enum int {
    SINGLE_DATA, SINGLE_FLAG, SINGLE_CHECK, SINGLE_COPY,
    DOUBLE_DATA, DOUBLE_FLAG_DATA, DOUBLE_FLAG_CHECK, DOUBLE_DATA_CHECK, DOUBLE_CHECK,
    DOUBLE_FLAG_COPY, DOUBLE_COPY, DOUBLE_CHECK_COPY, PATTERNS
  } pattern_t;

  int injected [PATTERNS][2];           // by pattern and stored end flag

  function automatic int data_bit();
    return $urandom % (DATA_W - 1);
  endfunction

  function automatic int check_bit();
    return DATA_W + $urandom % CHECK_W;
  endfunction

  function automatic int copy_bit();
    return COPY_BASE + $urandom % FLAG_COPIES;
  endfunction

  function automatic logic [WORD_W-1:0] two_bits(input int first, input int second);
    logic [WORD_W-1:0] mask;
    mask = '0;
    mask[first] = 1'b1;
    mask[second] = 1'b1;
    return mask;
  endfunction

  // The word must still be in the block RAM, at or past the first unissued word.
  task automatic inject(input int serial, input pattern_t pattern);
    int index;
    int position;
    int other;
    logic [WORD_W-1:0] stored;
    logic [WORD_W-1:0] mask;
    logic sbe, dbe;

    position = serial - taken;
    if (position < 0 || position >= expected.size() || expected[position].injected) return;
    index = serial % DEPTH;
    stored = dut.mem[index];
    checks++;
    if (stored[DATA_W-1:0] !== expected[position].data
        || stored[COPY_BASE +: FLAG_COPIES] !== {FLAG_COPIES{expected[position].data[FLAG]}}) begin
      fail($sformatf("word %0d not found at index %0d: %h, data %h", serial, index, stored,
                     expected[position].data));
      return;
    end

    mask = '0;
    case (pattern)
      SINGLE_DATA:       mask[data_bit()] = 1'b1;
      SINGLE_FLAG:       mask[FLAG] = 1'b1;
      SINGLE_CHECK:      mask[check_bit()] = 1'b1;
      SINGLE_COPY:       mask[copy_bit()] = 1'b1;
      DOUBLE_DATA: begin
        other = data_bit();
        mask = two_bits(other, (other + 1 + $urandom % (DATA_W - 2)) % (DATA_W - 1));
      end
      DOUBLE_FLAG_DATA:  mask = two_bits(FLAG, data_bit());
      DOUBLE_FLAG_CHECK: mask = two_bits(FLAG, check_bit());
      DOUBLE_DATA_CHECK: mask = two_bits(data_bit(), check_bit());
      DOUBLE_CHECK: begin
        other = $urandom % CHECK_W;
        mask = two_bits(DATA_W + other, DATA_W + (other + 1 + $urandom % (CHECK_W - 1)) % CHECK_W);
      end
      DOUBLE_FLAG_COPY:  mask = two_bits(FLAG, copy_bit());
      DOUBLE_COPY: begin
        other = $urandom % FLAG_COPIES;
        mask = two_bits(COPY_BASE + other, COPY_BASE + (other + 1 + $urandom % (FLAG_COPIES - 1)) % FLAG_COPIES);
      end
      DOUBLE_CHECK_COPY: mask = two_bits(check_bit(), copy_bit());
      default: ;
    endcase

    // copies lie outside the SECDED code
    case ($countones(mask[COPY_BASE-1:0]))
      0: {sbe, dbe} = 2'b00;
      1: {sbe, dbe} = 2'b10;
      default: {sbe, dbe} = 2'b01;
    endcase
    dut.mem[index] = stored ^ mask;
    expected[position].sbe = sbe;
    expected[position].dbe = dbe;
    expected[position].injected = 1'b1;
    injected[pattern][expected[position].data[FLAG]]++;
  endtask

  // DRIVER
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_TOGGLE, READY_BURSTS, READY_LATE} ready_mode_t;

  ready_mode_t ready_mode = READY_LOW;
  int  ready_chance = 100;              // percent
  int  write_chance = 0;                // percent
  int  write_budget = 0;                // words, negative for no limit
  int  flag_mode = 0;                   // random, always 0, always 1
  int  inject_chance = 0;               // per mille and cycle
  int  reset_request = 0;
  int  burst_left = 0;
  int  word_age = 0;
  int  word_wait = 1;

  always @(negedge clk) begin
    if (reset_request > 0) begin
      rst = 1'b1;
      reset_request--;
    end else begin
      rst = 1'b0;
    end

    // read side
    if (rd_valid && (!edge_valid || edge_take)) begin
      word_age = 0;
      word_wait = 1 + $urandom % 3;
    end else if (rd_valid) begin
      word_age++;
    end
    case (ready_mode)
      READY_HIGH:   rd_ready = 1'b1;
      READY_LOW:    rd_ready = 1'b0;
      READY_RANDOM: rd_ready = ($urandom % 100) < ready_chance;
      READY_TOGGLE: rd_ready = !rd_ready;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          rd_ready = !rd_ready;
          burst_left = rd_ready ? 1 + $urandom % 40 : 20 + $urandom % 300;
        end
        burst_left--;
      end
      READY_LATE:   rd_ready = !rd_valid || word_age >= word_wait;
      default: ;
    endcase

    // write side
    wr_valid = 1'b0;
    if (!rst && wr_room === 1'b1 && write_budget != 0 && ($urandom % 100) < write_chance) begin
      wr_valid = 1'b1;
      wr_data = DATA_W'({$urandom, $urandom});
      case (flag_mode)
        0: wr_data[FLAG] = ($urandom % 4) == 0;
        1: wr_data[FLAG] = 1'b0;
        default: wr_data[FLAG] = 1'b1;
      endcase
      if (write_budget > 0) write_budget--;
    end

    // random errors in unissued words, two words clear of the read pointer
    if (!rst && inject_chance > 0 && ($urandom % 1000) < inject_chance) begin
      int first;
      first = written - int'(level) + 2;
      if (first < written) inject(first + $urandom % (written - first), pattern_t'($urandom % PATTERNS));
    end
  end

  // STEPS
  task automatic drain(input ready_mode_t mode = READY_HIGH);
    int waited;
    write_budget = 0;
    ready_mode = mode;
    ready_chance = 50;
    waited = 0;
    while (expected.size() != 0 && waited < 40 * DEPTH + 2000) begin
      @(negedge clk);
      waited++;
    end
    checks++;
    if (expected.size() != 0) fail($sformatf("%0d words never came out", expected.size()));
    repeat (4) @(negedge clk);
  endtask

  task automatic run_traffic(input string name, input int writes, input ready_mode_t mode, input int ready_percent,
                             input int cycles, input int inject_permille);
    phase = name;
    write_chance = writes;
    write_budget = -1;
    flag_mode = 0;
    ready_mode = mode;
    ready_chance = ready_percent;
    inject_chance = inject_permille;
    repeat (cycles) @(negedge clk);
    inject_chance = 0;
    drain();
  endtask

  task automatic measure_latency();
    int taken_before;
    drain();
    phase = "latency";
    taken_before = taken;
    write_chance = 100;
    write_budget = 1;
    repeat (2) @(negedge clk);
    drain();
    checks++;
    if (taken != taken_before + 1) begin
      fail("latency word not taken");
    end else if (latency < 0) begin
      latency = last_delay;
      checks++;
      if (latency > LATENCY_LIMIT) fail($sformatf("latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
    end else if (last_delay != latency) begin
      fail($sformatf("latency %0d cycles, %0d before", last_delay, latency));
    end
  endtask

  // Fill with reads stopped, then damage the unissued words in order of pattern.
  task automatic fill_and_inject(input int flag, input int offset, input ready_mode_t drain_mode);
    int first;
    drain();
    phase = flag == 0 ? "fill, random end flags" : flag == 1 ? "fill, end flags 0" : "fill, end flags 1";
    flag_mode = flag;
    ready_mode = READY_LOW;
    write_chance = 100;
    write_budget = -1;
    repeat (DEPTH + 40) @(negedge clk);
    write_budget = 0;
    repeat (4) @(negedge clk);
    checks++;
    if (int'(level) != LEVEL_MAX - 2 || wr_room !== 1'b0)
      fail($sformatf("full ring: level %0d wr_room %b, expected %0d and 0", level, wr_room, LEVEL_MAX - 2));

    first = written - int'(level) + 1;
    for (int n = 0; n < 3 * PATTERNS && first + n < written; n++) inject(first + n, pattern_t'((n + offset) % PATTERNS));
    repeat (3) @(negedge clk);

    drain(drain_mode);
    drain();
    flag_mode = 0;
  endtask

  // Reset with the ring in the state that the given traffic leaves after a random time.
  task automatic reset_in_traffic(input int writes, input ready_mode_t mode, input int ready_percent,
                                  input int length);
    phase = "reset in traffic";
    write_chance = writes;
    write_budget = -1;
    ready_mode = mode;
    ready_chance = ready_percent;
    repeat (30 + $urandom % (2 * DEPTH)) @(negedge clk);
    write_budget = 0;
    reset_request = length;
    repeat (length + 2) @(negedge clk);
    ready_mode = READY_HIGH;
    repeat (30) @(negedge clk);
    checks++;
    if (written != 0 || rd_valid !== 1'b0 || level !== '0 || wr_room !== 1'b1)
      fail($sformatf("after reset: %0d words written, rd_valid %b level %0d wr_room %b", written, rd_valid,
                     level, wr_room));
    run_traffic("traffic after reset", 70, READY_RANDOM, 70, 300, 0);
  endtask

  initial begin
    int taken_before;
    int written_before;
    checks = 0;
    errors = 0;
    latency = -1;
    rate_permille = 0;
    done = 1'b0;
    void'($urandom(SEED));

    checks++;
    if ($bits(dut.mem[0]) != WORD_W) fail($sformatf("stored word of %0d bits, expected %0d", $bits(dut.mem[0]), WORD_W));

    reset_request = 4;
    repeat (8) @(negedge clk);
    measure_latency();

    // throughput with a write and a read on every cycle
    drain();
    phase = "throughput";
    write_chance = 100;
    write_budget = -1;
    ready_mode = READY_HIGH;
    repeat (50) @(negedge clk);
    taken_before = taken;
    written_before = written;
    repeat (RATE_CYCLES) @(negedge clk);
    rate_permille = (taken - taken_before) * 1000 / RATE_CYCLES;
    checks++;
    if (rate_permille < 950 || written - written_before < RATE_CYCLES * 95 / 100)
      fail($sformatf("%0d words out and %0d in over %0d cycles", taken - taken_before, written - written_before,
                     RATE_CYCLES));
    drain();

    // fill to the room limit, single and double errors
    fill_and_inject(1, 0, READY_RANDOM);
    fill_and_inject(1, PATTERNS / 2, READY_LATE);
    fill_and_inject(2, 0, READY_TOGGLE);
    fill_and_inject(2, PATTERNS / 2, READY_BURSTS);
    fill_and_inject(0, 0, READY_RANDOM);
    measure_latency();

    // random traffic
    run_traffic("writes 90%, reads 90%", 90, READY_RANDOM, 90, 3000, 20);
    run_traffic("writes 50%, reads 50%", 50, READY_RANDOM, 50, 3000, 20);
    run_traffic("writes 90%, reads 10%", 90, READY_RANDOM, 10, 3000, 20);
    run_traffic("writes 20%, reads 95%", 20, READY_RANDOM, 95, 3000, 20);
    run_traffic("writes 100%, ready toggles", 100, READY_TOGGLE, 0, 3000, 20);
    run_traffic("writes 60%, ready toggles", 60, READY_TOGGLE, 0, 3000, 20);
    run_traffic("writes 100%, long stalls", 100, READY_BURSTS, 0, 6000, 20);
    run_traffic("writes 30%, long stalls", 30, READY_BURSTS, 0, 6000, 20);
    measure_latency();

    // ready drops on the cycle a word appears
    run_traffic("writes 100%, late ready", 100, READY_LATE, 0, 3000, 20);
    run_traffic("writes 40%, late ready", 40, READY_LATE, 0, 3000, 20);
    run_traffic("writes 10%, late ready", 10, READY_LATE, 0, 2000, 20);
    measure_latency();

    // reset in the middle of traffic
    reset_in_traffic(100, READY_LOW, 0, 1);
    reset_in_traffic(90, READY_RANDOM, 10, 2);
    reset_in_traffic(80, READY_RANDOM, 80, 1);
    reset_in_traffic(100, READY_TOGGLE, 0, 3);
    reset_in_traffic(60, READY_LATE, 0, 1);
    reset_in_traffic(100, READY_BURSTS, 0, 1);
    measure_latency();

    // every pattern with both end flag values
    for (int p = 0; p < PATTERNS; p++)
      for (int f = 0; f < 2; f++) begin
        pattern_t pattern;
        pattern = pattern_t'(p);
        checks++;
        if (injected[p][f] == 0) fail($sformatf("pattern %s never injected with end flag %0d", pattern.name(), f));
      end

    $display("DATA_W=%0d DEPTH_LOG2=%0d ROOM=%0d: latency %0d cycles, %0d.%03d words/cycle, peak level %0d, %0d sbe and %0d dbe words, %0d checks, %0d failed",
             DATA_W, DEPTH_LOG2, ROOM, latency, rate_permille / 1000, rate_permille % 1000, level_peak, sbe_seen,
             dbe_seen, checks, errors);
    done = 1'b1;
  end

endmodule

// Scrub of a ring word that a push reaches in the cycle of the scrub read, and of one that no
// push reaches.
module test_tagger_ring_scrub #(
  parameter bit PUSH_ON_ROOM = 1'b0
) (
  output int   checks,
  output int   errors,
  output logic done
);

  localparam int DATA_W = 24;
  localparam int DEPTH_LOG2 = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic                  wr_valid = 1'b0;
  logic [DATA_W-1:0]     wr_data = '0;
  logic                  wr_room;
  logic                  rd_valid;
  logic                  rd_ready = 1'b0;
  logic [DATA_W-1:0]     rd_data;
  logic                  rd_sbe, rd_dbe;
  logic [DEPTH_LOG2:0]   level;
  logic                  scrub_tick = 1'b0;
  logic [DEPTH_LOG2-1:0] scrub_addr = '0;
  logic                  scrub_miss, ecc_valid, ecc_dbe, ecc_scrub;
  logic [DEPTH_LOG2-1:0] ecc_addr;

  kc_tagger_ring #(.DATA_W(DATA_W), .DEPTH_LOG2(DEPTH_LOG2), .ROOM(1), .PUSH_ON_ROOM(PUSH_ON_ROOM)) dut (
    .clk, .rst,
    .wr_valid, .wr_data, .wr_idle(!wr_valid), .wr_room,
    .rd_valid, .rd_ready, .rd_data, .rd_sbe, .rd_dbe,
    .level,
    .scrub_tick, .scrub_force(1'b0), .back_force(1'b0), .scrub_addr, .scrub_miss, .ecc_valid, .ecc_dbe, .ecc_scrub, .ecc_addr
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL ring scrub (push on room %b) at %0t ns: %s", PUSH_ON_ROOM, $time, what);
    end
  endtask

  // One word pushed and read back, with the scrub read of its slot in the cycle of the push
  // when pushed_with_scrub is set.
  task automatic scrub_case(input bit pushed_with_scrub);
    logic [3:0]        slot;
    logic [33:0]       stale;
    logic [DATA_W-1:0] word;
    int                events;

    // words ahead of it keep the pushed word in the RAM until the write-back is done
    for (int n = 0; n < 8; n++) begin
      @(negedge clk);
      wr_valid = 1'b1;
      wr_data = DATA_W'(n);
    end
    @(negedge clk);
    wr_valid = 1'b0;
    repeat (4) @(negedge clk);

    slot = dut.wr_ptr[3:0];
    stale = dut.mem[slot];
    dut.mem[slot] = stale ^ 34'h0_0000_0010;
    word = DATA_W'($urandom) & ~(DATA_W'(1) << (DATA_W - 1));
    @(negedge clk);
    scrub_addr = slot;
    scrub_tick = 1'b1;
    @(negedge clk);
    scrub_tick = 1'b0;
    wr_valid = pushed_with_scrub;
    wr_data = word;
    check(dut.scrub_slot, "the scrub read did not take the cycle after the tick");
    check(!wr_valid || wr_room, "testbench pushed without wr_room");
    @(negedge clk);
    wr_valid = 1'b0;
    events = 0;
    repeat (12) begin
      @(negedge clk);
      if (ecc_valid) begin
        events++;
        check(ecc_scrub && !ecc_dbe && ecc_addr == slot,
              $sformatf("event scrub %b dbe %b address %0d, expected a scrub single error at %0d", ecc_scrub,
                        ecc_dbe, ecc_addr, slot));
      end
    end
    if (!pushed_with_scrub)
      check(dut.mem[slot] == stale, $sformatf("slot %0d holds %h after the scrub, %h before the error", slot,
                                              dut.mem[slot], stale));
    rd_ready = 1'b1;
    for (int n = 0; n < (pushed_with_scrub ? 9 : 8); n++) begin
      while (!rd_valid) @(negedge clk);
      if (n == 8)
        check(rd_data == word && !rd_sbe && !rd_dbe,
              $sformatf("word pushed with the scrub read came out %h (sbe %b), pushed %h", rd_data, rd_sbe, word));
      else
        check(rd_data == DATA_W'(n), $sformatf("word %0d came out %h", n, rd_data));
      @(negedge clk);
    end
    rd_ready = 1'b0;
    check(events == 1, $sformatf("%0d ECC events for one single error", events));
    repeat (4) @(negedge clk);
  endtask

  initial begin
    checks = 0;
    errors = 0;
    done = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);
    for (int n = 0; n < 6; n++) scrub_case(n % 2 == 0);
    check(!scrub_miss, "scrub miss");
    done = 1'b1;
  end

endmodule

// Forced write-back: a push in every cycle leaves the write-back no free cycle, so it waits
// for back_force, which takes the room away until it is done. Every word pushed must come out
// in order, only later.
module test_tagger_ring_force #(
  parameter bit PUSH_ON_ROOM = 1'b0
) (
  output int   checks,
  output int   errors,
  output logic done
);

  localparam int DATA_W = 24;
  localparam int DEPTH_LOG2 = 9;
  localparam int WORD_W = 4 + kc_pkg::secded_check_w(DATA_W) + DATA_W;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic                  wr_valid = 1'b0;
  logic [DATA_W-1:0]     wr_data = '0;
  logic                  wr_room;
  logic                  rd_valid;
  logic                  rd_ready = 1'b0;
  logic [DATA_W-1:0]     rd_data;
  logic                  rd_sbe, rd_dbe;
  logic [DEPTH_LOG2:0]   level;
  logic                  scrub_tick = 1'b0;
  logic [DEPTH_LOG2-1:0] scrub_addr = '0;
  logic                  scrub_miss, ecc_valid, ecc_dbe, ecc_scrub;
  logic [DEPTH_LOG2-1:0] ecc_addr;
  logic [5:0]            since_tick = 6'd63;

  // Forcing limits of the tagger, counted from the tick
  always @(posedge clk) since_tick <= scrub_tick ? 6'd0 : since_tick + 6'(since_tick != 6'd63);

  kc_tagger_ring #(.DATA_W(DATA_W), .DEPTH_LOG2(DEPTH_LOG2), .ROOM(1), .PUSH_ON_ROOM(PUSH_ON_ROOM)) dut (
    .clk, .rst,
    .wr_valid, .wr_data, .wr_idle(!wr_valid), .wr_room,
    .rd_valid, .rd_ready, .rd_data, .rd_sbe, .rd_dbe,
    .level,
    .scrub_tick, .scrub_force(since_tick >= 6'd30), .back_force(since_tick >= 6'd48), .scrub_addr, .scrub_miss,
    .ecc_valid, .ecc_dbe, .ecc_scrub, .ecc_addr
  );

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL ring forced write-back (push on room %b) at %0t ns: %s", PUSH_ON_ROOM, $time, what);
    end
  endtask

  // WRITER AND READER
  // The writer pushes in every cycle with room, the reader takes in every cycle.
  int pushed = 0;
  int taken = 0;
  int room_down = 0;
  int back_at = -1;
  bit writing = 1'b0;

  always @(negedge clk) begin
    wr_valid = writing && wr_room;
    wr_data = DATA_W'(pushed) & ~(DATA_W'(1) << (DATA_W - 1));
  end

  always @(posedge clk) begin
    if (wr_valid) pushed++;
    if (writing && !wr_room) room_down++;
    if (dut.write_back) back_at = int'(since_tick);
    if (rd_valid && rd_ready) begin
      check(rd_data == DATA_W'(taken) && !rd_sbe && !rd_dbe,
            $sformatf("word %0d came out %h (sbe %b dbe %b)", taken, rd_data, rd_sbe, rd_dbe));
      taken++;
    end
  end

  initial begin
    int slot;
    logic [WORD_W-1:0] stale;

    checks = 0;
    errors = 0;
    done = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    rd_ready = 1'b1;
    writing = 1'b1;
    repeat (20) @(negedge clk);

    for (int n = 0; n < 4; n++) begin
      // a word outside the contents, well ahead of the writer
      slot = (int'(dut.wr_ptr) + 200) % (1 << DEPTH_LOG2);
      stale = dut.mem[slot];
      dut.mem[slot] = stale ^ (WORD_W'(1) << (3 + 7 * n));
      room_down = 0;
      back_at = -1;
      @(negedge clk);
      scrub_addr = DEPTH_LOG2'(slot);
      scrub_tick = 1'b1;
      @(negedge clk);
      scrub_tick = 1'b0;
      repeat (62) @(negedge clk);
      check(back_at >= 48, $sformatf("write-back %0d cycles after the tick, before it was forced", back_at));
      check(dut.mem[slot] == stale, $sformatf("slot %0d holds %h after the write-back, %h before the error", slot,
                                              dut.mem[slot], stale));
      check(room_down >= 1 && room_down <= 3, $sformatf("room taken away for %0d cycles", room_down));
    end

    writing = 1'b0;
    repeat (40) @(negedge clk);
    check(pushed > 4 * 64 && taken == pushed, $sformatf("%0d words pushed, %0d taken", pushed, taken));
    check(!scrub_miss, "scrub miss");
    $display("test_tagger_ring forced write-back (push on room %b): %0d words, written back %0d cycles after the tick",
             PUSH_ON_ROOM, pushed, back_at);
    done = 1'b1;
  end

endmodule

module test_tagger_ring;

  localparam int CASES = 8;

  int   checks [CASES];
  int   errors [CASES];
  int   latency [CASES];
  int   rate [CASES];
  logic done [CASES];

  test_tagger_ring_case #(.DATA_W(24), .DEPTH_LOG2(9), .ROOM(1), .SEED(11)) input_fifo (
    checks[0], errors[0], latency[0], rate[0], done[0]);
  test_tagger_ring_case #(.DATA_W(25), .DEPTH_LOG2(9), .ROOM(5), .SEED(12)) probe_buffer (
    checks[1], errors[1], latency[1], rate[1], done[1]);
  test_tagger_ring_case #(.DATA_W(24), .DEPTH_LOG2(4), .ROOM(1), .SEED(13)) small_room_1 (
    checks[2], errors[2], latency[2], rate[2], done[2]);
  test_tagger_ring_case #(.DATA_W(25), .DEPTH_LOG2(4), .ROOM(5), .SEED(14)) small_room_5 (
    checks[3], errors[3], latency[3], rate[3], done[3]);
  test_tagger_ring_scrub scrub (checks[4], errors[4], done[4]);
  test_tagger_ring_scrub #(.PUSH_ON_ROOM(1'b1)) scrub_on_room (checks[5], errors[5], done[5]);
  test_tagger_ring_force force_back (checks[6], errors[6], done[6]);
  test_tagger_ring_force #(.PUSH_ON_ROOM(1'b1)) force_back_on_room (checks[7], errors[7], done[7]);

  initial begin
    int total_checks;
    int total_errors;
    #1;
    for (int n = 0; n < CASES; n++) wait (done[n] === 1'b1);
    total_checks = 0;
    total_errors = 0;
    for (int n = 0; n < CASES; n++) begin
      total_checks += checks[n];
      total_errors += errors[n];
    end
    $display("test_tagger_ring: %0d checks, %0d failed", total_checks, total_errors);
    if (total_errors != 0) $fatal(1, "test_tagger_ring FAILED");
    $display("RESULT: PASS");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "test_tagger_ring: time-out");
  end

endmodule
