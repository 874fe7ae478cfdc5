#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "frames.h"
#include "monitors.h"

namespace kctb {

// Bit flips planted in block RAM words by backdoor, one action per line of a
// backdoor file: single, double, live or bad.
// A double error that the scrubber leaves in a bucket word marks the crossing
// that the readout takes from that bucket next. A FIFO word that the design
// rewrites before the scrubber reaches it is planted again 24 crossings later.
struct BackdoorAction {
  std::string type;
  long crossing = 0;
  std::string kind;
  int lane = 0;
  int unit = 0;
  bool relative = false;
  int address = 0;
  long head_of = -1;
  std::vector<int> bits;
  long within = 0;

  // RUN STATE
  RamArray* ram = nullptr;
  int word = -1;
  uint64_t before = 0;
  uint64_t planted = 0;
  uint64_t planted_time = 0;
  long clean_at = -1;
  long bad_crossing = -1;
  int attempts = 0;
  long replant_at = -1;
  bool overwritten = false;
  bool done = false;
};

class Backdoor {
 public:
  bool load(const std::string& path, std::string& error);
  bool empty() const { return actions_.empty(); }
  // Marks the crossings that must carry the bad mark in the expected frames.
  bool expect(std::vector<Expected> expected[LANES], std::string& error);
  // Called once per crossing of the case, at its start.
  void crossing(long now, uint64_t time);
  // Final checks; every problem is one line.
  std::vector<std::string> finish(long last_crossing);
  const std::vector<std::string>& report() const { return report_; }

 private:
  void plant(BackdoorAction& action, long now, uint64_t time, int word = -1);

  std::vector<BackdoorAction> actions_;
  std::vector<Expected>* expected_ = nullptr;
  std::vector<std::string> problems_;
  std::vector<std::string> report_;
};

}  // namespace kctb
