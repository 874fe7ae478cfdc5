#pragma once

#include <map>
#include <set>
#include <string>
#include <vector>

#include "case_file.h"
#include "frames.h"

namespace kctb {

// Frame checks taken from the case alone, without the reference model: every frame header must
// name a crossing of the case's crossing count, and every crossing without the bad mark or
// miss[k] must hold every record that link k sent for it in time.
class CompletenessCheck {
 public:
  explicit CompletenessCheck(const CaseFile& test);

  void add(const Received& received);
  std::vector<std::string> finish();
  std::string summary() const;

 private:
  struct Copy {
    int marks = 0;
    std::multiset<uint32_t> records;  // bits [23:1], the isolated flag left out
  };

  bool header_fits(long crossing, long arrival, int bx, int orbit) const;
  long packet_crossing(const SentPacket& packet, long issue) const;

  const CaseFile& test_;
  std::vector<int> bx_;
  std::vector<int> orbit_;
  long first_known_ = -1;  // first crossing whose count and orbit the case gives
  long first_sync_ = -1;
  std::vector<long> core_resets_;
  std::map<long, std::vector<Copy>> copies_[LANES];
  std::vector<std::string> problems_;
  long frames_ = 0;
  long unplaced_ = 0;
  long crossings_checked_ = 0;
  long required_ = 0;
};

}  // namespace kctb
