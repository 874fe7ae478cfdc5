// Decoder of the sync and reset commands on the 80 Mb/s timing pair.
module kc_cmd_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  sample,             // [0] taken before [1], two per bit

  // The strobes start from their configuration value, because the event copies, which have no
  // reset, sample them from the first core edge on, before this decoder's reset is applied.
  output logic        sync_stb = 1'b0,          // one cycle after the last bit
  output logic        orbit_reset_stb = 1'b0,
  output logic        core_reset_stb = 1'b0,
  output logic        lrx_reset_stb = 1'b0,
  output logic        ltx_reset_stb = 1'b0,
  output logic        counter_reset_stb = 1'b0,
  output logic [3:0]  cmd_arg,
  output logic        bad_check_stb,
  output logic [15:0] bad_check_count     // saturates
);

  import kc_pkg::*;

  function automatic logic [6:0] crc7(input logic [7:0] bits);
    logic [6:0] crc;
    logic       feedback;
    crc = '0;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[6] ^ bits[i];
      crc      = {crc[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
    end
    return crc;
  endfunction

  // FRAME STATE
  logic       armed;                        // idle line seen since the last command
  logic       busy;
  logic       phase;                        // sample position of every bit of this command
  logic [3:0] count;                        // bits taken after the start bit
  logic       start;
  logic       bit_value;
  logic       last_bit;
  logic [6:0] frame_next;

  assign bit_value = phase ? sample[1] : sample[0];
  assign start     = armed && !busy && (sample[0] || sample[1]);
  assign last_bit  = busy && count == 4'd15;

  // The start bit fixes the sample position: the first sample that shows it is taken for
  // every bit after it. Two samples per bit leave no better choice without an edge history.
  // A new start needs a cycle of two zero samples first, because the second half of the last
  // bit can still be on the line when the decoder has taken it.
  always_comb begin
    frame_next = {armed, busy, phase, count};
    if (start)          frame_next = {1'b0, 1'b1, !sample[0], 4'd1};
    else if (last_bit)  frame_next = '0;
    else if (busy)      frame_next = {1'b0, busy, phase, count + 4'd1};
    else if (sample == 2'b00) frame_next = {1'b1, 1'b0, 1'b0, 4'd0};
  end

  kc_tmr_reg #(.W(7)) frame_reg (
    .clk, .rst, .en(1'b1), .d(frame_next), .q({armed, busy, phase, count})
  );

  // SHIFT REGISTER
  logic [13:0] shift;
  logic [14:0] word;                        // code, argument, check

  always_ff @(posedge clk) begin
    if (busy) shift <= {shift[12:0], bit_value};
  end

  assign word = {shift, bit_value};

  // CHECK AND STROBES
  logic       good;
  logic       known;
  logic [3:0] code;

  assign code  = word[14:11];
  assign good  = crc7(word[14:7]) == word[6:0];
  assign known = code inside {CMD_SYNC, CMD_ORBIT_RESET, CMD_CORE_RESET, CMD_LINK_RX_RESET,
                              CMD_LINK_TX_RESET, CMD_COUNTER_RESET};

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_stb          <= 1'b0;
      orbit_reset_stb   <= 1'b0;
      core_reset_stb    <= 1'b0;
      lrx_reset_stb     <= 1'b0;
      ltx_reset_stb     <= 1'b0;
      counter_reset_stb <= 1'b0;
      bad_check_stb     <= 1'b0;
      cmd_arg           <= '0;
    end else begin
      sync_stb          <= last_bit && good && code == CMD_SYNC;
      orbit_reset_stb   <= last_bit && good && code == CMD_ORBIT_RESET;
      core_reset_stb    <= last_bit && good && code == CMD_CORE_RESET;
      lrx_reset_stb     <= last_bit && good && code == CMD_LINK_RX_RESET;
      ltx_reset_stb     <= last_bit && good && code == CMD_LINK_TX_RESET;
      counter_reset_stb <= last_bit && good && code == CMD_COUNTER_RESET;
      bad_check_stb     <= last_bit && !(good && known);
      if (last_bit) cmd_arg <= word[10:7];
    end
  end

  // BAD COMMAND COUNT
  always_ff @(posedge clk) begin
    if (rst)                                  bad_check_count <= '0;
    else if (bad_check_stb && bad_check_count != '1) bad_check_count <= bad_check_count + 16'd1;
  end

endmodule
