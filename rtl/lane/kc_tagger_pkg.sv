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
  // Lane column 128*asic + col is split into its bank (column mod 3) and its column group
  // (column div 3) by long division from the top. The ASIC number is below 3, so it is the
  // first remainder. The column then goes in one bit and three base-4 digits, each step a
  // small table, which takes a few LUTs where a product by the reciprocal took adders.
  function automatic logic [8:0] split_column(input logic [1:0] asic, input logic [6:0] col);
    logic [6:0] group;
    logic [1:0] rest;
    case ({asic, col[6]})
      3'd0, 3'd1, 3'd2: group[6] = 1'b0;
      default:          group[6] = 1'b1;
    endcase
    case ({asic, col[6]})
      3'd0, 3'd3: rest = 2'd0;
      3'd1, 3'd4: rest = 2'd1;
      default:    rest = 2'd2;
    endcase
    for (int d = 2; d >= 0; d--) begin
      case ({rest, col[2*d +: 2]})
        4'd0, 4'd1, 4'd2: group[2*d +: 2] = 2'd0;
        4'd3, 4'd4, 4'd5: group[2*d +: 2] = 2'd1;
        4'd6, 4'd7, 4'd8: group[2*d +: 2] = 2'd2;
        default:          group[2*d +: 2] = 2'd3;
      endcase
      case ({rest, col[2*d +: 2]})
        4'd0, 4'd3, 4'd6, 4'd9:  rest = 2'd0;
        4'd1, 4'd4, 4'd7, 4'd10: rest = 2'd1;
        default:                 rest = 2'd2;
      endcase
    end
    return {group, rest};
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
