#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <queue>
#include <random>
#include <string>
#include <vector>

#include "Vkc_top.h"
#include "Vkc_top___024root.h"
#include "case_file.h"
#include "frames.h"
#include "line_code.h"
#include "link_sink.h"
#include "stimulus.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif

using namespace kctb;

namespace {

// TIMING OF THE DESIGN AS THE CASE FORMAT STATES IT
constexpr int BITS_PER_CROSSING = 12;
constexpr double OSC_PERIOD = 40.0e6;  // fs
constexpr long ALIGN_STEP = 4096;        // crossings between edges where now_lin is 0
constexpr long ALIGN_HOLD = 16;          // crossings every link_up must hold before crossing 0 is fixed
constexpr long ALIGN_DECIDE = 64;        // crossings ahead of crossing 0 at which it is fixed
constexpr long PREROLL_FRAMES = READOUT_DELAY + 5 * FRAME_CROSSINGS;  // frames ending earlier hold pre-roll crossings

struct Options {
  std::string name = "case";
  std::string case_path;
  std::string frames_path;
  std::string coverage_path;
  Conditions conditions;
  long extra_crossings = 64;
  long due_margin = 120;
  long preroll_limit = 4 * 4096;  // crossings allowed for the links to align
  int preroll_comma_every = 0;     // packets between commas in the pre-roll, 0 for none
  double wall_limit = 600.0;  // s
  int report_lines = 40;
  bool corrupt_expected = false;
  bool verbose = false;
};

bool parse_options(int argc, char** argv, Options& options) {
  for (int i = 1; i < argc; ++i) {
    std::string argument = argv[i];
    auto value = [&](const char* name) -> const char* {
      size_t length = std::strlen(name);
      if (argument.compare(0, length, name) == 0 && argument.size() > length && argument[length] == '=')
        return argv[i] + length + 1;
      return nullptr;
    };
    if (const char* v = value("--name")) options.name = v;
    else if (const char* v = value("--case")) options.case_path = v;
    else if (const char* v = value("--frames")) options.frames_path = v;
    else if (const char* v = value("--coverage")) options.coverage_path = v;
    else if (const char* v = value("--seed")) options.conditions.seed = std::strtoull(v, nullptr, 0);
    else if (const char* v = value("--clock-ppm")) options.conditions.clock_ppm = std::atof(v);
    else if (const char* v = value("--clock-jitter-ps")) options.conditions.clock_jitter = std::atof(v) * 1e3;
    else if (const char* v = value("--link-jitter-ps")) options.conditions.link_jitter = std::atof(v) * 1e3;
    else if (const char* v = value("--drift-ui")) options.conditions.drift_ui = std::atof(v);
    else if (const char* v = value("--drift-crossings")) options.conditions.drift_crossings = std::atof(v);
    else if (const char* v = value("--link-ppm")) options.conditions.link_ppm = std::atof(v);
    else if (const char* v = value("--link-shift")) options.conditions.link_shift = std::atof(v);
    else if (const char* v = value("--extra-crossings")) options.extra_crossings = std::atol(v);
    else if (const char* v = value("--due-margin")) options.due_margin = std::atol(v);
    else if (const char* v = value("--wall-limit")) options.wall_limit = std::atof(v);
    else if (const char* v = value("--preroll-limit")) options.preroll_limit = std::atol(v);
    else if (const char* v = value("--preroll-comma-every")) options.preroll_comma_every = std::atoi(v);
    else if (const char* v = value("--report-lines")) options.report_lines = std::atoi(v);
    else if (argument == "--corrupt-expected") options.corrupt_expected = true;
    else if (argument == "--verbose") options.verbose = true;
    else if (argument.rfind("+", 0) == 0) continue;  // simulator arguments
    else {
      std::fprintf(stderr, "tb-top: unknown option %s\n", argv[i]);
      return false;
    }
  }
  return !options.case_path.empty() && !options.frames_path.empty();
}

enum EventKind { XING_EDGE, OSC_EDGE, LINK_EDGE, COMMAND_EDGE, SPI_EDGE };

struct Event {
  uint64_t time;
  int kind;
  int index;
  bool operator>(const Event& other) const { return time > other.time; }
};

// One input link on its own bit grid from the start of the run: bit n goes
// out at crossing-clock edge position n / 12 plus the link's phase. Before
// the case stream the link sends alignment packets, and the case stream
// starts on a symbol boundary next to the grid bit of crossing 0.
struct InputLink {
  const std::vector<uint16_t>* symbols = nullptr;
  long origin = 0;         // grid bit of the first alignment symbol; the line is low before it
  long case_bit = -1;      // grid bit of the first case symbol, -1 until crossing 0 is fixed
  long bit = 0;            // bit now on the line
  int level = 0;
  double offset = 0.0;     // fs
  double amplitude = 0.0;  // fs
  double wander_period = 1.0;
  double wander_phase = 0.0;
  double ppm = 0.0;
  uint16_t tail_codes[2] = {};

  // PRE-ROLL
  std::vector<uint16_t> preroll;
  Encoder encoder;
  std::mt19937_64 random;
  int orbit_len = 3564;
  int comma_every = 0;
  long packets = 0;

  double phase(double position) const {
    return offset + amplitude * (std::sin(2.0 * M_PI * position / wander_period + wander_phase) - std::sin(wander_phase)) +
           ppm * 1e-6 * position * Timeline::PERIOD;
  }

  void packet_symbols(Encoder& coder, std::vector<uint16_t>& out) {
    uint64_t bits = packet_bits(gray(static_cast<uint16_t>(random() % orbit_len)), static_cast<int>(random() % 128),
                                static_cast<int>(random() % 64), static_cast<int>(1 + random() % 255), false);
    for (int index = 0; index < 5; ++index) out.push_back(coder.encode(static_cast<uint8_t>(bits >> (32 - 8 * index)), false));
  }

  uint16_t preroll_symbol(long index) {
    while (static_cast<long>(preroll.size()) <= index) {
      if (comma_every > 0 && packets > 0 && packets % comma_every == 0)
        preroll.push_back(encoder.encode(K28_5, true));
      packet_symbols(encoder, preroll);
      ++packets;
    }
    return preroll[index];
  }

  // Fills the pre-roll up to the seam with whole packets and commas, ending
  // in negative running disparity as the case stream begins.
  bool close_preroll(long seam_symbol) {
    long room = seam_symbol - static_cast<long>(preroll.size());
    if (room < 0) return false;
    for (long whole = room / 5; whole >= 0; --whole)
      for (int attempt = 0; attempt < 8; ++attempt) {
        Encoder trial = encoder;
        std::vector<uint16_t> tail;
        for (long i = 0; i < whole; ++i) packet_symbols(trial, tail);
        for (long i = 5 * whole; i < room; ++i) tail.push_back(trial.encode(K28_5, true));
        if (!trial.running_positive()) {
          preroll.insert(preroll.end(), tail.begin(), tail.end());
          encoder = trial;
          return true;
        }
      }
    return false;
  }

  int bit_value(long index) {
    if (index < 0) return 0;
    uint16_t code;
    if (index < origin) return 0;
    if (case_bit < 0 || index < case_bit) {
      code = preroll_symbol((index - origin) / 10);
      return (code >> (9 - static_cast<int>((index - origin) % 10))) & 1;
    }
    long offset_bits = index - case_bit;
    long symbol = offset_bits / 10;
    long count = static_cast<long>(symbols->size());
    code = symbol < count ? (*symbols)[symbol] : tail_codes[(symbol - count) & 1];
    if (code == DEAD_SYMBOL) return 0;
    return (code >> (9 - static_cast<int>(offset_bits % 10))) & 1;
  }
};

// Running disparity after a stream that starts negative.
bool ends_positive(const std::vector<uint16_t>& codes) {
  bool positive = false;
  for (uint16_t code : codes) {
    if (code == DEAD_SYMBOL) continue;
    if (__builtin_popcount(code & 0x3FF) != 5) positive = !positive;
  }
  return positive;
}

// Bucket table port monitor of the testbench (kc_tb_bucket_monitor.sv).
long bucket_collisions = 0;
uint64_t first_collision = 0;
VerilatedContext* monitor_context = nullptr;

}  // namespace

extern "C" void kc_tb_bucket_collision(int) {
  if (bucket_collisions++ == 0 && monitor_context) first_collision = monitor_context->time();
}

int main(int argc, char** argv) {
  Options options;
  if (!parse_options(argc, argv, options)) {
    std::fprintf(stderr, "usage: kc_tb_top --case=FILE --frames=FILE [--name=N] [options]\n");
    return 2;
  }

  // CASE AND EXPECTED FRAMES
  CaseFile test;
  std::string error;
  std::vector<Expected> expected[LANES];
  auto give_up = [&](const std::string& why) {
    std::printf("%s: FAIL (%s)\n", options.name.c_str(), why.c_str());
    return 1;
  };
  if (!test.load(options.case_path, error)) return give_up(error);
  if (!load_expected(options.frames_path, expected, error)) return give_up(error);
  // HOST CONFIGURATION
  // Registers that differ from their reset values are written over the host port at 2 MHz,
  // from 2 us after the start, long before the links align. Each entry sets {cs_n, sck, mosi}.
  std::vector<std::pair<double, int>> spi_edges;
  {
    const double half = 250.0e6;  // fs
    double time = 2.0e9;
    auto write = [&](int address, uint32_t value) {
      uint64_t word = (uint64_t{1} << 47) | (uint64_t(address & 0x3FF) << 32) | value;
      for (int i = 0; i < 48; ++i) {
        int bit = static_cast<int>((word >> (47 - i)) & 1);
        spi_edges.push_back({time, bit});
        spi_edges.push_back({time + half, 2 | bit});
        time += 2 * half;
      }
      spi_edges.push_back({time, 0});
      spi_edges.push_back({time + half, 4});
      time += 4 * half;
    };
    if (test.sync_offset >= test.orbit_len) return give_up("sync_offset not below orbit_len");
    if (test.orbit_len != 3564) write(0x010, static_cast<uint32_t>(test.orbit_len));
    if (test.sync_offset != 0) write(0x011, static_cast<uint32_t>(test.sync_offset));
    if (test.comma_interval != 256) write(0x012, static_cast<uint32_t>(test.comma_interval));
  }
  long expected_frames = 0;
  for (auto& list : expected) expected_frames += static_cast<long>(list.size());
  if (expected_frames == 0) return give_up("no expected frames");
  for (auto& list : expected)
    for (auto& item : list)
      if (!item.whole_free() && item.crossing < PREROLL_FRAMES - READOUT_DELAY - FRAME_CROSSINGS)
        return give_up("frame of crossing " + std::to_string(item.crossing) +
                       " is compared, but frames ending before crossing " + std::to_string(PREROLL_FRAMES) +
                       " are not");

  if (options.corrupt_expected) {
    // Checker self-test: change one record of the first fully compared frame.
    bool done = false;
    for (auto& list : expected)
      for (auto& item : list)
        for (auto& records : item.frame.records)
          if (!done && item.kind == "=" && !records.empty()) {
            records[0] ^= 0x000100;
            done = true;
          }
    if (!done) return give_up("no record to corrupt");
  }

  // DESIGN
  auto context = std::make_unique<VerilatedContext>();
  monitor_context = context.get();
  context->commandArgs(argc, argv);
  context->timeunit(-12);
  context->timeprecision(-15);
  auto top = std::make_unique<Vkc_top>(context.get());
  Vkc_top___024root* root = top->rootp;

  top->link_in = 0;
  top->xing_clk = 0;
  top->cmd_in = 0;
  top->osc_clk = 0;
  top->spi_sck = 0;
  top->spi_cs_n = 1;
  top->spi_mosi = 0;

  // CLOCKS AND LINKS
  const Conditions& conditions = options.conditions;
  std::mt19937_64 random(conditions.seed);
  std::normal_distribution<double> normal(0.0, 1.0);
  auto bounded = [&](double sigma) { return sigma * std::max(-4.0, std::min(4.0, normal(random))); };

  Timeline timeline(conditions.clock_ppm, test.crossings + 2 * ALIGN_STEP);
  const double bit_period = Timeline::PERIOD / BITS_PER_CROSSING;

  InputLink links[LINKS];
  std::uniform_real_distribution<double> unit(0.0, 1.0);
  for (int k = 0; k < LINKS; ++k) {
    InputLink& link = links[k];
    link.symbols = &test.symbols[k];
    link.offset = (0.2 + unit(random)) * bit_period + conditions.link_shift * Timeline::PERIOD;
    link.amplitude = conditions.drift_ui * bit_period * (0.5 + 0.5 * unit(random));
    link.wander_period = conditions.drift_crossings * (0.7 + 0.6 * unit(random));
    link.wander_phase = 2.0 * M_PI * unit(random);
    link.ppm = (k == 0) ? conditions.link_ppm : 0.0;
    link.random.seed(conditions.seed * 1000 + k);
    link.orbit_len = test.orbit_len;
    link.comma_every = options.preroll_comma_every;
    Encoder encoder;
    encoder.set_positive(ends_positive(test.symbols[k]));
    link.tail_codes[0] = encoder.encode(K28_5, true);
    link.tail_codes[1] = encoder.encode(K28_5, true);
  }

  // CROSSING ZERO
  // The core reset release gives the edge where now_lin is 0 and the phase
  // of the crossing start against the clock edge. Crossing 0 of the case is
  // a later edge where now_lin is 0 again, the first one after every
  // receiver has held link_up for ALIGN_HOLD crossings.
  bool released = false;           // start-up core reset released
  bool zero_known = false;         // crossing 0 of the case fixed
  long zero_edge = 0;
  double zero_delta = 0.0;
  bool core_reset_seen = false;
  long candidate_edge = 0;
  long all_up_edge = -1;           // edge since which every link_up is high
  long aligned_edge = -1;
  unsigned last_up = 0xFFF;        // link_up seen at the last edge after crossing 0
  long link_changes = 0;
  auto crossing_time = [&](double crossing) { return timeline.at(zero_edge + crossing) + zero_delta; };
  auto crossing_of = [&](double time) {
    return timeline.position_of(time - zero_delta, static_cast<long>((time - zero_delta - Timeline::START) / Timeline::PERIOD)) -
           zero_edge;
  };

  auto link_bit_time = [&](const InputLink& link, long bit) {
    double position = static_cast<double>(bit) / BITS_PER_CROSSING;
    return timeline.at(position) + zero_delta + link.phase(position);
  };

  auto edge_lost = [&](long edge) {
    if (!zero_known) return false;
    for (const ClockLoss& loss : test.losses)
      if (edge >= zero_edge + loss.crossing && edge < zero_edge + loss.crossing + loss.length) return true;
    return false;
  };

  std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;
  uint64_t now = 0;
  auto schedule = [&](double time, int kind, int index) {
    uint64_t at = static_cast<uint64_t>(std::llround(std::max(time, 0.0)));
    if (at <= now) at = now + 1;
    events.push({at, kind, index});
  };

  // Next transition of a link after its present bit.
  auto schedule_link = [&](int k) {
    InputLink& link = links[k];
    long next = link.bit + 1;
    while (link.bit_value(next) == link.level && next - link.bit < 64) ++next;
    link.bit = next - 1;
    schedule(link_bit_time(link, next) + bounded(conditions.link_jitter), LINK_EDGE, k);
  };

  // Crossing clock: event index 2n is the rising edge n, 2n+1 its falling edge.
  schedule(timeline.edge(0), XING_EDGE, 0);
  schedule(OSC_PERIOD / 2, OSC_EDGE, 0);
  double osc_half = OSC_PERIOD / 2 / (1.0 + conditions.osc_ppm * 1e-6);

  if (!spi_edges.empty()) schedule(spi_edges[0].first, SPI_EDGE, 0);

  // Command line transitions, built when crossing zero is known.
  std::vector<std::pair<double, int>> command_edges;
  size_t command_next = 0;

  // OUTPUTS
  Checker checker(expected);
  std::vector<LinkSink> sinks;
  long frames_seen = 0;
  checker.set_horizon(test.crossings);
  for (int k = 0; k < LINKS; ++k)
    sinks.emplace_back(k, [&](const Received& arrived) {
      Received received = arrived;
      received.crossing = crossing_of(static_cast<double>(received.end_time));
      ++frames_seen;
      if (options.verbose)
        std::printf("  link %2d frame at crossing %.1f, %zu bytes%s\n", received.link, received.crossing,
                    received.bytes.size(), received.broken ? " broken" : "");
      if (!zero_known || received.crossing < PREROLL_FRAMES) return;
      checker.add(received);
    });
  uint16_t last_outputs = 0;

  auto wall_start = std::chrono::steady_clock::now();

  // FIXING CROSSING ZERO
  // Each link's case stream starts at the symbol boundary nearest to the
  // grid bit of crossing 0, at most four bits away, after whole alignment
  // packets. Commands follow the core's crossing phase.
  double end_time = 0.0;
  long last_checked_crossing = -1;
  bool seam_failed = false;
  auto fix_zero = [&](long edge) {
    zero_known = true;
    last_checked_crossing -= edge - zero_edge;
    aligned_edge = all_up_edge - zero_edge;
    zero_edge = edge;
    end_time = crossing_time(static_cast<double>(test.crossings + options.extra_crossings));
    std::printf("%s: every link up at crossing %ld after reset, crossing 0 at %.3f us, %.1f s\n", options.name.c_str(),
                aligned_edge, crossing_time(0.0) * 1e-9,
                std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count());
    for (int k = 0; k < LINKS; ++k) {
      InputLink& link = links[k];
      long seam = (BITS_PER_CROSSING * edge - link.origin + 5) / 10;
      if (!link.close_preroll(seam)) seam_failed = true;
      link.case_bit = link.origin + 10 * seam;
    }
    std::printf("%s: case streams start %ld bits after crossing 0\n", options.name.c_str(),
                links[0].case_bit - BITS_PER_CROSSING * edge);
    for (size_t index = 0; index < test.commands.size(); ++index) {
      const Command& command = test.commands[index];
      uint16_t bits = command_bits(command.code, 0, command.bad);
      // The last bit lies inside crossing T - 2, in its first half for even
      // commands and in its second half for odd ones, and every bit edge
      // stays an eighth of a crossing off the core clock edges.
      double last = (index % 2) ? command.crossing - 1.625 : command.crossing - 1.875;
      for (int i = 0; i < 16; ++i)
        command_edges.push_back({crossing_time(last - 0.5 * (15 - i)), (bits >> (15 - i)) & 1});
      command_edges.push_back({crossing_time(last + 0.5), 0});
    }
    std::sort(command_edges.begin(), command_edges.end());
    if (!command_edges.empty()) schedule(command_edges[0].first, COMMAND_EDGE, 0);
  };
  for (const Command& command : test.commands)
    if (command.crossing < 10) return give_up("command before crossing 10");

  // MAIN LOOP
  bool timed_out = false;
  long lin_mismatches = 0;
  uint64_t iterations = 0;
  top->eval();

  while (!context->gotFinish()) {
    uint64_t next_design = top->eventsPending() ? top->nextTimeSlot() : UINT64_MAX;
    uint64_t next_harness = events.empty() ? UINT64_MAX : events.top().time;
    now = std::min(next_design, next_harness);
    if (now == UINT64_MAX) break;
    if (zero_known && now > end_time) break;
    if (released && !zero_known && candidate_edge - zero_edge > options.preroll_limit) break;
    context->time(now);

    while (!events.empty() && events.top().time == now) {
      Event event = events.top();
      events.pop();
      switch (event.kind) {
        case XING_EDGE: {
          long edge = event.index / 2;
          bool rising = (event.index % 2) == 0;
          if (!edge_lost(edge)) top->xing_clk = rising ? 1 : 0;
          if (rising && zero_known) {
            unsigned up = root->kc_top__DOT__rx_up & 0xFFF;
            for (int k = 0; k < LINKS; ++k)
              if (((up ^ last_up) >> k) & 1 && link_changes++ < 24)
                std::printf("%s: link %d %s at crossing %ld\n", options.name.c_str(), k, ((up >> k) & 1) ? "up" : "down",
                            edge - zero_edge);
            last_up = up;
          }
          if (rising && released && !zero_known) {
            if ((root->kc_top__DOT__rx_up & 0xFFF) != 0xFFF) all_up_edge = -1;
            else if (all_up_edge < 0) all_up_edge = edge;
            if (edge == candidate_edge - ALIGN_DECIDE) {
              if (all_up_edge >= 0 && edge - all_up_edge >= ALIGN_HOLD) fix_zero(candidate_edge);
              else candidate_edge += ALIGN_STEP;
            }
          }
          int next_index = event.index + 1;
          long next_edge = next_index / 2;
          double time = (next_index % 2) ? 0.5 * (timeline.edge(next_edge) + timeline.edge(next_edge + 1))
                                         : timeline.edge(next_edge);
          schedule(time + bounded(conditions.clock_jitter), XING_EDGE, next_index);
          break;
        }
        case OSC_EDGE:
          top->osc_clk = !top->osc_clk;
          schedule(static_cast<double>(now) + osc_half, OSC_EDGE, 0);
          break;
        case LINK_EDGE: {
          InputLink& link = links[event.index];
          ++link.bit;
          link.level = link.bit_value(link.bit);
          if (link.level) top->link_in |= (1u << event.index);
          else top->link_in &= ~(1u << event.index);
          schedule_link(event.index);
          break;
        }
        case SPI_EDGE: {
          int pins = spi_edges[event.index].second;
          top->spi_cs_n = (pins >> 2) & 1;
          top->spi_sck = (pins >> 1) & 1;
          top->spi_mosi = pins & 1;
          if (event.index + 1 < static_cast<int>(spi_edges.size()))
            schedule(spi_edges[event.index + 1].first, SPI_EDGE, event.index + 1);
          break;
        }
        case COMMAND_EDGE:
          top->cmd_in = command_edges[event.index].second;
          if (++command_next < command_edges.size())
            schedule(command_edges[command_next].first, COMMAND_EDGE, static_cast<int>(command_next));
          break;
      }
    }

    top->eval();

    // Start-up core reset released: now_lin is 0 in this crossing.
    if (!released) {
      bool core_reset = root->kc_top__DOT__core_rst;
      if (core_reset) core_reset_seen = true;
      else if (core_reset_seen) {
        released = true;
        zero_edge = static_cast<long>(std::floor(timeline.position_of(static_cast<double>(now), 0)));
        zero_delta = static_cast<double>(now) - timeline.edge(zero_edge);
        candidate_edge = zero_edge + ALIGN_STEP;
        std::printf("%s: core reset released at %.3f us\n", options.name.c_str(), now * 1e-9);

        // The links start a crossing later on the grid of the core's crossings.
        // The symbol grid is placed so that the usual crossing 0, two steps on,
        // falls on a symbol boundary.
        long origin = BITS_PER_CROSSING * (zero_edge + 1);
        origin += (BITS_PER_CROSSING * (2 * ALIGN_STEP - 1)) % 10;
        for (int k = 0; k < LINKS; ++k) {
          links[k].origin = origin;
          links[k].bit = origin - 1;
          links[k].level = 0;
          schedule_link(k);
        }
      }
    }

    // Crossing counter against the case time base, once per crossing.
    if (released) {
      long crossing = static_cast<long>(std::floor(crossing_of(static_cast<double>(now)) - 0.25));
      if (crossing > last_checked_crossing && crossing >= 0) {
        last_checked_crossing = crossing;
        long lin = root->kc_top__DOT__now_lin;
        if (lin != (crossing & 4095) && lin_mismatches++ < 5)
          std::printf("%s: crossing %ld: now_lin %ld\n", options.name.c_str(), crossing, lin);
      }
    }

    // Output lines.
    uint16_t outputs = top->link_out;
    if (outputs != last_outputs) {
      uint16_t changed = outputs ^ last_outputs;
      for (int k = 0; k < LINKS; ++k)
        if ((changed >> k) & 1) sinks[k].transition(now, (outputs >> k) & 1, bit_period);
      last_outputs = outputs;
    }

    if ((++iterations & 0x3FFF) == 0) {
      double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
      if (wall > options.wall_limit) {
        timed_out = true;
        break;
      }
    }
  }

  double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
  top->final();

#if VM_COVERAGE
  if (!options.coverage_path.empty()) context->coveragep()->write(options.coverage_path.c_str());
#endif

  // VERDICT
  long due = test.crossings - READOUT_DELAY - FRAME_CROSSINGS - options.due_margin;
  checker.finish(due);
  long output_code_errors = 0, realignments = 0, stray = 0;
  for (const LinkSink& sink : sinks) {
    output_code_errors += sink.code_errors();
    realignments += sink.realignments();
    stray += sink.stray_symbols();
  }
  std::printf("%s: %.1f us simulated in %.1f s, %ld frames received, %d compared, %ld expected\n",
              options.name.c_str(), now * 1e-9, wall, frames_seen, checker.compared(), expected_frames);
  std::printf("%s: output code errors %ld, realignments %ld, stray symbols %ld, now_lin mismatches %ld\n",
              options.name.c_str(), output_code_errors, realignments, stray, lin_mismatches);
  int shown = 0;
  for (const std::string& line : checker.failure_lines())
    if (shown++ < options.report_lines) std::printf("  %s\n", line.c_str());
  if (checker.failures() > options.report_lines)
    std::printf("  ... %d more\n", checker.failures() - options.report_lines);

  long collision_count = bucket_collisions;
  if (collision_count)
    std::printf("  bucket table: %ld accesses to one address from both ports in one cycle, first at %.3f us\n",
                collision_count, first_collision * 1e-9);

  std::string verdict;
  if (!released) verdict = "core reset never released";
  else if (!zero_known) verdict = "links not aligned within " + std::to_string(options.preroll_limit) + " crossings";
  else if (seam_failed) verdict = "alignment stream could not be closed before crossing 0";
  else if (timed_out) verdict = "wall-clock limit reached";
  else if (checker.compared() == 0) verdict = "no frame compared";
  else if (checker.failures()) verdict = std::to_string(checker.failures()) + " mismatches";
  else if (collision_count) verdict = std::to_string(collision_count) + " bucket port collisions";
  bool passed = verdict.empty();
  std::printf("%s: %s%s%s\n", options.name.c_str(), passed ? "pass" : "FAIL", passed ? "" : " (",
              passed ? "" : (verdict + ")").c_str());
  return passed ? 0 : 1;
}
