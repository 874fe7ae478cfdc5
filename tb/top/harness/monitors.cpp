#include "monitors.h"

#include <cstring>

#include "verilated.h"
#include "verilated_syms.h"

namespace kctb {

Monitors monitors;

namespace {

struct Registered {
  std::string kind;
  std::string path;
  int link = -1;
  bool receive = false;
  int last_counts[4] = {};
};

std::vector<Registered> registered;

// Index of the first generate block "name[N]" in a path, or -1.
int index_in(const std::string& path, const std::string& name) {
  size_t at = path.find("." + name + "[");
  if (at == std::string::npos) return -1;
  return std::atoi(path.c_str() + at + name.size() + 2);
}

std::string parent(const std::string& path) { return path.substr(0, path.rfind('.')); }
std::string leaf(const std::string& path) { return path.substr(path.rfind('.') + 1); }

uint64_t now() { return monitors.context ? monitors.context->time() : 0; }

}  // namespace

uint64_t RamArray::read(int address) const {
  uint64_t value = 0;
  std::memcpy(&value, static_cast<const uint8_t*>(data) + static_cast<size_t>(address) * entry_bytes, entry_bytes);
  return value;
}

void RamArray::write(int address, uint64_t value) {
  std::memcpy(static_cast<uint8_t*>(data) + static_cast<size_t>(address) * entry_bytes, &value, entry_bytes);
}

bool Monitors::resolve_rams(std::string& error) {
  if (!rams.empty()) return true;
  const VerilatedScopeNameMap* scopes = context->scopeNameMap();
  for (const Registered& item : registered) {
    if (item.kind.rfind("ram ", 0) != 0) continue;
    RamArray ram;
    ram.path = parent(item.path);
    ram.array = item.kind.substr(4);
    auto found = scopes->find(ram.path.c_str());
    if (found == scopes->end()) {
      error = "no Verilator scope for " + ram.path;
      return false;
    }
    VerilatedVar* variable = found->second->varFind(ram.array.c_str());
    if (!variable) {
      error = ram.path + "." + ram.array + " is not public in the model";
      return false;
    }
    ram.data = variable->datap();
    ram.entry_bytes = static_cast<int>(variable->entSize());
    ram.width = static_cast<int>(variable->entBits());
    ram.depth = variable->elements(1);
    if (ram.width > 64) {
      error = ram.path + "." + ram.array + " is wider than 64 bits";
      return false;
    }
    ram.lane = index_in(ram.path, "g_lane");
    std::string name = leaf(ram.path);
    if (ram.array == "list_mem") ram.kind = "clear", ram.ram_class = 6, ram.unit = 1;
    else if (name == "payload_store") ram.kind = "payload", ram.ram_class = 0;
    else if (name == "next_store") ram.kind = "next", ram.ram_class = 1;
    else if (name == "free_fifo") ram.kind = "free", ram.ram_class = 2;
    else if (name == "bucket_table") ram.kind = "bucket", ram.ram_class = 3;
    else if (name == "input_fifo") ram.kind = "input_fifo", ram.ram_class = 4;
    else if (name == "probe_buffer") ram.kind = "probe", ram.ram_class = 6;
    else if (name == "bank") {
      ram.kind = "map", ram.ram_class = 5;
      ram.unit = 3 * index_in(ram.path, "g_map") + index_in(ram.path, "g_bank");
    } else if (name == "ecc_log") {
      ram.kind = "ecc_log", ram.ram_class = 8;
    } else if (name == "buffer") {
      ram.kind = "framer", ram.ram_class = 7, ram.unit = index_in(ram.path, "g_link");
    } else {
      ram.kind = name;
    }
    rams.push_back(ram);
  }
  if (rams.empty()) error = "no block RAM is tagged in the model";
  return !rams.empty();
}

RamArray* Monitors::find_ram(const std::string& kind, int lane, int unit) {
  for (RamArray& ram : rams)
    if (ram.kind == kind && ram.lane == lane && ram.unit == unit) return &ram;
  return nullptr;
}

}  // namespace kctb

using kctb::monitors;
using kctb::registered;

extern "C" int kc_tb_register(const char* kind, const char* path) {
  kctb::Registered item;
  item.kind = kind;
  item.path = path;
  if (item.kind == "link") item.link = kctb::index_in(item.path, "g_rx");
  if (item.kind == "fifo") item.receive = kctb::index_in(item.path, "g_rx") >= 0;
  if (item.kind == "ecc") {
    item.link = kctb::index_in(item.path, "g_lane");
    monitors.ecc_monitored = true;
  }
  if (item.kind == "scrub") monitors.scrub_seen = true;
  if (item.kind == "ram mem" && kctb::leaf(kctb::parent(item.path)) == "ecc_log") monitors.log_monitored = true;
  registered.push_back(item);
  return static_cast<int>(registered.size()) - 1;
}

extern "C" void kc_tb_packet(int id) {
  int link = registered[id].link;
  if (link >= 0 && link < kctb::LINKS) monitors.packets[link].push_back(kctb::now());
}

extern "C" void kc_tb_link_counts(int id, int code, int crc, int range, int realign) {
  static const char* names[4] = {"code error", "CRC error", "range error", "realignment"};
  kctb::Registered& item = registered[id];
  int counts[4] = {code, crc, range, realign};
  for (int i = 0; i < 4; ++i) {
    int step = (counts[i] - item.last_counts[i]) & 0xFFFF;
    if (step && counts[i] != 0 && monitors.link_events.size() < 1000)
      monitors.link_events.push_back({kctb::now(), item.link, std::to_string(step) + " " + names[i]});
    item.last_counts[i] = counts[i];
  }
}

extern "C" void kc_tb_overflow(int id) {
  if (monitors.sample_from == 0 || kctb::now() < monitors.sample_from) return;
  if (registered[id].receive) ++monitors.overflows_rx;
  else ++monitors.overflows_tx;
}

extern "C" void kc_tb_lane_sample(int lane, int occupancy, int lag, int now_lin) {
  uint64_t time = kctb::now();
  if (lane < 0 || lane >= kctb::LANES) return;
  monitors.read_pointer[lane] = (now_lin - 576 - lag) & 4095;
  monitors.store_last[lane] = occupancy;
  if (monitors.sample_from == 0 || time < monitors.sample_from) return;
  if (occupancy > monitors.store_max[lane]) {
    monitors.store_max[lane] = occupancy;
    monitors.store_max_time[lane] = time;
  }
  // A lag of 2,048 or more is a pointer ahead of its due crossing.
  if (lag < 2048 && lag > monitors.lag_max[lane]) {
    monitors.lag_max[lane] = lag;
    monitors.lag_max_time[lane] = time;
  }
}

// Scrub ticks and the bucket table, counted from crossing 0 on. The owner
// serves a tick within the scrub deadline of 32 core cycles (16 crossings).
extern "C" void kc_tb_scrub_tick(int address) {
  ++monitors.scrub_ticks;
  monitors.scrub_address = address;
  monitors.scrub_tick_time = kctb::now();
  if (monitors.sample_from == 0 || kctb::now() < monitors.sample_from) return;
  for (int pointer : monitors.read_pointer) {
    if (pointer < 0) continue;
    int ahead = (address - pointer) & 1023;
    if (ahead <= 16) ++monitors.readout_meetings;
    if (ahead >= 1022) ++monitors.after_read;
  }
}

extern "C" void kc_tb_insert(int, int lin) {
  constexpr uint64_t DEADLINE = 32 * 12500000ULL;  // 32 core cycles, fs
  if (monitors.scrub_address < 0 || monitors.sample_from == 0 || kctb::now() < monitors.sample_from) return;
  if ((lin & 1023) == (monitors.scrub_address & 1023) && kctb::now() - monitors.scrub_tick_time <= DEADLINE)
    ++monitors.insert_meetings;
}

extern "C" void kc_tb_ecc(int id, int record) {
  if (monitors.ecc_events.size() >= 100000) return;
  monitors.ecc_events.push_back({kctb::now(), registered[id].link, ((record >> 21) & 1) != 0, ((record >> 20) & 1) != 0,
                                 (record >> 16) & 0xF, (record >> 12) & 0xF, record & 0xFFF});
}

extern "C" void kc_tb_log_counts(int entries, int ram_class, int single_errors, int double_errors) {
  monitors.log_entries = entries;
  if (ram_class < 0 || ram_class >= 16) return;
  monitors.single_count[ram_class] = single_errors;
  monitors.double_count[ram_class] = double_errors;
}
