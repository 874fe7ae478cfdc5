#include "frames.h"

#include <algorithm>
#include <cstdlib>
#include <cstdio>
#include <fstream>
#include <sstream>

#include "line_code.h"

namespace kctb {

namespace {

constexpr long TYPICAL_WAIT = 40;  // crossings from readout to the end of a frame on the line
constexpr long CUT_WINDOW = 64;    // crossings between a cut frame's placing and the frame the model cut

std::string text(const char* format, long a = 0, long b = 0, long c = 0, long d = 0) {
  char buffer[256];
  std::snprintf(buffer, sizeof buffer, format, a, b, c, d);
  return buffer;
}

}  // namespace

Frame decode_frame(const std::vector<uint8_t>& bytes) {
  Frame frame;
  size_t length = bytes.size();
  if (length < 4 + 8 + 2) {
    frame.problem = "frame too short";
    return frame;
  }
  frame.marks_flag = (bytes[0] >> 7) & 1;
  frame.discontinuity = (bytes[0] >> 6) & 1;
  frame.lane = (bytes[0] >> 4) & 3;
  frame.bx = ((bytes[0] & 0xF) << 8) | bytes[1];
  frame.orbit = (bytes[2] << 8) | bytes[3];
  frame.crc_ok = crc16(bytes, 0, length - 2) == ((bytes[length - 2] << 8) | bytes[length - 1]);

  // LAYOUT
  // Records come before the counts, so the layout is solved from the end:
  // the escape count must agree with the count nibbles it implies.
  size_t marks_size = frame.marks_flag ? 8 : 0;
  for (int escapes = 0; escapes <= FRAME_CROSSINGS; ++escapes) {
    long counts_at = static_cast<long>(length) - 2 - static_cast<long>(marks_size) - 2 * escapes - 8;
    if (counts_at < 4 || (counts_at - 4) % 3) continue;
    long record_count = (counts_at - 4) / 3;
    int nibbles[FRAME_CROSSINGS];
    int found = 0;
    for (int crossing = 0; crossing < FRAME_CROSSINGS; ++crossing) {
      uint8_t byte = bytes[counts_at + crossing / 2];
      nibbles[crossing] = (crossing % 2) ? (byte & 0xF) : (byte >> 4);
      found += nibbles[crossing] == 15;
    }
    if (found != escapes) continue;
    long total = 0;
    int counts[FRAME_CROSSINGS];
    size_t escape_at = counts_at + 8;
    for (int crossing = 0; crossing < FRAME_CROSSINGS; ++crossing) {
      if (nibbles[crossing] == 15) {
        counts[crossing] = (bytes[escape_at] << 8) | bytes[escape_at + 1];
        escape_at += 2;
        if (counts[crossing] < 15) total = -1000000;  // escape used for a small count
      } else {
        counts[crossing] = nibbles[crossing];
      }
      total += counts[crossing];
    }
    if (total != record_count) continue;

    size_t at = 4;
    for (int crossing = 0; crossing < FRAME_CROSSINGS; ++crossing) {
      for (int i = 0; i < counts[crossing]; ++i, at += 3)
        frame.records[crossing].push_back((bytes[at] << 16) | (bytes[at + 1] << 8) | bytes[at + 2]);
    }
    if (frame.marks_flag) {
      size_t marks_at = length - 2 - 8;
      bool any = false;
      for (int crossing = 0; crossing < FRAME_CROSSINGS; ++crossing) {
        uint8_t byte = bytes[marks_at + crossing / 2];
        frame.marks[crossing] = (crossing % 2) ? (byte & 0xF) : (byte >> 4);
        any = any || frame.marks[crossing];
      }
      if (!any) {
        frame.problem = "marks block present with no mark set";
        return frame;
      }
    }
    frame.well_formed = true;
    return frame;
  }
  frame.problem = "counts do not fit the frame length";
  return frame;
}

std::vector<uint8_t> encode_frame(const Frame& frame) {
  bool marks_flag = false;
  for (int mark : frame.marks) marks_flag = marks_flag || mark;
  std::vector<uint8_t> bytes;
  bytes.push_back(static_cast<uint8_t>((marks_flag << 7) | (frame.discontinuity << 6) | ((frame.lane & 3) << 4) |
                                       ((frame.bx >> 8) & 0xF)));
  bytes.push_back(static_cast<uint8_t>(frame.bx));
  bytes.push_back(static_cast<uint8_t>(frame.orbit >> 8));
  bytes.push_back(static_cast<uint8_t>(frame.orbit));
  for (const auto& records : frame.records)
    for (uint32_t record : records) {
      bytes.push_back(static_cast<uint8_t>(record >> 16));
      bytes.push_back(static_cast<uint8_t>(record >> 8));
      bytes.push_back(static_cast<uint8_t>(record));
    }
  for (int crossing = 0; crossing < FRAME_CROSSINGS; crossing += 2) {
    int high = std::min<size_t>(frame.records[crossing].size(), 15);
    int low = std::min<size_t>(frame.records[crossing + 1].size(), 15);
    bytes.push_back(static_cast<uint8_t>((high << 4) | low));
  }
  for (const auto& records : frame.records)
    if (records.size() >= 15) {
      bytes.push_back(static_cast<uint8_t>(records.size() >> 8));
      bytes.push_back(static_cast<uint8_t>(records.size()));
    }
  if (marks_flag)
    for (int crossing = 0; crossing < FRAME_CROSSINGS; crossing += 2)
      bytes.push_back(static_cast<uint8_t>((frame.marks[crossing] << 4) | frame.marks[crossing + 1]));
  uint16_t crc = crc16(bytes, 0, bytes.size());
  bytes.push_back(static_cast<uint8_t>(crc >> 8));
  bytes.push_back(static_cast<uint8_t>(crc));
  return bytes;
}

bool load_expected(const std::string& path, std::vector<Expected> expected[LANES], std::string& error) {
  std::ifstream input(path);
  if (!input) {
    error = "cannot open " + path;
    return false;
  }
  std::string line;
  int number = 0;
  Expected* current = nullptr;
  while (std::getline(input, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream fields(line);
    std::string key;
    if (!(fields >> key)) continue;
    auto fail = [&](const std::string& why) {
      error = path + ":" + std::to_string(number) + ": " + why;
      return false;
    };
    if (key == "F") {
      Expected item;
      std::string hex_text;
      if (!(fields >> item.lane >> item.crossing >> item.kind >> hex_text) || item.lane < 0 || item.lane >= LANES)
        return fail("bad frame line");
      if (!parse_hex(hex_text, item.bytes)) return fail("bad frame hex");
      item.frame = decode_frame(item.bytes);
      if (!item.frame.well_formed && !item.whole_free()) return fail("expected frame malformed: " + item.frame.problem);
      expected[item.lane].push_back(item);
      current = &expected[item.lane].back();
    } else if (key == "R" || key == "I") {
      long crossing;
      std::string record_text;
      if (!current || !(fields >> crossing >> record_text)) return fail("bad annotation");
      uint32_t record = static_cast<uint32_t>(std::stoul(record_text, nullptr, 16));
      if (key == "R") current->optional_records.insert({crossing, record});
      else current->free_flags.insert({crossing, record});
    } else if (key == "M") {
      long crossing;
      std::string mask_text;
      if (!current || !(fields >> crossing >> mask_text)) return fail("bad mark annotation");
      current->free_marks[crossing] |= static_cast<int>(std::stoul(mask_text, nullptr, 16));
    } else {
      return fail("unknown line " + key);
    }
  }
  return true;
}

std::vector<std::string> Checker::compare(const Expected& expected, const Frame& design) {
  std::vector<std::string> problems;
  const Frame& model = expected.frame;
  if (design.discontinuity != model.discontinuity && !expected.free_discontinuity())
    problems.push_back(text("D flag %ld, expected %ld", design.discontinuity, model.discontinuity));

  for (int offset = 0; offset < FRAME_CROSSINGS; ++offset) {
    long crossing = expected.crossing + offset;
    auto mask_found = expected.free_marks.find(crossing);
    int mask = mask_found == expected.free_marks.end() ? 0 : mask_found->second;
    if (expected.bad_crossings.count(crossing)) {
      if (!(design.marks[offset] & 8)) problems.push_back(text("crossing %ld: no bad mark", crossing));
      continue;
    }
    if ((design.marks[offset] ^ model.marks[offset]) & ~mask & 0xF)
      problems.push_back(text("crossing %ld: marks %lx, expected %lx", crossing, design.marks[offset],
                              model.marks[offset]));

    // RECORDS AS A SET
    std::multiset<uint32_t> wanted(model.records[offset].begin(), model.records[offset].end());
    std::multiset<uint32_t> optional;
    for (auto it = expected.optional_records.lower_bound({crossing, 0});
         it != expected.optional_records.end() && it->first == crossing; ++it)
      optional.insert(it->second);
    std::set<uint32_t> free_flag;
    for (auto it = expected.free_flags.lower_bound({crossing, 0});
         it != expected.free_flags.end() && it->first == crossing; ++it)
      free_flag.insert(it->second);

    auto take = [](std::multiset<uint32_t>& pool, uint32_t record) {
      auto found = pool.find(record);
      if (found == pool.end()) return false;
      pool.erase(found);
      return true;
    };
    for (uint32_t record : design.records[offset]) {
      if (take(wanted, record)) continue;
      if (take(optional, record)) continue;
      uint32_t flipped = record ^ 1;
      if (free_flag.count(flipped) && (take(wanted, flipped) || take(optional, flipped))) continue;
      problems.push_back(text("crossing %ld: unexpected record %06lx", crossing, record));
    }
    for (uint32_t record : wanted) {
      if (take(optional, record)) continue;
      problems.push_back(text("crossing %ld: missing record %06lx", crossing, record));
    }
  }
  return problems;
}

void Checker::fail(const std::string& line) { failures_.push_back(line); }

void Checker::add(const Received& received) {
  ++received_;
  int lane = received.link / 3;
  std::vector<Expected>& list = expected_[lane];
  char where_text[96];
  std::snprintf(where_text, sizeof where_text, "link %d at %.3f us: ", received.link, received.end_time * 1e-9);
  std::string where = where_text;

  Frame design = decode_frame(received.bytes);
  bool usable = !received.broken && design.well_formed && design.crc_ok && design.lane == lane;

  // KEY
  // A frame is found by the bx and orbit of its first crossing. The same key
  // comes back after a sync, so of several unmatched candidates that can have
  // been read out by the arrival, the one nearest the usual latency is taken.
  Expected* match = nullptr;
  Expected* repeat = nullptr;
  long latest = static_cast<long>(received.crossing) - READOUT_DELAY - FRAME_CROSSINGS + 8;
  if (received.bytes.size() >= 4) {
    int bx = ((received.bytes[0] & 0xF) << 8) | received.bytes[1];
    int orbit = (received.bytes[2] << 8) | received.bytes[3];
    // a frame the model cut shares its key with the frame sent again, and a whole frame is the
    // one sent again
    bool cut_key = false;
    for (Expected& item : list)
      if (!item.matched && item.may_be_cut() && item.frame.bx == bx && item.frame.orbit == orbit)
        cut_key = true;
    for (int pass = cut_key && usable ? 0 : 1; pass < 2 && !match && !repeat; ++pass) {
      for (Expected& item : list) {
        if (item.frame.bx != bx || item.frame.orbit != orbit) continue;
        if (pass == 0 && item.may_be_cut()) continue;
        if (item.matched) {
          if (!repeat) repeat = &item;
        } else if (!match || (item.crossing <= latest &&
                              (match->crossing > latest || std::labs(item.crossing - (latest - TYPICAL_WAIT)) <
                                                               std::labs(match->crossing - (latest - TYPICAL_WAIT))))) {
          match = &item;
        }
      }
    }
  }

  if (!usable) {
    if ((match && match->whole_free()) || (repeat && repeat->whole_free())) {
      if (match) match->matched = true;
      return;
    }

    // A frame cut at a restart may have lost its header, so it is taken as the nearest frame that
    // the model cut in the lane. The model's queues need not hold the frames that the design's
    // links were sending, so the one taken may have been matched already. The frame's SOF places
    // it, because a clock loss stops the line before the end is seen.
    Expected* cut = nullptr;
    long sent_from = static_cast<long>(received.start_crossing) - READOUT_DELAY - TYPICAL_WAIT;
    for (Expected& item : list) {
      if (!item.may_be_cut()) continue;
      long distance = std::labs(item.crossing - sent_from);
      if (distance <= CUT_WINDOW && (!cut || distance < std::labs(cut->crossing - sent_from)))
        cut = &item;
    }
    if (cut && (received.broken || !design.well_formed || !design.crc_ok)) {
      cut->matched = true;
      return;
    }
    std::string why = received.broken ? received.why
                      : !design.well_formed ? design.problem
                      : !design.crc_ok ? std::string("CRC-16 error")
                                      : "lane field " + std::to_string(design.lane);
    fail(where + "bad frame: " + why + " [" + hex(received.bytes) + "]");
    return;
  }

  // A frame can't be read out before its crossing is D old, so a key that only a later frame
  // shares is a repeat of a free frame sent again at a restart.
  if (match && match->crossing > latest + FRAME_CROSSINGS && repeat && repeat->whole_free()) {
    repeat->whole = true;
    return;
  }

  if (!match) {
    if (repeat && repeat->whole_free()) {
      repeat->whole = true;
      return;
    }
    if (!started_[lane]) return;  // before the first frame of the lane in the file
    if (received.crossing > horizon_) return;
    fail(where + text("unexpected frame bx %ld orbit %ld", design.bx, design.orbit) + " [" + hex(received.bytes) + "]");
    return;
  }

  match->matched = true;
  match->whole = true;
  // A don't-care frame before the first sync can match by chance, so only a compared frame
  // starts the lane.
  if (!match->whole_free()) started_[lane] = true;
  if (link_seen_[received.link] && match->crossing <= last_crossing_[received.link])
    fail(where + text("frame of crossing %ld after crossing %ld on the same link", match->crossing,
                      last_crossing_[received.link]));
  link_seen_[received.link] = true;
  last_crossing_[received.link] = match->crossing;
  if (match->whole_free()) return;

  ++compared_;
  std::vector<std::string> problems = compare(*match, design);
  for (const std::string& problem : problems)
    fail(where + text("lane %ld frame %ld: ", lane, match->crossing) + problem);
  if (!problems.empty()) {
    fail(where + "  design   " + hex(received.bytes));
    fail(where + "  expected " + hex(match->bytes));
  }
}

void Checker::finish(long due_crossing) {
  for (int lane = 0; lane < LANES; ++lane)
    for (const Expected& item : expected_[lane])
      if (!item.matched && !item.whole_free() && item.crossing < due_crossing)
        fail(text("lane %ld frame %ld: missing", lane, item.crossing));

  // A free frame that the model had sent before a restart must arrive whole at least once, under
  // any of its headers, because a frame cut on the line is sent again.
  for (int lane = 0; lane < LANES; ++lane)
    for (const Expected& item : expected_[lane]) {
      if (!item.must_arrive() || item.crossing >= due_crossing) continue;
      bool whole = false;
      for (const Expected& other : expected_[lane])
        if (other.crossing == item.crossing && other.whole) whole = true;
      if (!whole) fail(text("lane %ld frame %ld: sent before a restart and never received whole", lane, item.crossing));
    }
}

}  // namespace kctb
