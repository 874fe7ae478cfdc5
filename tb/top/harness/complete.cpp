#include "complete.h"

#include <algorithm>
#include <cmath>
#include <cstdio>

namespace kctb {

namespace {

constexpr long ARRIVAL_LATENCY = 8;  // crossings from the last bit at the pins to the issue
constexpr long DONT_CARE = 3;
constexpr long LATENCY_MAX = 480;
constexpr long FUTURE = 16;
constexpr long AGE_MAX = 1023;
constexpr long LAG_ALLOWANCE = 432;
constexpr long SEARCH = 2048;        // crossings before its arrival that a frame's first crossing may lie
constexpr int LIST_LIMIT = 8;        // records named in one line

long floor_mod(long value, long modulus) { return ((value % modulus) + modulus) % modulus; }

long floor_div(long value, long modulus) { return (value - floor_mod(value, modulus)) / modulus; }

std::string line(const char* format, long a = 0, long b = 0, long c = 0, long d = 0, long e = 0, long f = 0) {
  char buffer[256];
  std::snprintf(buffer, sizeof buffer, format, a, b, c, d, e, f);
  return buffer;
}

}  // namespace

CompletenessCheck::CompletenessCheck(const CaseFile& test) : test_(test) {
  // CROSSING COUNT OF THE CASE
  // A SYNC sets now_bx to the offset and an ORBIT_RESET clears the orbit count in the crossing
  // that the case gives. The length and offset in force are the case's own.
  long size = test.crossings + 2 * SEARCH;
  bx_.assign(size, -1);
  orbit_.assign(size, -1);
  int bx = -1, orbit = -1;
  for (long t = 0; t < size; ++t) {
    if (bx >= 0 && ++bx == test.orbit_len) {
      bx = 0;
      if (orbit >= 0) orbit = (orbit + 1) & 0xFFFF;
    }
    for (const Command& command : test.commands) {
      if (command.bad || command.crossing != t) continue;
      if (command.code == CMD_SYNC) {
        bx = test.sync_offset;
        if (first_sync_ < 0) first_sync_ = t;
      }
      if (command.code == CMD_ORBIT_RESET) orbit = 0;
    }
    bx_[t] = bx;
    orbit_[t] = bx >= 0 ? orbit : -1;
    if (first_known_ < 0 && bx >= 0 && orbit >= 0) first_known_ = t;
  }
  for (const Command& command : test.commands)
    if (!command.bad && command.code == CMD_CORE_RESET) core_resets_.push_back(command.crossing);
  std::sort(core_resets_.begin(), core_resets_.end());
  if (first_known_ < 0) problems_.push_back("the case has no SYNC and ORBIT_RESET, so no header can be checked");
}

// A frame takes its header from the count when it starts, so a SYNC that moved the count between
// the crossing and the frame gives either count.
bool CompletenessCheck::header_fits(long crossing, long arrival, int bx, int orbit) const {
  if (crossing < 0 || crossing >= static_cast<long>(bx_.size())) return false;
  if (bx_[crossing] == bx && orbit_[crossing] == orbit) return true;
  if (arrival < 0 || arrival >= static_cast<long>(bx_.size()) || orbit_[arrival] < 0) return false;
  long total = static_cast<long>(orbit_[arrival]) * test_.orbit_len + bx_[arrival] - (arrival - crossing);
  return floor_mod(total, test_.orbit_len) == bx && (floor_div(total, test_.orbit_len) & 0xFFFF) == orbit;
}

// Crossing of a packet by the age rule of the specification, section Linear crossing count, or -1
// for a packet dropped as early or late.
long CompletenessCheck::packet_crossing(const SentPacket& packet, long issue) const {
  if (issue < 0 || issue >= static_cast<long>(bx_.size()) || bx_[issue] < 0) return -1;
  long age = floor_mod(bx_[issue] - packet.bx, test_.orbit_len);
  if (age <= AGE_MAX) return issue - age;
  if (test_.orbit_len - age <= FUTURE) return issue + test_.orbit_len - age;
  return -1;
}

void CompletenessCheck::add(const Received& received) {
  Frame frame = decode_frame(received.bytes);
  int lane = received.link / 3;
  if (received.broken || !frame.well_formed || !frame.crc_ok || frame.lane != lane || first_known_ < 0) return;
  ++frames_;

  // PLACING THE FRAME
  long arrival = static_cast<long>(std::floor(received.crossing));
  long latest = arrival - READOUT_DELAY - FRAME_CROSSINGS + 8;
  latest -= floor_mod(latest, FRAME_CROSSINGS);
  long first = -1;
  for (long t = latest; t >= std::max(first_known_, latest - SEARCH) && first < 0; t -= FRAME_CROSSINGS)
    if (header_fits(t, arrival, frame.bx, frame.orbit)) first = t;
  if (first < 0) {
    // Frames of crossings before the count is known carry the unsynchronized count.
    if (arrival < first_known_ + READOUT_DELAY + LAG_ALLOWANCE + 4 * FRAME_CROSSINGS) {
      ++unplaced_;
      return;
    }
    problems_.push_back(line("lane %ld frame at crossing %ld: header bx %ld orbit %ld fits no crossing of the case's "
                             "count from %ld on",
                             lane, arrival, frame.bx, frame.orbit, std::max(first_known_, latest - SEARCH)));
    return;
  }

  for (int offset = 0; offset < FRAME_CROSSINGS; ++offset) {
    Copy copy;
    copy.marks = frame.marks[offset];
    for (uint32_t record : frame.records[offset]) copy.records.insert(record >> 1);
    copies_[lane][first + offset].push_back(copy);
  }
}

std::vector<std::string> CompletenessCheck::finish() {
  // RESTART WINDOWS
  // After a core reset at T the lane takes packets again at E, and the run sent again with the
  // bad mark ends at E + 15, so E is read from the lane's frames. Packets issued from T to E are
  // not required, because their crossings carry the bad mark or their packets may be discarded.
  std::vector<std::pair<long, long>> restarts[LANES];
  for (int lane = 0; lane < LANES; ++lane)
    for (long reset : core_resets_) {
      long resumed = -1;
      for (auto it = copies_[lane].lower_bound(reset); it != copies_[lane].end() && resumed < 0; ++it)
        for (const Copy& copy : it->second)
          if (!(copy.marks & 8)) resumed = it->first;
      if (resumed < 0) {
        problems_.push_back(line("lane %ld: no crossing without the bad mark after the core reset at %ld", lane, reset));
        restarts[lane].push_back({reset - DONT_CARE, static_cast<long>(bx_.size())});
      } else {
        restarts[lane].push_back({reset - DONT_CARE, resumed - FUTURE + DONT_CARE});
      }
    }

  // PACKETS OF EACH CROSSING
  // key: crossing, then the record bits [23:1] with the ASIC in [22:21]
  std::map<long, std::multiset<uint32_t>> required[LANES], sent_for[LANES];
  std::map<long, std::map<uint32_t, long>> arrived[LANES];  // last bit of a required packet, for the report
  std::map<long, std::vector<std::pair<uint32_t, long>>> must_mark[LANES];
  for (int link = 0; link < LINKS; ++link) {
    int lane = link / 3;
    uint32_t asic = static_cast<uint32_t>(link % 3) << 21;
    for (const SentPacket& packet : test_.sent[link]) {
      if (packet.error && !packet.cut) continue;
      long last_bit = (5 * packet.end_symbol - 1) / 6;
      long issue = last_bit + ARRIVAL_LATENCY;
      long crossing = packet_crossing(packet, issue);
      if (crossing < 0) continue;
      uint32_t key = asic | (packet.record >> 1);

      // Packets whose last bit comes before the first SYNC + 480 may carry the count from
      // before the SYNC (specification, section Recovery sync), so their crossing must be marked.
      if (!packet.cut) sent_for[lane][crossing].insert(key);
      if (first_sync_ >= 0 && last_bit < first_sync_ + LATENCY_MAX) {
        must_mark[lane][crossing].push_back({key, last_bit});
        continue;
      }

      bool restarting = false;
      for (const auto& window : restarts[lane])
        restarting = restarting || (issue >= window.first && issue <= window.second);
      bool in_time = crossing - last_bit <= FUTURE + ARRIVAL_LATENCY - DONT_CARE && last_bit - crossing <= LATENCY_MAX;
      if (restarting || !in_time) continue;
      required[lane][crossing].insert(key);
      arrived[lane][crossing][key] = last_bit;
      ++required_;
    }
  }

  // CROSSINGS AS RECEIVED
  for (int lane = 0; lane < LANES; ++lane)
    for (const auto& [crossing, copies] : copies_[lane]) {
      for (const Copy& copy : copies) {
        ++crossings_checked_;
        if (copy.marks & 8) continue;
        auto unmarked = [&](uint32_t key) { return !((copy.marks >> (key >> 21)) & 1); };

        std::multiset<uint32_t> wanted;
        if (required[lane].count(crossing)) wanted = required[lane][crossing];
        std::vector<std::string> missing;
        for (auto it = wanted.begin(); it != wanted.end(); it = wanted.upper_bound(*it)) {
          if (!unmarked(*it) || copy.records.count(*it) >= wanted.count(*it)) continue;
          if (missing.size() < LIST_LIMIT)
            missing.push_back(line("%06lx (link %ld, last bit at %ld)", static_cast<long>(*it << 1),
                                   3 * lane + (*it >> 21), arrived[lane][crossing][*it]));
          else if (missing.size() == LIST_LIMIT) missing.push_back("...");
        }
        if (!missing.empty()) {
          std::string names;
          for (const std::string& name : missing) names += " " + name;
          problems_.push_back(line("lane %ld crossing %ld: marks %lx, holds %ld of %ld records sent for it, lacks", lane,
                                   crossing, copy.marks, static_cast<long>(copy.records.size()),
                                   static_cast<long>(wanted.size())) + names);
        }

        if (must_mark[lane].count(crossing))
          for (const auto& [key, last_bit] : must_mark[lane][crossing])
            if (unmarked(key))
              problems_.push_back(line("lane %ld crossing %ld: no miss[%ld], but packet %06lx of link %ld, whose last bit "
                                       "came at %ld, before the first SYNC + 480, was sent for it",
                                       lane, crossing, key >> 21, static_cast<long>(key << 1),
                                       3 * lane + (key >> 21), last_bit) +
                                  (copy.records.count(key) ? " and is in it" : " and is not in it"));

        std::multiset<uint32_t> sent;
        if (sent_for[lane].count(crossing)) sent = sent_for[lane][crossing];
        for (auto it = copy.records.begin(); it != copy.records.end(); it = copy.records.upper_bound(*it))
          if (unmarked(*it) && copy.records.count(*it) > sent.count(*it))
            problems_.push_back(line("lane %ld crossing %ld: marks %lx, record %06lx was not sent for it", lane,
                                     crossing, copy.marks, static_cast<long>(*it << 1)));
      }
    }
  return problems_;
}

std::string CompletenessCheck::summary() const {
  return line("completeness: %ld frames placed by their header, %ld before the count was known, %ld crossing copies, "
              "%ld packets required",
              frames_ - unplaced_, unplaced_, crossings_checked_, required_);
}

}  // namespace kctb
