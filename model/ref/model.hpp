#pragma once
#include "case_file.hpp"

#include <array>
#include <cstdint>
#include <ostream>
#include <string>
#include <vector>

namespace kc {

// CROSSING WINDOW
constexpr long READOUT_DELAY = 576;
constexpr long EARLY_LIMIT = 16;
constexpr long BUCKETS = 1024;
constexpr long LAG_LIMIT = BUCKETS - READOUT_DELAY - EARLY_LIMIT;
constexpr long LATENCY_MAX = 480;
constexpr long LIN_MODULUS = 4096;

// TIME BASE (ticks of 240 MHz)
constexpr long TICKS_PER_CROSSING = 6;
constexpr long TICKS_PER_SYMBOL = 5;
constexpr long SYMBOLS_PER_PACKET = 5;
constexpr long CYCLES_PER_CROSSING = 2;

// DESIGN ASSUMPTIONS
constexpr long ARRIVAL_LATENCY = 8;
constexpr long ARRIVAL_MAX = 9;     // last bit at the pins to issue in the design, 7 to 9
constexpr long ORIGIN_DELAY = LATENCY_MAX + ARRIVAL_MAX;   // last accept to the start of a lost link's mark
constexpr long DISCARD_SPAN = ORIGIN_DELAY + 1;            // sync to the end of the discard
constexpr long MARK_SPAN = DISCARD_SPAN + EARLY_LIMIT;     // sync to the first crossing left unmarked
constexpr long DONT_CARE = 3;
constexpr long CORE_DOWN = 550;
constexpr long CORE_DOWN_DONT_CARE = 16;
constexpr long COMMAND_DELAY = 7;   // reset command to the flush of the FIFO sides
constexpr long MERGE_DELAY = 3;     // read from a receive FIFO to the issue of the packet
constexpr long TX_DOWN = 36;        // flush to the release of the link-tx reset
constexpr long TX_DONT_CARE = 32;
constexpr long RELOCK = 133;
constexpr long REALIGN_MIN = 7500;
constexpr long REALIGN_MAX = 44000;
constexpr long MERGE_SLACK = 3;
constexpr long TAIL = 64;
constexpr long RESTART_SPACING = 1600;
constexpr long MARK_REACH = 1600;  // a link that starts lost is marked back to now_lin - 1600
constexpr long RESTART_FRAMES_DONT_CARE = 2;  // frames before K that the design may send again
constexpr long RESTART_SENT_DONT_CARE = 64;   // crossings before a restart in which a frame sent may be sent again
constexpr long RESTART_PACE = READOUT_DELAY + 2 * EARLY_LIMIT;  // age of a crossing sent again after a core restart
constexpr long CLOCK_RUN_START = 46;  // relock to the first frame sent again after a clock loss
constexpr long LOSS_DETECT = 8;           // dead line to the merge's lost state (tb_mark_gap)
constexpr long EXTEND_DONT_CARE = 8;      // readout pointer against a mark's end at a later loss

// BUFFERS AND RATES
constexpr long STORE_ENTRIES = 4096;
constexpr long STORE_BOUND = 738;
constexpr long MERGE_FIFO = 16;
constexpr long READ_QUEUE = 18;  // head register, 16 slots and the list being walked
constexpr long INSERT_LATENCY = 4;  // core cycles from the issue to the bucket write
constexpr long TAGGER_FIFO = 512;
constexpr long REPLAY_STORE = 1024;
constexpr int MAPS = 4;
constexpr long WRITE_LATENCY = 4;
constexpr long CLEAR_LATENCY = 1;
constexpr long FRAMER_WORDS = 512;
constexpr long SYMBOLS_PER_WORD = 3;
constexpr long FRAME_CROSSINGS = 16;
constexpr long RUN_MAX = 15;

struct Options {
    long read_queue = READ_QUEUE;          // lists between bucket read and walk
    long framer_words = FRAMER_WORDS;
    long symbol_ticks = TICKS_PER_SYMBOL;  // input links only, for bound studies
    bool runs = true;                      // end items close runs of empty crossings
    bool end_items_free = false;           // end items take no cycle of their own
    std::ostream* packet_log = nullptr;
};

struct FrameLine {
    int lane = 0;
    long first = 0;
    std::string kind;
    std::vector<uint8_t> bytes;
    std::vector<std::string> notes;
};

struct LaneStats {
    long accepted = 0, merge_late = 0, merge_early = 0, sorter_late = 0, overrun = 0;
    long discarded = 0, down_dropped = 0, dont_care = 0;
    long crc_errors = 0, code_errors = 0, range_errors = 0;
    long store_max = 0, store_max_crossing = 0, store_bound_at_max = 0, store_margin_min = 0;
    long lag_max = 0, lag_max_crossing = 0, walk_lag_max = 0;
    long merge_queue_max = 0, merge_fifo_max = 0, tagger_fifo_max = 0, maps_busy_max = 0, replay_max = 0;
    std::array<long, 3> framer_depth_max{};
    long frames = 0, frames_with_marks = 0, escapes = 0;
    long slots = 0, record_symbols = 0, framing_symbols = 0, comma_symbols = 0, idle_symbols = 0, down_slots = 0;
    long window_from = 0, window_slots = 0, window_record_symbols = 0, window_framing_symbols = 0,
         window_comma_symbols = 0, window_idle_symbols = 0;
    long window_crossings = 0;
};

// Per-link counts of the receiver, as the host port's event counters show them.
struct LinkStats {
    long good = 0, crc_errors = 0, code_errors = 0, range_errors = 0, losses = 0;
};

struct Stats {
    std::array<LaneStats, LANES> lanes;
    std::array<LinkStats, LINKS> links;
    long syncs = 0, sync_realigned = 0, bad_commands = 0, orbit_resets = 0, counter_resets = 0;
    long core_resets = 0, link_rx_resets = 0, link_tx_resets = 0, clock_losses = 0;
    long store_bound_static = 0;
};

struct Result {
    std::vector<FrameLine> frames;
    Stats stats;
    std::vector<std::string> failures;
};

// Packets that three links at full rate can deliver in a window of crossings.
long store_bound(long window_crossings, long symbol_ticks = TICKS_PER_SYMBOL);

// Age rule of the merge: returns 0 past/present, 1 future, 2 early, 3 late; lin offset in *offset.
int age_rule(int now_bx, int bx, int orbit_len, long* offset);

// Readout-pointer rule: 0 accepted, 1 late, 2 overrun. While the readout holds after a
// restart, a packet for the reader's own crossing is accepted.
int pointer_rule(long crossing, long reader, bool held = false);

std::vector<uint8_t> frame_bytes(int lane, bool discontinuity, int bx, int orbit,
                                 const std::array<std::vector<uint32_t>, FRAME_CROSSINGS>& records,
                                 const std::array<int, FRAME_CROSSINGS>& marks);

// Isolated flag of every record of one crossing (records without the flag).
std::vector<bool> isolation(const std::vector<uint32_t>& records);

uint32_t make_record(int asic, int column, int row, int hitmap);

Result simulate(const Case& input, const Options& options = Options());

}
