# Kallichore readout image

Readout image for one pixel vertex-detector module on a Lattice ECP5 LFE5U-85F-8BG381 (speed
grade 8). Twelve 480 Mb/s 8b/10b front-end links enter on the left side, four sensor lanes sort
their packets by crossing and flag isolated super-pixels, and twelve output links on the right side
carry crossing-ordered frames. Block RAMs carry SECDED codes and control state is triplicated.

The design is described in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the review of the plan in `doc/design_review.rst`.

## Layout

| Path | Content |
|---|---|
| `rtl/common` | package, SECDED encoder and decoder, triplicated register, synchronizers, async FIFO |
| `rtl/link` | link receiver and transmitter, 8b/10b, CRC-7 |
| `rtl/lane` | merge, crossing sorter, isolation tagger, framer, lane wrapper |
| `rtl/timing`, `rtl/top` | command decoder, crossing counter, reset sequencer, clock tree, top level |
| `constr/kc_top.lpf` | pins, I/O standards and clocks |
| `flow/` | pin check, region script, report and picture scripts, out-of-context flows, seed |
| `sim/prim` | behavioral models of the ECP5 clock and I/O primitives |
| `tb/unit`, `tb/top` | unit testbenches, top-level Verilator testbench and its cases |
| `tb/fourstate`, `tb/smoke`, `tb/fault` | four-state Icarus run of the image, smoke test and fault injection of the synthesized netlist |
| `model/ref` | bit-exact C++ reference model `kcref` |
| `model/murphi` | message-level and cycle-level Murphi models of the sorter |
| `tests/gen`, `tests/cases` | case generator and the generated short cases |
| `tests/mutants` | planted-fault table and its runner |
| `runs/` | records of the full place-and-route runs |

## Tools

Yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog 13,
g++ 12, Python 3 with docutils, and Debian's `rumur` for the Murphi models. `.ci/run` installs the
Debian packages it needs and fails when a tool is missing.

## Test command

```
make -k -j4 test
```

`make test` lints the RTL, checks the documents render, runs the unit tests and their planted
faults, the reference model's self-tests and cases, the top-level testbench against the reference
model, the pin check, and synthesizes the whole design and packs it for the device (`pack-ci`).
Each step prints a closing line `name: N passed, N failed`.

Runs outside CI:

| Target | What it does |
|---|---|
| `make model` | both Murphi models of the sorter, five-minute limit each |
| `make model-mutants` | Murphi variants that must fail |
| `make ref-full` | the reference model on the full-length cases |
| `make ooc-all` | every unit placed and routed out of context |
| `make synth pnr bit` | the full design, placed and routed with the committed seed, and its bitstream |
| `make pnr-seeds` | the committed seed and seeds 2 to 4, side by side |
| `make tb-four-state` | four-state Icarus run of the elaborated image from power-up, with `tb-four-state-planted` |
| `make tb-netlist-smoke` | the synthesized netlist in Verilator on one short case against the model, with `tb-netlist-smoke-planted` |
| `make fault-injection` | the synthesized netlist in Verilator on `full_input` with every triplicated flip-flop flipped once and single bits of every block RAM, against the model and the fault-free output stream, with `fault-injection-planted`; `FAULT_NETLIST=` names another netlist |
| `make tb-top-coverage` | line coverage of the top-level testbench |

## Status

The RTL of this release is that of commit f134eef. It differs from the RTL of commit 6fde7dd only
in the configuration value of the command decoder's strobes, and both synthesize to the same cells
and connections, so figures measured on either hold for the release. A line names its run; the
full place-and-route records are in `runs/`.

### Met

| Item | Figure | Source |
|---|---|---|
| Specification, interface and review table | R1 to R12, L1 to L6, S1 to S25 | `doc/` |
| Murphi models of the sorter | both pass: 526,188 and 348,733 states, 16 s and 113 s; 11 variants fail as they must | `make model`, `make model-mutants` |
| Reference model self-tests and cases | 83 passed; 16 short cases and 11 full-length cases pass | `make test-ref`, `make ref`, `make ref-full` |
| Output budget at full input | records 60.0% of the payload, framing 27.8% (1.00 B per crossing), idle 12.2% | `make ref-full`, full_input |
| Store and lag bounds | store max 414 of the 738 bound (large then small); lag max 231 of 432 crossings (largest crossing); tagger input FIFO max 402 of 512 | `make ref-full` |
| Unit tests from the specification | 13 passed, 0 failed; 11 planted faults caught | `make test-unit`, `make test-unit-planted` |
| Top-level testbench against the model | 31 passed, 0 failed, 11 known failures | `make tb-top` |
| Line coverage of the top-level testbench | 97.6%, 1,346 of 1,379 RTL lines over 39 runs | `make tb-top-coverage` |
| Planted faults in CI | M01 to M04 caught after a passing baseline | `make mutants` |
| Units out of context, a third above their clock | link rx 200.0 and tx 201.0 MHz (target 160); sorter 122.3, merge 137.1, tagger 115.7, framer 115.2, command decoder 258.8, crossing counter 165.2 MHz (target 107) | `make ooc-all` |
| Every clock on the committed seed and on three others, no allow-fail option | run 11 on commit f134eef, seeds 1 to 4, routed to the same configurations as run 9: core 83.3, 82.6, 80.8, 81.2 (target 80); link-rx 129.3, 123.5, 126.4, 121.6 and link-tx 129.7, 134.2, 126.4, 133.7 (target 120); osc 81.6, 93.5, 92.6, 99.0 MHz (target 25) | `make pnr-seeds`, `runs/full-pnr-run-11.md`, `runs/full-pnr-run-9.md` |
| Clock crossings | 25 synchronizer groups, 1,169 input paths, worst routed delay 3.25 to 5.04 ns across the four seeds of run 11 | `make pnr` (`flow/post_route.py`) |
| Bitstream | packs from run 11 seed 1 (1,536,712 bytes compressed) | `make bit` |
| Four-state run after reset | no unknown on 65 control signals and outputs from the release of every domain to 20 us later; a planted receiver reset fault is caught | `make tb-four-state`, `make tb-four-state-planted` |
| Smoke test of the synthesized netlist | the netlist of run 9 (the same cells and connections as run 11's) passes tb_short_frames against the model (348 frames compared, 0 mismatches); a planted netlist fault is caught with 27 mismatches | `make tb-netlist-smoke`, `make tb-netlist-smoke-planted` |
| Fault injection on the synthesized netlist | every one of the 13,218 triplicated flip-flops flipped once and 4,141 single RAM bits of all 148 block RAMs flipped over 14 runs of full_input (69,664 core cycles of upsets, seed 1): every run matches the model and the fault-free output stream; a planted untriplicated flip-flop and a planted double-bit error are caught with 27 and 4 mismatches | `make fault-injection`, `make fault-injection-planted`, `runs/fault-injection-run-1.md` |
| Pins and banks | every port on its pin and I/O standard, checked against iodb.json | `make test-pins` |

### Known issues

Open targets:
- Size: the netlist of run 9 holds 56,463 LUT equivalents against the 50,600-LUT estimate, before the scrubber and host port (about 4,400 more). The receivers (920 LUT equivalents per link against 900), taggers (+56%) and framers with transmitters (+74%) are over their unit budgets. Block RAM: 148, 151 with the unbuilt ECC log and counters, against 143 planned.
- The lane alone reaches 105.5 MHz against its 107 MHz out-of-context target (tagger clear-list flags). It was 110.7 MHz on the netlist before the readout change, and the full device meets the core clock on every seed.
- The link-rx clock has 1.6 to 9.3 MHz of margin in run 9. Run 10, with three core-side changes and 842 more LUT equivalents, failed it on three seeds on unchanged receiver paths placed away from their pins, so those changes were reverted (`runs/full-pnr-run-10.md`).
- Hold is not checked: nextpnr-ecp5 0.11.1 prints no hold analysis.

Not built:
- Scrubber and ECC error log. Nothing visits the RAM words, so single errors are corrected on read but not written back.
- Host SPI register bus and counters. Orbit length, comma interval and sync offset are top-level parameters at their defaults; `spi_miso`, `alarm` and `reconfig_n` are tied inactive.
- Crossing-clock loss monitor (divider watched from the oscillator). Only PLL lock is watched.
- Golden image, flash access and the valid-mark rule for remote updates.
- Lane restart rule after a core or link-tx reset (first crossing of the oldest unsent frame kept outside the reset domains).

Known failures of the top-level testbench (`tb/top/known_failures.txt` gives each reason):
- tb_core_reset, reset_core, reset_counter, clock_loss, tb_recovery_sync, reset_link_tx: the lane restart rule is not built, so crossings lost at a reset are missing instead of sent empty and marked bad.
- tb_drifting_clocks, tb_link_frequency_offset: link phase drift beyond the tracked rate of about 23 ps per ms, and a frequency offset where the specification allows none.
- tb_m1_scrub_meets_readout, tb_m4_scrub_after_read, tb_m6_scrub_write_back: the Murphi counterexamples that need the scrubber.

Not run:
- Fault injection into the untriplicated flip-flops and the LUT RAM. Of the RAM bits flipped, 2,138 of 4,141 sat in a word that reached a read port afterwards, and only 4 and 1 of the 112 in the tagger input FIFO and probe buffer (`runs/fault-injection-run-1.md`).
- The receiver's drift tracking at top level (its guard probe runs every 1.09 ms, longer than any testbench case).
- Every case but tb_short_frames and full_input on the synthesized netlist. The smoke test runs that one case in zero-delay simulation, with a project-written block RAM model (`tb/smoke/DP16KD.sv`), because the installed cell library gives DP16KD as a black box.

Weaknesses found by tests, reasoning or the build:
- Data in the asynchronous FIFOs (distributed RAM) has no ECC. The sorter's list queue is triplicated LUT RAM that is not refreshed, so an upset lasts until its slot is rewritten.
- Each lane unit takes its reset from a single kept flop copy; an upset there resets one unit for a cycle.
- A double-bit error in a tagger input-FIFO end word loses the rest of its run of empty crossings; the framer then reuses stale count nibbles with a good CRC.
- A link lost between 480 and 576 plus lag crossings after its previous mark ended can leave old crossings without the mark.
- With two samples per command bit, the chosen sample can sit on a bit edge; the interface assumes 1.5 ns of board margin.
- The worst core paths of run 9 are 12.0 to 12.4 ns of 12.5; run 10's changes for them are in `runs/full-pnr-run-10.md`.
- CI takes 20 to 22 minutes of wall time on 15 cores (clean-clone runs of e05248b, 68a6219 and 2d89424), most of it synthesis (about 16 minutes), against the 20-minute aim.
