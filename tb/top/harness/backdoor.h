#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "frames.h"
#include "monitors.h"

namespace kctb {

// Bit flips planted in block RAM words by backdoor, and what the design must
// do about them. One action per line of a backdoor file:
//
//   single T KIND LANE UNIT ADDR BIT WITHIN
//   double T KIND LANE UNIT ADDR BIT BIT WITHIN
//   live T KIND LANE UNIT ADDR BIT BIT
//   bad LANE X
//
// At crossing T, the bits of word ADDR are inverted (ADDR is a word address,
// +K for K words past the scrub address of the last tick, or head:X for the
// store entry at the head of the list of crossing X in the lane's bucket table). A single error
// must read back as the word before the flip within WITHIN crossings, and a
// scrub event (scrub, single) must name the word by then. A double error must
// be reported by a scrub event (scrub, double) within WITHIN crossings. A
// live double error is planted in a word that a functional read finds first.
// Crossing X of the lane must carry the bad mark, and its records are free.
// The scrubber leaves a double error alone, so a double error in a bucket word
// marks the crossing that the readout takes from that bucket next, which the
// harness adds to the expected frames. A FIFO word that the design rewrites
// before the scrubber reaches it holds live data for a while, so the flip is
// planted again into the same word 24 crossings later, once it has been read,
// or at the new scrub address if the scrubber has passed it, at most 8 times.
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
