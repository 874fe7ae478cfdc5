#pragma once

#include <cstdint>
#include <functional>
#include <vector>

#include "frames.h"
#include "line_code.h"

namespace kctb {

// Recovers bits from the transition times of one output line, finds the
// comma alignment, decodes 8B/10B and cuts frames between SOF and EOF.
class LinkSink {
 public:
  using FrameHandler = std::function<void(const Received&)>;

  LinkSink(int link, FrameHandler handler) : link_(link), handler_(std::move(handler)) {}

  void transition(uint64_t time, int level, double bit_period);
  void bit(int value, uint64_t time);

  long symbols() const { return symbols_; }
  long commas() const { return commas_; }
  long code_errors() const { return code_errors_; }
  long realignments() const { return realignments_; }
  long stray_symbols() const { return stray_; }
  long frames() const { return frames_; }

  // Called with the time of every K28.5 received.
  std::function<void(uint64_t)> on_comma;

 private:
  void symbol(const Symbol& value, bool valid, uint64_t time);
  void close_frame(bool broken, const char* why, uint64_t time);

  int link_;
  FrameHandler handler_;

  bool started_ = false;
  uint64_t last_time_ = 0;
  int last_level_ = 0;

  uint32_t window_ = 0;
  long bit_count_ = 0;
  int phase_ = -1;  // bit position of symbol boundaries modulo 10
  Decoder decoder_;

  bool in_frame_ = false;
  bool frame_broken_ = false;
  const char* frame_why_ = "";
  std::vector<uint8_t> frame_bytes_;
  std::vector<uint64_t> frame_times_;
  uint64_t frame_start_ = 0;

  long symbols_ = 0;
  long commas_ = 0;
  long code_errors_ = 0;
  long realignments_ = 0;
  long stray_ = 0;
  long frames_ = 0;
};

}  // namespace kctb
