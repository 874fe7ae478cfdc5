// Event counter RAM of the host port, with SECDED words, its own scrub and the count gathering.
module kc_host_counters (
  input  logic                clk,              // osc
  input  logic                rst,

  // HOST READ
  input  logic                read,
  input  logic [7:0]          read_index,       // counter address - 0x100
  output logic                read_valid,
  output logic [31:0]         read_data,
  input  logic                clear,            // counter reset

  // COUNT POLLS
  output logic [6:0]          poll_word,        // steady while a request is open
  output logic                lrx_request,      // toggles
  input  logic                lrx_answer,
  input  logic [31:0]         lrx_data,
  output logic                core_request,
  input  logic                core_answer,
  input  logic [31:0]         core_data,
  input  logic [3:0]          group_reset,      // {ecc, timing, lane, lrx} sources held in reset

  // OSC EVENTS
  input  logic                clock_loss,
  input  logic [2:0]          domain_reset,     // {ltx, lrx, core}, one pulse per reset
  input  logic                host_error,

  // STATUS AND ECC EVENTS
  output logic                dbe_counted,      // an ECC double count moved
  output logic                not_logged_counted,
  output logic                ecc_valid,
  output kc_pkg::ecc_event_t  ecc_event
);

  import kc_pkg::*;

  localparam int WORDS   = 88;                 // counter pairs 0x100 .. 0x1AF
  localparam int LAST    = 256;                // base of the words that keep the last counts
  localparam int TIMEOUT = 32;                 // steps a poll may take
  localparam int CHECK_W = secded_check_w(64);

  localparam logic [2:0] GROUP_LRX    = 3'd0;
  localparam logic [2:0] GROUP_LANE   = 3'd1;
  localparam logic [2:0] GROUP_TIMING = 3'd2;
  localparam logic [2:0] GROUP_ECC    = 3'd3;
  localparam logic [2:0] GROUP_OSC    = 3'd4;

  // Groups by index: link-rx below 0x60, lane below 0x80, ECC below 0x92 and at 0xA8, timing
  // for the command counts and osc for the rest.
  function automatic logic [2:0] group_of(input logic [7:0] index);
    if (!index[7] && !(index[6] && index[5]))   return GROUP_LRX;
    if (!index[7])                              return GROUP_LANE;
    if (index[6:4] == 3'h0 || index[6:1] == 6'h08 || index == 8'hA8) return GROUP_ECC;
    if (index == 8'hA0 || index == 8'hA1 || index == 8'hA2 || index == 8'hA4 || index == 8'hAA)
      return GROUP_TIMING;
    return GROUP_OSC;
  endfunction

  // RAM
  // 512 words of two counters and their check bits, mapped to two DP16KD by inference.
  logic                  write_en;
  logic [8:0]            write_addr;
  logic [63:0]           write_data;
  logic [CHECK_W-1:0]    write_check;
  logic [8:0]            read_addr;

  (* no_rw_check *) logic [63+CHECK_W:0] mem [512];
  logic [63+CHECK_W:0] array_out;
  logic [63+CHECK_W:0] ram_out;

  kc_secded_enc #(.DATA_W(64)) encoder (.data(write_data), .check(write_check));

  always_ff @(posedge clk) begin
    if (write_en) mem[write_addr] <= {write_check, write_data};
    array_out <= mem[read_addr];
    ram_out   <= array_out;
  end

  // CHECK
  // A word read in step s is corrected and registered at the end of step s + 2.
  logic [63:0] corrected;
  logic        sbe, dbe;
  logic [63:0] word;
  logic        word_dbe;
  logic [1:0]  reading;                        // read issued 1 and 2 cycles ago
  logic [1:0]  scrubbing;
  logic [8:0]  addr_0, addr_1;

  kc_secded_dec #(.DATA_W(64)) decoder (
    .data(ram_out[63:0]), .check(ram_out[63+CHECK_W:64]), .corrected, .sbe, .dbe
  );

  always_ff @(posedge clk) begin
    word      <= corrected;
    word_dbe  <= dbe;
    ecc_valid <= !rst && reading[1] && (sbe || dbe);
    ecc_event <= '{dbe: dbe, scrub: scrubbing[1], ram_class: ECC_COUNTERS, unit: 4'd0,
                   addr: {3'd0, addr_1}};
  end

  // OSC COUNTS
  // Eight bits hold the counts of the RAM's own errors, resets and host errors between two
  // visits of their pair. The RAM is read about 200 times in a round, and resets and host errors
  // are at least 600 ns apart. Losses keep 16 bits, because nothing bounds the lock inputs.
  localparam int OSC_COUNT_W = 8;

  logic [OSC_COUNT_W-1:0]      sbe_count, dbe_count, host_error_count;
  logic [2:0][OSC_COUNT_W-1:0] reset_count;
  logic [15:0]                 loss_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      sbe_count        <= '0;
      dbe_count        <= '0;
      loss_count       <= '0;
      host_error_count <= '0;
      reset_count      <= '0;
    end else begin
      sbe_count        <= sbe_count + OSC_COUNT_W'(ecc_valid && !ecc_event.dbe);
      dbe_count        <= dbe_count + OSC_COUNT_W'(ecc_valid && ecc_event.dbe);
      loss_count       <= loss_count + 16'(clock_loss);
      host_error_count <= host_error_count + OSC_COUNT_W'(host_error);
      for (int domain = 0; domain < 3; domain++)
        reset_count[domain] <= reset_count[domain] + OSC_COUNT_W'(domain_reset[domain]);
    end
  end

  function automatic logic [15:0] osc_count(input logic [7:0] index);
    case (index)
      8'h92:   return 16'(sbe_count);
      8'h93:   return 16'(dbe_count);
      8'hA3:   return loss_count;
      8'hA5:   return 16'(reset_count[0]);
      8'hA6:   return 16'(reset_count[1]);
      8'hA7:   return 16'(reset_count[2]);
      8'hA9:   return 16'(host_error_count);
      default: return '0;
    endcase
  endfunction

  // CONTROL STATE
  typedef enum logic [2:0] {
    CLEAR = 3'd0,
    IDLE  = 3'd1,
    POLL  = 3'd2,
    ADD   = 3'd3,
    STORE = 3'd4,
    SCRUB = 3'd5,
    HOST  = 3'd6
  } state_t;

  typedef struct packed {
    state_t      state;
    logic [5:0]  step;
    logic [6:0]  word;            // pair being gathered
    logic [8:0]  scrub_addr;
    logic [8:0]  clear_addr;
    logic        clear_all;       // power-up clear of every word
    logic [5:0]  scrub_timer;
    logic        scrub_due;
    logic        clear_due;
    logic        read_due;
    logic        lrx_open;        // request issued for this pair
    logic        core_open;
    logic [3:0][6:0] fresh;       // pairs still to gather from a restarted source
  } control_t;

  localparam control_t CONTROL_INIT = '{state: CLEAR, clear_all: 1'b1, default: '0};

  control_t control, control_next;

  kc_tmr_reg #(.W($bits(control_t)), .INIT(CONTROL_INIT), .SPLIT_CARRY(1'b1)) control_reg (
    .clk, .rst, .en(1'b1), .d(control_next), .q(control)
  );

  // POLL ANSWERS
  logic lrx_answered, core_answered;
  logic lrx_answer_sync, core_answer_sync;

  kc_sync #(.W(2)) answer_sync (
    .clk, .rst, .d({core_answer, lrx_answer}), .q({core_answer_sync, lrx_answer_sync})
  );

  assign lrx_answered  = lrx_answer_sync == lrx_request;
  assign core_answered = core_answer_sync == core_request;
  assign poll_word     = control.word;

  // HELD WORDS
  logic [63:0] count_word, last_word;
  logic        last_dbe;
  logic [7:0]  host_index;

  always_ff @(posedge clk) begin
    if (control.state == POLL && control.step == 6'd3) begin
      // A double error sets the pair to 0, so the word is taken as 0.
      count_word <= word_dbe ? '0 : word;
    end
    if (control.state == POLL && control.step == 6'd4) begin
      last_word <= word;
      last_dbe  <= word_dbe;
    end
    if (read) host_index <= read_index;
  end

  // SUMS
  // Each half of the pair takes the difference of its source count since the last gathering.
  logic [1:0][31:0] counter_next;
  logic [1:0][15:0] last_next;
  logic [1:0]       moved;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      logic [7:0]  index;
      logic [2:0]  group;
      logic [15:0] value;
      logic [15:0] last;
      logic [15:0] delta;
      logic        valid;

      index = {control.word, 1'(half)};
      group = group_of(index);
      last  = last_word[16 * half +: 16];
      case (group)
        GROUP_LRX: begin
          value = lrx_data[16 * half +: 16];
          valid = control.lrx_open && lrx_answered;
        end
        GROUP_OSC: begin
          value = osc_count(index);
          valid = 1'b1;
        end
        default: begin
          value = core_data[16 * half +: 16];
          valid = control.core_open && core_answered;
        end
      endcase

      delta        = '0;
      last_next[half] = last;
      if (group != GROUP_OSC && group_reset[group[1:0]]) begin
        last_next[half] = '0;
      end else if (!valid) begin
        last_next[half] = last;
      end else if (last_dbe) begin
        last_next[half] = value;
      end else if (group != GROUP_OSC && control.fresh[group[1:0]] != '0) begin
        delta           = value;
        last_next[half] = value;
      end else begin
        delta           = value - last;
        if (group == GROUP_LRX) delta[15:10] = '0;
        if (group == GROUP_LANE) delta[15:12] = '0;
        if (group == GROUP_OSC && index != 8'hA3) delta[15:OSC_COUNT_W] = '0;
        if (group == GROUP_TIMING) delta[15:8] = '0;
        last_next[half] = value;
      end

      moved[half] = delta != '0;
      counter_next[half] = count_word[32 * half +: 32] + 32'(delta);
    end
  end

  // The last counts are written a cycle after the counters, from the same sample.
  logic [1:0][15:0] last_store;

  always_ff @(posedge clk) begin
    last_store         <= last_next;
    dbe_counted        <= control.state == ADD && moved[1] && control.word[6:4] == 3'h4
                          && (!control.word[3] || control.word[2:1] == '0);
    not_logged_counted <= control.state == ADD && moved[0] && control.word == 7'h54;
  end

  // SEQUENCE
  logic poll_done;

  assign poll_done = (!control.lrx_open || lrx_answered) && (!control.core_open || core_answered);

  always_comb begin
    control_next = control;
    control_next.step = control.step + 6'd1;

    control_next.scrub_timer = control.scrub_timer + 6'd1;
    if (control.scrub_timer == '1) control_next.scrub_due = 1'b1;
    if (clear) control_next.clear_due = 1'b1;
    if (read && !(control.state == CLEAR || control.clear_due || clear)) control_next.read_due = 1'b1;

    for (int group = 0; group < 4; group++) begin
      if (group_reset[group]) control_next.fresh[group] = 7'(WORDS);
      else if (control.state == ADD && control.fresh[group] != '0)
        control_next.fresh[group] = control.fresh[group] - 7'd1;
    end

    unique case (control.state)
      CLEAR: begin
        control_next.clear_addr = control.clear_addr + 9'd1;
        if (control.clear_addr == (control.clear_all ? 9'd511 : 9'(WORDS - 1))) begin
          control_next.state      = IDLE;
          control_next.clear_addr = '0;
        end
      end
      IDLE: begin
        control_next.step = '0;
        if (control.clear_due) begin
          control_next.state     = CLEAR;
          control_next.clear_due = 1'b0;
          control_next.clear_all = 1'b0;
        end else if (control.read_due) begin
          control_next.state = HOST;
        end else if (control.scrub_due) begin
          control_next.state     = SCRUB;
          control_next.scrub_due = 1'b0;
        end else begin
          control_next.state     = POLL;
          control_next.lrx_open  = lrx_answered && !group_reset[0];
          control_next.core_open = core_answered;
        end
      end
      POLL: begin
        if ((control.step[5:2] != '0 && poll_done) || control.step == 6'(TIMEOUT))
          control_next.state = ADD;
      end
      ADD: begin
        control_next.state = STORE;
      end
      STORE: begin
        control_next.state     = IDLE;
        control_next.lrx_open  = 1'b0;
        control_next.core_open = 1'b0;
        control_next.word      = control.word == 7'(WORDS - 1) ? '0 : control.word + 7'd1;
      end
      SCRUB: begin
        if (control.step == 6'd3) begin
          control_next.state      = IDLE;
          control_next.scrub_addr = control.scrub_addr + 9'd1;
        end
      end
      HOST: begin
        if (control.step == 6'd3) begin
          control_next.state    = IDLE;
          control_next.read_due = 1'b0;
        end
      end
      default: control_next.state = IDLE;
    endcase
  end

  // Requests toggle as the pair starts, and only towards a domain that has answered the last
  // one, so a domain without a clock costs one time-out and is then skipped.
  always_ff @(posedge clk) begin
    if (rst) begin
      lrx_request  <= 1'b0;
      core_request <= 1'b0;
    end else if (control.state == IDLE && control_next.state == POLL) begin
      if (control_next.lrx_open)  lrx_request  <= !lrx_request;
      if (control_next.core_open) core_request <= !core_request;
    end
  end

  // RAM ACCESS
  always_comb begin
    read_addr  = {2'd0, control.word};
    write_en   = 1'b0;
    write_addr = {2'd0, control.word};
    write_data = '0;

    unique case (control.state)
      CLEAR: begin
        write_en   = 1'b1;
        write_addr = control.clear_addr;
      end
      POLL: begin
        if (control.step == 6'd1) read_addr = 9'(LAST) | {2'd0, control.word};
      end
      ADD: begin
        write_en   = 1'b1;
        write_data = counter_next;
      end
      STORE: begin
        write_en   = 1'b1;
        write_addr = 9'(LAST) | {2'd0, control.word};
        write_data = {32'd0, last_store};
      end
      SCRUB: begin
        read_addr = control.scrub_addr;
        // A single error is written back corrected. The gathering is the only other writer
        // and waits for this state to end.
        if (control.step == 6'd3 && ecc_valid && !ecc_event.dbe) begin
          write_en   = 1'b1;
          write_addr = control.scrub_addr;
          write_data = word;
        end
      end
      HOST: begin
        read_addr = {2'd0, host_index[7:1]};
      end
      default: ;
    endcase
  end

  // The read address is taken from the state in every cycle, and only the reads of step 0 and
  // step 1 of a state are decoded and used.
  logic read_issue;

  assign read_issue = (control.state == POLL && control.step <= 6'd1)
                      || ((control.state == SCRUB || control.state == HOST) && control.step == '0);

  always_ff @(posedge clk) begin
    addr_0    <= read_addr;
    addr_1    <= addr_0;
    reading   <= {reading[0], read_issue};
    scrubbing <= {scrubbing[0], control.state == SCRUB && control.step == '0};
  end

  // HOST ANSWER
  // A read that arrives while the counters are being cleared returns zero at once. The data is
  // 0 outside the answer cycle, so the host port can OR it with its other answers.
  always_ff @(posedge clk) begin
    read_valid <= 1'b0;
    read_data  <= '0;
    if (read && (control.state == CLEAR || control.clear_due || clear)) begin
      read_valid <= 1'b1;
    end else if (control.state == HOST && control.step == 6'd3) begin
      read_valid <= 1'b1;
      read_data  <= word_dbe ? '0 : word[32 * host_index[0] +: 32];
    end
  end

endmodule
