// Map layout and states of the isolation tagger.
package kc_tagger_pkg;

  localparam int MAPS       = 4;
  localparam int BANKS      = 3;
  localparam int WORD_BITS  = 8;                                        // rows per map word
  localparam int WORD_CHECK = kc_pkg::secded_check_w(WORD_BITS);        // 5
  localparam int MAP_W      = WORD_BITS + WORD_CHECK;                   // 13
  localparam int MAP_ADDR_W = 10;
  localparam int LANE_COLUMNS = 384;

  // MAP STATES
  typedef enum logic [2:0] {
    MAP_FREE   = 3'd0,
    MAP_WRITE  = 3'd1,
    MAP_FULL   = 3'd2,
    MAP_PROBE  = 3'd3,
    MAP_DONE   = 3'd4,
    MAP_CLEAR  = 3'd5,
    MAP_SWAIT  = 3'd6,   // waiting for the sweep
    MAP_SWEEP  = 3'd7
  } map_state_t;

  // COLUMN SPLIT
  // Lane column 128*asic + col is split into its bank (column mod 3) and its
  // column group (column div 3). The group is (column * 171) >> 9, exact below 512.
  function automatic logic [8:0] split_column(input logic [1:0] asic, input logic [6:0] col);
    logic [8:0]  column;
    logic [16:0] product;
    logic [6:0]  group;
    logic [1:0]  phase;
    column  = {asic[1:0], col};
    product = (17'(column) << 7) + (17'(column) << 5) + (17'(column) << 3) + (17'(column) << 1) + 17'(column);
    group   = product[15:9];
    phase   = 2'(column - 9'(group) - {1'b0, group, 1'b0});
    return {group, phase};
  endfunction

  // COMPARE WITH A CONSTANT
  // Written bit by bit from the top, so that a constant limit leaves a few LUTs where a
  // compare operator would take a carry chain.
  function automatic logic less_than(input logic [9:0] value, input logic [9:0] limit);
    logic less, equal;
    less  = 1'b0;
    equal = 1'b1;
    for (int i = 9; i >= 0; i--) begin
      less  = less || (equal && !value[i] && limit[i]);
      equal = equal && value[i] == limit[i];
    end
    return less;
  endfunction

endpackage
