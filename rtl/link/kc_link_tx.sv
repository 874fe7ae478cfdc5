// Output link transmitter: comma insertion, 8b/10b encoding and the 10:4 gearbox.
module kc_link_tx
  import kc_pkg::*;
  import kc_8b10b_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] comma_interval,   // queued symbols between commas, 0 = none inserted
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [8:0]  in_data,          // {k, data}
  output logic [3:0]  tx_bits,          // ODDRX2F D3..D0, [0] sent first
  output logic        eof_toggle        // changes with every EOF sent
);

  // CONTROL STATE
  typedef struct packed {
    logic [2:0] pairs;     // bit pairs held in the gearbox
    logic       spent;     // the next symbol has gone into the gearbox
  } control_t;

  control_t control;
  control_t control_next;

  kc_tmr_reg #(.W($bits(control_t)), .INIT(4'b000_0)) control_reg (
    .clk, .rst, .en(1'b1), .d(control_next), .q(control)
  );

  logic [7:0]  held;
  logic        load;

  // SYMBOL CHOICE
  // A comma goes out when nothing is queued or when comma_interval symbols have gone since
  // the last one. Any comma restarts the count.
  logic [15:0] since_comma;
  logic        comma_due;
  logic        take;
  logic [7:0]  symbol;
  logic        symbol_k;

  assign in_ready  = control.spent && !comma_due && !rst;
  assign take      = in_valid && in_ready;

  always_comb begin
    if (take) begin
      symbol   = in_data[7:0];
      symbol_k = in_data[8];
    end else begin
      symbol   = K28_5;
      symbol_k = 1'b1;
    end
  end

  // EOF REPORT
  // The toggle starts from its configuration value and no reset touches it, so a link-tx
  // reset never shows as a frame sent. It changes only when the last bits of the EOF leave
  // the gearbox, because a reset or a clock loss cuts the symbols still in the encoder. A
  // reset in that very cycle clears tx_bits, so it holds the toggle as well.
  logic eof_sent = 1'b0;
  logic eof_chosen, eof_prepared, eof_code, eof_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      eof_chosen   <= 1'b0;
      eof_prepared <= 1'b0;
      eof_code     <= 1'b0;
      eof_held     <= 1'b0;
    end else begin
      if (control.spent) eof_chosen <= take && in_data == {1'b1, K29_7};
      if (load) begin
        eof_prepared <= eof_chosen;
        eof_code     <= eof_prepared;
        eof_held     <= eof_code;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && eof_held && !rst) eof_sent <= !eof_sent;
  end

  assign eof_toggle = eof_sent;

  // The count only moves in cycles that choose a symbol, which are at least two apart, so the
  // comparison is registered.
  // The clear is a synchronous reset of the flip-flops, which costs no LUT.
  always_ff @(posedge clk) begin
    if (rst || (control.spent && !take)) since_comma <= '0;
    else if (control.spent)              since_comma <= since_comma + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) comma_due <= 1'b0;
    else     comma_due <= comma_interval != '0 && since_comma >= comma_interval;
  end

  // Three symbols wait: one as chosen, one with its table entries looked up and one encoded.
  // The disparity is applied in the cycle that loads the gearbox, so the FIFO read, the tables
  // and the disparity each have a cycle of their own.
  logic [8:0] chosen;
  prepared_t  prepared;
  logic [9:0] next_code;
  logic [9:0] code;
  logic       disparity;
  logic       disparity_next;

  always_ff @(posedge clk) begin
    if (rst)                chosen <= {1'b1, K28_5};
    else if (control.spent) chosen <= {symbol_k, symbol};
  end

  assign {disparity_next, code} = apply(prepared, disparity);

  // Reset leaves a K28.5 of negative disparity ready as the first symbol.
  always_ff @(posedge clk) begin
    if (rst) begin
      prepared  <= prepare(K28_5, 1'b1);
      disparity <= 1'b1;
      next_code <= 10'b01_0111_1100;
    end else if (load) begin
      prepared  <= prepare(chosen[7:0], chosen[8]);
      disparity <= disparity_next;
      next_code <= code;
    end
  end

  // GEARBOX
  // Four bits leave per cycle. The held bits drop below four in two cycles of five, and a
  // symbol is loaded then. Loads are at least two cycles apart, which the symbol choice above
  // relies on. Ten bits come in and four go out, so the count stays even and is kept in pairs.
  // A load finds no pair or one, so it shifts by zero or two bits and leaves at most eight.
  logic [7:0] held_next;
  logic [3:0] tx_bits_next;

  always_comb begin
    logic [11:0] combined;
    load     = control.pairs < 3'd2;
    combined = 12'(held);
    if (load) combined = combined | (control.pairs[0] ? {next_code, 2'b00} : 12'(next_code));
    held_next          = combined[11:4];
    control_next.pairs = load ? control.pairs + 3'd3 : control.pairs - 3'd2;
    control_next.spent = load;
    tx_bits_next       = combined[3:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held    <= '0;
      tx_bits <= '0;
    end else begin
      held    <= held_next;
      tx_bits <= tx_bits_next;
    end
  end

endmodule
