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
#include "backdoor.h"
#include "case_file.h"
#include "complete.h"
#include "frames.h"
#include "host.h"
#include "line_code.h"
#include "monitors.h"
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
constexpr long ALIGN_STEP = 4096;
constexpr long SLIP_MEASURE = 16;      // crossings after a clock loss to the slip measurement        // crossings between edges where now_lin is 0
constexpr long ALIGN_HOLD = 16;          // crossings every link_up must hold before crossing 0 is fixed
constexpr long ALIGN_DECIDE = 64;        // crossings ahead of crossing 0 at which it is fixed
constexpr long PREROLL_FRAMES = READOUT_DELAY + 5 * FRAME_CROSSINGS;  // frames ending earlier hold pre-roll crossings
constexpr long LATENCY_MAX = 480;
constexpr long WINDOW_TAIL = 64;

struct Options {
  std::string name = "case";
  std::string case_path;
  std::string frames_path;
  std::string coverage_path;
  std::string backdoor_path;
  std::string host_path;
  std::string counts_path;
  double spi_half_ns = 0.0;  // half period of spi_sck, 0 for the host file's or 200 ns
  bool corrupt_host = false;
  Conditions conditions;
  long extra_crossings = 64;
  long due_margin = 120;
  long preroll_limit = 4 * 4096;  // crossings allowed for the links to align
  int preroll_comma_every = 0;     // packets between commas in the pre-roll, 0 for none
  double wall_limit = 600.0;  // s
  double expect_rate = 0.0;   // M packets/s every receiver must pass on in the measuring window
  int store_bound = 738;      // specification, section Store bound
  int lag_allowance = 432;    // specification, section Sort window
  bool expect_store_empty = false;
  bool expect_complete = false;  // frame checks from the case alone, without the model
  long expect_readout_meetings = 0;
  long expect_insert_meetings = 0;
  long expect_after_read = 0;
  int report_lines = 40;
  bool corrupt_expected = false;
  bool loss_glitch = false;  // the clock pin glitches during a loss instead of holding low
  std::vector<Command> extra_commands;  // sent with a good check beside the case's, unknown to the model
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
    else if (const char* v = value("--backdoor")) options.backdoor_path = v;
    else if (const char* v = value("--host")) options.host_path = v;
    else if (const char* v = value("--counts")) options.counts_path = v;
    else if (const char* v = value("--spi-half-ns")) options.spi_half_ns = std::atof(v);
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
    else if (const char* v = value("--expect-rate")) options.expect_rate = std::atof(v);
    else if (const char* v = value("--store-bound")) options.store_bound = std::atoi(v);
    else if (const char* v = value("--lag-allowance")) options.lag_allowance = std::atoi(v);
    else if (const char* v = value("--expect-readout-meetings")) options.expect_readout_meetings = std::atol(v);
    else if (const char* v = value("--expect-insert-meetings")) options.expect_insert_meetings = std::atol(v);
    else if (const char* v = value("--expect-after-read")) options.expect_after_read = std::atol(v);
    else if (const char* v = value("--command")) {
      Command command;
      char* end = nullptr;
      command.crossing = std::strtol(v, &end, 10);
      if (*end != ':') {
        std::fprintf(stderr, "tb-top: --command=T:CODE expected, got %s\n", argv[i]);
        return false;
      }
      command.code = static_cast<int>(std::strtol(end + 1, &end, 0));
      if (*end != '\0' || command.code < 0 || command.code > 15) {
        std::fprintf(stderr, "tb-top: command code 0 to 15 expected in %s\n", argv[i]);
        return false;
      }
      options.extra_commands.push_back(command);
    }
    else if (argument == "--expect-store-empty") options.expect_store_empty = true;
    else if (argument == "--expect-complete") options.expect_complete = true;
    else if (argument == "--corrupt-expected") options.corrupt_expected = true;
    else if (argument == "--corrupt-host") options.corrupt_host = true;
    else if (argument == "--loss-glitch") options.loss_glitch = true;
    else if (argument == "--verbose") options.verbose = true;
    else if (argument.rfind("+", 0) == 0) continue;  // simulator arguments
    else {
      std::fprintf(stderr, "tb-top: unknown option %s\n", argv[i]);
      return false;
    }
  }
  return !options.case_path.empty() && !options.frames_path.empty();
}

enum EventKind { XING_EDGE, OSC_EDGE, LINK_EDGE, COMMAND_EDGE, GLITCH_EDGE, HOST_EDGE };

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
  test.commands.insert(test.commands.end(), options.extra_commands.begin(), options.extra_commands.end());
  if (!load_expected(options.frames_path, expected, error)) return give_up(error);
  // HOST PORT
  // A host file beside the case schedules register accesses and checks. Unless it says
  // "config manual", the registers that differ from their reset values are written first, from
  // 2 us after the start, long before the links align.
  HostPort host;
  if (!options.host_path.empty() && !host.load(options.host_path, error)) return give_up(error);
  if (!options.counts_path.empty() && !host.load_counts(options.counts_path, error)) return give_up(error);
  if (options.spi_half_ns > 0.0) host.set_half(options.spi_half_ns);
  if (options.corrupt_host && !host.corrupt()) return give_up("no register value to corrupt");
  if (test.sync_offset >= test.orbit_len) return give_up("sync_offset not below orbit_len");
  if (!host.manual_config()) {
    std::vector<HostStep> writes;
    auto write = [&](int address, int value) {
      HostStep step;
      step.anchor = writes.empty() ? HostStep::TIME : HostStep::NEXT;
      step.at = 2.0;
      step.address = address;
      step.value = static_cast<uint32_t>(value);
      step.text = "configuration";
      writes.push_back(step);
    };
    if (test.orbit_len != 3564) write(0x010, test.orbit_len);
    if (test.sync_offset != 0) write(0x011, test.sync_offset);
    if (test.comma_interval != 256) write(0x012, test.comma_interval);
    host.prepend(writes);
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

  Backdoor backdoor;
  if (!options.backdoor_path.empty() &&
      (!backdoor.load(options.backdoor_path, error) || !backdoor.expect(expected, error)))
    return give_up(error);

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
  monitors.context = context.get();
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
  // CASE TIME BASE
  // The crossing counter may stop or slip with its clock during a loss. Once the clock is back,
  // the slip is measured and the case crossings from shift_from on are placed shift edges later,
  // so that now_lin counts the case crossings again.
  long shift = 0;
  double shift_from = 1e18;
  bool shift_measured = false;
  auto crossing_time = [&](double crossing) {
    return timeline.at(zero_edge + crossing + (crossing >= shift_from ? shift : 0)) + zero_delta;
  };
  auto crossing_of = [&](double time) {
    double real = timeline.position_of(time - zero_delta, static_cast<long>((time - zero_delta - Timeline::START) / Timeline::PERIOD)) -
                  zero_edge;
    if (real >= shift_from + shift) return real - shift;
    return real >= shift_from ? shift_from : real;
  };

  auto link_bit_time = [&](const InputLink& link, long bit) {
    double position = static_cast<double>(bit) / BITS_PER_CROSSING;
    if (position >= zero_edge + shift_from) position += shift;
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

  host.drive = [&](int cs_n, int sck, int mosi) {
    top->spi_cs_n = cs_n;
    top->spi_sck = sck;
    top->spi_mosi = mosi;
  };
  host.miso = [&]() { return static_cast<int>(top->spi_miso); };
  host.wake = [&](double time) { schedule(time, HOST_EDGE, 0); };
  host.crossing_time = crossing_time;
  host.zero_known = [&]() { return zero_known; };
  host.crossing_of = [&](double time) { return crossing_of(time); };
  host.start();

  // Command line transitions, built when crossing zero is known.
  std::vector<std::pair<double, int>> command_edges;
  std::vector<double> command_crossings;   // case crossing of each command edge
  size_t command_next = 0;

  // OUTPUTS
  Checker checker(expected);
  std::vector<LinkSink> sinks;
  long frames_seen = 0;
  checker.set_horizon(test.crossings);
  std::unique_ptr<CompletenessCheck> complete;
  if (options.expect_complete) complete = std::make_unique<CompletenessCheck>(test);

  // Output use is measured from the first SYNC + 480 + D + 64 on, as the reference model does.
  long first_sync = -1;
  for (const Command& command : test.commands)
    if (command.code == CMD_SYNC && !command.bad && (first_sync < 0 || command.crossing < first_sync))
      first_sync = command.crossing;
  const double window_from = static_cast<double>(std::max(0L, first_sync) + LATENCY_MAX + READOUT_DELAY + 64);
  const double window_to = static_cast<double>(test.crossings - WINDOW_TAIL);
  long record_symbols[LINKS] = {}, framing_symbols[LINKS] = {}, comma_symbols[LINKS] = {};
  auto in_window = [&](uint64_t time) {
    double crossing = crossing_of(static_cast<double>(time));
    return crossing >= window_from && crossing < window_to;
  };
  auto count_frame = [&](const Received& received) {
    Frame frame = decode_frame(received.bytes);
    size_t records = 0;
    if (frame.well_formed)
      for (const auto& list : frame.records) records += list.size();
    int k = received.link;
    if (in_window(received.start_time)) ++framing_symbols[k];
    if (in_window(received.end_time)) ++framing_symbols[k];
    for (size_t i = 0; i < received.byte_times.size(); ++i) {
      if (!in_window(received.byte_times[i])) continue;
      if (i >= 4 && i < 4 + 3 * records) ++record_symbols[k];
      else ++framing_symbols[k];
    }
  };
  for (int k = 0; k < LINKS; ++k)
    sinks.emplace_back(k, [&](const Received& arrived) {
      Received received = arrived;
      received.crossing = crossing_of(static_cast<double>(received.end_time));
      received.start_crossing = crossing_of(static_cast<double>(received.start_time));
      ++frames_seen;
      if (options.verbose)
        std::printf("  link %2d frame at crossing %.1f, %zu bytes%s\n", received.link, received.crossing,
                    received.bytes.size(), received.broken ? " broken" : "");
      if (!zero_known) return;
      count_frame(received);
      if (received.crossing < PREROLL_FRAMES) return;
      checker.add(received);
      if (complete) complete->add(received);
    });
  for (int k = 0; k < LINKS; ++k)
    sinks[k].on_comma = [&, k](uint64_t time) {
      if (zero_known && in_window(time)) ++comma_symbols[k];
    };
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
    monitors.sample_from = static_cast<uint64_t>(crossing_time(0.0));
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
        command_edges.push_back({last - 0.5 * (15 - i), (bits >> (15 - i)) & 1});
      command_edges.push_back({last + 0.5, 0});
    }
    std::sort(command_edges.begin(), command_edges.end());
    for (auto& edge : command_edges) {
      command_crossings.push_back(edge.first);
      edge.first = crossing_time(edge.first);
    }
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
    // A host access waiting for a reset edge may hold the run 100 us past its end.
    if (zero_known && now > end_time && (host.finished() || (host.blocked() && now > end_time + 100.0e9))) break;
    if (released && !zero_known && candidate_edge - zero_edge > options.preroll_limit) break;
    context->time(now);

    while (!events.empty() && events.top().time == now) {
      Event event = events.top();
      events.pop();
      switch (event.kind) {
        case XING_EDGE: {
          long edge = event.index / 2;
          bool rising = (event.index % 2) == 0;
          if (!edge_lost(edge)) {
            top->xing_clk = rising ? 1 : 0;
          } else if (options.loss_glitch && rising) {
            // Pulses of 1 to 6 ns at random points of about two crossings in three, so the
            // divided clock and the PLL see edges far off the period.
            if (unit(random) < 0.67) {
              double start = now + unit(random) * 0.8 * Timeline::PERIOD;
              schedule(start, GLITCH_EDGE, 1);
              schedule(start + (1.0 + 5.0 * unit(random)) * 1e6, GLITCH_EDGE, 0);
            }
          }
          if (rising && zero_known && edge >= zero_edge) backdoor.crossing(edge - zero_edge, now);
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
        case GLITCH_EDGE:
          top->xing_clk = event.index;
          break;
        case HOST_EDGE:
          host.step(static_cast<double>(now));
          break;
        case COMMAND_EDGE:
          // an edge scheduled before the case time base moved waits for its new time
          if (static_cast<double>(now) + 1.0 < command_edges[event.index].first) {
            schedule(command_edges[event.index].first, COMMAND_EDGE, event.index);
            break;
          }
          top->cmd_in = command_edges[event.index].second;
          if (++command_next < command_edges.size())
            schedule(command_edges[command_next].first, COMMAND_EDGE, static_cast<int>(command_next));
          break;
      }
    }

    top->eval();

    bool reset_levels[DOMAINS] = {static_cast<bool>(root->kc_top__DOT__core_rst_req),
                                  static_cast<bool>(root->kc_top__DOT__lrx_rst_req),
                                  static_cast<bool>(root->kc_top__DOT__ltx_rst_req),
                                  static_cast<bool>(root->kc_top__DOT__port_rst)};
    host.observe(static_cast<double>(now), reset_levels);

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
        bool in_loss = false;
        for (const ClockLoss& loss : test.losses) {
          long back = loss.crossing + loss.length + SLIP_MEASURE;
          in_loss = in_loss || (crossing >= loss.crossing && crossing < std::max<double>(back, shift_from));
          if (zero_known && !shift_measured && crossing >= back) {
            shift_measured = true;
            shift = ((crossing - lin) % 4096 + 4096 + 2048) % 4096 - 2048;
            shift_from = static_cast<double>(crossing + SLIP_MEASURE);
            if (shift != 0) {
              std::printf("%s: now_lin %ld crossings behind the case after the clock loss, case time base "
                          "moved from crossing %.0f\n", options.name.c_str(), shift, shift_from);
              for (size_t i = 0; i < command_edges.size(); ++i)
                command_edges[i].first = crossing_time(command_crossings[i]);
              end_time = crossing_time(static_cast<double>(test.crossings + options.extra_crossings));
            }
          }
        }
        if (!in_loss && lin != (crossing & 4095) && lin_mismatches++ < 5)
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

  // MEASURED FIGURES
  bool bounds_exceeded = false, rate_short = false, scrub_short = false;
  if (zero_known) {
    auto at = [&](uint64_t time) { return static_cast<long>(crossing_of(static_cast<double>(time))); };
    double seconds = (window_to - window_from) * Timeline::PERIOD * 1e-15;
    double rate_min = 1e30, rate_max = 0.0;
    for (int k = 0; k < LINKS; ++k) {
      long count = 0;
      for (uint64_t time : monitors.packets[k]) count += in_window(time);
      double rate = count / seconds * 1e-6;
      rate_min = std::min(rate_min, rate);
      rate_max = std::max(rate_max, rate);
    }
    // A packet more or less at either end of the window is all the rate may lose.
    rate_short = rate_min < options.expect_rate - 2.0 / seconds * 1e-6;
    std::printf("%s: input crossings %.0f to %.0f: %.4f to %.4f M packets/s per link from the receivers, "
                "receive FIFO overflows %ld, transmit FIFO writes held by ready %ld\n",
                options.name.c_str(), window_from, window_to, rate_min, rate_max, monitors.overflows_rx,
                monitors.overflows_tx);
    int shown_events = 0;
    for (const LinkEvent& event : monitors.link_events)
      if (event.time >= monitors.sample_from && shown_events++ < 12)
        std::printf("%s: link %d %s at crossing %ld\n", options.name.c_str(), event.link, event.what.c_str(),
                    at(event.time));
    for (int lane = 0; lane < LANES; ++lane) {
      auto where = [&](int value, uint64_t time) {
        return value ? " at crossing " + std::to_string(at(time)) : std::string();
      };
      std::printf("%s: lane %d store max %d (bound %d)%s, lag max %d (allowance %d)%s\n", options.name.c_str(), lane,
                  monitors.store_max[lane], options.store_bound,
                  where(monitors.store_max[lane], monitors.store_max_time[lane]).c_str(), monitors.lag_max[lane],
                  options.lag_allowance, where(monitors.lag_max[lane], monitors.lag_max_time[lane]).c_str());
      if (monitors.store_max[lane] > options.store_bound || monitors.lag_max[lane] >= options.lag_allowance)
        bounds_exceeded = true;
    }
    if (options.expect_store_empty) {
      std::printf("%s: store entries in use at the end: %d %d %d %d\n", options.name.c_str(), monitors.store_last[0],
                  monitors.store_last[1], monitors.store_last[2], monitors.store_last[3]);
      for (int used : monitors.store_last) bounds_exceeded = bounds_exceeded || used != 0;
    }
    if (monitors.scrub_seen)
      std::printf("%s: scrub ticks %ld, at the bucket under readout or up to 16 ahead %ld, one or two behind %ld, "
                  "packets issued into the bucket at the scrub address within 32 cycles of its tick %ld\n",
                  options.name.c_str(), monitors.scrub_ticks, monitors.readout_meetings, monitors.after_read,
                  monitors.insert_meetings);
    if (options.expect_readout_meetings || options.expect_insert_meetings || options.expect_after_read)
      scrub_short = !monitors.scrub_seen || monitors.readout_meetings < options.expect_readout_meetings ||
                    monitors.insert_meetings < options.expect_insert_meetings ||
                    monitors.after_read < options.expect_after_read;
    long records = 0, framing = 0, commas = 0;
    double busy_min = 1e30, busy_max = 0.0, slots = (window_to - window_from) * 1.2;
    for (int k = 0; k < LINKS; ++k) {
      records += record_symbols[k];
      framing += framing_symbols[k];
      commas += comma_symbols[k];
      double busy = 100.0 * (record_symbols[k] + framing_symbols[k]) / slots;
      busy_min = std::min(busy_min, busy);
      busy_max = std::max(busy_max, busy);
    }
    double all_slots = slots * LINKS;
    std::printf("%s: output crossings %.0f to %.0f: records %.2f %%, framing %.2f %%, K28.5 %.2f %% of the link "
                "symbol slots, links %.1f to %.1f %% busy\n",
                options.name.c_str(), window_from, window_to, 100.0 * records / all_slots, 100.0 * framing / all_slots,
                100.0 * commas / all_slots, busy_min, busy_max);
  }

  std::vector<std::string> complete_problems;
  if (complete) {
    complete_problems = complete->finish();
    std::printf("%s: %s\n", options.name.c_str(), complete->summary().c_str());
    int listed = 0;
    for (const std::string& line : complete_problems)
      if (listed++ < options.report_lines) std::printf("  %s\n", line.c_str());
    if (listed > options.report_lines)
      std::printf("  ... %d more\n", listed - options.report_lines);
  }

  std::vector<std::string> backdoor_problems;
  if (zero_known && !backdoor.empty()) {
    backdoor_problems = backdoor.finish(test.crossings);
    for (const std::string& line : backdoor.report()) std::printf("%s: %s\n", options.name.c_str(), line.c_str());
    for (const std::string& line : backdoor_problems) std::printf("  %s\n", line.c_str());
  }

  std::vector<std::string> host_problems;
  if (!host.empty()) {
    host_problems = host.finish();
    for (const std::string& line : host.report()) std::printf("%s: %s\n", options.name.c_str(), line.c_str());
    for (const std::string& line : host_problems) std::printf("  %s\n", line.c_str());
  }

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
  else if (!complete_problems.empty()) verdict = std::to_string(complete_problems.size()) + " completeness checks failed";
  else if (collision_count) verdict = std::to_string(collision_count) + " bucket port collisions";
  else if (!host_problems.empty()) verdict = std::to_string(host_problems.size()) + " host port checks failed";
  else if (!backdoor_problems.empty()) verdict = std::to_string(backdoor_problems.size()) + " backdoor checks failed";
  else if (bounds_exceeded) verdict = "store bound, lag allowance or store drain failed";
  else if (scrub_short) verdict = monitors.scrub_seen ? "fewer scrub meetings than the case needs" : "no scrub monitor, the scrubber is not in the model";
  else if (rate_short) verdict = "input rate below " + std::to_string(options.expect_rate) + " M packets/s";
  if (!verdict.empty() && !options.host_path.empty() && host_problems.empty()) verdict += ", host port checks pass";
  bool passed = verdict.empty();
  std::printf("%s: %s%s%s\n", options.name.c_str(), passed ? "pass" : "FAIL", passed ? "" : " (",
              passed ? "" : (verdict + ")").c_str());
  return passed ? 0 : 1;
}
