#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "case_file.h"

class VerilatedContext;

namespace kctb {

// One block RAM array of the design, reached by backdoor.
struct RamArray {
  std::string path;   // instance of the RAM
  std::string array;  // name of the array in it
  std::string kind;   // payload, next, free, bucket, input_fifo, probe, map, clear, framer
  int ram_class = -1;  // as in the ECC event record
  int lane = -1;
  int unit = 0;
  int width = 0;
  int depth = 0;
  void* data = nullptr;
  int entry_bytes = 0;

  uint64_t read(int address) const;
  void write(int address, uint64_t value);
};

// ECC event record {dbe, scrub, ram_class[3:0], unit[3:0], addr[11:0]} of one owner.
struct EccEvent {
  uint64_t time;
  int lane;
  bool dbe, scrub;
  int ram_class, unit, address;
};

struct LinkEvent {
  uint64_t time;
  int link;
  std::string what;
};

// What the testbench monitors (kc_tb_monitors.sv) saw during a run.
struct Monitors {
  VerilatedContext* context = nullptr;
  std::vector<uint64_t> packets[LINKS];  // times of the packets each receiver passed on
  long overflows_rx = 0, overflows_tx = 0;  // from crossing 0 on
  std::vector<LinkEvent> link_events;
  uint64_t sample_from = 0;  // lane samples before this time are not kept
  int store_max[LANES] = {};
  int lag_max[LANES] = {};
  uint64_t store_max_time[LANES] = {};
  uint64_t lag_max_time[LANES] = {};
  int store_last[LANES] = {};
  int read_pointer[LANES];  // now_lin - D - lag at the last sample, -1 before
  std::vector<RamArray> rams;
  bool scrub_seen = false;     // a scrub monitor is in the model
  long scrub_ticks = 0;
  int scrub_address = -1;      // at the last tick
  bool ecc_monitored = false;  // ECC event monitors are in the model
  std::vector<EccEvent> ecc_events;
  bool log_monitored = false;  // a monitor of the ECC log is in the model
  int log_entries = 0;
  int single_count[16] = {}, double_count[16] = {};  // per RAM class, as the log counts them
  uint64_t scrub_tick_time = 0;
  long readout_meetings = 0;  // ticks whose bucket the readout reaches within the scrub deadline
  long after_read = 0;        // ticks whose bucket the readout read one or two crossings before
  long insert_meetings = 0;   // packets issued into the bucket at the scrub address within the deadline

  Monitors() {
    for (int& pointer : read_pointer) pointer = -1;
  }

  // Finds every tagged RAM array in the model; false with a reason when one is missing.
  bool resolve_rams(std::string& error);
  RamArray* find_ram(const std::string& kind, int lane, int unit);
};

extern Monitors monitors;

}  // namespace kctb
