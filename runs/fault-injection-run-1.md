# Fault-injection run 1

Run 1 flipped every triplicated flip-flop of the synthesized image once, and single bits of every
block RAM, while the netlist ran `tests/cases/full_input.case` in Verilator. The netlist is that of
commit 911b243 (the copy of `build/flow/kc_top.json` synthesized before the package change of
5745cf1, which adds only types and constants). It was run with

```
make fault-injection FAULT_NETLIST=<that netlist>
make fault-injection-planted FAULT_NETLIST=<that netlist>
```

at the defaults `FAULT_SEED=1`, `FAULT_RUNS=14`, `FAULT_JOBS=4`.

## Method

`tb/fault/netlist.py` gives every flip-flop and block RAM cell of the netlist a number and lists it
in `build/fault/cells.tsv`. The 13,218 flip-flops inside `kc_tmr_copy` instances (4,406 each in
`copy_a`, `copy_b` and `copy_c`) and one planted untriplicated flip-flop become `kc_fault_ff`
cells, and the 148 DP16KD cells become `kc_fault_dp16kd`. Both compare their number with a target
bus that runs down the hierarchy on ports. A flip-flop inverts the value that the first edge of its
own clock under the target loads. The target is held for 48 ns, longer than the slowest clock
period (osc, 40 ns), and there is one target at a time. Every copy of a triplicated register
reloads from its voter on each cycle, so two copies of one register are never wrong together. A
RAM cell takes its target through a DPI call, which picks the word and checks that no port writes
it at that edge, and then inverts the bits in the model's array. A word of a memory is hit at
most once in a run, so single upsets never add up to a double error in one codeword.

`tb/fault/plan.py` draws the upsets from the seed. The triplicated flip-flops are shuffled and
dealt to the 14 runs, each at a uniform random time between crossing 800 (the merge stores no
packet before the first SYNC plus 480 crossings) and crossing 3,288 (the last whose frame must
arrive). Each RAM cell gets two single-bit upsets per run, one in the word it wrote last and one in
a random word of its depth. Every run must pass the harness comparison with `kcref` and give an
output stream identical to that of the fault-free run. The stream is compared as a hash of every
transition time and level of each output link per microsecond.

## Results

The fault-free run passed: 310.7 us simulated, 746 frames compared, 953,361 output transitions.
Every run passed with its stream unchanged, and no triplicated flip-flop changed the stream, so
there is no finding.

```
fault-injection: 13218 of 13218 triplicated flip-flops flipped (13218 upsets), 69664 core cycles of upsets over 14 runs
fault-injection: 14 passed, 0 failed
```

| Per run | Figure |
|---|---|
| Upset window | 229.133 to 291.333 us, 4,976 core cycles |
| Flip-flop upsets | 944 (two runs 945), none missed |
| RAM bit upsets | 296 drawn; over all runs 2 dropped as a second hit on a word and 1 missed (no free port cycle within 1 us) |
| Wall time | 48 to 59 s per run, 5 min for the target with 4 jobs |

| RAM kind | Cells | Bits flipped | Word on the read port after the upset | Rewritten first | Hit again first | Not reached |
|---|---|---|---|---|---|---|
| framer buffer | 12 | 335 | 72 | 212 | 49 | 2 |
| sorter bucket table | 8 | 223 | 185 | 1 | 36 | 1 |
| sorter free list | 16 | 447 | 151 | 0 | 174 | 122 |
| sorter next | 16 | 448 | 245 | 12 | 124 | 67 |
| sorter payload | 32 | 896 | 514 | 0 | 237 | 145 |
| tagger clear list | 8 | 224 | 76 | 31 | 54 | 63 |
| tagger input FIFO | 4 | 112 | 4 | 101 | 7 | 0 |
| tagger map bank | 48 | 1,344 | 890 | 69 | 283 | 102 |
| tagger probe buffer | 4 | 112 | 1 | 98 | 13 | 0 |
| total | 148 | 4,141 | 2,138 | 524 | 977 | 502 |

The planted runs show that the check fails when it should:

```
planted-ff: seed 1, upsets 229.133 to 291.333 us (4976 core cycles); model: FAIL (27 mismatches); stream differs from 244 us on links 0
planted-ram: seed 1, upsets 229.133 to 291.333 us (4976 core cycles); model: FAIL (4 mismatches); stream differs from 254 us on links 2
fault-injection-planted: 2 passed, 0 failed
```

The untriplicated flip-flop is bit 4 of the write address of lane 0's first framer buffer. It is
reloaded on every cycle, so it was flipped 20 times, 1 us apart, and the harness saw frames cut
short on link 0 (`SOF inside a frame`). Two bits of the word last written to a sorter payload cell
of lane 0 gave crossing 1189 the bad mark and lost one of its records. A first try of both, at
about crossing 690, changed nothing: the payload word was one the store had not used yet, and the write
address was flipped in a cycle without a write. The window was moved to crossing 800 for that
reason.

## Not covered

- The untriplicated flip-flops (25,898 of 39,117), the LUT RAM of the asynchronous FIFOs and the
  sorter's list queue were not flipped. They are listed in the specification, section What
  triplication covers.
- A flip-flop reports no take: it is taken on the first edge of its clock under the target, which
  holds only while every clock runs. Every clock ran through the window of every run, as the
  passing comparison shows, but a cell whose clock stopped would be counted without a flip.
- "On the read port" counts a word whose address reached the read port after the upset, whether
  or not the value was used. A decoder was not watched. Of the input-FIFO and probe-buffer upsets,
  only 4 and 1 reached the read port: a ring buffer rewrites a random word before it reads it, and
  the word last written is read within a few cycles, usually before the upset lands.
- Without the scrubber a corrected word stays wrong in the RAM. Errors were corrected on every
  read that met one, and no word carried two upsets.
- One case, one seed, zero-delay simulation with the project's block RAM model (`tb/smoke/DP16KD.sv`).
- Not in CI: the model takes about 20 minutes to build on 4 jobs.
