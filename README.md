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
| `rtl/timing`, `rtl/top` | command decoder, crossing counter, reset sequencer, crossing-clock loss monitor, clock tree, reset copies, top level |
| `rtl/flash`, `rtl/golden` | flash master, CRC-32 check and boot control; golden image top and its register decoder |
| `constr/kc_top.lpf` | pins, I/O standards and clocks |
| `flow/` | pin check, region and guide scripts, hold check, report, size and picture scripts, out-of-context flows, seed |
| `sim/prim` | behavioral models of the ECP5 clock and I/O primitives |
| `tb/unit`, `tb/top` | unit testbenches, top-level Verilator testbench and its cases |
| `tb/fourstate`, `tb/smoke`, `tb/fault` | four-state Icarus run of the image, smoke test and fault injection of the synthesized netlist |
| `tb/flash` | SPI NOR flash model, flash and boot testbench with power failures, golden top testbench |
| `model/ref` | bit-exact C++ reference model `kcref` |
| `model/murphi` | message-level and cycle-level Murphi models of the sorter |
| `tests/gen`, `tests/cases` | case generators, the generated short cases and the directed top-level cases (`tests/cases/top`) |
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
model, the pin check, the hold check and the run report on planted cases (`test-hold`,
`test-report`), and synthesizes the whole design and packs it for the device (`pack-ci`).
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
| `make golden-synth golden-pnr golden-bit` | the golden image, placed and routed on the same device and pins, and its bitstream |
| `make golden-flash` | the multi-boot flash image of both bitstreams with the main image's valid mark (needs `make bit`) |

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
| Reference model self-tests and cases | 90 passed; 16 short cases and 11 full-length cases pass | `make test-ref`, `make ref`, `make ref-full` |
| Output budget at full input | records 60.0% of the payload, framing 27.8% (1.00 B per crossing), idle 12.2% | `make ref-full`, full_input |
| Store and lag bounds | store max 414 of the 738 bound (large then small); lag max 231 of 432 crossings (largest crossing); tagger input FIFO max 402 of 512 | `make ref-full` |
| Unit tests from the specification | 13 passed, 0 failed; 11 planted faults caught | `make test-unit`, `make test-unit-planted` |
| Top-level testbench against the model | 43 passed, 0 failed, 6 known failures (tb_drifting_clocks passes and is still listed) | `make tb-top TB_JOBS=4` |
| Full-length runs in Verilator, 20 orbits | without link wander bit-exact at 9.6 M packets/s on all 12 links, store max 415 of 738, lag max 236 of 432, records 60.0% of the output slots at full input; the same under the default link wander, through the first receiver guard probe | `make tb-top-full`, `tb/top/README.md` |
| Line coverage of the top-level testbench | 97.8%, 1,355 of 1,385 RTL lines over 48 runs | `make tb-top-coverage` |
| Planted faults in CI | M01 to M04 caught after a passing baseline | `make mutants` |
| Units out of context, a third above their clock | link rx 200.0 and tx 216.4 MHz (target 160); sorter 122.3, merge 137.1, tagger 125.4, framer 112.2, command decoder 258.8, crossing counter 165.2 MHz (target 107); the transmitter figure is from the lane restart and framer scrub RTL, the tagger's from commit 610f29d and the framer's from commit 77eedb6; host port osc 58.0 (target 33.3), core 215.7 (107), link-rx 192.1 and link-tx 287.8 MHz (160) | `make ooc-all`, `make ooc-framer`, `flow/ooc/link_ooc.sh kc_link_tx`, `make ooc-host` |
| Every clock on the committed seed and on three others, no allow-fail option | run 11 on commit f134eef, seeds 1 to 4, routed to the same configurations as run 9: core 83.3, 82.6, 80.8, 81.2 (target 80); link-rx 129.3, 123.5, 126.4, 121.6 and link-tx 129.7, 134.2, 126.4, 133.7 (target 120); osc 81.6, 93.5, 92.6, 99.0 MHz (target 25) | `make pnr-seeds`, `runs/full-pnr-run-11.md`, `runs/full-pnr-run-9.md` |
| Hold | worst slack 0.259 ns on every clock, on every seed of run 12 and on run 11 seed 1 routed again (min corner, 0.10 ns assumed skew allowance), no nextpnr hold violation; `make test-hold` catches a planted violation that nextpnr misses | `make pnr-seeds` (`flow/hold.py`), `make test-hold` |
| Clock crossings | 25 synchronizer groups, 1,169 input paths, worst routed delay 3.25 to 5.04 ns across the four seeds of run 11 | `make pnr` (`flow/post_route.py`) |
| Bitstream | packs from run 11 seed 1 (1,536,712 bytes compressed) | `make bit` |
| Four-state run after reset | no unknown on 65 control signals and outputs from the release of every domain to 20 us later; a planted receiver reset fault is caught | `make tb-four-state`, `make tb-four-state-planted` |
| Smoke test of the synthesized netlist | the netlist of run 9 (the same cells and connections as run 11's) passes tb_short_frames against the model (348 frames compared, 0 mismatches); a planted netlist fault is caught with 27 mismatches | `make tb-netlist-smoke`, `make tb-netlist-smoke-planted` |
| Fault injection on the synthesized netlist | every one of the 13,218 triplicated flip-flops flipped once and 4,141 single RAM bits of all 148 block RAMs flipped over 14 runs of full_input (69,664 core cycles of upsets, seed 1): every run matches the model and the fault-free output stream; a planted untriplicated flip-flop and a planted double-bit error are caught with 27 and 4 mismatches | `make fault-injection`, `make fault-injection-planted`, `runs/fault-injection-run-1.md` |
| Pins and banks | every port on its pin and I/O standard, checked against iodb.json, in the main and the golden top (36 ports each) | `make test-pins`, `make test-pins-golden` |
| Flash access and update rules against a flash model | 562 power-ups, a power failure after every one of 557 update steps (4 of them in mid-write), 1,787 checks, 0 errors, with a reset in mid-transfer and a write in the first cycle after it; a boot control that skips the CRC is caught | `make tb-flash`, `make tb-flash-planted` |
| Golden image over its host port | ID, status, link-rx reads, a flash read through USRMCLK, refusals and the start after the hold-off: 14 checks pass | `make tb-golden-top` |
| Multi-boot flash image | golden image at 0 (1,927,977 bytes, 30 of 64 sectors) with boot address 0x400000, main image at 0x400000 (2,271,045 bytes, 35 of 63 sectors) with boot address 0, valid mark at 0x7F0000; boot addresses read back with ecpunpack | `make golden-flash` |
| Golden image clocks, no allow-fail option | run 1 (pass 4, commit ba8f7e2, region scripts of the main flow), seed 1: link-rx 134.6, link-tx 294.9 (target 120), osc 66.3 MHz (target 25); copies in their regions; bitstream 500,775 bytes | `make golden-pnr golden-bit`, `runs/golden-pnr-run-1.md` |

### Known issues

Open targets:
- Size: the netlist of run 9 holds 56,463 LUT equivalents against the 50,600-LUT estimate, before the scrubber and host port. With the host port (`make synth` and `flow/units.py` on commit cf11a9a) it holds 61,926, of which 4,653 are the host port and 588 the link counts beside the receivers, and the host port's estimate is 2,800. The receivers (920 LUT equivalents per link against 900), taggers (+56%) and framers with transmitters (+74%) are over their unit budgets. Block RAM: 148, 151 with the unbuilt ECC log and counters, against 143 planned.
- The lane alone reaches 100.4 MHz against its 107 MHz out-of-context target at commit 0eeca8a (`make ooc-lane`, which leaves nextpnr at its default seed), and 97.5, 88.8, 90.4 and 99.3 MHz on nextpnr seeds 1 to 4, against 98.1 MHz and 93.9, 96.3, 94.8 and 92.6 MHz at commit e3b4d17. The four changes since e3b4d17 register the room of the framer's frame link and its scrub pick ahead, the tagger's map flags for the probe take, and a scrub copy for each unit, and the framer alone now passes (112.2 MHz on seed 1, 107.8 MHz on seed 2, `make ooc-framer`). The lane's critical paths end in the merge's link state on the default seed and seeds 2 and 3, from the sorter's readout pointer or through the merge's accept, and in the framer's item take and scrub hold on seeds 1 and 4, with 7 to 10 ns of routing (the specification, section Units alone). At commit 1747281, before the merge, the lane reached 102.7 MHz. The full device has not been placed and routed with the scrub ports; run 11, before them, met the core clock on every seed.
- The link-rx clock has 1.6 to 9.3 MHz of margin in run 9. Run 10, with three core-side changes and 842 more LUT equivalents, failed it on three seeds on unchanged receiver paths placed away from their pins, so those changes were reverted (`runs/full-pnr-run-10.md`).
- The voted reset synchronizers break timing closure. Place and route of the netlist with the loss monitor and the voted resets (`make pnr` and `pnr-2`, `pnr-3` with `--timing-allow-fail`, on the RTL of 0dbf648) misses core at 69.3, 73.7 and 79.1 MHz and link-rx at 117.1, 105.6 and 109.7 MHz on seeds 1 to 3 (link-tx 125.2, 120.8, 122.2 met). The worst link-rx path starts at a link reset chain copy that the placer put near the die center, 20 to 40 tiles from its vote at the link, because the copy's only other connection is the asynchronous request from the sequencer. A local copy stage after each link synchronizer, as the lanes have, or a placement rule that keeps the chains beside their vote, is the next step. Seed 4 was not run.
- Region sets in stripes (run 12, `runs/full-pnr-run-12.md`): every copy is in its set and the two nearest copies of a bit are a median of two rows apart, but the voter and reload arcs of the FIFO pointers cross stripes, and run 12 fails the core clock on seeds 2 and 3 (74.4, 73.2 MHz) and a link clock on seeds 1, 3 and 4 (link-tx 100.2 and 114.4, link-rx 119.2 and 108.0 MHz). Run 11, with tile-interleaved sets, met every clock.

Not built:
- ECC log registers. The log and its counts are built, but nothing reads them before the host registers, so synthesis removes them. The tagger and framer RAMs are not scrubbed yet and their events are held at zero at the lane's collector.
- Host SPI register bus and counters. Orbit length, comma interval and sync offset are top-level parameters at their defaults; `spi_miso`, `alarm` and `reconfig_n` are tied inactive.
- With the host port the full image fails timing on seed 1 (core 70.7, link-rx 89.9, link-tx 99.1 MHz) and a second run did not finish routing (`runs/full-pnr-host-port.md`). The host port alone meets all four of its clocks out of context.

Known failures of the top-level testbench (`tb/top/known_failures.txt` gives each reason):
- tb_recovery_sync, tb_clock_stop, tb_clock_sync_in_loss: after a clock loss the design's framer starts the frames sent again after a SYNC that moved the counter, where the model starts them before it, so their headers differ. With the SYNC inside the loss the design's count follows neither the model with that SYNC nor without it.
- tb_clock_glitch, tb_clock_glitch_sync_in_loss: with a glitching clock now_lin falls one crossing behind, which the specification allows and the model and the harness do not.
- tb_drifting_clocks, tb_link_frequency_offset: link phase drift beyond the tracked rate of about 23 ps per ms, and a frequency offset where the specification allows none. tb_drifting_clocks passed in the last run and is still listed.

Not run:
- Fault injection into the untriplicated flip-flops and the LUT RAM. Of the RAM bits flipped, 2,138 of 4,141 sat in a word that reached a read port afterwards, and only 4 and 1 of the 112 in the tagger input FIFO and probe buffer (`runs/fault-injection-run-1.md`).
- The device's own fallback when the main image fails to load, and the timing of a real flash at the MCLK pin (the specification, section Golden image and flash, says what the design does instead).
- The receiver's drift tracking at top level in CI (its guard probe runs every 1.09 ms, longer than any CI case). Only the full-length runs reach it.
- Every case but tb_short_frames and full_input on the synthesized netlist. The smoke test runs that one case in zero-delay simulation, with a project-written block RAM model (`tb/smoke/DP16KD.sv`), because the installed cell library gives DP16KD as a black box.

Weaknesses found by tests, reasoning or the build:
- Golden image: its place and route ran on seed 1 only. Its link counters are 16 bits wide and wrap. ecpmulti writes both images uncompressed, so the start check reads the whole uncompressed slot.
- The flash master refuses program and erase by opcode and address. Other writing commands, such as a status register write that sets block protection, are sent.
- Host port: the lane, merge and framer counts saturate at 65,535 instead of wrapping, so their event counters stop after that many events since the lane's reset. The list walk limit has no count, merges discard per lane and not per link, and LANE_QUEUES keeps the tagger's and framer's own largest values, which LANE_MAX_CLEAR does not clear. The data beside the host port's toggles crosses clocks unsynchronized and has no routed bound. The host port holds 4,026 LUT4 in `synth_ecp5 -nowidelut` against the 2,800 estimate, most of it in the multiplexers of 2,000 count bits.
- Data in the asynchronous FIFOs (distributed RAM) has no ECC. The sorter's list queue is triplicated LUT RAM that is not refreshed, so an upset lasts until its slot is rewritten.
- The flush synchronizers of the asynchronous FIFOs are single flops. An upset that raises a flush request for one cycle empties that FIFO, and its packets or symbols are lost without a missing mark.
- A link lost before the readout has passed the end of its previous mark extends that mark, so up to 528 crossings that the link delivered in full also carry the missing mark (one mark per link can't leave a hole).
- The crossing-clock divider watch meets the 10 us only for CLOCK_LOSS up to 244 when the PLLs keep LOCK through a loss; the register allows 255. A clock between about 6 MHz and the PLL lock range is seen only through LOCK.
- The tagger's map scrub keeps the write-backs of one map at a time, so a second map with a single error at the same scrub address in the same tick is corrected one pass (0.82 ms) later.
- With two samples per command bit, the chosen sample can sit on a bit edge; the interface assumes 1.5 ns of board margin.
- The worst core paths of run 9 are 12.0 to 12.4 ns of 12.5; run 10's changes for them are in `runs/full-pnr-run-10.md`.
- CI takes 20 to 22 minutes of wall time on 15 cores (clean-clone runs of e05248b, 68a6219 and 2d89424), most of it synthesis (about 16 minutes), against the 20-minute aim. Synthesis spends a quarter of its CPU time in 3,195 separate ABC runs, one per kept module. Split into five processes (each lane and the rest, three at a time, then a link of the five netlists) it took 5.2 minutes of wall time, but its netlist differs from the single run in 8 of 3,289 modules (+19 LUT equivalents in the taggers and merges), so the flow still synthesizes in one process. The FSM pass takes 17 % of the CPU time and finds no state machine: the synthesis script written out pass by pass gives the same netlist with and without it, but that script itself differs from `synth_ecp5` in 78 modules (+39 LUT equivalents), so it is not used either.
