#include "link_sink.h"

#include <cmath>

namespace kctb {

void LinkSink::transition(uint64_t time, int level, double bit_period) {
  if (!started_) {
    started_ = true;
    last_time_ = time;
    last_level_ = level;
    return;
  }
  long count = std::lround(static_cast<double>(time - last_time_) / bit_period);
  // A long quiet line is not data: keep at most a few symbols of it.
  if (count > 40) count = 40;
  for (long i = 0; i < count; ++i) bit(last_level_, last_time_ + static_cast<uint64_t>((i + 1) * bit_period));
  last_time_ = time;
  last_level_ = level;
}

void LinkSink::bit(int value, uint64_t time) {
  window_ = ((window_ << 1) | (value & 1)) & 0xFFFFF;
  ++bit_count_;
  if (bit_count_ < 10) return;
  uint16_t code = window_ & 0x3FF;

  // ALIGNMENT
  // K28.5 sets the symbol boundary; a comma off the current boundary moves it
  // and breaks a frame in progress.
  bool comma = (code == 0x0FA || code == 0x305);
  int position = static_cast<int>(bit_count_ % 10);
  if (comma && position != phase_) {
    if (phase_ >= 0) {
      ++realignments_;
      if (in_frame_) close_frame(true, "comma off the symbol boundary", time);
    }
    phase_ = position;
  }
  if (phase_ < 0 || position != phase_) return;

  Decoded decoded = decoder_.decode(code);
  symbol(decoded.symbol, decoded.valid, time);
}

void LinkSink::symbol(const Symbol& value, bool valid, uint64_t time) {
  ++symbols_;
  if (!valid) {
    ++code_errors_;
    if (in_frame_) {
      frame_broken_ = true;
      frame_why_ = "code violation inside the frame";
    }
    return;
  }
  if (value.control && value.byte == K28_5) {
    ++commas_;
    if (on_comma) on_comma(time);
    return;
  }
  if (value.control && value.byte == K27_7) {
    if (in_frame_) close_frame(true, "SOF inside a frame", time);
    in_frame_ = true;
    frame_broken_ = false;
    frame_why_ = "";
    frame_bytes_.clear();
    frame_times_.clear();
    frame_start_ = time;
    return;
  }
  if (value.control && value.byte == K29_7) {
    if (in_frame_) close_frame(frame_broken_, frame_why_, time);
    else ++stray_;
    return;
  }
  if (value.control) {
    if (in_frame_) {
      frame_broken_ = true;
      frame_why_ = "control symbol inside the frame";
    } else {
      ++stray_;
    }
    return;
  }
  if (in_frame_) {
    frame_bytes_.push_back(value.byte);
    frame_times_.push_back(time);
  } else {
    ++stray_;
  }
}

void LinkSink::close_frame(bool broken, const char* why, uint64_t time) {
  Received received;
  received.link = link_;
  received.end_time = time;
  received.bytes = frame_bytes_;
  received.start_time = frame_start_;
  received.byte_times = frame_times_;
  received.broken = broken;
  received.why = why;
  in_frame_ = false;
  frame_bytes_.clear();
  frame_times_.clear();
  ++frames_;
  handler_(received);
}

}  // namespace kctb
