// ECP5 block RAM cell of the netlist, with the bit upsets that the fault-injection run asks for.
`timescale 1ps / 1fs

module kc_fault_dp16kd #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter WID = 0
) (
  input  [31:0] FAULT_ID,                  // this cell's number, a constant
  input  [31:0] TARGET,                    // number of the cell to upset
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
         DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
         DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
         DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
         DOB3, DOB2, DOB1, DOB0
);

  import "DPI-C" function int kc_fault_ram_take(input int id, input int last_word, input int write_a,
                                                 input int write_b, output int word, output longint mask);
  import "DPI-C" function void kc_fault_ram_seen(input int id, input int written);

  DP16KD #(
    .DATA_WIDTH_A(DATA_WIDTH_A), .DATA_WIDTH_B(DATA_WIDTH_B), .REGMODE_A(REGMODE_A), .REGMODE_B(REGMODE_B),
    .RESETMODE(RESETMODE), .ASYNC_RESET_RELEASE(ASYNC_RESET_RELEASE), .CSDECODE_A(CSDECODE_A),
    .CSDECODE_B(CSDECODE_B), .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B), .CLKAMUX(CLKAMUX),
    .CLKBMUX(CLKBMUX), .GSR(GSR), .INIT_DATA(INIT_DATA), .WID(WID)
  ) ram (.DIA17, .DIA16, .DIA15, .DIA14, .DIA13, .DIA12, .DIA11, .DIA10, .DIA9, .DIA8, .DIA7, .DIA6, .DIA5,
    .DIA4, .DIA3, .DIA2, .DIA1, .DIA0, .ADA13, .ADA12, .ADA11, .ADA10, .ADA9, .ADA8, .ADA7, .ADA6, .ADA5, .ADA4,
    .ADA3, .ADA2, .ADA1, .ADA0, .CEA, .OCEA, .CLKA, .WEA, .RSTA, .CSA2, .CSA1, .CSA0, .DOA17, .DOA16, .DOA15,
    .DOA14, .DOA13, .DOA12, .DOA11, .DOA10, .DOA9, .DOA8, .DOA7, .DOA6, .DOA5, .DOA4, .DOA3, .DOA2, .DOA1, .DOA0,
    .DIB17, .DIB16, .DIB15, .DIB14, .DIB13, .DIB12, .DIB11, .DIB10, .DIB9, .DIB8, .DIB7, .DIB6, .DIB5, .DIB4,
    .DIB3, .DIB2, .DIB1, .DIB0, .ADB13, .ADB12, .ADB11, .ADB10, .ADB9, .ADB8, .ADB7, .ADB6, .ADB5, .ADB4, .ADB3,
    .ADB2, .ADB1, .ADB0, .CEB, .OCEB, .CLKB, .WEB, .RSTB, .CSB2, .CSB1, .CSB0, .DOB17, .DOB16, .DOB15, .DOB14,
    .DOB13, .DOB12, .DOB11, .DOB10, .DOB9, .DOB8, .DOB7, .DOB6, .DOB5, .DOB4, .DOB3, .DOB2, .DOB1, .DOB0);

  // PORT ADDRESSES
  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 :
                             WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;

  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
    ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
    ADB1, ADB0};
  wire        enable_a = CEA && {CSA2, CSA1, CSA0} == 3'b000;
  wire        enable_b = CEB && {CSB2, CSB1, CSB0} == 3'b000;
  wire [31:0] word_a = 32'(address_a >> SHIFT);
  wire [31:0] word_b = 32'(address_b >> SHIFT);
  wire [31:0] write_a = enable_a && WEA ? word_a : -1;
  wire [31:0] write_b = enable_b && WEB ? word_b : -1;

  // LAST WRITE
  int     last_word_a = -1, last_word_b = -1;
  longint last_time_a = 0, last_time_b = 0;

  always @(posedge CLKA)
    if (enable_a && WEA) begin
      last_word_a <= word_a;
      last_time_a <= $time;
    end

  always @(posedge CLKB)
    if (enable_b && WEB) begin
      last_word_b <= word_b;
      last_time_b <= $time;
    end

  // UPSET
  // A word that a port writes at this edge is left for a later edge, so that the upset never
  // races the write of the model.
  int     flip_word = -1;
  int     flips = 0;
  int     word;
  longint mask;

  always @(posedge CLKA)
    if (FAULT_ID != 0 && TARGET == FAULT_ID)
      if (kc_fault_ram_take(FAULT_ID, last_time_b > last_time_a ? last_word_b : last_word_a, write_a, write_b,
                            word, mask) != 0) begin
        ram.memory[word] <= ram.memory[word] ^ WIDTH'(mask);
        flip_word <= word;
        flips <= flips + 1;
      end

  // FIRST ACCESS AFTER AN UPSET
  // At 36 bits port A only writes and port B only reads.
  int seen_a = 0, seen_b = 0;

  always @(posedge CLKA)
    if (seen_a != flips && enable_a && word_a == flip_word && (WEA || WIDTH != 36)) begin
      kc_fault_ram_seen(FAULT_ID, int'(WEA));
      seen_a <= flips;
    end

  always @(posedge CLKB)
    if (seen_b != flips && enable_b && word_b == flip_word) begin
      kc_fault_ram_seen(FAULT_ID, int'(WEB));
      seen_b <= flips;
    end

endmodule
