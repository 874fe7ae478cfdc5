#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>
#include <vector>

#include "frames.h"
#include "line_code.h"
#include "link_sink.h"

using namespace kctb;

namespace {

constexpr double BIT_PERIOD = 25.0e6 / 12.0;  // fs

struct Line {
  std::vector<int> bits;
  std::vector<long> crossings;  // first crossing of each frame sent
};

// Symbols of one link: frames whole, a comma after every interval symbols.
void serialize(const std::vector<std::vector<uint8_t>>& frames, int interval, Line& line) {
  Encoder encoder;
  long sent = 0;
  auto put = [&](uint8_t byte, bool control) {
    uint16_t code = encoder.encode(byte, control);
    for (int bit = 9; bit >= 0; --bit) line.bits.push_back((code >> bit) & 1);
    ++sent;
    if (interval && sent % interval == 0) {
      code = encoder.encode(K28_5, true);
      for (int bit = 9; bit >= 0; --bit) line.bits.push_back((code >> bit) & 1);
    }
  };
  for (int i = 0; i < 8; ++i) put(K28_5, true);
  for (const auto& frame : frames) {
    put(K27_7, true);
    for (uint8_t byte : frame) put(byte, false);
    put(K29_7, true);
    put(K28_5, true);
  }
  for (int i = 0; i < 8; ++i) put(K28_5, true);
}

// Runs the lines through the sinks and the checker; returns its failures.
int check(std::vector<Expected> expected[LANES], const Line lines[LINKS], std::mt19937& random, bool verbose) {
  Checker checker(expected);
  std::vector<LinkSink> sinks;
  int counts[LINKS] = {};
  for (int link = 0; link < LINKS; ++link)
    sinks.emplace_back(link, [&](const Received& arrived) {
      Received received = arrived;
      const std::vector<long>& sent = lines[received.link].crossings;
      long index = counts[received.link]++;
      received.crossing = index < static_cast<long>(sent.size()) ? sent[index] + 640 : 1e9;  // readout, one frame and a typical wait
      received.start_crossing = received.crossing;
      checker.add(received);
    });
  std::normal_distribution<double> jitter(0.0, 20.0e3);
  for (int link = 0; link < LINKS; ++link) {
    int level = 0;
    double start = 1.0e6 * (link + 1);
    for (size_t i = 0; i < lines[link].bits.size(); ++i) {
      if (lines[link].bits[i] != level) {
        level = lines[link].bits[i];
        double time = start + i * BIT_PERIOD + jitter(random);
        sinks[link].transition(static_cast<uint64_t>(time), level, BIT_PERIOD);
      }
    }
    sinks[link].transition(static_cast<uint64_t>(start + (lines[link].bits.size() + 40) * BIT_PERIOD), level ^ 1,
                           BIT_PERIOD);
  }
  checker.finish(1L << 40);
  if (checker.compared() == 0) {
    if (verbose) std::printf("    no frame compared\n");
    return 1;
  }
  if (verbose)
    for (const std::string& line : checker.failure_lines()) std::printf("    %s\n", line.c_str());
  return checker.failures();
}

// Design output made of the expected frames, lane L on links 3L..3L+2 in turn.
void build_lines(const std::vector<Expected> expected[LANES], int interval, Line lines[LINKS],
                 std::vector<std::vector<uint8_t>> (*change)(const Expected&) = nullptr) {
  for (int lane = 0; lane < LANES; ++lane) {
    std::vector<std::vector<uint8_t>> per_link[3];
    int turn = 0;
    for (const Expected& item : expected[lane]) {
      std::vector<std::vector<uint8_t>> frames = change ? change(item) : std::vector<std::vector<uint8_t>>{item.bytes};
      for (auto& frame : frames) {
        per_link[turn].push_back(frame);
        lines[3 * lane + turn].crossings.push_back(item.crossing);
      }
      turn = (turn + 1) % 3;
    }
    for (int k = 0; k < 3; ++k) serialize(per_link[k], interval, lines[3 * lane + k]);
  }
}

Frame synthetic_frame(int lane, int index, std::mt19937& random) {
  Frame frame;
  frame.lane = lane;
  frame.bx = (index * 16) % 3564;
  frame.orbit = (index * 16) / 3564;
  for (int crossing = 0; crossing < FRAME_CROSSINGS; ++crossing) {
    int count = (index % 7 == 3 && crossing == 5) ? 40 : static_cast<int>(random() % 4);
    for (int i = 0; i < count; ++i) frame.records[crossing].push_back(random() & 0xFFFFFF);
  }
  if (index % 5 == 2) frame.marks[index % 16] = 0x9;
  frame.discontinuity = index == 0;
  return frame;
}

}  // namespace

int main(int argc, char** argv) {
  std::mt19937 random(7);
  std::vector<Expected> expected[LANES];

  if (argc > 1) {
    std::string error;
    if (!load_expected(argv[1], expected, error)) {
      std::printf("loopback: %s\n", error.c_str());
      std::printf("loopback: 0 passed, 1 failed\n");
      return 1;
    }
  } else {
    for (int lane = 0; lane < LANES; ++lane)
      for (int index = 0; index < 40; ++index) {
        Expected item;
        item.lane = lane;
        item.crossing = index * 16;
        item.kind = "=";
        item.frame = synthetic_frame(lane, index, random);
        item.bytes = encode_frame(item.frame);
        item.frame = decode_frame(item.bytes);
        expected[lane].push_back(item);
      }
  }

  int passed = 0, failed = 0;
  auto report = [&](const char* name, bool good) {
    std::printf("%-50s %s\n", name, good ? "pass" : "FAIL");
    (good ? passed : failed)++;
  };
  auto reset = [&]() {
    for (auto& list : expected)
      for (auto& item : list) item.matched = false;
  };

  Line lines[LINKS];
  build_lines(expected, 256, lines);
  report("expected frames pass", check(expected, lines, random, true) == 0);

  reset();
  Line tight[LINKS];
  build_lines(expected, 3, tight);
  report("expected frames pass with a comma every 3 symbols", check(expected, tight, random, true) == 0);

  // Records of one crossing in another order (CRC recomputed).
  reset();
  Line shuffled[LINKS];
  build_lines(expected, 256, shuffled, [](const Expected& item) {
    if (item.whole_free()) return std::vector<std::vector<uint8_t>>{item.bytes};
    Frame frame = item.frame;
    for (auto& records : frame.records) std::reverse(records.begin(), records.end());
    return std::vector<std::vector<uint8_t>>{encode_frame(frame)};
  });
  report("records reordered inside a crossing pass", check(expected, shuffled, random, true) == 0);

  // Corrupted expectation: one record of one frame changed.
  reset();
  bool corrupted = false;
  for (auto& list : expected)
    for (auto& item : list)
      for (auto& records : item.frame.records)
        if (!corrupted && !records.empty() && item.kind == "=") {
          records[0] ^= 0x100;
          corrupted = true;
        }
  report("corrupted expected record fails", corrupted && check(expected, lines, random, false) > 0);
  for (auto& list : expected)
    for (auto& item : list) item.frame = decode_frame(item.bytes);

  // A flipped bit on one line breaks a frame.
  reset();
  Line damaged[LINKS];
  for (int link = 0; link < LINKS; ++link) damaged[link] = lines[link];
  damaged[4].bits[damaged[4].bits.size() / 2] ^= 1;
  report("flipped line bit fails", check(expected, damaged, random, false) > 0);

  // A frame missing from the output.
  reset();
  Line missing[LINKS];
  build_lines(expected, 256, missing, [](const Expected& item) {
    static bool dropped = false;
    if (!dropped && item.kind == "=") {
      dropped = true;
      return std::vector<std::vector<uint8_t>>{};
    }
    return std::vector<std::vector<uint8_t>>{item.bytes};
  });
  report("missing frame fails", check(expected, missing, random, false) > 0);

  std::printf("loopback: %d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
