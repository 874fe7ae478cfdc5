#pragma once

#include <cstdint>
#include <map>
#include <set>
#include <string>
#include <vector>

#include "case_file.h"

namespace kctb {

constexpr int FRAME_CROSSINGS = 16;
constexpr int READOUT_DELAY = 576;

// One output frame, H0 to the last CRC byte.
struct Frame {
  bool well_formed = false;
  std::string problem;
  int lane = 0;
  bool marks_flag = false;
  bool discontinuity = false;
  int bx = 0;
  int orbit = 0;
  std::vector<uint32_t> records[FRAME_CROSSINGS];
  int marks[FRAME_CROSSINGS] = {};
  bool crc_ok = false;
};

Frame decode_frame(const std::vector<uint8_t>& bytes);
std::vector<uint8_t> encode_frame(const Frame& frame);

struct Expected {
  int lane = 0;
  long crossing = 0;
  std::string kind;
  std::vector<uint8_t> bytes;
  Frame frame;
  std::multiset<std::pair<long, uint32_t>> optional_records;  // R lines
  std::multiset<std::pair<long, uint32_t>> free_flags;        // I lines
  std::map<long, int> free_marks;                             // M lines
  std::set<long> bad_crossings;  // must carry the bad mark, records free (planted double errors)
  bool matched = false;
  bool whole = false;   // matched by a frame that arrived whole

  bool whole_free() const { return kind.find('?') != std::string::npos; }
  bool free_discontinuity() const { return kind.find('d') != std::string::npos; }
  bool may_be_cut() const { return kind.find('c') != std::string::npos; }
  bool must_arrive() const { return kind.find('s') != std::string::npos; }
};

bool load_expected(const std::string& path, std::vector<Expected> expected[LANES], std::string& error);

// A frame as it left one output link.
struct Received {
  int link = 0;
  uint64_t end_time = 0;  // fs
  uint64_t start_time = 0;           // SOF, fs
  std::vector<uint64_t> byte_times;  // fs, one per byte
  double crossing = 0.0;        // case crossing at the end of the frame
  double start_crossing = 0.0;  // case crossing at SOF
  std::vector<uint8_t> bytes;
  bool broken = false;
  std::string why;
};

class Checker {
 public:
  explicit Checker(std::vector<Expected>* expected) : expected_(expected) {}

  void add(const Received& received);
  // Frames that end after this crossing are past the reference model's run.
  void set_horizon(long crossing) { horizon_ = crossing; }
  // Expected frames whose first crossing is before due_crossing must have come.
  void finish(long due_crossing);

  int failures() const { return static_cast<int>(failures_.size()); }
  const std::vector<std::string>& failure_lines() const { return failures_; }
  int compared() const { return compared_; }
  int received_frames() const { return received_; }

 private:
  void fail(const std::string& text);
  std::vector<std::string> compare(const Expected& expected, const Frame& design);

  std::vector<Expected>* expected_;
  std::vector<std::string> failures_;
  bool started_[LANES] = {};
  long last_crossing_[LINKS];
  bool link_seen_[LINKS] = {};
  long horizon_ = 1L << 40;
  int compared_ = 0;
  int received_ = 0;
};

}  // namespace kctb
