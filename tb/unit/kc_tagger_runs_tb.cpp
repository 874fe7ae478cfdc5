#include "Vkc_tagger.h"
#include "verilated.h"
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <set>
#include <string>
#include <vector>

struct Record { int asic, col, row, hitmap; };
struct Crossing { int lin; int marks; std::vector<Record> records; };
struct EndItem { int crossing; int lin; int marks; int run; };

static uint32_t pack(const Record& r) {
  return ((uint32_t)r.asic << 22) | ((uint32_t)r.col << 15) | ((uint32_t)r.row << 9) | ((uint32_t)r.hitmap << 1);
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string pattern = argc > 1 ? argv[1] : "issue";
  int crossings = argc > 2 ? atoi(argv[2]) : 8000;
  bool runs = !(argc > 3 && std::string(argv[3]) == "noruns");
  int stall_percent = argc > 4 ? atoi(argv[4]) : 0;
  unsigned seed = argc > 5 ? atoi(argv[5]) : 1;
  const int period = 400;
  const int lag_allowed = 432;
  std::mt19937 rng(seed);

  // INPUT PATTERN
  std::vector<Crossing> xs(crossings);
  for (int i = 0; i < crossings; i++) {
    int n = 0, k = i % period;
    xs[i].lin = (4000 + i) & 4095;
    xs[i].marks = 0;
    if (pattern == "issue") n = k == 0 ? 280 : (k <= 8 ? 1 : 0);
    else if (pattern == "issue2") n = k == 0 ? 272 : (k <= 8 ? 2 : 0);
    else if (pattern == "third") n = i % 3 == 0 ? std::poisson_distribution<int>(2.16)(rng) : 0;
    else if (pattern == "fourth") n = i % 4 == 0 ? std::poisson_distribution<int>(2.88)(rng) : 0;
    else if (pattern == "full") n = std::poisson_distribution<int>(0.72)(rng);
    else { printf("unknown pattern %s\n", pattern.c_str()); return 2; }
    if (rng() % 40 == 0) xs[i].marks = rng() % 16;
    for (int j = 0; j < n; j++) {
      Record r;
      if (j > 0 && rng() % 3 == 0) {
        r = xs[i].records[rng() % xs[i].records.size()];
        int column = std::min(383, std::max(0, 128 * r.asic + r.col + (int)(rng() % 3) - 1));
        r.asic = column / 128;
        r.col = column % 128;
        r.row = std::min(63, std::max(0, r.row + (int)(rng() % 3) - 1));
      } else {
        r.asic = rng() % 3;
        r.col = rng() % 128;
        r.row = rng() % 64;
      }
      r.hitmap = rng() % 256;
      xs[i].records.push_back(r);
    }
  }

  // EXPECTED FLAGS
  std::vector<std::multiset<uint32_t>> expected(crossings);
  for (int i = 0; i < crossings; i++) {
    std::set<std::pair<int, int>> hit;
    for (auto& r : xs[i].records) hit.insert({128 * r.asic + r.col, r.row});
    for (auto& r : xs[i].records) {
      int column = 128 * r.asic + r.col;
      bool isolated = true;
      for (int dc = -1; dc <= 1; dc++)
        for (int dr = -1; dr <= 1; dr++)
          if ((dc || dr) && hit.count({column + dc, r.row + dr})) isolated = false;
      expected[i].insert(pack(r) | (isolated ? 1 : 0));
    }
  }

  Vkc_tagger* dut = new Vkc_tagger;
  dut->clk = 0;
  dut->rst = 1;
  dut->in_valid = 0;
  dut->out_ready = 1;
  for (int i = 0; i < 4; i++) {
    dut->clk = 0; dut->eval();
    dut->clk = 1; dut->eval();
  }
  dut->rst = 0;

  // READOUT MODEL
  // Crossing x is due at cycle start + 2x. A record costs two cycles (list walk) and an end
  // item one. An empty crossing closes the empty crossings behind it that are already due,
  // carry its marks and lie in its group.
  long start = -1, cycle = 0, next_allowed = 0, last_output = 0;
  int source = 0, record = 0, checked = 0, errors = 0;
  long items = 0, end_items = 0;
  std::deque<EndItem> sent;
  std::vector<long> lag(crossings, 0);
  int scrub_misses = 0;
  std::multiset<uint32_t> got;
  while (checked < crossings) {
    bool valid = false, last = false;
    uint32_t rec = 0;
    int marks = 0, lin = 0, run = 0;
    if (start >= 0 && source < crossings && cycle >= start + 2L * source && cycle >= next_allowed) {
      valid = true;
      lin = xs[source].lin;
      if (record < (int)xs[source].records.size()) rec = pack(xs[source].records[record]);
      else {
        last = true;
        marks = xs[source].marks;
        if (runs && xs[source].records.empty())
          while (source + run + 1 < crossings && (lin & 15) + run + 1 <= 15
                 && cycle >= start + 2L * (source + run + 1)
                 && xs[source + run + 1].records.empty() && xs[source + run + 1].marks == marks)
            run++;
      }
    }
    dut->in_valid = valid;
    dut->in_last = last;
    dut->in_rec = rec;
    dut->in_marks = marks;
    dut->in_lin = lin;
    dut->in_run = run;
    dut->out_ready = stall_percent && (int)(rng() % 100) < stall_percent ? 0 : 1;
    // the scrub schedule runs all the time, one tick every 64 cycles
    dut->scrub_tick = cycle % 64 == 0;
    dut->scrub_addr = (cycle / 64) % 4096;
    dut->clk = 0;
    dut->eval();
    if (dut->scrub_miss) scrub_misses++;
    if (start < 0 && dut->in_ready) start = cycle + 1200;
    bool take = valid && dut->in_ready;
    bool output = dut->out_valid && dut->out_ready;
    int out_last = dut->out_last, out_lin = dut->out_lin, out_marks = dut->out_marks, out_run = dut->out_run;
    uint32_t out_rec = dut->out_rec;
    dut->clk = 1;
    dut->eval();

    if (take) {
      items++;
      if (!last) {
        record++;
        next_allowed = cycle + (record < (int)xs[source].records.size() ? 2 : 1);
      } else {
        end_items++;
        for (int k = 0; k <= run; k++) lag[source + k] = (cycle - start) / 2 - (source + k);
        sent.push_back({source, lin, marks, run});
        source += run + 1;
        record = 0;
        next_allowed = cycle + 1;
      }
    }

    if (output) {
      last_output = cycle;
      if (!out_last) {
        got.insert(out_rec);
        if (sent.empty() || out_lin != sent.front().lin) {
          if (errors < 10) printf("record with crossing number %d out of order\n", out_lin);
          errors++;
        }
      } else if (sent.empty()) {
        printf("end item with nothing sent\n");
        errors++;
        break;
      } else {
        EndItem e = sent.front();
        sent.pop_front();
        if (out_lin != e.lin || out_marks != e.marks || out_run != e.run) {
          if (errors < 10)
            printf("end item lin %d marks %x run %d, expected lin %d marks %x run %d\n",
                   out_lin, out_marks, out_run, e.lin, e.marks, e.run);
          errors++;
        }
        if (got != expected[e.crossing]) {
          if (errors < 10) printf("records of crossing %d differ\n", e.lin);
          errors++;
        }
        got.clear();
        checked = e.crossing + e.run + 1;
      }
    }
    cycle++;
    if (start >= 0 && cycle - last_output > 100000) {
      printf("no output for 100000 cycles\n");
      errors++;
      break;
    }
  }

  // LAG BOUND
  // The lag must not grow from the first half of the periods to the second, and must stay
  // inside the allowance.
  int periods = crossings / period;
  std::vector<long> most(periods, 0);
  for (int i = 0; i < periods * period; i++) most[i / period] = std::max(most[i / period], lag[i]);
  long first_half = *std::max_element(most.begin(), most.begin() + periods / 2);
  long second_half = *std::max_element(most.begin() + periods / 2, most.end());
  printf("%s, %s, output stalls %d%%: %d crossings, %ld items (%.3f per crossing, end items %.3f)\n",
         pattern.c_str(), runs ? "runs" : "no runs", stall_percent, crossings, items,
         (double)items / crossings, (double)end_items / crossings);
  printf("largest lag per period of %d crossings:", period);
  for (long m : most) printf(" %ld", m);
  printf("\ninput FIFO at most %d words, probe buffer at most %d words\n", dut->fifo_depth_max, dut->replay_depth_max);
  if (second_half > first_half + 2 || std::max(first_half, second_half) >= lag_allowed) {
    printf("lag grows or exceeds %d crossings\n", lag_allowed);
    errors++;
  }
  if (scrub_misses) {
    printf("%d scrub ticks missed\n", scrub_misses);
    errors++;
  }
  if (dut->fifo_depth_max >= 511) {
    printf("input FIFO full\n");
    errors++;
  }
  printf("%s: %d errors\n", errors ? "FAIL" : "PASS", errors);
  delete dut;
  return errors ? 1 : 0;
}
