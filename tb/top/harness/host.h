#pragma once

#include <cstdint>
#include <functional>
#include <map>
#include <string>
#include <vector>

namespace kctb {

// Reset domains that a host access can be placed against.
enum HostDomain { DOMAIN_CORE, DOMAIN_LRX, DOMAIN_LTX, DOMAIN_PORT, DOMAINS };

// One SPI transaction of a host file.
struct HostStep {
  enum Kind { WRITE, READ, BITS, PULSE } kind = WRITE;
  enum Anchor { NEXT, TIME, CROSSING, RESET_EDGE } anchor = NEXT;
  bool action_point = false;  // the anchor places the action point, not the chip select fall
  double at = 0.0;            // us after the start, crossing, or ns after the reset edge
  int domain = 0;
  bool release = true;        // reset edge: release (falling) or assertion (rising)
  int occurrence = 1;

  int address = 0;
  uint32_t value = 0;         // write data
  int bits = 0;               // BITS: bit count, sent from raw most significant first
  uint64_t raw = 0;

  enum Expect { ANY, VALUE, COUNT, RANGE, LIN } expect = ANY;
  uint32_t expected = 0;
  uint32_t mask = 0xFFFFFFFF;
  std::string count;
  uint64_t low = 0, high = 0;
  int line = 0;
  std::string text;
};

// The SPI host of the testbench: mode 0, most significant bit first, half period from the file.
class HostPort {
 public:
  bool load(const std::string& path, std::string& error);
  bool load_counts(const std::string& path, std::string& error);
  void prepend(const std::vector<HostStep>& steps) { steps_.insert(steps_.begin(), steps.begin(), steps.end()); }
  bool empty() const { return steps_.empty(); }
  bool manual_config() const { return manual_config_; }
  void set_half(double ns) { half_ = ns * 1e6; }
  // Changes one expected value, for the self-test of the check.
  bool corrupt();

  // Pins, crossing times and reset levels come from the testbench.
  std::function<void(int cs_n, int sck, int mosi)> drive;
  std::function<int()> miso;
  std::function<double(double crossing)> crossing_time;  // fs, valid once crossing 0 is known
  std::function<bool()> zero_known;
  std::function<double(double time)> crossing_of;         // case crossing at a time in fs
  std::function<void(double time)> wake;                  // asks for a call of step() at this time

  void start();
  // Runs the pin changes due at now and asks for the next.
  void step(double now);
  // Reset levels after each evaluation; places waiting steps whose edge has come.
  void observe(double now, const bool levels[DOMAINS]);
  bool finished() const { return index_ >= steps_.size(); }
  // Waiting for a reset edge or crossing that has not come.
  bool blocked() const { return waiting_; }
  double last_time() const { return last_time_; }
  std::vector<std::string> finish();
  const std::vector<std::string>& report() const { return report_; }
  const std::vector<double>& edges(int domain, bool release) const { return reset_edges_[domain][release]; }

 private:
  struct Pin {
    double offset;   // fs from the transaction start
    int cs_n, sck, mosi;
    int sample;      // bit index sampled at this rising edge, -1 for none
  };
  void begin(double now);
  void finish_step();
  bool place(double now);

  std::vector<HostStep> steps_;
  std::map<std::string, uint64_t> counts_;
  bool manual_config_ = false;
  double half_ = 200.0e6;
  double gap_ = 200.0e6;  // chip select high between transactions

  size_t index_ = 0;
  std::vector<Pin> pins_;
  size_t pin_ = 0;
  size_t pause_ = 0;         // pin index that waits for the anchor, pins_.size() for none
  bool waiting_ = false;
  bool placed_ = false;
  int checked_ = 0;
  double base_ = 0.0;
  double shift_ = 0.0;       // delay added at the pause
  double free_at_ = 0.0;     // earliest next chip select fall
  double last_time_ = 0.0;
  std::vector<int> samples_;
  double action_time_ = 0.0;  // rising edge of the last header bit
  bool levels_[DOMAINS] = {};  // low before the first evaluation, so power-up is the first assertion
  std::vector<double> reset_edges_[DOMAINS][2];

  std::vector<std::string> problems_;
  std::vector<std::string> report_;
};

}  // namespace kctb
