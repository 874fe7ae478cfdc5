// Word layouts and small helpers shared by the crossing sorter units.
package kc_sorter_pkg;

  localparam int BUCKET_W     = 10;                         // bucket index bits
  localparam int TAG_W        = kc_pkg::LIN_W - BUCKET_W;   // 2
  localparam int PAYLOAD_W    = kc_pkg::ASIC_W + kc_pkg::ADDR_W + kc_pkg::HITMAP_W;  // 23
  localparam int BUCKET_DATA_W = 2 * kc_pkg::PTR_W + TAG_W + 2;  // 28

  localparam int BUCKET_CHECK_W  = kc_pkg::secded_check_w(BUCKET_DATA_W);       // 7
  localparam int PAYLOAD_CHECK_W = kc_pkg::secded_check_w(PAYLOAD_W);           // 6
  localparam int PTR_CHECK_W     = kc_pkg::secded_check_w(kc_pkg::PTR_W);       // 6

  localparam int BUCKET_WORD_W  = BUCKET_DATA_W + BUCKET_CHECK_W;    // 35
  localparam int PAYLOAD_WORD_W = PAYLOAD_W + PAYLOAD_CHECK_W;       // 29
  localparam int PTR_WORD_W     = kc_pkg::PTR_W + PTR_CHECK_W;       // 18

  // BUCKET WORD
  typedef struct packed {
    logic                      bad;
    logic                      valid;
    logic [TAG_W-1:0]          tag;
    logic [kc_pkg::PTR_W-1:0]  tail;
    logic [kc_pkg::PTR_W-1:0]  head;
  } bucket_t;

  // LIST HANDED FROM BUCKET READOUT TO WALK
  typedef struct packed {
    logic [kc_pkg::LIN_W-1:0]  lin;
    logic                      bad;
    logic                      filled;
    logic [kc_pkg::PTR_W-1:0]  tail;
    logic [kc_pkg::PTR_W-1:0]  head;
  } list_t;

  localparam int LIST_W = $bits(list_t);

  // WALK ITEM: a record, the end of its crossing, or both
  typedef struct packed {
    logic [kc_pkg::LIN_W-1:0]    lin;
    logic                        record;
    logic [PAYLOAD_W-1:0]        payload;
    logic                        closes;
    logic                        bad;
  } item_t;

endpackage
