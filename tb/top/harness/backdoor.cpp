#include "backdoor.h"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace kctb {

namespace {

std::string describe(const BackdoorAction& action) {
  std::ostringstream text;
  text << action.type << " error in " << action.kind << " lane " << action.lane << " unit " << action.unit << " word ";
  if (action.word >= 0) text << action.word;
  else text << (action.relative ? "+" : "") << action.address;
  text << " at crossing " << action.crossing;
  return text.str();
}

}  // namespace

bool Backdoor::load(const std::string& path, std::string& error) {
  std::ifstream input(path);
  if (!input) {
    error = "cannot open " + path;
    return false;
  }
  std::string line;
  int number = 0;
  while (std::getline(input, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream fields(line);
    BackdoorAction action;
    if (!(fields >> action.type)) continue;
    auto fail = [&](const std::string& why) {
      error = path + ":" + std::to_string(number) + ": " + why;
      return false;
    };
    if (action.type == "bad") {
      if (!(fields >> action.lane >> action.crossing)) return fail("bad LANE X expected");
    } else if (action.type == "single" || action.type == "double" || action.type == "live") {
      std::string address;
      if (!(fields >> action.crossing >> action.kind >> action.lane >> action.unit >> address))
        return fail("T KIND LANE UNIT ADDR expected");
      action.relative = address[0] == '+';
      if (address.rfind("head:", 0) == 0) action.head_of = std::stol(address.substr(5));
      else action.address = std::stoi(action.relative ? address.substr(1) : address);
      int count = action.type == "single" ? 1 : 2;
      for (int i = 0; i < count; ++i) {
        int bit;
        if (!(fields >> bit)) return fail("bit number expected");
        action.bits.push_back(bit);
      }
      if (action.type != "live" && (!(fields >> action.within) || action.within <= 0)) return fail("WITHIN expected");
    } else {
      return fail("unknown action " + action.type);
    }
    std::string rest;
    if (fields >> rest) return fail("extra field " + rest);
    actions_.push_back(action);
  }
  return true;
}

bool Backdoor::expect(std::vector<Expected> expected[LANES], std::string& error) {
  expected_ = expected;
  for (const BackdoorAction& action : actions_) {
    if (action.type != "bad") continue;
    bool found = false;
    for (Expected& item : expected[action.lane])
      if (action.crossing >= item.crossing && action.crossing < item.crossing + FRAME_CROSSINGS &&
          !item.whole_free()) {
        item.bad_crossings.insert(action.crossing);
        found = true;
      }
    if (!found) {
      error = "no compared frame holds crossing " + std::to_string(action.crossing) + " of lane " +
              std::to_string(action.lane);
      return false;
    }
  }
  return true;
}

void Backdoor::crossing(long now, uint64_t time) {
  for (BackdoorAction& action : actions_) {
    if (action.type == "bad" || action.done) continue;

    // PLANT
    if (now == action.crossing) {
      std::string error;
      if (!monitors.resolve_rams(error)) {
        problems_.push_back(error);
        action.done = true;
        continue;
      }
      action.ram = monitors.find_ram(action.kind, action.lane, action.unit);
      if (!action.ram) {
        problems_.push_back("no RAM " + action.kind + " lane " + std::to_string(action.lane) + " unit " +
                            std::to_string(action.unit) + " in the model");
        action.done = true;
        continue;
      }
      if (action.relative && monitors.scrub_address < 0) {
        problems_.push_back(describe(action) + ": no scrub tick seen, the scrubber is not in the model");
        action.ram = nullptr;
        action.done = true;
        continue;
      }
      if (action.head_of >= 0) {
        // Bucket word {check, bad, valid, tag, tail, head} with a 12-bit head.
        RamArray* bucket = monitors.find_ram("bucket", action.lane, 0);
        uint64_t word = bucket ? bucket->read(static_cast<int>(action.head_of % 1024)) : 0;
        if (!bucket || !((word >> 26) & 1) || ((word >> 24) & 3) != static_cast<uint64_t>((action.head_of >> 10) & 3)) {
          problems_.push_back(describe(action) + ": the bucket of crossing " + std::to_string(action.head_of) +
                              " holds no list of it");
          action.ram = nullptr;
          action.done = true;
          continue;
        }
        action.address = static_cast<int>(word & 0xFFF);
      }
      plant(action, now, time);
      continue;
    }

    // WATCH
    if (!action.ram || now <= action.crossing) continue;
    if (action.replant_at >= 0) {
      if (now < action.replant_at) continue;
      action.replant_at = -1;
      int ahead = (action.word - monitors.scrub_address) & (action.ram->depth - 1);
      plant(action, now, time, ahead >= 1 && ahead <= 8 ? action.word : -1);
      continue;
    }
    if (action.type == "live") {
      action.done = true;
      continue;
    }
    uint64_t value = action.ram->read(action.word);
    if (action.type == "single" && value == action.before) {
      action.clean_at = now;
      action.done = true;
    } else if (value != action.planted && value != action.before && !action.overwritten) {
      if (action.relative && action.attempts < 8) {
        action.replant_at = now + 24;
      } else {
        action.overwritten = true;
        action.done = true;
      }
    } else if (now >= action.crossing + action.within) {
      action.done = true;
    }
  }
}

void Backdoor::plant(BackdoorAction& action, long now, uint64_t time, int word) {
  int base = action.relative ? monitors.scrub_address : 0;
  ++action.attempts;
  action.crossing = now;
  action.word = word >= 0 ? word : (base + action.address) % action.ram->depth;
  action.before = action.ram->read(action.word);
  action.planted = action.before;
  for (int bit : action.bits) action.planted ^= uint64_t{1} << (bit % action.ram->width);
  action.ram->write(action.word, action.planted);
  action.planted_time = time;

  // The next crossing that the readout takes from the bucket carries the bad mark.
  int pointer = monitors.read_pointer[action.lane];
  if (action.type == "double" && action.kind == "bucket" && pointer >= 0 && expected_) {
    long read_crossing = now - ((now - pointer) & 4095);
    action.bad_crossing = read_crossing + ((action.word - read_crossing) & 1023);
    for (Expected& item : expected_[action.lane])
      if (action.bad_crossing >= item.crossing && action.bad_crossing < item.crossing + FRAME_CROSSINGS &&
          !item.whole_free())
        item.bad_crossings.insert(action.bad_crossing);
  }
}

std::vector<std::string> Backdoor::finish(long last_crossing) {
  std::vector<std::string> problems = problems_;
  for (BackdoorAction& action : actions_) {
    if (action.type == "bad" || !action.ram) continue;
    std::string what = describe(action);
    if (action.type == "live") {
      report_.push_back(what + ": planted");
      continue;
    }
    if (action.attempts > 1)
      report_.push_back(what + ": planted " + std::to_string(action.attempts) + " times, the design rewrote the word before");
    if (action.bad_crossing >= 0)
      report_.push_back(what + ": bad mark expected on crossing " + std::to_string(action.bad_crossing));
    if (action.crossing + action.within > last_crossing) {
      problems.push_back(what + ": the run ends before its bound");
      continue;
    }
    if (action.overwritten) {
      problems.push_back(what + ": word rewritten by the design before the scrubber reached it");
      continue;
    }
    if (action.type == "single") {
      if (action.clean_at < 0) {
        problems.push_back(what + ": still in error " + std::to_string(action.within) + " crossings later");
        continue;
      }
      report_.push_back(what + ": read back clean at crossing " + std::to_string(action.clean_at) + ", " +
                        std::to_string(action.clean_at - action.crossing) + " crossings after the flip");
    }

    // SCRUB EVENT
    if (!monitors.ecc_monitored) {
      problems.push_back(what + ": no ECC event monitor in the model, the owners have no ECC event ports");
      continue;
    }
    bool double_error = action.type == "double";
    const EccEvent* seen = nullptr;
    uint64_t bound_time = action.planted_time + static_cast<uint64_t>(action.within) * 25000000ULL;
    for (const EccEvent& event : monitors.ecc_events)
      if (event.time >= action.planted_time && event.time <= bound_time && event.lane == action.lane && event.scrub && event.dbe == double_error &&
          event.ram_class == action.ram->ram_class && event.unit == action.unit && event.address == action.word) {
        seen = &event;
        break;
      }
    if (!seen) problems.push_back(what + ": no scrub ECC event for the word");
    else report_.push_back(what + ": scrub ECC event seen");

    // LOG AND COUNT
    // Nothing pops the log until the host port exists, so it holds the first 512 entries from word 0.
    RamArray* log = monitors.log_monitored ? monitors.find_ram("ecc_log", -1, 0) : nullptr;
    if (!log) {
      problems.push_back(what + ": no ECC log in the model");
      continue;
    }
    uint32_t wanted = (uint32_t{double_error} << 28) | (1u << 27) | (uint32_t(action.lane) << 25) |
                      (uint32_t(action.ram->ram_class) << 21) | (uint32_t(action.unit) << 17) |
                      (uint32_t(action.word) << 5);
    int logged = -1;
    for (int index = 0; index < std::min(monitors.log_entries, log->depth); ++index)
      if ((log->read(index) & 0x1FFFFFFF) == wanted) logged = index;
    int count = double_error ? monitors.double_count[action.ram->ram_class] : monitors.single_count[action.ram->ram_class];
    char entry_text[64];
    std::snprintf(entry_text, sizeof entry_text, "log entry %07x", wanted);
    if (logged < 0) problems.push_back(what + ": no " + entry_text + " among " + std::to_string(monitors.log_entries));
    else report_.push_back(what + ": " + entry_text + " at " + std::to_string(logged));
    if (count == 0) problems.push_back(what + ": the " + (double_error ? "double" : "single") + " count of its class is 0");
  }
  return problems;
}

}  // namespace kctb
