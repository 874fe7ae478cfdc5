#include "model.hpp"
#include "codes.hpp"

#include <algorithm>
#include <climits>
#include <deque>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>
#include <unordered_map>

namespace kc {

namespace {

constexpr long NEVER = LONG_MAX / 4;

struct ModelFailure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

long floor_div(long a, long b)
{
    return a >= 0 ? a / b : -((-a + b - 1) / b);
}

long group_of(long crossing)
{
    return floor_div(crossing, FRAME_CROSSINGS) * FRAME_CROSSINGS;
}

long ceil_div(long a, long b)
{
    return (a + b - 1) / b;
}

std::string hex(uint32_t value, int digits)
{
    static const char* nibbles = "0123456789abcdef";
    std::string text(digits, '0');
    for (int i = digits - 1; i >= 0; --i, value >>= 4)
        text[i] = nibbles[value & 15];
    return text;
}

// TIMING

struct Timing {
    std::vector<int> bx, orbit;
    std::vector<int> length;   // orbit length in force, taken at a sync
    std::vector<long> syncs;
    std::vector<long> jumps;   // syncs that moved the counter and orbit resets that moved the count
    long first_sync = -1, first_orbit_reset = -1;
};

Timing make_timing(const Case& input, Stats& stats)
{
    Timing timing;
    long length = input.crossings + 2 * LIN_MODULUS;
    timing.bx.resize(length);
    timing.orbit.resize(length);
    timing.length.resize(length);
    std::map<long, Command> commands;
    for (auto& event : input.commands) {
        if (event.bad) {
            ++stats.bad_commands;
            continue;
        }
        if (event.crossing < input.crossings)
            commands[event.crossing] = event.command;
    }
    int bx = 0, orbit = 0, in_force = ORBIT_DEFAULT;
    for (long t = 0; t < length; ++t) {
        if (t > 0) {
            bx = (bx + 1) % in_force;
            if (bx == 0)
                orbit = (orbit + 1) & 0xffff;
        }
        auto found = commands.find(t);
        if (found != commands.end()) {
            switch (found->second) {
            case Command::Sync:
                if (bx != input.sync_offset) {
                    ++stats.sync_realigned;
                    timing.jumps.push_back(t);
                }
                bx = input.sync_offset;
                in_force = input.orbit_len;
                ++stats.syncs;
                timing.syncs.push_back(t);
                if (timing.first_sync < 0)
                    timing.first_sync = t;
                break;
            case Command::OrbitReset:
                if (orbit != 0)
                    timing.jumps.push_back(t);
                orbit = 0;
                ++stats.orbit_resets;
                if (timing.first_orbit_reset < 0)
                    timing.first_orbit_reset = t;
                break;
            case Command::CounterReset: ++stats.counter_resets; break;
            case Command::CoreReset: ++stats.core_resets; break;
            case Command::LinkRxReset: ++stats.link_rx_resets; break;
            case Command::LinkTxReset: ++stats.link_tx_resets; break;
            }
        }
        timing.bx[t] = bx;
        timing.orbit[t] = orbit;
        timing.length[t] = in_force;
    }
    return timing;
}

// LINK LOSS EPISODES

struct Episode {
    int link = 0;
    long loss = 0, discard_from = 0, resume = 0, back = 0;
    long sync = -1;
    long mark_first = 0;
    long reach_first = NEVER;  // after a clock loss, crossings sent later are marked from here
    bool power_up = false;
    bool extendable = true;   // a loss that the merge sees, not a restart of the lane
    // A loss that the merge sees in crossing extend_at, before the readout has passed the end
    // of the previous mark (extend_from), extends that mark over the crossings up to mark_first.
    long extend_from = NEVER, extend_at = NEVER;
    long discard_end() const { return sync < 0 ? NEVER : sync + DISCARD_SPAN; }
    long mark_end() const { return sync < 0 ? NEVER : sync + MARK_SPAN; }
};

// PACKETS

enum FateKind { Accepted, Down, Discarded, MergeLate, MergeEarly, SorterLate, Overrun };

struct Fate {
    int kind = Accepted;
    long crossing = 0;
    // Drop reasons differ only in the counters, so they compare equal here.
    bool operator==(const Fate& other) const
    {
        if (kind == Accepted || other.kind == Accepted)
            return kind == other.kind && crossing == other.crossing;
        if (kind == Overrun || other.kind == Overrun)
            return kind == other.kind && crossing == other.crossing;
        return true;
    }
};

struct Packet {
    long arrival = 0;
    int link = 0, asic = 0, bx = 0;
    uint32_t record = 0;
    long seq = 0;
    long issue = -1;
    Fate fate;
    bool dont_care = false;
    std::vector<long> alternatives;
};

struct Restart {
    long at = 0;
    long up = 0;          // E: the lane accepts packets again
    long output_up = 0;   // output links run again
    bool core = true;
    long run_from = 0;    // the framer starts its crossings sent again
};

// LANE

struct Entry {
    uint32_t record;
    long packet;
};

struct ReadItem {
    long crossing;
    std::vector<Entry> entries;
    size_t next = 0;
};

struct Word {
    bool end;
    long crossing;
    long run;
    Entry entry;
};

struct ProbeItem {
    long crossing;
    long run;
    std::vector<Entry> entries;
    long ready;
    int map;
    size_t next = 0;
};

struct BuiltFrame {
    long first = 0;
    long start = 0;   // crossing in which the framer started it
    long start_late = 0;  // latest start of the design's frame
    long resend_from = -1, resend_to = -1;  // starts of the design's copy sent again at a restart
    bool discontinuity = false;
    int bx = 0, orbit = 0;
    std::array<std::vector<Entry>, FRAME_CROSSINGS> crossings;
    std::array<int, FRAME_CROSSINGS> marks{};
    long symbols = 0, words = 0, record_symbols = 0;
    long sent_end = -1;
    bool cut = false, maybe = false;
};

struct PendingFrame {
    size_t frame;
    long ready_cycle = 0;
    long sent = 0;
    long words_freed = 0;
};

struct OutputLink {
    std::deque<PendingFrame> queue;
    long symbols = 0;   // queued symbols, the link choice
    long words = 0;     // framer buffer words in use
    long since_comma = 0;
};

class LaneSim {
public:
    LaneSim(const Case& input, const Options& options, const Timing& timing, int lane,
            std::vector<Packet> packets, std::vector<Episode> episodes, std::vector<Restart> restarts,
            LaneStats& stats)
        : input_(input), options_(options), timing_(timing), lane_(lane), packets_(std::move(packets)),
          episodes_(std::move(episodes)), restarts_(std::move(restarts)), stats_(stats)
    {
        for (auto& episode : episodes_)
            discard_[episode.link - 3 * lane_].push_back({episode.discard_from, episode.discard_end()});
        reader_history_.assign(input.crossings, 0);
        read_state_.assign(input.crossings * CYCLES_PER_CROSSING, ReadDown);
    }

    void run();
    void finish(std::vector<FrameLine>& lines);
    std::vector<std::string> failures;

private:
    const Case& input_;
    const Options& options_;
    const Timing& timing_;
    int lane_;
    std::vector<Packet> packets_;
    std::vector<Episode> episodes_;
    std::vector<Restart> restarts_;
    LaneStats& stats_;
    std::array<std::vector<std::pair<long, long>>, 3> discard_;

    // merge
    size_t next_arrival_ = 0;
    std::deque<long> merge_queue_;
    std::array<long, 3> merge_waiting_{};
    bool down_ = false;

    // sorter
    std::unordered_map<long, std::vector<Entry>> buckets_;
    long occupancy_ = 0;
    long reader_ = 0;
    std::vector<long> reader_history_;
    enum ReadState : uint8_t { ReadDown, ReadBlocked, ReadOpen };
    std::vector<uint8_t> read_state_;   // per cycle, for the pointer bounds
    std::vector<long> reader_low_, reader_high_;
    std::deque<ReadItem> read_queue_;
    std::deque<std::pair<long, long>> inserts_;   // issue cycle, crossing
    long lists_queued_ = 0;
    int walk_phase_ = 0;
    std::vector<std::pair<long, long>> bad_ranges_;
    std::vector<std::pair<long, long>> overrun_ranges_;
    std::set<long> overrun_dont_care_;
    std::vector<std::pair<long, long>> bad_dont_care_;
    std::vector<std::pair<long, long>> crossing_dont_care_;

    // tagger
    std::deque<Word> fifo_;
    bool writing_ = false;
    int write_map_ = -1;
    long last_write_ = 0;
    std::vector<Entry> write_entries_;
    std::deque<ProbeItem> probe_queue_;
    std::array<long, MAPS> map_free_at_{};
    std::array<bool, MAPS> map_taken_{};
    long replay_used_ = 0;
    std::deque<std::pair<long, long>> replay_release_;   // cycle, records

    // framer
    std::vector<BuiltFrame> frames_;
    bool group_active_ = false;
    BuiltFrame group_;
    int group_link_ = -1;
    long group_words_ = 0, group_symbols_ = 0;
    long framing_words_due_ = 0;
    long next_crossing_ = 0;
    long input_floor_ = 0;
    long partial_crossing_ = -1;
    long regen_next_ = 0, regen_last_ = -1;
    long regen_from_ = 0, regen_pace_ = READOUT_DELAY;
    long regen_paced_since_ = NEVER;   // the run has waited for its pace since then
    long regen_trail_ = 0;             // crossings that the design's run may trail this one
    long discontinuity_group_ = 0;
    bool jump_pending_ = false;
    std::set<long> d_dont_care_groups_;
    std::array<OutputLink, 3> links_;
    std::vector<std::pair<long, long>> output_down_;
    std::multimap<long, long> lost_records_;  // crossing and packet of every record lost at a restart

    long now_ = 0;
    long cycle_ = 0;
    std::set<std::string> failed_checks_;

    void fail(const std::string& check, const std::string& message)
    {
        if (failed_checks_.insert(check).second)
            failures.push_back("lane " + std::to_string(lane_) + ": " + message);
    }

    Fate fate_of(const Packet& packet, long issue, long reader, long down_shift) const;
    bool in_down(long crossing, long shift) const;
    bool held(long issue, long reader) const;
    int marks_of(long crossing) const;
    bool extended(const Episode& episode) const;
    bool is_bad(long crossing) const;

    void begin_restart(const Restart& restart);
    void end_restart(const Restart& restart);
    long restart_point() const;
    void issue();
    void read();
    void bound_pointers();
    void walk();
    void write();
    void probe();
    void regenerate();
    bool framer_accept(long crossing, bool end, long run, const Entry& entry, bool regen = false);
    bool start_group(long first);
    bool complete_group();
    long free_words(int link) const { return options_.framer_words - links_[link].words; }
    void output();
    void account();
};

bool LaneSim::in_down(long crossing, long shift) const
{
    for (auto& restart : restarts_)
        if (restart.core && crossing >= restart.at && crossing < restart.up + shift)
            return true;
    return false;
}

// After a core restart the readout holds at E + 16 until that crossing is D old, and the
// bucket is first read in the crossing after that.
bool LaneSim::held(long issue, long reader) const
{
    for (auto& restart : restarts_)
        if (restart.core && reader == restart.up + EARLY_LIMIT && issue >= restart.up &&
            issue < reader + READOUT_DELAY)
            return true;
    return false;
}

Fate LaneSim::fate_of(const Packet& packet, long issue, long reader, long down_shift) const
{
    Fate fate;
    if (in_down(issue, down_shift)) {
        fate.kind = Down;
        return fate;
    }
    for (auto& window : discard_[packet.link - 3 * lane_])
        if (issue >= window.first && issue < window.second) {
            fate.kind = Discarded;
            return fate;
        }
    long offset = 0;
    int age = age_rule(timing_.bx[issue], packet.bx, timing_.length[issue], &offset);
    if (age == 2) {
        fate.kind = MergeEarly;
        return fate;
    }
    if (age == 3) {
        fate.kind = MergeLate;
        return fate;
    }
    fate.crossing = issue + offset;
    int pointer = pointer_rule(fate.crossing, reader, held(issue, reader));
    fate.kind = pointer == 0 ? Accepted : pointer == 1 ? SorterLate : Overrun;
    return fate;
}

bool LaneSim::is_bad(long crossing) const
{
    for (auto& range : bad_ranges_)
        if (crossing >= range.first && crossing <= range.second)
            return true;
    for (auto& range : overrun_ranges_)
        if (crossing >= range.first && crossing <= range.second)
            return true;
    return false;
}

int LaneSim::marks_of(long crossing) const
{
    int marks = is_bad(crossing) ? 8 : 0;
    for (auto& episode : episodes_) {
        bool marked = crossing >= episode.mark_first && crossing < episode.mark_end();
        if (crossing >= episode.extend_from && crossing < episode.mark_first)
            marked = extended(episode);
        // the merge comes out of a clock loss with every link lost, marked back to now_lin - 1600,
        // so crossings sent after the loss carry the mark from there
        if (now_ >= episode.loss && crossing >= episode.reach_first && crossing < episode.mark_end())
            marked = true;
        if (marked)
            marks |= 1 << (episode.link - 3 * lane_);
    }
    return marks;
}

// Whether a loss extended the previous mark: the readout had not passed the mark's end when the
// merge saw the loss. Every crossing from that end on is read after the loss.
bool LaneSim::extended(const Episode& episode) const
{
    if (episode.extend_at >= input_.crossings || episode.extend_at > now_)
        return false;
    return reader_history_[episode.extend_at] < episode.extend_from;
}

// RESTARTS

long LaneSim::restart_point() const
{
    long first = group_of(next_crossing_);
    if (group_active_)
        first = std::min(first, group_.first);
    for (auto& link : links_)
        for (auto& pending : link.queue)
            first = std::min(first, frames_[pending.frame].first);
    return first;
}

void LaneSim::begin_restart(const Restart& restart)
{
    long first = restart_point();

    // frames not fully sent may be cut on the line, frames already sent near the restart may be
    // repeated
    auto keep_records = [&](const BuiltFrame& frame) {
        for (long i = 0; i < FRAME_CROSSINGS; ++i)
            for (auto& entry : frame.crossings[i])
                lost_records_.insert({frame.first + i, entry.packet});
    };
    if (group_active_)
        keep_records(group_);
    for (auto& link : links_) {
        for (auto& pending : link.queue) {
            frames_[pending.frame].cut = true;
            keep_records(frames_[pending.frame]);
        }
        link.queue.clear();
        link.symbols = 0;
        link.words = 0;
    }

    // the design may send again a frame sent from K - 32 on, or one that left in the last
    // RESTART_SENT_DONT_CARE crossings, which its later handoff and link choice can still hold
    long oldest = first;
    for (auto& frame : frames_)
        if (!frame.cut && (frame.first >= first - RESTART_FRAMES_DONT_CARE * FRAME_CROSSINGS ||
                           frame.sent_end >= restart.at - RESTART_SENT_DONT_CARE)) {
            frame.maybe = true;
            oldest = std::min(oldest, frame.first);
        }

    // the design's run can start that much earlier, and its copy of such a frame takes its
    // header when the run sends it again
    long pace = restart.core ? RESTART_PACE : READOUT_DELAY;
    regen_trail_ = std::max(RESTART_FRAMES_DONT_CARE * FRAME_CROSSINGS, first - oldest) / CYCLES_PER_CROSSING;
    for (auto& frame : frames_)
        if (frame.maybe && frame.resend_from < 0 && frame.first < first) {
            frame.resend_from = std::max(restart.run_from, frame.first + pace);
            frame.resend_to = frame.resend_from + regen_trail_;
        }
    discontinuity_group_ = first;
    d_dont_care_groups_.insert(first + FRAME_CROSSINGS);
    if (restart.output_up > restart.at)
        output_down_.push_back({restart.at, restart.output_up});
    group_active_ = false;
    framing_words_due_ = 0;
    regen_next_ = first;
    regen_from_ = restart.run_from;
    regen_pace_ = restart.core ? RESTART_PACE : READOUT_DELAY;
    regen_paced_since_ = NEVER;

    if (restart.core) {
        for (long index : merge_queue_) {
            packets_[index].issue = now_;
            packets_[index].fate.kind = Down;
            ++stats_.down_dropped;
        }
        merge_queue_.clear();
        merge_waiting_.fill(0);
        buckets_.clear();
        occupancy_ = 0;
        read_queue_.clear();
        inserts_.clear();
        lists_queued_ = 0;
        walk_phase_ = 0;
        fifo_.clear();
        writing_ = false;
        write_entries_.clear();
        probe_queue_.clear();
        map_free_at_.fill(0);
        map_taken_.fill(false);
        replay_used_ = 0;
        replay_release_.clear();
        partial_crossing_ = -1;
        down_ = true;
        long last_bad = restart.up + EARLY_LIMIT - 1;
        regen_last_ = last_bad;
        next_crossing_ = first;
        input_floor_ = NEVER;
        bad_ranges_.push_back({first, last_bad});
        bad_dont_care_.push_back({last_bad - CORE_DOWN_DONT_CARE, last_bad + CORE_DOWN_DONT_CARE});
    } else {
        long bad_through = partial_crossing_ >= 0 ? partial_crossing_ : next_crossing_ - 1;
        partial_crossing_ = -1;
        regen_last_ = bad_through;
        next_crossing_ = first;
        input_floor_ = bad_through + 1;
        if (bad_through >= first)
            bad_ranges_.push_back({first, bad_through});
        bad_dont_care_.push_back({bad_through - TX_DONT_CARE, bad_through + TX_DONT_CARE});
        crossing_dont_care_.push_back({bad_through - TX_DONT_CARE, bad_through + TX_DONT_CARE});
    }
}

// After the sweep the readout starts at E + 16, the first crossing whose packets can all have
// arrived after E; the framer sends the crossings before it empty.
void LaneSim::end_restart(const Restart& restart)
{
    down_ = false;
    reader_ = restart.up + EARLY_LIMIT;
    input_floor_ = reader_;
}

// MERGE

void LaneSim::issue()
{
    while (next_arrival_ < packets_.size() && packets_[next_arrival_].arrival <= now_) {
        long index = long(next_arrival_++);
        if (down_) {
            packets_[index].issue = now_;
            packets_[index].fate.kind = Down;
            ++stats_.down_dropped;
        } else {
            merge_queue_.push_back(index);
            long& waiting = merge_waiting_[packets_[index].link - 3 * lane_];
            ++waiting;
            stats_.merge_fifo_max = std::max(stats_.merge_fifo_max, waiting);
            if (waiting > MERGE_FIFO)
                fail("merge", "the receive FIFO of link " + std::to_string(packets_[index].link) + " holds " +
                                  std::to_string(waiting) + " packets, more than its " +
                                  std::to_string(MERGE_FIFO) + " words");
        }
    }
    stats_.merge_queue_max = std::max<long>(stats_.merge_queue_max, long(merge_queue_.size()));
    if (merge_queue_.empty())
        return;

    long index = merge_queue_.front();
    Packet& packet = packets_[index];
    merge_queue_.pop_front();
    --merge_waiting_[packet.link - 3 * lane_];
    packet.issue = now_;
    packet.fate = fate_of(packet, now_, reader_, 0);
    switch (packet.fate.kind) {
    case Accepted:
        buckets_[packet.fate.crossing].push_back({packet.record, index});
        inserts_.push_back({now_ * CYCLES_PER_CROSSING, packet.fate.crossing});
        ++occupancy_;
        ++stats_.accepted;
        break;
    case Discarded: ++stats_.discarded; break;
    case MergeLate: ++stats_.merge_late; break;
    case MergeEarly: ++stats_.merge_early; break;
    case SorterLate: ++stats_.sorter_late; break;
    case Overrun: {
        ++stats_.overrun;
        long crossing = packet.fate.crossing;
        if (!overrun_ranges_.empty() && overrun_ranges_.back().second >= reader_) {
            auto& range = overrun_ranges_.back();
            range.first = std::min(range.first, crossing);
            range.second = std::max(range.second, crossing);
        } else {
            overrun_ranges_.push_back({crossing, crossing});
        }
        break;
    }
    default: break;
    }
}

// SORTER READOUT

void LaneSim::read()
{
    if (down_)
        return;
    if (lists_queued_ >= options_.read_queue ||
        (!read_queue_.empty() && reader_ - read_queue_.front().crossing >= BUCKETS)) {
        read_state_[cycle_] = ReadBlocked;
        return;
    }
    read_state_[cycle_] = ReadOpen;
    if (reader_ > now_ - READOUT_DELAY)
        return;

    // An insert to the bucket is still on its way to the write, so the read waits for it.
    while (!inserts_.empty() && inserts_.front().first < cycle_ - INSERT_LATENCY)
        inserts_.pop_front();
    for (auto& insert : inserts_)
        if (insert.second == reader_ && insert.first < cycle_)
            return;

    ReadItem item;
    item.crossing = reader_;
    auto found = buckets_.find(reader_);
    if (found != buckets_.end()) {
        item.entries = std::move(found->second);
        buckets_.erase(found);
        ++lists_queued_;
    }
    read_queue_.push_back(std::move(item));
    ++reader_;
}

// Two cycles per list entry and one readout word per cycle. The end word of a crossing closes
// the empty crossings after it that are already read, in the same group, with the same marks.
void LaneSim::walk()
{
    bool pushed = false;
    while (!read_queue_.empty()) {
        ReadItem& item = read_queue_.front();
        if (item.next < item.entries.size()) {
            if (walk_phase_ == 0) {
                walk_phase_ = 1;
                return;
            }
            if (long(fifo_.size()) >= TAGGER_FIFO || pushed)
                return;
            fifo_.push_back({false, item.crossing, 0, item.entries[item.next]});
            pushed = true;
            ++item.next;
            --occupancy_;
            walk_phase_ = 0;
            if (item.next < item.entries.size())
                return;
        }
        if (long(fifo_.size()) >= TAGGER_FIFO || (pushed && !options_.end_items_free))
            return;
        long crossing = item.crossing;
        bool list = !item.entries.empty();
        long run = 0;
        if (options_.runs) {
            int marks = marks_of(crossing);
            while (run < RUN_MAX && size_t(run + 1) < read_queue_.size() &&
                   read_queue_[run + 1].entries.empty() && group_of(crossing + run + 1) == group_of(crossing) &&
                   marks_of(crossing + run + 1) == marks)
                ++run;
        }
        fifo_.push_back({true, crossing, run, {0, -1}});
        pushed = true;
        for (long i = 0; i <= run; ++i)
            read_queue_.pop_front();
        if (list)
            --lists_queued_;
    }
}

// TAGGER

void LaneSim::write()
{
    while (!replay_release_.empty() && replay_release_.front().first <= cycle_) {
        replay_used_ -= replay_release_.front().second;
        replay_release_.pop_front();
    }
    if (fifo_.empty())
        return;
    Word& head = fifo_.front();
    if (head.end) {
        if (writing_) {
            probe_queue_.push_back({head.crossing, head.run, std::move(write_entries_), last_write_ + WRITE_LATENCY,
                                    write_map_});
            write_entries_.clear();
            writing_ = false;
        } else {
            probe_queue_.push_back({head.crossing, head.run, {}, cycle_, -1});
        }
        fifo_.pop_front();
        return;
    }
    if (!writing_) {
        int free_map = -1;
        for (int map = 0; map < MAPS; ++map)
            if (!map_taken_[map] && map_free_at_[map] <= cycle_) {
                free_map = map;
                break;
            }
        if (free_map < 0)
            return;
        map_taken_[free_map] = true;
        write_map_ = free_map;
        writing_ = true;
    }
    if (replay_used_ >= REPLAY_STORE)
        return;
    ++replay_used_;
    stats_.replay_max = std::max(stats_.replay_max, replay_used_);
    write_entries_.push_back(head.entry);
    last_write_ = cycle_;
    fifo_.pop_front();
}

void LaneSim::probe()
{
    if (probe_queue_.empty())
        return;
    ProbeItem& item = probe_queue_.front();
    if (item.ready > cycle_)
        return;
    if (item.next < item.entries.size()) {
        if (framer_accept(item.crossing, false, 0, item.entries[item.next]))
            ++item.next;
        return;
    }
    if (!framer_accept(item.crossing, true, item.run, {0, -1}))
        return;
    if (item.map >= 0) {
        long clear = ceil_div(long(item.entries.size()), 2);
        map_taken_[item.map] = false;
        map_free_at_[item.map] = cycle_ + clear + CLEAR_LATENCY;
        replay_release_.push_back({cycle_ + clear, long(item.entries.size())});
    }
    probe_queue_.pop_front();
}

// FRAMER

// Crossings sent again empty after a restart leave no earlier than they would have been read,
// and after a core restart no earlier than RESTART_PACE. The run takes one crossing per cycle.
void LaneSim::regenerate()
{
    if (now_ < regen_from_ || regen_next_ > regen_last_)
        return;
    if (regen_next_ <= now_ - regen_pace_) {
        if (framer_accept(regen_next_, true, 0, {0, -1}, true))
            ++regen_next_;
    } else if (regen_paced_since_ == NEVER) {
        regen_paced_since_ = now_;
    }
}

bool LaneSim::start_group(long first)
{
    int best = 0;
    for (int link = 1; link < 3; ++link)
        if (links_[link].symbols < links_[best].symbols)
            best = link;
    if (free_words(best) < 2)
        return false;
    group_ = BuiltFrame();
    group_.first = first;
    group_.start = now_;
    group_.start_late = now_;
    group_.discontinuity = first == discontinuity_group_ || jump_pending_;
    jump_pending_ = false;

    // header from the counter when the frame starts
    long distance = now_ - first;
    long bx = timing_.bx[now_] - distance;
    int orbit = timing_.orbit[now_];
    while (bx < 0) {
        bx += timing_.length[now_];
        orbit = (orbit - 1) & 0xffff;
    }
    group_.bx = int(bx);
    group_.orbit = orbit;

    group_link_ = best;
    group_words_ = 2;
    group_symbols_ = 5;
    links_[best].words += 2;
    links_[best].symbols += 5;
    framing_words_due_ += 2;
    group_active_ = true;
    return true;
}

bool LaneSim::complete_group()
{
    int escapes = 0, any_marks = 0;
    long records = 0;
    for (long i = 0; i < FRAME_CROSSINGS; ++i) {
        group_.marks[i] = marks_of(group_.first + i);
        any_marks |= group_.marks[i];
        if (group_.crossings[i].size() >= 15)
            ++escapes;
        records += long(group_.crossings[i].size());
    }
    long trailer_symbols = 8 + 2 * escapes + (any_marks ? 8 : 0) + 2 + 1;
    long trailer_words = ceil_div(8 + 2 * escapes, SYMBOLS_PER_WORD) + (any_marks ? 3 : 0) + 1;
    OutputLink& link = links_[group_link_];
    if (free_words(group_link_) < trailer_words) {
        if (link.queue.empty())
            throw ModelFailure("a frame of " + std::to_string(group_words_ + trailer_words) +
                               " words (crossing " + std::to_string(group_.first) +
                               ") exceeds the framer buffer of " + std::to_string(options_.framer_words) + " words");
        return false;
    }
    link.words += trailer_words;
    link.symbols += trailer_symbols;
    group_.symbols = group_symbols_ + trailer_symbols;
    group_.words = group_words_ + trailer_words;
    group_.record_symbols = 3 * records;
    frames_.push_back(group_);
    framing_words_due_ += trailer_words;
    link.queue.push_back({frames_.size() - 1, cycle_ + framing_words_due_, 0, 0});
    stats_.framer_depth_max[group_link_] = std::max(stats_.framer_depth_max[group_link_], link.words);
    group_active_ = false;
    return true;
}

// One buffer word per cycle: the framing words of a frame hold off the tagger.
bool LaneSim::framer_accept(long crossing, bool end, long run, const Entry& entry, bool regen)
{
    if (!regen) {
        if (crossing < input_floor_) {
            // a run that reaches past the crossings sent again keeps its later part
            if (!end)
                lost_records_.insert({crossing, entry.packet});
            if (!end || crossing + run < input_floor_)
                return true;
            run = crossing + run - input_floor_;
            crossing = input_floor_;
        }
        if (regen_next_ <= regen_last_)
            return false;
    }
    if (framing_words_due_ > 0 && !regen)
        return false;
    if (crossing != next_crossing_)
        throw std::logic_error("lane " + std::to_string(lane_) + ": framer expected crossing " +
                               std::to_string(next_crossing_) + ", got " + std::to_string(crossing));
    if (!group_active_) {
        if (!start_group(group_of(crossing)) || !regen)
            return false;
        // The design's run can start at an earlier K and takes one crossing per cycle, so it can
        // trail this run by regen_trail_ until both run at their pace.
        group_.start_late = regen_paced_since_ <= now_ - regen_trail_ ? now_ + 1 : now_ + regen_trail_;
    }
    if (!end) {
        if (free_words(group_link_) < 1) {
            if (links_[group_link_].queue.empty())
                throw ModelFailure("a frame of more than " + std::to_string(options_.framer_words) +
                                   " words (crossing " + std::to_string(group_.first) +
                                   ") exceeds the framer buffer");
            return false;
        }
        group_.crossings[crossing - group_.first].push_back(entry);
        group_words_ += 1;
        group_symbols_ += 3;
        links_[group_link_].words += 1;
        links_[group_link_].symbols += 3;
        stats_.framer_depth_max[group_link_] =
            std::max(stats_.framer_depth_max[group_link_], links_[group_link_].words);
        partial_crossing_ = crossing;
        framing_words_due_ = 1;
        return true;
    }
    long last = crossing + run;
    if (last == group_.first + FRAME_CROSSINGS - 1 && !complete_group())
        return false;
    partial_crossing_ = -1;
    next_crossing_ = last + 1;
    return true;
}

// OUTPUT LINKS

void LaneSim::output()
{
    bool down = false;
    for (auto& window : output_down_)
        if (now_ >= window.first && now_ < window.second)
            down = true;
    bool in_window = now_ >= stats_.window_from && now_ < input_.crossings - TAIL;
    for (long tick = now_ * TICKS_PER_CROSSING; tick < (now_ + 1) * TICKS_PER_CROSSING; ++tick) {
        if (tick % TICKS_PER_SYMBOL != 0)
            continue;
        long cycle = tick / (TICKS_PER_CROSSING / CYCLES_PER_CROSSING);
        for (auto& link : links_) {
            ++stats_.slots;
            if (in_window)
                ++stats_.window_slots;
            if (down) {
                ++stats_.down_slots;
                continue;
            }
            if (input_.comma_interval > 0 && link.since_comma >= input_.comma_interval) {
                link.since_comma = 0;
                ++stats_.comma_symbols;
                if (in_window)
                    ++stats_.window_comma_symbols;
                continue;
            }
            if (link.queue.empty() || link.queue.front().ready_cycle > cycle) {
                link.since_comma = 0;
                ++stats_.idle_symbols;
                if (in_window)
                    ++stats_.window_idle_symbols;
                continue;
            }
            PendingFrame& pending = link.queue.front();
            BuiltFrame& frame = frames_[pending.frame];
            bool record = pending.sent >= 5 && pending.sent < 5 + frame.record_symbols;
            if (record) {
                ++stats_.record_symbols;
                if (in_window)
                    ++stats_.window_record_symbols;
            } else {
                ++stats_.framing_symbols;
                if (in_window)
                    ++stats_.window_framing_symbols;
            }
            ++pending.sent;
            --link.symbols;
            ++link.since_comma;
            long freed = pending.sent * frame.words / frame.symbols;
            link.words -= freed - pending.words_freed;
            pending.words_freed = freed;
            if (pending.sent == frame.symbols) {
                frame.sent_end = now_;
                link.queue.pop_front();
            }
        }
    }
}

// CHECKS

void LaneSim::account()
{
    stats_.tagger_fifo_max = std::max<long>(stats_.tagger_fifo_max, long(fifo_.size()));
    int busy = 0;
    for (int map = 0; map < MAPS; ++map)
        busy += map_taken_[map] || map_free_at_[map] > cycle_;
    stats_.maps_busy_max = std::max<long>(stats_.maps_busy_max, busy);
    if (down_)
        return;

    // the specification's lag is that of the bucket reader; the walk may trail it by a few lists
    long walked = read_queue_.empty() ? reader_ : read_queue_.front().crossing;
    long lag = std::max(0L, now_ - READOUT_DELAY - reader_);
    if (lag > stats_.lag_max) {
        stats_.lag_max = lag;
        stats_.lag_max_crossing = now_;
    }
    stats_.walk_lag_max = std::max(stats_.walk_lag_max, now_ - READOUT_DELAY - walked);
    if (lag > LAG_LIMIT)
        fail("lag", "readout lag " + std::to_string(lag) + " crossings in crossing " + std::to_string(now_) +
                        " exceeds the allowance of " + std::to_string(LAG_LIMIT));

    long window = std::max(0L, now_ - walked) + EARLY_LIMIT + 1 + MERGE_SLACK;
    long bound = store_bound(window);
    if (occupancy_ > stats_.store_max) {
        stats_.store_max = occupancy_;
        stats_.store_max_crossing = now_;
        stats_.store_bound_at_max = bound;
    }
    stats_.store_margin_min = std::min(stats_.store_margin_min, bound - occupancy_);
    if (occupancy_ > bound)
        fail("window", "store occupancy " + std::to_string(occupancy_) + " in crossing " + std::to_string(now_) +
                           " exceeds the bound of " + std::to_string(bound) + " packets for a window of " +
                           std::to_string(window) + " crossings");
    if (occupancy_ > STORE_BOUND)
        fail("store", "store occupancy " + std::to_string(occupancy_) + " in crossing " + std::to_string(now_) +
                          " exceeds the specification's bound of " + std::to_string(STORE_BOUND) + " packets");
    if (occupancy_ > STORE_ENTRIES)
        fail("overflow", "store overflow (" + std::to_string(occupancy_) + " entries)");
}

void LaneSim::run()
{
    stats_.store_margin_min = NEVER;
    size_t next_jump = 0;
    try {
        for (now_ = 0; now_ < input_.crossings; ++now_) {
            for (auto& restart : restarts_)
                if (restart.at == now_)
                    begin_restart(restart);
            for (auto& restart : restarts_)
                if (restart.core && restart.up == now_)
                    end_restart(restart);
            while (next_jump < timing_.jumps.size() && timing_.jumps[next_jump] <= now_) {
                jump_pending_ = true;
                ++next_jump;
            }
            issue();
            reader_history_[now_] = reader_;
            for (long phase = 0; phase < CYCLES_PER_CROSSING; ++phase) {
                cycle_ = now_ * CYCLES_PER_CROSSING + phase;
                if (framing_words_due_ > 0)
                    --framing_words_due_;
                regenerate();
                probe();
                write();
                walk();
                read();
            }
            output();
            account();
        }
    } catch (const ModelFailure& error) {
        fail("framer", error.what());
        for (long t = now_; t < input_.crossings; ++t)
            reader_history_[t] = reader_;
    }
    if (stats_.store_margin_min == NEVER)
        stats_.store_margin_min = 0;
}

// POINTER BOUNDS
// The pointer depends on the issue times through the interlock, so a shift of the issues
// within DONT_CARE moves it. The high bound takes no hold at all. The low bound holds a
// bucket for every packet that could be accepted into it at an issue within DONT_CARE of
// its own, which only delays the pointer further. Both follow the model's queue stalls,
// its restarts and its down time.
void LaneSim::bound_pointers()
{
    std::unordered_map<long, std::vector<long>> candidates;   // crossing, issues
    for (auto& packet : packets_)
        if (packet.issue >= 0 && (packet.fate.kind == Accepted || packet.fate.kind == SorterLate))
            candidates[packet.fate.crossing].push_back(packet.issue);

    long crossings = input_.crossings;
    reader_low_.assign(crossings, 0);
    reader_high_.assign(crossings, 0);
    long low = 0, high = 0;
    for (long t = 0; t < crossings; ++t) {
        bool up = t == 0;
        for (auto& restart : restarts_)
            if (restart.core && restart.up == t)
                up = true;
        if (up)
            low = high = reader_history_[t];
        low = std::min(low, reader_history_[t]);
        high = std::max(high, reader_history_[t]);
        reader_low_[t] = low;
        reader_high_[t] = high;

        for (long phase = 0; phase < CYCLES_PER_CROSSING; ++phase) {
            long cycle = t * CYCLES_PER_CROSSING + phase;
            if (read_state_[cycle] != ReadOpen)
                continue;
            if (high <= t - READOUT_DELAY)
                ++high;
            if (low > t - READOUT_DELAY)
                continue;
            bool held = false;
            auto found = candidates.find(low);
            if (found != candidates.end())
                for (long issue : found->second)
                    for (long shifted = std::max(0L, issue - DONT_CARE); shifted <= issue + DONT_CARE && !held; ++shifted) {
                        long at = shifted * CYCLES_PER_CROSSING;
                        held = at < cycle && at >= cycle - INSERT_LATENCY && low > reader_low_[shifted];
                    }
            if (!held)
                ++low;
        }
    }
}

// EXPECTED FRAMES

void LaneSim::finish(std::vector<FrameLine>& lines)
{
    // DONT-CARE PACKETS
    bound_pointers();
    long last = input_.crossings - 1;
    for (auto& packet : packets_) {
        if (packet.issue < 0)
            continue;
        std::set<long> alternatives;
        bool differs = false;
        auto compare = [&](const Fate& other) {
            if (!(other == packet.fate)) {
                differs = true;
                if (other.kind == Accepted)
                    alternatives.insert(other.crossing);
            }
        };
        for (long delta = -DONT_CARE; delta <= DONT_CARE; ++delta) {
            long issue = std::clamp(packet.issue + delta, 0L, last);
            compare(fate_of(packet, issue, reader_history_[issue], 0));
            compare(fate_of(packet, issue, reader_low_[issue], 0));
            compare(fate_of(packet, issue, reader_high_[issue], 0));
        }
        // The design's merge drops a discarded packet without waiting for an issue slot, so at
        // the end of a discard window it can decide a packet as early as its arrival.
        if (packet.fate.kind != Discarded)
            for (long at = packet.arrival - DONT_CARE; at < packet.issue - DONT_CARE; ++at) {
                long issue = std::clamp(at, 0L, last);
                Fate early = fate_of(packet, issue, reader_history_[issue], 0);
                if (early.kind == Discarded)
                    compare(early);
            }
        for (auto& restart : restarts_) {
            if (!restart.core)
                continue;
            for (long shift : {-CORE_DOWN_DONT_CARE, CORE_DOWN_DONT_CARE})
                compare(fate_of(packet, packet.issue, reader_history_[packet.issue], shift));
            // the readout restarts at E + 16, which moves with E
            long floor = restart.up + EARLY_LIMIT;
            if (packet.issue >= restart.at && packet.issue < floor + READOUT_DELAY) {
                long offset = 0;
                int age = age_rule(timing_.bx[packet.issue], packet.bx, timing_.length[packet.issue], &offset);
                long crossing = packet.issue + offset;
                if (age <= 1 && std::abs(crossing - floor) <= CORE_DOWN_DONT_CARE) {
                    differs = true;
                    alternatives.insert(crossing);
                }
            }
        }
        if (differs) {
            packet.dont_care = true;
            packet.alternatives.assign(alternatives.begin(), alternatives.end());
            ++stats_.dont_care;
            if (packet.fate.kind == Overrun)
                overrun_dont_care_.insert(packet.fate.crossing);
        }
    }

    if (options_.packet_log) {
        static const char* names[] = {"accepted", "down", "discarded", "merge_late", "merge_early", "sorter_late", "overrun"};
        for (auto& packet : packets_) {
            *options_.packet_log << "lane " << lane_ << " link " << packet.link << " seq " << packet.seq
                                 << " arrival " << packet.arrival << " issue " << packet.issue << " bx " << packet.bx
                                 << " record " << hex(packet.record << 1, 6) << " "
                                 << (packet.issue < 0 ? "not_issued" : names[packet.fate.kind]);
            if (packet.issue >= 0 && (packet.fate.kind == Accepted || packet.fate.kind == Overrun))
                *options_.packet_log << " crossing " << packet.fate.crossing;
            if (packet.dont_care)
                *options_.packet_log << " dont_care";
            *options_.packet_log << "\n";
        }
    }

    std::multimap<long, long> dropped_alternatives;
    for (long index = 0; index < long(packets_.size()); ++index)
        for (long crossing : packets_[index].alternatives)
            if (!(packets_[index].fate.kind == Accepted && packets_[index].fate.crossing == crossing))
                dropped_alternatives.insert({crossing, index});

    auto in_ranges = [](const std::vector<std::pair<long, long>>& ranges, long crossing) {
        for (auto& range : ranges)
            if (crossing >= range.first && crossing <= range.second)
                return true;
        return false;
    };

    // near the last crossing taken at a link-tx reset, the design may still send the records
    // that the model lost in its cut frames
    for (auto& [crossing, packet] : lost_records_)
        if (in_ranges(crossing_dont_care_, crossing))
            dropped_alternatives.insert({crossing, packet});

    long compare_from = std::max(timing_.first_sync, timing_.first_orbit_reset);
    if (timing_.first_sync < 0 || timing_.first_orbit_reset < 0)
        compare_from = NEVER;

    std::vector<size_t> order;
    for (size_t i = 0; i < frames_.size(); ++i)
        order.push_back(i);
    std::stable_sort(order.begin(), order.end(),
                     [&](size_t a, size_t b) { return frames_[a].first < frames_[b].first; });

    // Header of a frame started in crossing t. Every header that the design can give the frame,
    // from a start between DONT_CARE before the model's and DONT_CARE after its latest one.
    auto header_at = [&](long first, long t) {
        long bx = timing_.bx[t] - (t - first);
        int orbit = timing_.orbit[t];
        while (bx < 0) {
            bx += timing_.length[t];
            orbit = (orbit - 1) & 0xffff;
        }
        return std::make_pair(int(bx), orbit);
    };
    auto other_headers = [&](const BuiltFrame& frame) {
        std::set<std::pair<int, int>> headers;
        long from = std::max(0L, frame.start - DONT_CARE);
        for (long t = from; t <= frame.start_late + DONT_CARE; ++t)
            headers.insert(header_at(frame.first, t));
        if (frame.resend_from >= 0)
            for (long t = frame.resend_from - DONT_CARE; t <= frame.resend_to + DONT_CARE; ++t)
                headers.insert(header_at(frame.first, t));
        headers.erase({frame.bx, frame.orbit});
        return headers;
    };
    auto near_jump_late = [&](const BuiltFrame& frame) {
        for (long jump : timing_.jumps)
            if (jump >= frame.start - DONT_CARE && jump <= frame.start_late + DONT_CARE)
                return true;
        return false;
    };

    std::set<long> after_jump;
    for (size_t index : order)
        if (near_jump_late(frames_[index]))
            after_jump.insert(frames_[index].first + FRAME_CROSSINGS);

    for (size_t index : order) {
        BuiltFrame& frame = frames_[index];
        FrameLine line;
        line.lane = lane_;
        line.first = frame.first;
        bool restart_frame = frame.first == 0 || d_dont_care_groups_.count(frame.first + FRAME_CROSSINGS);
        bool maybe = frame.maybe || frame.cut || frame.first < compare_from || frame.sent_end < 0 ||
                     frame.sent_end >= input_.crossings - TAIL || near_jump_late(frame) ||
                     (frame.discontinuity && restart_frame);

        std::array<std::vector<uint32_t>, FRAME_CROSSINGS> records;
        bool record_notes = false, mark_notes = false;
        for (long i = 0; i < FRAME_CROSSINGS; ++i) {
            long crossing = frame.first + i;
            bool whole = in_ranges(crossing_dont_care_, crossing);
            std::vector<uint32_t> plain;
            std::vector<bool> uncertain;
            for (auto& entry : frame.crossings[i]) {
                plain.push_back(entry.record);
                uncertain.push_back(packets_[entry.packet].dont_care || whole);
            }
            std::vector<bool> isolated = isolation(plain);
            for (size_t r = 0; r < plain.size(); ++r)
                records[i].push_back((plain[r] << 1) | (isolated[r] ? 1 : 0));

            // records that may be missing or present
            std::vector<uint32_t> uncertain_positions;
            for (size_t r = 0; r < plain.size(); ++r)
                if (uncertain[r]) {
                    line.notes.push_back("R " + std::to_string(crossing) + " " + hex(records[i][r], 6));
                    uncertain_positions.push_back(plain[r]);
                    record_notes = true;
                }
            // a record the model dropped carries the flag it would have beside the others, and the
            // flag is free because other don't-care records may join it
            auto range = dropped_alternatives.equal_range(crossing);
            for (auto it = range.first; it != range.second; ++it) {
                uint32_t plain_record = packets_[it->second].record;
                std::vector<uint32_t> with = plain;
                with.push_back(plain_record);
                uint32_t record = (plain_record << 1) | (isolation(with).back() ? 1 : 0);
                line.notes.push_back("R " + std::to_string(crossing) + " " + hex(record, 6));
                line.notes.push_back("I " + std::to_string(crossing) + " " + hex(record, 6));
                uncertain_positions.push_back(plain_record);
                record_notes = true;
            }

            // isolated flags next to them
            for (size_t r = 0; r < plain.size(); ++r) {
                int column = int(((plain[r] >> 21) & 3) * 128 + ((plain[r] >> 14) & 127));
                int row = int((plain[r] >> 8) & 63);
                bool near = whole;
                for (uint32_t other : uncertain_positions) {
                    int other_column = int(((other >> 21) & 3) * 128 + ((other >> 14) & 127));
                    int other_row = int((other >> 8) & 63);
                    int dc = std::abs(other_column - column), dr = std::abs(other_row - row);
                    if (dc <= 1 && dr <= 1 && (dc | dr))
                        near = true;
                }
                if (near) {
                    line.notes.push_back("I " + std::to_string(crossing) + " " + hex(records[i][r], 6));
                    record_notes = true;
                }
            }

            // marks
            int mask = 0;
            for (auto& episode : episodes_) {
                int bit = 1 << (episode.link - 3 * lane_);
                if (!episode.power_up && std::abs(crossing - episode.mark_first) <= DONT_CARE)
                    mask |= bit;
                if (episode.extend_at < input_.crossings && crossing >= episode.extend_from &&
                    crossing < episode.mark_first &&
                    std::abs(reader_history_[episode.extend_at] - episode.extend_from) <= EXTEND_DONT_CARE)
                    mask |= bit;
                if (episode.sync >= 0 && std::abs(crossing - episode.mark_end()) <= DONT_CARE)
                    mask |= bit;
            }
            if (in_ranges(bad_dont_care_, crossing) || overrun_dont_care_.count(crossing))
                mask |= 8;
            if (mask) {
                line.notes.push_back("M " + std::to_string(crossing) + " " + hex(uint32_t(mask), 1));
                mark_notes = true;
            }
        }

        line.bytes = frame_bytes(lane_, frame.discontinuity, frame.bx, frame.orbit, records, frame.marks);

        if (frame.cut) {
            line.kind = "?c";
            line.notes.clear();
            lines.push_back(std::move(line));
            continue;
        }

        ++stats_.frames;
        for (int marks : frame.marks)
            if (marks) {
                ++stats_.frames_with_marks;
                break;
            }
        for (auto& crossing : frame.crossings)
            if (crossing.size() >= 15)
                ++stats_.escapes;

        if (maybe) {
            // a frame sent before a restart comes whole at least once, sent in full or again
            line.kind = frame.resend_from >= 0 && frame.sent_end >= 0 ? "?s" : "?";
            line.notes.clear();
            // the design may start the frame on the other side of a counter jump
            for (auto& [bx, orbit] : other_headers(frame)) {
                FrameLine other = line;
                other.bytes = frame_bytes(lane_, true, bx, orbit, records, frame.marks);
                lines.push_back(std::move(other));
            }
        } else {
            if (record_notes)
                line.kind += "r";
            if (mark_notes)
                line.kind += "m";
            if (d_dont_care_groups_.count(frame.first) || after_jump.count(frame.first))
                line.kind += "d";
            if (line.kind.empty())
                line.kind = "=";
        }
        lines.push_back(std::move(line));
    }
}

}

// COMMON RULES

long store_bound(long window_crossings, long symbol_ticks)
{
    long ticks_per_packet = SYMBOLS_PER_PACKET * symbol_ticks;
    long per_link = (TICKS_PER_CROSSING * window_crossings - 1) / ticks_per_packet + 1;
    return LINKS_PER_LANE * per_link;
}

int age_rule(int now_bx, int bx, int orbit_len, long* offset)
{
    long age = ((long(now_bx) - bx) % orbit_len + orbit_len) % orbit_len;
    if (age <= BUCKETS - 1) {
        *offset = -age;
        return 0;
    }
    long ahead = orbit_len - age;
    if (ahead <= EARLY_LIMIT) {
        *offset = ahead;
        return 1;
    }
    *offset = 0;
    return ahead <= orbit_len / 2 ? 2 : 3;
}

int pointer_rule(long crossing, long reader, bool held)
{
    long distance = ((crossing - reader) % LIN_MODULUS + LIN_MODULUS) % LIN_MODULUS;
    if ((distance == 0 && !held) || distance >= LIN_MODULUS / 2)
        return 1;
    if (distance >= BUCKETS)
        return 2;
    return 0;
}

uint32_t make_record(int asic, int column, int row, int hitmap)
{
    return (uint32_t(asic & 3) << 21) | (uint32_t(column & 127) << 14) | (uint32_t(row & 63) << 8) |
           uint32_t(hitmap & 255);
}

std::vector<bool> isolation(const std::vector<uint32_t>& records)
{
    std::set<std::pair<int, int>> hits;
    std::vector<std::pair<int, int>> positions;
    for (uint32_t record : records) {
        int column = int(((record >> 21) & 3) * 128 + ((record >> 14) & 127));
        int row = int((record >> 8) & 63);
        positions.push_back({column, row});
        hits.insert({column, row});
    }
    std::vector<bool> isolated;
    for (auto& [column, row] : positions) {
        bool alone = true;
        for (int dc = -1; dc <= 1; ++dc)
            for (int dr = -1; dr <= 1; ++dr)
                if ((dc || dr) && hits.count({column + dc, row + dr}))
                    alone = false;
        isolated.push_back(alone);
    }
    return isolated;
}

std::vector<uint8_t> frame_bytes(int lane, bool discontinuity, int bx, int orbit,
                                 const std::array<std::vector<uint32_t>, FRAME_CROSSINGS>& records,
                                 const std::array<int, FRAME_CROSSINGS>& marks)
{
    bool any_marks = false;
    for (int mark : marks)
        any_marks |= mark != 0;
    std::vector<uint8_t> bytes;
    bytes.push_back(uint8_t((any_marks ? 0x80 : 0) | (discontinuity ? 0x40 : 0) | ((lane & 3) << 4) |
                            ((bx >> 8) & 15)));
    bytes.push_back(uint8_t(bx & 255));
    bytes.push_back(uint8_t((orbit >> 8) & 255));
    bytes.push_back(uint8_t(orbit & 255));
    for (auto& crossing : records)
        for (uint32_t record : crossing) {
            bytes.push_back(uint8_t(record >> 16));
            bytes.push_back(uint8_t(record >> 8));
            bytes.push_back(uint8_t(record));
        }
    for (long i = 0; i < FRAME_CROSSINGS; i += 2) {
        int high = int(std::min<size_t>(records[i].size(), 15));
        int low = int(std::min<size_t>(records[i + 1].size(), 15));
        bytes.push_back(uint8_t((high << 4) | low));
    }
    for (auto& crossing : records)
        if (crossing.size() >= 15) {
            bytes.push_back(uint8_t(crossing.size() >> 8));
            bytes.push_back(uint8_t(crossing.size()));
        }
    if (any_marks)
        for (long i = 0; i < FRAME_CROSSINGS; i += 2)
            bytes.push_back(uint8_t(((marks[i] & 15) << 4) | (marks[i + 1] & 15)));
    uint16_t crc = crc16(bytes.data(), bytes.size());
    bytes.push_back(uint8_t(crc >> 8));
    bytes.push_back(uint8_t(crc));
    return bytes;
}

// SIMULATION

Result simulate(const Case& input, const Options& options)
{
    Result result;
    Timing timing = make_timing(input, result.stats);
    result.stats.store_bound_static = STORE_BOUND;

    // RESTARTS
    std::vector<Restart> restarts;
    std::vector<std::pair<long, long>> clock_losses;
    for (auto& event : input.commands) {
        if (event.bad || event.crossing >= input.crossings)
            continue;
        if (event.command == Command::CoreReset)
            restarts.push_back({event.crossing, event.crossing + CORE_DOWN, event.crossing, true, event.crossing});
        else if (event.command == Command::LinkTxReset)
            restarts.push_back({event.crossing + COMMAND_DELAY, event.crossing + COMMAND_DELAY,
                                event.crossing + COMMAND_DELAY + TX_DOWN, false, event.crossing + COMMAND_DELAY});
    }
    for (auto& loss : input.clock_losses) {
        if (loss.crossing >= input.crossings)
            continue;
        long back = loss.crossing + loss.length + RELOCK;
        restarts.push_back({loss.crossing, back + CORE_DOWN, back, true, back + CLOCK_RUN_START});
        clock_losses.push_back({loss.crossing, loss.length});
        ++result.stats.clock_losses;
    }
    std::sort(restarts.begin(), restarts.end(), [](const Restart& a, const Restart& b) { return a.at < b.at; });
    for (size_t i = 1; i < restarts.size(); ++i)
        if (restarts[i].at - restarts[i - 1].at < RESTART_SPACING)
            throw CaseError("restarts in crossings " + std::to_string(restarts[i - 1].at) + " and " +
                            std::to_string(restarts[i].at) + " are closer than " +
                            std::to_string(RESTART_SPACING) + " crossings");

    std::vector<long> link_rx_resets;
    for (auto& event : input.commands)
        if (!event.bad && event.command == Command::LinkRxReset && event.crossing < input.crossings)
            link_rx_resets.push_back(event.crossing + COMMAND_DELAY + MERGE_DELAY);

    // PACKETS AND LINK EPISODES
    struct ErrorPacket {
        long arrival;
        PacketError kind;
    };
    std::array<std::vector<Packet>, LINKS> link_packets;
    std::array<std::vector<ErrorPacket>, LINKS> link_errors;
    std::array<std::vector<Episode>, LINKS> link_episodes;
    for (int link = 0; link < LINKS; ++link) {
        // links are aligned at crossing 0, and the first sync ends the power-up mark
        Episode power_up;
        power_up.link = link;
        power_up.loss = -1;
        power_up.discard_from = -NEVER;
        power_up.resume = power_up.back = -NEVER;
        power_up.mark_first = -LATENCY_MAX;
        power_up.power_up = true;
        link_episodes[link].push_back(power_up);

        long symbol = 0, seq = 0, last_good = -NEVER;
        for (auto& item : input.links[link]) {
            if (symbol * options.symbol_ticks / TICKS_PER_CROSSING >= input.crossings)
                break;
            if (item.kind == LinkItem::Idle) {
                symbol += item.count;
                continue;
            }
            if (item.kind == LinkItem::Dead) {
                Episode episode;
                episode.link = link;
                episode.loss = symbol * options.symbol_ticks / TICKS_PER_CROSSING;
                symbol += item.count;
                episode.resume = (symbol * options.symbol_ticks + TICKS_PER_CROSSING - 1) / TICKS_PER_CROSSING;
                episode.discard_from = episode.resume;
                episode.back = episode.resume + input.realign_max;
                episode.mark_first = (last_good == -NEVER ? 0 : last_good) - ORIGIN_DELAY;
                link_episodes[link].push_back(episode);
                continue;
            }
            long end_tick = (symbol + SYMBOLS_PER_PACKET) * options.symbol_ticks;
            long last_bit = (end_tick - 1) / TICKS_PER_CROSSING;
            long arrival = last_bit + ARRIVAL_LATENCY;
            symbol += SYMBOLS_PER_PACKET;
            int bx = item.bx;
            PacketError error = item.error;
            if (error == PacketError::Gray) {
                bx = gray_decode(uint16_t(item.error_arg));
                error = PacketError::None;
            }
            // the range check takes the length in force in the crossing of the last bit
            if (error == PacketError::None) {
                for (long t = std::max(0L, last_bit - DONT_CARE); t <= last_bit + DONT_CARE; ++t)
                    if ((bx >= timing.length[t]) != (bx >= timing.length[last_bit]))
                        throw CaseError("packet of crossing number " + std::to_string(bx) + " on link " +
                                        std::to_string(link) + " reaches the range check within " +
                                        std::to_string(DONT_CARE) + " crossings of a change of the orbit length");
                if (bx >= timing.length[last_bit])
                    error = PacketError::Gray;
            }
            if (error != PacketError::None) {
                link_errors[link].push_back({arrival, error});
                continue;
            }
            Packet packet;
            packet.arrival = arrival;
            packet.link = link;
            packet.asic = link % LINKS_PER_LANE;
            packet.bx = bx;
            packet.record = make_record(packet.asic, item.column, item.row, item.hitmap);
            packet.seq = seq++;
            link_packets[link].push_back(packet);
            last_good = arrival;
        }

        auto last_arrival_before = [&](long at) {
            long found = -NEVER;
            for (auto& packet : link_packets[link])
                if (packet.arrival < at)
                    found = std::max(found, packet.arrival);
            return (found == -NEVER ? 0 : found) - ORIGIN_DELAY;
        };
        for (long at : link_rx_resets) {
            Episode episode;
            episode.link = link;
            episode.loss = episode.discard_from = episode.resume = at;
            episode.back = at + input.realign_max;
            episode.mark_first = last_arrival_before(at);
            link_episodes[link].push_back(episode);
        }
        for (auto& [at, length] : clock_losses) {
            Episode episode;
            episode.link = link;
            episode.loss = episode.discard_from = at;
            episode.resume = at + length + RELOCK;
            episode.back = episode.resume + input.realign_max;
            episode.mark_first = last_arrival_before(at);
            episode.reach_first = episode.resume - MARK_REACH;
            episode.extendable = false;
            link_episodes[link].push_back(episode);
        }

        // recovery syncs
        auto& episodes = link_episodes[link];
        std::stable_sort(episodes.begin(), episodes.end(),
                         [](const Episode& a, const Episode& b) { return a.loss < b.loss; });
        auto first_sync_from = [&](long from) {
            for (long sync : timing.syncs)
                if (sync >= from)
                    return sync;
            return -1L;
        };
        for (auto& episode : episodes) {
            if (episode.power_up)
                continue;
            for (long sync : timing.syncs)
                if (sync >= episode.resume + input.realign_min && sync < episode.resume + input.realign_max)
                    throw CaseError("the sync in crossing " + std::to_string(sync) +
                                    " falls where link " + std::to_string(link) +
                                    " may or may not be aligned again (crossings " +
                                    std::to_string(episode.resume + input.realign_min) + " to " +
                                    std::to_string(episode.resume + input.realign_max - 1) + ")");
        }
        std::vector<Episode> merged;
        for (auto episode : episodes) {
            episode.sync = first_sync_from(episode.back);
            if (!merged.empty() && episode.loss < merged.back().discard_end()) {
                Episode& open = merged.back();
                open.back = std::max(open.back, episode.back);
                open.resume = std::max(open.resume, episode.resume);
                open.sync = first_sync_from(open.back);
                open.power_up = false;
            } else {
                // the merge sees the loss while the previous mark is still on and extends it,
                // unless a core reset cleared the mark in between
                bool cleared = false;
                for (auto& restart : restarts)
                    if (!merged.empty() && restart.core && restart.at >= merged.back().mark_end() &&
                        restart.at < episode.loss)
                        cleared = true;
                if (!merged.empty() && episode.extendable && !cleared &&
                    merged.back().mark_end() < episode.mark_first) {
                    episode.extend_from = merged.back().mark_end();
                    episode.extend_at = episode.loss + LOSS_DETECT;
                }
                merged.push_back(episode);
            }
        }
        episodes = merged;
    }

    // a restart inside a missing mark is not defined, except the clock loss's own
    for (auto& restart : restarts) {
        if (!restart.core)
            continue;
        for (auto& episodes : link_episodes)
            for (auto& episode : episodes)
                if (episode.loss != restart.at && episode.loss <= restart.at && restart.at < episode.discard_end())
                    throw CaseError("the restart in crossing " + std::to_string(restart.at) +
                                    " falls inside the missing mark of link " + std::to_string(episode.link));
    }

    // LANES
    for (int lane = 0; lane < LANES; ++lane) {
        LaneStats& stats = result.stats.lanes[lane];
        stats.window_from = timing.first_sync >= 0 ? timing.first_sync + LATENCY_MAX + READOUT_DELAY + TAIL : 0;
        stats.window_crossings = std::max(0L, input.crossings - TAIL - stats.window_from);
        std::vector<Packet> packets;
        std::vector<Episode> episodes;
        for (int link = lane * LINKS_PER_LANE; link < (lane + 1) * LINKS_PER_LANE; ++link) {
            packets.insert(packets.end(), link_packets[link].begin(), link_packets[link].end());
            episodes.insert(episodes.end(), link_episodes[link].begin(), link_episodes[link].end());
            for (auto& error : link_errors[link]) {
                bool aligned = error.arrival < input.crossings;
                for (auto& episode : link_episodes[link])
                    if (!episode.power_up && error.arrival >= episode.loss && error.arrival < episode.back)
                        aligned = false;
                if (!aligned)
                    continue;
                LinkStats& counts = result.stats.links[link];
                if (error.kind == PacketError::Crc) {
                    ++stats.crc_errors;
                    ++counts.crc_errors;
                } else if (error.kind == PacketError::Code) {
                    ++stats.code_errors;
                    ++counts.code_errors;
                } else {
                    ++stats.range_errors;
                    ++counts.range_errors;
                }
            }

            // good packets by the same rule as the errors, losses other than power-up
            LinkStats& counts = result.stats.links[link];
            for (auto& packet : link_packets[link]) {
                bool aligned = packet.arrival < input.crossings;
                for (auto& episode : link_episodes[link])
                    if (!episode.power_up && packet.arrival >= episode.loss && packet.arrival < episode.back)
                        aligned = false;
                counts.good += aligned;
            }
            for (auto& episode : link_episodes[link])
                counts.losses += !episode.power_up && episode.loss < input.crossings;
        }
        std::sort(packets.begin(), packets.end(), [](const Packet& a, const Packet& b) {
            if (a.arrival != b.arrival)
                return a.arrival < b.arrival;
            if (a.link != b.link)
                return a.link < b.link;
            return a.seq < b.seq;
        });
        LaneSim sim(input, options, timing, lane, std::move(packets), std::move(episodes), restarts, stats);
        sim.run();
        result.failures.insert(result.failures.end(), sim.failures.begin(), sim.failures.end());
        sim.finish(result.frames);
    }
    return result;
}

}
