// Shared sizes and formats of the readout image.
package kc_pkg;

  // DEVICE SIZES
  localparam int LINKS          = 12;
  localparam int LANES          = 4;
  localparam int LINKS_PER_LANE = 3;

  // PACKET FIELDS
  localparam int BX_W     = 12;
  localparam int COL_W    = 7;
  localparam int ROW_W    = 6;
  localparam int ADDR_W   = COL_W + ROW_W;
  localparam int HITMAP_W = 8;
  localparam int CRC7_W   = 7;
  localparam int PKT_W    = BX_W + ADDR_W + HITMAP_W + CRC7_W;  // 40 on the wire
  localparam int RX_WORD_W = BX_W + ADDR_W + HITMAP_W;          // 33 into the core

  // CROSSING WINDOW
  localparam int LIN_W          = 12;    // linear crossing count modulo 4096
  localparam int BUCKETS        = 1024;
  localparam int READOUT_DELAY  = 576;   // D
  localparam int EARLY_LIMIT    = 16;
  localparam int LAG_LIMIT      = BUCKETS - READOUT_DELAY - EARLY_LIMIT;  // 432
  localparam int LATENCY_MAX    = 480;   // 12 us in crossings
  localparam int ARRIVAL_MAX    = 9;     // last bit at the pins to issue by the merge
  localparam int ORBIT_DEFAULT  = 3564;
  localparam int ORBIT_MIN      = 2048;
  localparam int ORBIT_MAX      = 4096;

  // MISSING MARKS
  localparam int ORIGIN_DELAY   = LATENCY_MAX + ARRIVAL_MAX;   // 489, last accept to mark start
  localparam int DISCARD_SPAN   = ORIGIN_DELAY + 1;            // 490, sync to end of discard
  localparam int MARK_SPAN      = DISCARD_SPAN + EARLY_LIMIT;  // 506, sync to mark_end

  // STORE
  localparam int STORE_ENTRIES = 4096;
  localparam int PTR_W         = 12;
  localparam int WALK_LIMIT    = 4096;

  // RECORDS
  localparam int ASIC_W  = 2;
  localparam int REC_W   = ASIC_W + ADDR_W + HITMAP_W + 1;  // 24 with the isolated flag
  localparam int MARKS_W = 4;                               // {bad, miss[2:0]}

  // OUTPUT FRAMES
  localparam int FRAME_XINGS = 16;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;
  localparam int COMMA_INTERVAL_DEFAULT = 256;

  // COMMANDS
  localparam logic [3:0] CMD_SYNC          = 4'h1;
  localparam logic [3:0] CMD_ORBIT_RESET   = 4'h2;
  localparam logic [3:0] CMD_CORE_RESET    = 4'h3;
  localparam logic [3:0] CMD_LINK_RX_RESET = 4'h4;
  localparam logic [3:0] CMD_LINK_TX_RESET = 4'h5;
  localparam logic [3:0] CMD_COUNTER_RESET = 4'h6;

  // SECDED CHECK WIDTH
  // Hamming bits r with 2^r >= data + r + 1, plus the overall parity bit.
  function automatic int secded_check_w(input int data_w);
    int r;
    r = 1;
    while ((1 << r) < data_w + r + 1) r++;
    return r + 1;
  endfunction

  // ECC EVENTS
  // One event per decoder check that found an error. The lane adds its number when it logs it.
  localparam int ECC_CLASSES = 10;

  localparam logic [3:0] ECC_STORE_PAYLOAD = 4'd0;
  localparam logic [3:0] ECC_STORE_NEXT    = 4'd1;
  localparam logic [3:0] ECC_FREE_LIST     = 4'd2;
  localparam logic [3:0] ECC_BUCKET        = 4'd3;
  localparam logic [3:0] ECC_TAG_FIFO      = 4'd4;
  localparam logic [3:0] ECC_TAG_MAP       = 4'd5;
  localparam logic [3:0] ECC_PROBE_CLEAR   = 4'd6;
  localparam logic [3:0] ECC_FRAMER        = 4'd7;
  localparam logic [3:0] ECC_LOG           = 4'd8;
  localparam logic [3:0] ECC_COUNTERS      = 4'd9;

  typedef struct packed {
    logic        dbe;        // 1 double-bit error, 0 corrected single
    logic        scrub;      // found by a scrub read
    logic [3:0]  ram_class;
    logic [3:0]  unit;       // instance within the class
    logic [11:0] addr;
  } ecc_event_t;

  // SCRUB SCHEDULE
  localparam int SCRUB_ADDR_W   = 12;
  localparam int SCRUB_INTERVAL = 64;    // core cycles between ticks
  localparam int SCRUB_DEADLINE = 32;    // cycles an owner may wait for an idle port

  // HOST REGISTER BUS
  localparam int REG_ADDR_W = 10;
  localparam int REG_READ_CYCLES = 64;   // osc cycles from bus_read to bus_rvalid at most

  // FLASH AND BOOT REGISTERS
  // Offsets in the block at 0x050 that the flash block decodes.
  localparam logic [5:0] FLASH_BLOCK        = 6'h05;
  localparam logic [3:0] FLASH_CONTROL      = 4'h0;
  localparam logic [3:0] FLASH_DATA         = 4'h1;
  localparam logic [3:0] FLASH_STATUS       = 4'h2;
  localparam logic [3:0] FLASH_CHECK_BASE   = 4'h3;
  localparam logic [3:0] FLASH_CHECK_LENGTH = 4'h4;
  localparam logic [3:0] FLASH_CHECK_START  = 4'h5;
  localparam logic [3:0] FLASH_CHECK_RESULT = 4'h6;
  localparam logic [3:0] BOOT_CONTROL       = 4'h8;
  localparam logic [3:0] BOOT_STATUS        = 4'h9;
  localparam logic [3:0] BOOT_HOLDOFF       = 4'hA;

endpackage
