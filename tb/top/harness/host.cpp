#include "host.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace kctb {

namespace {

constexpr double NS = 1.0e6;  // fs

const char* domain_names[DOMAINS] = {"core", "lrx", "ltx", "port"};

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%08llx", static_cast<unsigned long long>(value));
  return text;
}

bool parse_number(const std::string& text, uint64_t& value) {
  if (text.empty()) return false;
  char* end = nullptr;
  value = std::strtoull(text.c_str(), &end, 0);
  return *end == '\0';
}

std::vector<std::string> split(const std::string& text, char separator) {
  std::vector<std::string> parts;
  std::string part;
  std::istringstream stream(text);
  while (std::getline(stream, part, separator)) parts.push_back(part);
  return parts;
}

}  // namespace

// FILE
bool HostPort::load(const std::string& path, std::string& error) {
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
    std::string text = line;
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream fields(line);
    std::string kind;
    if (!(fields >> kind)) continue;
    auto fail = [&](const std::string& why) {
      error = path + ":" + std::to_string(number) + ": " + why;
      return false;
    };

    if (kind == "spi_half") {
      double ns;
      if (!(fields >> ns) || ns < 50.0) return fail("spi_half NS expected, at least 50");
      half_ = ns * NS;
      continue;
    }
    if (kind == "config") {
      std::string mode;
      if (!(fields >> mode) || mode != "manual") return fail("config manual expected");
      manual_config_ = true;
      continue;
    }

    HostStep step;
    step.line = number;
    step.text = text;
    if (kind == "write") step.kind = HostStep::WRITE;
    else if (kind == "read") step.kind = HostStep::READ;
    else if (kind == "bits") step.kind = HostStep::BITS;
    else if (kind == "pulse") step.kind = HostStep::PULSE;
    else return fail("unknown line " + kind);

    std::string when;
    if (!(fields >> when)) return fail("WHEN expected");
    std::vector<std::string> parts = split(when, ':');
    uint64_t number_value = 0;
    if (when == "next") {
      step.anchor = HostStep::NEXT;
    } else if (parts.size() == 2 && (parts[0] == "t" || parts[0] == "x")) {
      step.anchor = parts[0] == "t" ? HostStep::TIME : HostStep::CROSSING;
      try {
        step.at = std::stod(parts[1]);
      } catch (...) {
        return fail("number expected in " + when);
      }
    } else if (parts.size() == 5 && (parts[0] == "act" || parts[0] == "start")) {
      step.anchor = HostStep::RESET_EDGE;
      step.action_point = parts[0] == "act";
      step.domain = -1;
      for (int d = 0; d < DOMAINS; ++d)
        if (parts[1] == domain_names[d]) step.domain = d;
      if (step.domain < 0) return fail("domain core, lrx, ltx or port expected in " + when);
      if (parts[2] != "release" && parts[2] != "assert") return fail("release or assert expected in " + when);
      step.release = parts[2] == "release";
      if (!parse_number(parts[3], number_value) || number_value < 1) return fail("occurrence expected in " + when);
      step.occurrence = static_cast<int>(number_value);
      try {
        step.at = std::stod(parts[4]);
      } catch (...) {
        return fail("ns expected in " + when);
      }
    } else {
      return fail("WHEN is next, t:US, x:T, act:DOMAIN:EDGE:N:NS or start:DOMAIN:EDGE:N:NS");
    }
    if (step.kind == HostStep::PULSE && step.action_point) return fail("a pulse has no action point");

    std::string field;
    if (step.kind == HostStep::WRITE || step.kind == HostStep::READ) {
      if (!(fields >> field) || !parse_number(field, number_value) || number_value > 0x3FF)
        return fail("address expected");
      step.address = static_cast<int>(number_value);
    }
    if (step.kind == HostStep::WRITE) {
      if (!(fields >> field) || !parse_number(field, number_value) || number_value > 0xFFFFFFFFull)
        return fail("value expected");
      step.value = static_cast<uint32_t>(number_value);
    }
    if (step.kind == HostStep::BITS) {
      if (!(fields >> step.bits) || step.bits < 1 || step.bits > 64) return fail("bit count 1 to 64 expected");
      if (!(fields >> field) || !parse_number(field, step.raw)) return fail("bits value expected");
    }
    if (step.kind == HostStep::READ) {
      if (!(fields >> field)) return fail("expected value expected");
      std::vector<std::string> expect = split(field, ':');
      if (field == "any") {
        step.expect = HostStep::ANY;
      } else if (expect.size() == 2 && expect[0] == "count") {
        step.expect = HostStep::COUNT;
        step.count = expect[1];
      } else if (expect.size() == 2 && expect[0] == "lin") {
        step.expect = HostStep::LIN;
        if (!parse_number(expect[1], step.high)) return fail("lin:SLACK");
      } else if (expect.size() == 3 && expect[0] == "range") {
        step.expect = HostStep::RANGE;
        if (!parse_number(expect[1], step.low) || !parse_number(expect[2], step.high)) return fail("range:LO:HI");
      } else {
        std::vector<std::string> masked = split(field, '/');
        uint64_t mask = 0xFFFFFFFF;
        if (!parse_number(masked[0], number_value) || (masked.size() == 2 && !parse_number(masked[1], mask)) ||
            masked.size() > 2)
          return fail("VALUE, VALUE/MASK, count:NAME, range:LO:HI or any expected");
        step.expect = HostStep::VALUE;
        step.expected = static_cast<uint32_t>(number_value);
        step.mask = static_cast<uint32_t>(mask);
      }
    }
    if (fields >> field) return fail("unexpected " + field);
    steps_.push_back(step);
  }
  return true;
}

bool HostPort::load_counts(const std::string& path, std::string& error) {
  std::ifstream input(path);
  if (!input) {
    error = "cannot open " + path;
    return false;
  }
  std::string line;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string name;
    uint64_t value;
    if (!(fields >> name >> value)) {
      error = path + ": unparsed line " + line;
      return false;
    }
    counts_[name] = value;
  }
  return true;
}

bool HostPort::corrupt() {
  for (HostStep& step : steps_)
    if (step.kind == HostStep::READ && step.expect == HostStep::VALUE && step.mask) {
      step.expected ^= step.mask & (~step.mask + 1);
      report_.push_back("self-test: expected value of line " + std::to_string(step.line) + " changed to " +
                        hex(step.expected));
      return true;
    }
  return false;
}

// DRIVING
void HostPort::start() {
  index_ = 0;
  if (!steps_.empty()) begin(0.0);
}

void HostPort::begin(double now) {
  const HostStep& step = steps_[index_];
  std::vector<int> bits;
  if (step.kind == HostStep::WRITE || step.kind == HostStep::READ) {
    bool write = step.kind == HostStep::WRITE;
    uint64_t word = (uint64_t{write} << 15) | static_cast<uint64_t>(step.address);
    for (int i = 15; i >= 0; --i) bits.push_back(static_cast<int>((word >> i) & 1));
    int tail = write ? 32 : 40;
    for (int i = tail - 1; i >= 0; --i) bits.push_back(write ? static_cast<int>((step.value >> i) & 1) : 0);
  } else if (step.kind == HostStep::BITS) {
    for (int i = step.bits - 1; i >= 0; --i) bits.push_back(static_cast<int>((step.raw >> i) & 1));
  }

  pins_.clear();
  int n = static_cast<int>(bits.size());
  pins_.push_back({0.0, 0, 0, n ? bits[0] : 0, -1});
  for (int i = 0; i < n; ++i) {
    pins_.push_back({(2 * i + 1) * half_, 0, 1, bits[i], i});
    pins_.push_back({(2 * i + 2) * half_, 0, 0, i + 1 < n ? bits[i + 1] : 0, -1});
  }
  pins_.push_back({(2 * n + 1) * half_ + (n ? 0.0 : half_), 1, 0, 0, -1});

  pause_ = pins_.size();
  if (step.anchor != HostStep::NEXT) pause_ = 0;
  if (step.action_point) pause_ = step.kind == HostStep::READ ? 1 + 2 * 15 : pins_.size() - 1;
  samples_.assign(n, 0);
  pin_ = 0;
  placed_ = false;
  waiting_ = false;
  base_ = std::max(now, free_at_);
  shift_ = 0.0;
  HostPort::step(now);
}

// The anchor's time, once it is known, moves the pins from the pause on.
bool HostPort::place(double now) {
  const HostStep& step = steps_[index_];
  double target;
  if (step.anchor == HostStep::TIME) {
    target = step.at * 1000.0 * NS;
  } else if (step.anchor == HostStep::CROSSING) {
    if (!zero_known()) return false;
    target = crossing_time(step.at);
  } else {
    const std::vector<double>& seen = reset_edges_[step.domain][step.release];
    if (static_cast<int>(seen.size()) < step.occurrence) return false;
    target = seen[step.occurrence - 1] + step.at * NS;
  }
  double earliest = pause_ == 0 ? std::max(now, free_at_) : std::max(now, base_ + pins_[pause_ - 1].offset + half_);
  if (target < earliest - 0.5) {
    problems_.push_back("host line " + std::to_string(step.line) + ": its time passed " +
                        std::to_string((earliest - target) / NS) + " ns before the transaction could reach it");
    target = earliest;
  }
  shift_ = target - (base_ + pins_[pause_].offset);
  placed_ = true;
  waiting_ = false;
  wake(target);
  return true;
}

void HostPort::step(double now) {
  if (index_ >= steps_.size() || waiting_) return;
  while (pin_ < pins_.size()) {
    if (pin_ == pause_ && !placed_) {
      waiting_ = true;
      place(now);
      return;
    }
    double time = base_ + pins_[pin_].offset + (pin_ >= pause_ ? shift_ : 0.0);
    if (time > now + 0.5) {
      wake(time);
      return;
    }
    const Pin& pin = pins_[pin_];
    if (pin.sample >= 0) samples_[pin.sample] = miso();
    if (pin.sample == 15) action_time_ = now;
    drive(pin.cs_n, pin.sck, pin.mosi);
    last_time_ = now;
    ++pin_;
  }
  finish_step();
  free_at_ = now + gap_;
  ++index_;
  if (index_ < steps_.size()) begin(now);
}

void HostPort::observe(double now, const bool levels[DOMAINS]) {
  for (int d = 0; d < DOMAINS; ++d)
    if (levels[d] != levels_[d]) {
      reset_edges_[d][!levels[d]].push_back(now);
      levels_[d] = levels[d];
    }
  if (waiting_ && index_ < steps_.size()) place(now);
}

// CHECKS
void HostPort::finish_step() {
  const HostStep& step = steps_[index_];
  std::string where = "host line " + std::to_string(step.line) + ": ";
  // A bit string with a valid read header is a read cut short, so only its turnaround is checked.
  bool short_read = step.kind == HostStep::BITS && step.bits >= 16 && !((step.raw >> (step.bits - 1)) & 1) &&
                    ((step.raw >> (step.bits - 16)) & 0x7C00) == 0;
  if (short_read) {
    for (int i = 16; i < std::min(24, step.bits); ++i)
      if (samples_[i]) {
        problems_.push_back(where + "spi_miso 1 in turnaround bit " + std::to_string(i - 16));
        break;
      }
    return;
  }
  if (step.kind != HostStep::READ) {
    for (size_t i = 0; i < samples_.size(); ++i)
      if (samples_[i]) {
        problems_.push_back(where + "spi_miso 1 at bit " + std::to_string(i) + " outside a read");
        break;
      }
    return;
  }
  for (int i = 16; i < 24; ++i)
    if (samples_[i]) {
      problems_.push_back(where + "spi_miso 1 in turnaround bit " + std::to_string(i - 16));
      break;
    }
  uint32_t value = 0;
  for (int i = 24; i < 56; ++i) value = (value << 1) | static_cast<uint32_t>(samples_[i]);
  std::string got = "read " + hex(step.address).substr(7) + " = " + hex(value);
  bool good = true;
  std::string wanted;
  switch (step.expect) {
    case HostStep::ANY:
      break;
    case HostStep::VALUE:
      good = (value & step.mask) == (step.expected & step.mask);
      wanted = hex(step.expected) + (step.mask != 0xFFFFFFFF ? " under mask " + hex(step.mask) : "");
      break;
    case HostStep::COUNT: {
      // NAME~SPREAD allows the model's count SPREAD either way
      std::vector<std::string> names = split(step.count, '~');
      uint64_t counted[2] = {0, 0};
      for (size_t i = 0; i < names.size() && i < 2; ++i) {
        auto found = counts_.find(names[i]);
        if (found == counts_.end()) {
          problems_.push_back(where + "no model count " + names[i]);
          return;
        }
        counted[i] = found->second;
      }
      uint64_t low = counted[0] > counted[1] ? counted[0] - counted[1] : 0;
      good = value >= low && value <= counted[0] + counted[1];
      wanted = names[0] + " " + std::to_string(counted[0]) + (counted[1] ? " +- " + std::to_string(counted[1]) : "");
      break;
    }
    case HostStep::LIN: {
      // now_lin in [27:16], taken at most SLACK crossings after the last header bit
      if (!zero_known()) {
        problems_.push_back(where + "now_lin checked before crossing 0 is known");
        return;
      }
      long crossing = static_cast<long>(std::floor(crossing_of(action_time_)));
      long lin = (value >> 16) & 0xFFF;
      long late = ((lin - crossing) % 4096 + 4096) % 4096;
      good = late <= static_cast<long>(step.high);
      wanted = "now_lin " + std::to_string(crossing & 4095) + " to " + std::to_string((crossing + step.high) & 4095) +
               " in [27:16]";
      break;
    }
    case HostStep::RANGE:
      good = value >= step.low && value <= step.high;
      wanted = std::to_string(step.low) + " to " + std::to_string(step.high);
      break;
  }
  if (step.expect == HostStep::COUNT || step.expect == HostStep::RANGE) got += " (" + std::to_string(value) + ")";
  if (!good) problems_.push_back(where + got + ", expected " + wanted);
  ++checked_;
}

std::vector<std::string> HostPort::finish() {
  if (index_ < steps_.size())
    problems_.push_back("host line " + std::to_string(steps_[index_].line) + ": not reached by the end of the run (" +
                        steps_[index_].text + ")");
  char text[160];
  std::snprintf(text, sizeof text, "host port: %zu of %zu transactions done, %d reads checked, %zu problems",
                index_, steps_.size(), checked_, problems_.size());
  report_.push_back(text);
  for (int d = 0; d < DOMAINS; ++d) {
    std::string text = std::string("host port: ") + domain_names[d] + " reset";
    for (size_t i = 0; i < reset_edges_[d][0].size(); ++i) {
      char span[64];
      double to = i < reset_edges_[d][1].size() ? reset_edges_[d][1][i] : -1.0;
      std::snprintf(span, sizeof span, " %.3f-%.3f us", reset_edges_[d][0][i] * 1e-9, to * 1e-9);
      text += span;
    }
    if (!reset_edges_[d][0].empty()) report_.push_back(text);
  }
  return problems_;
}

}  // namespace kctb
