// Asynchronous FIFO with triplicated Gray pointers, distributed RAM and a stop handshake per side.
module kc_async_fifo #(
  parameter int W = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic         wr_clk,
  input  logic         wr_rst,
  input  logic         wr_flush,
  output logic         wr_flush_ack,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [W-1:0] wr_data,

  input  logic         rd_clk,
  input  logic         rd_rst,
  input  logic         rd_flush,
  output logic         rd_flush_ack,
  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [W-1:0] rd_data,

  output logic         wr_overflow
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int PTR_W = DEPTH_LOG2 + 1;

  if (DEPTH_LOG2 < 2) begin : g_depth_check
    $error("kc_async_fifo needs DEPTH_LOG2 >= 2");
  end

  // SIDE PHASES
  // Each side steps RUN, STOP, CLEAR, WAIT and back to RUN. The phase crosses to the peer as its
  // Gray code (00, 01, 11, 10), so every step changes one bit.
  localparam logic [1:0] RUN   = 2'd0;
  localparam logic [1:0] STOP  = 2'd1;   // transfers stopped, pointer held
  localparam logic [1:0] CLEAR = 2'd2;   // own pointer cleared
  localparam logic [1:0] WAIT  = 2'd3;   // cleared, flush gone, waiting for the peer

  localparam logic [1:0] SEEN_RUN   = 2'b00;
  localparam logic [1:0] SEEN_STOP  = 2'b01;
  localparam logic [1:0] SEEN_CLEAR = 2'b11;
  localparam logic [1:0] SEEN_WAIT  = 2'b10;

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // The increment is plain logic, so it merges with the clear into a few LUTs and no carry chain.
  function automatic logic [PTR_W-1:0] step(input logic [PTR_W-1:0] value, input logic enable);
    logic carry;
    carry = enable;
    for (int i = 0; i < PTR_W; i++) begin
      step[i] = value[i] ^ carry;
      carry   = carry && value[i];
    end
  endfunction

  function automatic logic [1:0] phase_gray(input logic [1:0] phase);
    return phase ^ (phase >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] majority(input logic [PTR_W-1:0] a,
                                                input logic [PTR_W-1:0] b,
                                                input logic [PTR_W-1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic logic [1:0] majority2(input logic [1:0] a, input logic [1:0] b,
                                           input logic [1:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // Stop when the peer stops, clear after the peer has stopped, resume with the peer.
  function automatic logic [1:0] next_phase(input logic [1:0] phase, input logic flush,
                                            input logic [1:0] peer);
    logic [1:0] next;
    next = phase;
    case (phase)
      RUN:   if (flush || peer == SEEN_STOP || peer == SEEN_CLEAR) next = STOP;
      STOP:  if (peer != SEEN_RUN) next = CLEAR;
      CLEAR: if (!flush) next = WAIT;
      WAIT:  if (flush) next = CLEAR;
             else if (peer == SEEN_WAIT || peer == SEEN_RUN) next = RUN;
      default: next = phase;
    endcase
    return next;
  endfunction

  // STORAGE
  logic [W-1:0] mem [DEPTH];

  // POINTERS AND PHASES
  // Each binary pointer and phase is a triplicated register. Its next value is Gray coded once,
  // and three Gray copies of it are registered and cross separately. The far side votes after
  // its synchronizers. A Gray copy changes one bit at a time, so the vote of three synchronized
  // copies is always the old or the new value. The phase takes one synchronizer stage more than
  // the pointer, so a peer phase seen after a clear implies the cleared pointer is seen as well.
  logic [PTR_W-1:0] wr_gray [3];
  logic [1:0]       wr_status [3];
  logic [PTR_W-1:0] rd_gray [3];
  logic [1:0]       rd_status [3];

  // WRITE SIDE
  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray_next;
  logic [1:0]       wr_phase;
  logic [1:0]       wr_phase_next;
  logic [PTR_W-1:0] rd_gray_at_wr [3];
  logic [1:0]       rd_status_meta [3];
  logic [1:0]       rd_status_at_wr [3];
  logic [PTR_W-1:0] rd_seen;
  logic [1:0]       rd_phase_seen;
  logic [PTR_W-1:0] wr_limit;
  logic             wr_clear;
  logic             wr_room;
  logic             wr_room_next;
  logic             wr_push;

  for (genvar copy = 0; copy < 3; copy++) begin : g_rd_sync
    kc_sync #(.W(PTR_W)) rd_pointer_sync (
      .clk(wr_clk), .rst(wr_rst), .d(rd_gray[copy]), .q(rd_gray_at_wr[copy])
    );
    kc_sync #(.W(2), .INIT(SEEN_STOP)) rd_phase_sync (
      .clk(wr_clk), .rst(wr_rst), .d(rd_status[copy]), .q(rd_status_meta[copy])
    );
    always_ff @(posedge wr_clk) begin
      if (wr_rst) rd_status_at_wr[copy] <= SEEN_STOP;
      else        rd_status_at_wr[copy] <= rd_status_meta[copy];
    end
  end

  assign rd_seen       = majority(rd_gray_at_wr[0], rd_gray_at_wr[1], rd_gray_at_wr[2]);
  assign rd_phase_seen = majority2(rd_status_at_wr[0], rd_status_at_wr[1], rd_status_at_wr[2]);
  // The reset stays out of the push, because the reset copy can lie far from the FIFO. A
  // push in the cycle that the reset asserts is lost with every pointer it moved.
  assign wr_ready      = !wr_rst && !wr_flush && wr_room;
  assign wr_push       = wr_valid && !wr_flush && wr_room;
  assign wr_phase_next = next_phase(wr_phase, wr_flush, rd_phase_seen);
  assign wr_clear      = wr_phase == STOP && wr_phase_next == CLEAR;

  // A clear and a push never meet, because room is low in the cycle after RUN.
  assign wr_bin_next  = wr_clear ? '0 : step(wr_bin, wr_push);
  assign wr_gray_next = to_gray(wr_bin_next);

  // ROOM FLAG
  // Room is registered one cycle ahead, from the pointer the cycle leaves with and without a
  // push, so the producer sees a voted flop. The read pointer it uses is one cycle older, which
  // only holds a write back for a cycle. The two compares keep the push out of the Gray coding.
  assign wr_limit     = {~rd_seen[PTR_W-1 -: 2], rd_seen[PTR_W-3:0]};
  assign wr_room_next = wr_phase_next == RUN
                        && (wr_push ? to_gray(step(wr_bin, 1'b1)) != wr_limit : to_gray(wr_bin) != wr_limit);

  kc_tmr_reg #(.W(1)) wr_room_reg (
    .clk(wr_clk), .rst(wr_rst), .en(1'b1), .d(wr_room_next), .q(wr_room)
  );

  always_ff @(posedge wr_clk) begin
    if (wr_push) mem[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  kc_tmr_reg #(.W(PTR_W)) wr_pointer (
    .clk(wr_clk), .rst(wr_rst), .en(1'b1), .d(wr_bin_next), .q(wr_bin)
  );

  kc_tmr_reg #(.W(2), .INIT(CLEAR)) wr_phase_reg (
    .clk(wr_clk), .rst(wr_rst), .en(1'b1), .d(wr_phase_next), .q(wr_phase)
  );

  for (genvar copy = 0; copy < 3; copy++) begin : g_wr_gray
    kc_gray_copy #(.W(PTR_W)) wr_gray_copy (
      .clk(wr_clk), .clear(wr_rst), .next(wr_gray_next), .gray(wr_gray[copy])
    );
    kc_gray_copy #(.W(2)) wr_status_copy (
      .clk(wr_clk), .clear(1'b0), .next(wr_rst ? SEEN_CLEAR : phase_gray(wr_phase_next)),
      .gray(wr_status[copy])
    );
  end

  // Every refused write outside a flush loses its word.
  always_ff @(posedge wr_clk) begin
    if (wr_rst) wr_overflow <= 1'b0;
    else        wr_overflow <= wr_valid && !wr_ready && !wr_flush;
  end

  assign wr_flush_ack = wr_flush && wr_phase == CLEAR;

  // READ SIDE
  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;
  logic [PTR_W-1:0] rd_gray_next;
  logic [1:0]       rd_phase;
  logic [1:0]       rd_phase_next;
  logic [PTR_W-1:0] wr_gray_at_rd [3];
  logic [1:0]       wr_status_meta [3];
  logic [1:0]       wr_status_at_rd [3];
  logic [PTR_W-1:0] wr_seen;
  logic [1:0]       wr_phase_seen;
  logic             rd_clear;
  logic             rd_fill;
  logic             rd_fill_next;
  logic             rd_pop;

  for (genvar copy = 0; copy < 3; copy++) begin : g_wr_sync
    kc_sync #(.W(PTR_W)) wr_pointer_sync (
      .clk(rd_clk), .rst(rd_rst), .d(wr_gray[copy]), .q(wr_gray_at_rd[copy])
    );
    kc_sync #(.W(2), .INIT(SEEN_STOP)) wr_phase_sync (
      .clk(rd_clk), .rst(rd_rst), .d(wr_status[copy]), .q(wr_status_meta[copy])
    );
    always_ff @(posedge rd_clk) begin
      if (rd_rst) wr_status_at_rd[copy] <= SEEN_STOP;
      else        wr_status_at_rd[copy] <= wr_status_meta[copy];
    end
  end

  assign wr_seen       = majority(wr_gray_at_rd[0], wr_gray_at_rd[1], wr_gray_at_rd[2]);
  assign wr_phase_seen = majority2(wr_status_at_rd[0], wr_status_at_rd[1], wr_status_at_rd[2]);
  assign rd_valid      = !rd_rst && !rd_flush && rd_fill;
  assign rd_pop        = rd_ready && !rd_flush && rd_fill;
  assign rd_data       = mem[rd_bin[DEPTH_LOG2-1:0]];
  assign rd_phase_next = next_phase(rd_phase, rd_flush, wr_phase_seen);
  assign rd_clear      = rd_phase == STOP && rd_phase_next == CLEAR;

  assign rd_bin_next  = rd_clear ? '0 : step(rd_bin, rd_pop);
  assign rd_gray_next = to_gray(rd_bin_next);

  // FILL FLAG
  // Same as the room flag: the consumer sees a voted flop, and a new word shows a cycle later.
  assign rd_fill_next = rd_phase_next == RUN
                        && (rd_pop ? to_gray(step(rd_bin, 1'b1)) != wr_seen : to_gray(rd_bin) != wr_seen);

  kc_tmr_reg #(.W(1)) rd_fill_reg (
    .clk(rd_clk), .rst(rd_rst), .en(1'b1), .d(rd_fill_next), .q(rd_fill)
  );

  kc_tmr_reg #(.W(PTR_W)) rd_pointer (
    .clk(rd_clk), .rst(rd_rst), .en(1'b1), .d(rd_bin_next), .q(rd_bin)
  );

  kc_tmr_reg #(.W(2), .INIT(CLEAR)) rd_phase_reg (
    .clk(rd_clk), .rst(rd_rst), .en(1'b1), .d(rd_phase_next), .q(rd_phase)
  );

  for (genvar copy = 0; copy < 3; copy++) begin : g_rd_gray
    kc_gray_copy #(.W(PTR_W)) rd_gray_copy (
      .clk(rd_clk), .clear(rd_rst), .next(rd_gray_next), .gray(rd_gray[copy])
    );
    kc_gray_copy #(.W(2)) rd_status_copy (
      .clk(rd_clk), .clear(1'b0), .next(rd_rst ? SEEN_CLEAR : phase_gray(rd_phase_next)),
      .gray(rd_status[copy])
    );
  end

  assign rd_flush_ack = rd_flush && rd_phase == CLEAR;

endmodule
