#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <string>
#include <utility>
#include <vector>

#include "verilated.h"

namespace {

constexpr int LINKS = 12;
constexpr int64_t FF_HOLD = 48000;     // ps, above the slowest clock period (osc, 40 ns)
constexpr int64_t RAM_HOLD = 1000000;  // ps a RAM target waits for a free port cycle
constexpr int64_t BUCKET = 1000000;    // ps of output stream per hash

struct Upset {
  bool ram = false;
  int64_t due = 0;  // ps
  int id = 0;
  int group = 0;
  bool last_write = false;
  int word = 0;
  uint64_t mask = 0;
  // result
  int64_t active = -1;
  int64_t taken = -1;
  std::string status = "pending";
  int in_reset = 0;
  int flipped_word = -1;
  std::string access = "none";
  int64_t access_time = -1;
};

struct Queue {
  std::vector<Upset> upsets;
  size_t next = 0;
};

std::string log_path;
std::string trace_path;
Queue ff_queue;
Queue ram_queue;
std::map<int, size_t> ram_latest;           // RAM cell -> its last upset
std::set<std::pair<int, int>> flipped_words;  // group and word flipped in this run
std::map<std::string, int> groups;
int64_t units_per_ps = 1000;

std::map<int64_t, std::array<uint64_t, LINKS>> trace;
std::array<long, LINKS> transitions{};
int last_output = 0;

int64_t now_ps() { return static_cast<int64_t>(Verilated::threadContextp()->time()) / units_per_ps; }

std::string plus_argument(const char* name) {
  std::string prefix = std::string(name) + "=";
  const char* match = Verilated::threadContextp()->commandArgsPlusMatch(prefix.c_str());
  if (!match || !*match) return "";
  return std::string(match).substr(prefix.size() + 1);
}

[[noreturn]] void fail(const std::string& why) {
  std::fprintf(stderr, "fault injection: %s\n", why.c_str());
  std::printf("fault injection: FAIL (%s)\n", why.c_str());
  std::exit(3);
}

void load_plan(const std::string& path) {
  std::ifstream file(path);
  if (!file) fail("cannot read the plan " + path);
  std::string line;
  int number = 0;
  while (std::getline(file, line)) {
    ++number;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string kind;
    Upset upset;
    fields >> kind >> upset.due >> upset.id;
    if (kind == "ff") {
      if (!fields) fail(path + ":" + std::to_string(number) + ": bad line");
      ff_queue.upsets.push_back(upset);
    } else if (kind == "ram") {
      std::string group, mode, mask;
      fields >> group >> mode >> upset.word >> mask;
      if (!fields || (mode != "last" && mode != "word")) fail(path + ":" + std::to_string(number) + ": bad line");
      upset.ram = true;
      upset.group = groups.emplace(group, static_cast<int>(groups.size())).first->second;
      upset.last_write = mode == "last";
      upset.mask = std::strtoull(mask.c_str(), nullptr, 16);
      if (upset.mask == 0) fail(path + ":" + std::to_string(number) + ": empty mask");
      ram_queue.upsets.push_back(upset);
    } else {
      fail(path + ":" + std::to_string(number) + ": unknown kind " + kind);
    }
  }
  for (Queue* queue : {&ff_queue, &ram_queue})
    for (size_t index = 1; index < queue->upsets.size(); ++index)
      if (queue->upsets[index].due < queue->upsets[index - 1].due) fail(path + ": upsets out of time order");
}

// Present target of a queue, or 0. A RAM target that its cell has not taken within the hold is
// dropped. A flip-flop cell takes no call: it flips at the first edge of its own clock under the
// target, so a target held longer than the slowest clock period has been taken when it ends.
int target(Queue& queue, int64_t hold) {
  int64_t now = now_ps();
  while (queue.next < queue.upsets.size()) {
    Upset& upset = queue.upsets[queue.next];
    if (upset.due > now) return 0;
    if (upset.active < 0) upset.active = now;
    if (now - upset.active <= hold) return upset.id;
    if (upset.ram) {
      upset.status = "missed";
    } else {
      upset.status = "taken";
      upset.taken = upset.active;
    }
    ++queue.next;
  }
  return 0;
}

Upset* current(Queue& queue, int id) {
  if (queue.next >= queue.upsets.size()) return nullptr;
  Upset& upset = queue.upsets[queue.next];
  if (upset.id != id || upset.active < 0) return nullptr;
  return &upset;
}

}  // namespace

extern "C" void kc_fault_start() {
  int precision = Verilated::threadContextp()->timeprecision();
  units_per_ps = 1;
  for (int power = precision; power < -12; ++power) units_per_ps *= 10;
  std::string plan = plus_argument("fault-plan");
  log_path = plus_argument("fault-log");
  trace_path = plus_argument("fault-trace");
  if (trace_path.empty()) fail("+fault-trace=FILE is missing");
  if (!plan.empty()) {
    if (log_path.empty()) fail("+fault-log=FILE is missing");
    load_plan(plan);
  }
  std::printf("fault injection: %zu flip-flop and %zu RAM upsets planned\n", ff_queue.upsets.size(),
              ram_queue.upsets.size());
}

extern "C" int kc_fault_ff_target() { return target(ff_queue, FF_HOLD); }
extern "C" int kc_fault_ram_target() { return target(ram_queue, RAM_HOLD); }

extern "C" int kc_fault_ram_take(int id, int last_word, int write_a, int write_b, int* word, long long* mask) {
  Upset* upset = current(ram_queue, id);
  if (!upset) return 0;

  // A word last written is taken unless one of its group was hit before in this run, then the drawn word.
  int choice = upset->word;
  if (upset->last_write && last_word >= 0 && !flipped_words.count({upset->group, last_word})) choice = last_word;
  if (flipped_words.count({upset->group, choice})) {
    upset->status = "duplicate";
    ++ram_queue.next;
    return 0;
  }
  if (choice == write_a || choice == write_b) return 0;

  flipped_words.insert({upset->group, choice});
  upset->taken = now_ps();
  upset->status = "taken";
  upset->flipped_word = choice;
  auto previous = ram_latest.find(id);
  if (previous != ram_latest.end() && ram_queue.upsets[previous->second].access == "none")
    ram_queue.upsets[previous->second].access = "superseded";
  ram_latest[id] = ram_queue.next;
  ++ram_queue.next;
  *word = choice;
  *mask = static_cast<long long>(upset->mask);
  return 1;
}

extern "C" void kc_fault_ram_seen(int id, int written) {
  auto found = ram_latest.find(id);
  if (found == ram_latest.end()) return;
  Upset& upset = ram_queue.upsets[found->second];
  if (upset.access != "none") return;
  upset.access = written ? "written" : "read";
  upset.access_time = now_ps();
}

extern "C" void kc_fault_output(int value) {
  int64_t now = static_cast<int64_t>(Verilated::threadContextp()->time());
  int changed = (value ^ last_output) & ((1 << LINKS) - 1);
  last_output = value;
  if (!changed) return;
  auto& hashes = trace[now / units_per_ps / BUCKET];
  for (int link = 0; link < LINKS; ++link)
    if ((changed >> link) & 1) {
      uint64_t& hash = hashes[link];
      hash = (hash ^ static_cast<uint64_t>(now) ^ (static_cast<uint64_t>((value >> link) & 1) << 63)) * 0x100000001B3ull;
      ++transitions[link];
    }
}

extern "C" void kc_fault_finish() {
  if (FILE* file = std::fopen(trace_path.c_str(), "w")) {
    std::fprintf(file, "# us link transitions-hash\n");
    for (const auto& [bucket, hashes] : trace)
      for (int link = 0; link < LINKS; ++link)
        if (hashes[link]) std::fprintf(file, "%lld %d %016llx\n", static_cast<long long>(bucket), link,
                                       static_cast<unsigned long long>(hashes[link]));
    std::fclose(file);
  } else {
    fail("cannot write " + trace_path);
  }
  long total = 0;
  for (long count : transitions) total += count;
  std::printf("fault injection: %ld output transitions traced\n", total);
  if (log_path.empty()) return;

  FILE* file = std::fopen(log_path.c_str(), "w");
  if (!file) fail("cannot write " + log_path);
  std::fprintf(file, "# type id due_ps taken_ps status in_reset word mask access access_ps\n");
  long taken = 0, pending = 0;
  for (const Queue* queue : {&ff_queue, &ram_queue})
    for (const Upset& upset : queue->upsets) {
      std::fprintf(file, "%s %d %lld %lld %s %d %d %llx %s %lld\n", upset.ram ? "ram" : "ff", upset.id,
                   static_cast<long long>(upset.due), static_cast<long long>(upset.taken), upset.status.c_str(),
                   upset.in_reset, upset.flipped_word, static_cast<unsigned long long>(upset.mask), upset.access.c_str(),
                   static_cast<long long>(upset.access_time));
      if (upset.status == "taken") ++taken;
      if (upset.status == "pending") ++pending;
    }
  std::fclose(file);
  std::printf("fault injection: %ld upsets made, %ld still pending at the end\n", taken, pending);
}
