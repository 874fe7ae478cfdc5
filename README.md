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
| `flow/` | pin check, carry check, region and guide scripts, hold check, report, size, picture, router congestion and lane spread scripts, out-of-context flows, seed |
| `sim/prim` | behavioral models of the ECP5 clock and I/O primitives |
| `tb/unit`, `tb/top` | unit testbenches, top-level Verilator testbench and its cases |
| `tb/fourstate`, `tb/smoke`, `tb/fault` | four-state Icarus run of the image, smoke test and fault injection of the synthesized netlist |
| `tb/flash` | SPI NOR flash model, flash and boot testbench with power failures, golden top testbench |
| `model/ref` | bit-exact C++ reference model `kcref` |
| `model/murphi` | message-level and cycle-level Murphi models of the sorter |
| `tests/gen`, `tests/cases` | case generators, the generated short cases and the directed top-level cases (`tests/cases/top`) |
| `tests/mutants` | planted-fault table and its runner: faults drawn at random from the RTL and the pin file, and given ones, each with the check that must fail on it |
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
`test-report`), and synthesizes the whole design, checks that no triplicated copy is fed by a
carry cell (`check-carry`) and packs it for the device (`pack-ci`).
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
| `make fault-stream` | the RTL on `full_input` with single errors planted in each RAM kind of the lanes, one kind per run, against the run without them; fails on a changed line stream or a word still in error 400 crossings later |
| `make tb-top-full` | the full-length cases (20 orbits) at the top level in Verilator against the model |
| `make tb-top-coverage` | line coverage of the top-level testbench |
| `make ooc-host`, `make ooc-lane` | the host port and one lane placed and routed out of context |
| `make -j4 ooc-lane-seeds` | the lane's netlist placed and routed again with nextpnr seeds 1 to 15 |
| `make size-link`, `make ooc-scrub-flash` | sizes of the link units, and of the ECC log, collector, scrub schedule and flash block, flattened and with the hierarchy kept |
| `make golden-synth golden-pnr golden-bit` | the golden image, placed and routed on the same device and pins, and its bitstream |
| `make golden-flash` | the multi-boot flash image of both bitstreams with the main image's valid mark (needs `make bit`) |
| `make release` | every result above from committed files, CI's `make test` included |

`flow/stripe_room.py` is not part of any target. It counts, per stripe, the held flip-flops that
find no tile of their own control set on a first placement, and was run by hand with nextpnr's
`--run` for run 17 at commit 2d67c0e.

## Status

Every unit of the image is built: the main path, the scrubber and ECC log, the host port with its
registers and event counters, the crossing-clock loss monitor, the lane restart rule, the flash
access and boot control, and the golden image. The RTL of this state is that of commit babccba,
and the later commits change flow scripts, a unit testbench, a top-level host file and its
generator, the planted-fault runner and table, make files, documents and records only. Every
figure below names its commit or run.

This state mends faults seen at the ports: records lost after a core reset and at the ends of the
merge's mark and discard windows, an orbit length taken between syncs or lost at a core reset, an
EOF cut by a link-tx reset that counted as sent, links declared lost by one corrupted comma or by
a guard probe at the eye edge, voted synchronizers that synthesis merged, writes to read-only flash
addresses and unused command codes that were not flagged or counted, an alignment count that
counted attempts, and a run report that did not judge the routed bound of the clock crossings.
Each has a test that failed on the RTL before its mend and passes after it: the top-level cases
`tb_restart_late_packets`, `tb_restart_fifo_full`, `tb_mark_start_cut`, `tb_mark_end_stale_count`,
`tb_mark_end_future`, `tb_orbit_len_between_syncs`, `tb_orbit_len_core_reset`,
`tb_host_write_decode`, `tb_unused_commands` and `tb_link_alignments`, the unit tests
`test_link_tx_reset`, `test_link_comma` and `test_link_probe_edge`, the synchronizer count of
`make check-tmr-link`, and the planted cases of `make test-report`. A triplicated register fed
straight by an adder now sets `SPLIT_CARRY`, so no copy is packed into a carry chain, which had
left 13 copies outside every stripe in run 18 (`make check-carry`, S50). The sorter insert takes
the restart hold as a borrow in its late test, and the tagger, the sorter scrub slot and the
framer take their scrub limits and compares from registers, which brought the lane alone to
a mean of 103.7 MHz over sixteen placements (101.7 MHz at b83b246, before the restart hold) and
the tagger alone to 117.2 MHz (106.1 MHz before, `runs/ooc-lane-restart.md`). The crossing
counter takes its wrap from a register (133.3 to 179.1 MHz alone), and the asynchronous FIFOs step
their pointers without the reset term, which took the worst core and link-rx paths of run 20
out of the worst paths of run 21. The link-tx path keeps the reset through the transmitter's
ready.

The image is synthesized flattened and packs into 64,220 of the device's 83,640 logic cells
(77 %). It is not closed. In run 21 (netlist of babccba) seeds 17 and 21 of seeds 1 to 24 route,
with every copy in its stripe, hold met on every clock and every clock crossing within its bound.
The committed seed is now 21, which fails the core clock (61.8 of 80 MHz), the link-rx clock
(100.2 of 120 MHz) and the link-tx clock (100.2 of 120 MHz). On the other seeds the router's
overuse falls to between 1 and 5,763 wires and then rises again, and the heatmaps of two of them
place the last overused wires in one lane's tagger, on the nets of its twelve map banks beside a
block RAM row (`runs/full-pnr-run-21.md`). So no release bitstream of the main image exists for
this state. The last image that met every clock is run 11 of the previous release (commit
f134eef), before the scrubber, host port and loss monitor.
The full place-and-route records are in `runs/`.

### Met

| Item | Figure | Source |
|---|---|---|
| Specification, interface and review table | R1 to R12, L1 to L6, S1 to S50 | `doc/` |
| Size of the image | the netlist of commit babccba holds 59,454 LUT equivalents and 48,543 flip-flops and packs into 64,220 of 83,640 logic cells (77 %), 48,543 flip-flops (58 %) and 151 of 208 block RAMs; `pack-ci` checks every resource against the device | `make synth`, `make pack-ci`, the specification, section Where the LUTs go |
| No copy in a carry chain | 0 of the 2,457 kept copies of the netlist of commit babccba take their next state from a carry cell; the netlist of 7c503b2 fails the check with 138 | `make check-carry` |
| Murphi models of the sorter | both pass: 526,188 and 348,733 states, 15 s and 87 s (`make model` on commit 7c503b2; the models are unchanged since and were not run again); 11 variants fail as they must (`make model-mutants` at the previous release) | `make model`, `make model-mutants` |
| Reference model self-tests and cases | 105 passed; 16 short cases pass (clean-clone CI run on commit babccba) | `make test-ref`, `make ref` |
| Unit tests from the specification | 27 passed, 0 failed; 25 planted faults caught (clean-clone CI run on commit babccba); the tagger test also checks every cycle that the write step never grows the list being cleared, and the tagger scrub test checks at every tick that no map scrub read or write-back is in flight | `make test-unit`, `make test-unit-planted` |
| Top-level testbench against the model | 60 passed, 0 failed, 4 known failures (clean-clone CI run on commit 9ad8193) | `make tb-top` |
| Planted-fault table | 5 of 5 faults caught, each by its check failing on an unchanged baseline that passes: three drawn RTL faults (M01 to M03, `make lint && make test-unit && make tb-top`), one pin-file fault (M04, `make test-pins`) and the given fault that holds STATUS `synced` low at the SYNC (M05, `tb_host_resets`, five host lines fail) (clean-clone CI run on commit 9ad8193) | `make mutants`, `tests/mutants/table.tsv` |
| Full-length runs in Verilator, 20 orbits, on the RTL | 14 runs pass on commit babccba, bit-exact under the default link wander: 9.6000 M packets/s on all 12 links, store max 415 of 738, lag max 236 of 432, records 60.00 % of the output symbol slots and framing 27.78 % at full input; clock_loss_full and reset_link_rx_full realign and restart through the receivers' guard probes | `make tb-top-full`, `tb/top/README.md` |
| Scrubber | every RAM kind scrubbed, single errors planted in each corrected within the bound and double errors marked, counted and logged (`tb_scrub_single`, `tb_scrub_double`); the Murphi cases M1, M4 and M6 pass at the top level; a full pass of the 4,096-word scrub address takes 262,144 core cycles (3.28 ms against 10 ms) | `make tb-top`, `test_scrub_sched`, `test_sorter_scrub`, `test_tagger_scrub`, `test_framer_scrub` |
| Host port | every register written and read back, range checks and malformed transactions (`tb_host_registers`), orbit length, sync offset and comma interval written over SPI before the SYNC that takes them (`tb_host_config_2048`, `tb_host_config_4096`), the event counters against the model's counts and accesses at and during every domain reset (`tb_host_counters`, `tb_host_resets`, S34), STATUS `synced` clear before the first SYNC and set after it and through four core resets (`tb_host_resets`) | `make tb-top`, `test_spi_slave`, `test_host` |
| Loss monitor | clock stopped at 24 phases declared lost within 754 to 864 ns on the divider alone (10 us required, 955 ns derived), glitching and 5 MHz clocks lost, a 300 ns gap not; clock_loss, clock_loss_full, tb_recovery_sync and tb_clock_sync_in_loss pass at the top level | `test_loss_monitor`, `make tb-top`, `make tb-top-full` |
| Lane restart after a core, link-tx or clock-loss reset | reset_core, reset_counter, reset_link_tx, tb_core_reset, clock_loss and tb_recovery_sync pass against the model; after a core reset every packet of the first crossings after the restart is in its frame or its crossing is marked (`tb_restart_late_packets`, `tb_restart_fifo_full`, checked against the case alone with `--expect-complete`); an EOF cut by a link-tx reset at any cycle around it never counts as sent (`test_link_tx_reset`) | `make tb-top`, `test_framer_restart`, `test_link_tx_reset` |
| Reset distribution | 1,164 single upsets across the 12 flops of one unit's reset path, the unit's reset never changed | `test_reset_copy` |
| Line coverage of the top-level testbench | 92.3 %, 2,361 of 2,559 RTL lines over 64 runs (commit babccba) | `make tb-top-coverage` |
| Smoke test of the synthesized netlist | the netlist of commit babccba passes tb_short_frames against the model in Verilator with the project's DP16KD and MULT18X18D models; the planted netlist fails | `make tb-netlist-smoke`, `make tb-netlist-smoke-planted` |
| Four-state run after reset | no unknown on 65 control signals and outputs from the release of every domain to 20 us later (commit babccba); a planted receiver reset fault is caught | `make tb-four-state`, `make tb-four-state-planted` |
| Fault injection on the synthesized netlist | run 10, on the netlist of commit babccba: all 16,908 triplicated flip-flops, the voted lock and divider synchronizers among them, flipped once and 4,225 single bits of all 151 block RAMs (every RAM kind) over 14 runs of full_input (69,664 core cycles of upsets, seed 1); every run matches the model and leaves the output stream of the fault-free run unchanged; a planted untriplicated flip-flop and a planted double-bit error are caught with 29 and 4 mismatches. Runs 9, 8 and 7 gave the same on the netlists of ac6dcc2, 417b354 and 7c503b2 (16,905 and 16,821 flip-flops), run 6 shows the lock synchronizer upset that the merged copies let through before commit 7734177, and runs 1 to 5 are the earlier netlists and the trace of the write-backs that moved the stream (S39) | `make fault-injection`, `make fault-injection-planted`, `runs/fault-injection-run-10.md`, `runs/fault-injection-run-6.md` |
| Line stream after corrected single errors, RTL | single errors in every RAM kind of the lanes, five per kind, leave the output line stream of full_input unchanged, and every word reads back clean within the 400 crossings of its backdoor line (9 of 9 kinds, commit babccba). At 4e19432 three map words stayed in error, their write-backs dropped, and the input FIFO run moved the stream (S39) | `make fault-stream`, `runs/fault-injection-run-3.md` |
| Units out of context, a third above their clock | link rx 182.3 and tx 211.8 MHz (target 160), command decoder 248.7 MHz (target 107) on commit 417b354 (`make ooc-all`) and crossing counter 179.1 MHz on babccba; sorter 113.9, merge 118.1, tagger 117.2 and framer 112.3 MHz (target 107) on commit ac6dcc2; host port osc 59.4 (target 33.3), core 146.8 (107), link-rx 273.1 and link-tx 272.6 MHz (160) on 417b354. The lane misses its target on thirteen of sixteen placements (known issues) | `make ooc-all`, `make ooc-host`, the specification's table Units alone, `runs/ooc-lane-restart.md` |
| Hold check | worst slack 0.259 ns on every clock (0.369 ns on the crossing clock) on the committed seed 21 and on seed 17 of run 21, the routed seeds (netlist of commit babccba), min corner, 0.10 ns assumed skew allowance; `make test-hold` catches a planted violation that nextpnr misses | `flow/hold.py`, `make test-hold`, `runs/full-pnr-run-21.md` |
| Clock crossings in the routed delays | every synchronizer input within one period of the clock that takes it, and every Gray pointer bit also within one period of the clock that launches it: 60 groups, 1,365 paths, worst 5.49 ns, least margin 3.38 ns (run 21 seed 21; seed 17 6.11 and 2.46 ns); `make test-report` fails a missing `crossings.csv`, a 50 ns pointer input, a Gray pointer at 9 ns, an unconstrained clock and a run whose routing did not finish | `flow/report.py`, `make test-report`, `runs/full-pnr-run-21.md` |
| CI | a clean-clone run of `.ci/run` with an empty HOME on commit 9ad8193 passed (rc 0) in 18 minutes 3 seconds against the 20-minute aim, on an otherwise idle 15-core machine; on 70e737e it took 14 minutes 27 seconds beside eight lane placements, before the given fault M05 added a baseline and a model build to `mutants`; on babccba it took 21 minutes 58 seconds on a 15-core machine that eight place-and-route runs, the fault injection model's build and the release checks shared (17 minutes 44 seconds on b9fd512, 18 minutes 33 seconds on 758735a and 16 minutes 46 seconds on 1307b96 with eight place-and-route runs alone); synthesis of the whole image for `pack-ci`, its long pole, takes 9 to 20 minutes there. The run of commit 6bc8406 on the previous machine took 30 minutes 21 seconds | `.ci/run` |
| Pins and banks | every port on its pin and I/O standard, checked against iodb.json, in the main and the golden top (36 ports each) | `make test-pins`, `make test-pins-golden` |
| Flash access and update rules against a flash model | 562 power-ups, a power failure after every one of 557 update steps (4 of them in mid-write), 1,787 checks, 0 errors; a boot control that skips the CRC is caught | `make tb-flash`, `make tb-flash-planted` |
| Golden image over its host port | ID, status, link-rx reads, a flash read through USRMCLK, refusals and the start after the hold-off: 14 checks pass | `make tb-golden-top` |
| Golden image clocks, no allow-fail option | run 4 (RTL of commit 7c503b2), seed 1, made again on commit 70b612d to the same bitstream: link-rx 125.1, link-tx 282.8 (target 120), osc 79.1 MHz (target 25); copies in their stripes, none outside; hold worst slack 0.259 ns on every clock (0.10 ns skew allowance, assumed); 16 synchronizer groups within bound, worst 3.42 ns; bitstream 485,964 bytes | `make golden-pnr golden-bit`, `runs/golden-pnr-run-4.md` |

### Known issues

Open targets:
- Timing and routing of the full image (`runs/full-pnr-run-21.md`). In run 21 (netlist of commit babccba) seeds 17 and 21 of seeds 1 to 24 route, with every copy in its stripe, and the committed seed 21 fails the core clock at 61.8 MHz (target 80), the link-rx clock at 100.2 MHz and the link-tx clock at 100.2 MHz (target 120); seed 17 gives 55.5, 101.3 and 97.4 MHz. The worst paths are 80 to 90 % routing: on seed 21 a framer's reset copy 46 columns and 58 rows from the buffer stage that it clears (16.2 ns), a receiver's control state (10.0 ns), and a link's local reset through the transmitter's ready, which keeps a reset term of its own, into the transmit FIFO's pop (10.0 ns); on seed 17 the ECC log's decode and write-back (18.0 ns). On the other seeds the router's overuse falls to between 1 and 5,763 wires and rises again; the router2 heatmaps of seeds 9 and 13 (`flow/congestion.py`) put the last overused wires in one lane's tagger, on the nets of its twelve map banks (their own port addresses and the read words into three output registers each) beside a block RAM row. Ten attempts did not close it: registered tagger bank selects and per-unit reset copies (`runs/full-pnr-timing-1.md`), the seeding of held cells (run 17) and a load limit on the stripes (run 18), routing without timing weights, one block RAM row per lane, the HeAP placer and the router's history-led weights (run 19), the registered scrub limits and compares of run 20, which raised the core clock from 51.9 to 60.3 MHz on seed 7, the links' local reset copies seeded at the middle of their loads (run 20, commit 071117e), with which two of six seeds route but the core and link-tx clocks fall, and the registered counter wrap and FIFO steps of run 21, which took the core and link-rx paths off and raised the best routed core clock to 61.8 MHz. Not tried: the transmitter's ready without its reset term, a framer reset copy for each buffer, and fewer nets at the tagger's map banks. So `make pnr`, `make pnr-seeds` and `make bit` fail, and no bitstream of the main image exists for this state.
- Size. The image fits with 23 % of the logic cells free, but its 59,454 LUT equivalents (commit babccba) are 18 % above the requirements' estimate of 50,600 LUTs. The taggers (11,862), framers (11,690) and host port (3,762) stay above their unit estimates (the specification, section Where the LUTs go). The host port's cut stopped at 16 % and the link units' at 17.6 % of the 30 % and 20 % aimed for, because what is left is mostly multiplexers whose inputs follow from the register map and count widths.
- The lane alone misses its 107 MHz out-of-context target on thirteen of sixteen placements (RTL of commit ac6dcc2, `runs/ooc-lane-restart.md`): 96.9 MHz on the default seed of `make ooc-lane` and 99.1 to 109.8 MHz on seeds 1 to 15 (`make -j4 ooc-lane-seeds`), a mean of 103.7 MHz against 101.7 MHz at b83b246 (109.2 MHz on its default seed). The figure moves by about 4 MHz with the placement alone, and the worst path of a placement is one of many of 8 to 10 LUTs in the free list, the tagger's probe buffer and input FIFO writes and the framer's tail, scrub and buffer drain. Five further exact path cuts in these units (commit bd11a98, not taken) each moved the worst path to another unit and did not raise the mean.
- The ECC log placed and routed alone reaches 101.3 MHz against 107 MHz (`make ooc-scrub-flash`, commit 417b354; 98.4 MHz at 6fadc4c and 95.9 MHz before the size cuts), on its path from the read register through the decoder and the choice of its own event into the encoder. It keeps more than 2 ns of slack at 80 MHz.
- Region sets. No copy sits in a carry chain since `SPLIT_CARRY` (run 19), and with the region script of commit 490df88 none of the sixteen seeds of run 20 or the twenty-four of run 21 has a copy outside its set. On the committed seed 21 the two nearest copies of a bit lie a median of 2 and at most 9 rows apart.

Known failures of the top-level testbench (`tb/top/known_failures.txt` gives each reason):
- tb_clock_stop: the design sets no D on the first frame after a SYNC that moved the counter, which the interface gives as not built, and frames start about 9 crossings after the model's in normal running, against a 3-crossing tolerance around such a SYNC.
- tb_clock_glitch, tb_clock_glitch_sync_in_loss: under a glitching clock `now_lin` comes out of the loss 29 and 34 crossings behind the case; the harness measures the slip and moves its time base, but the model ends the loss at its own time.
- tb_link_frequency_offset: a frequency offset on a link, where the specification allows none.

Not run:
- A routed image of the committed seed that meets its clocks, and so the main bitstream (`make bit`) and `make golden-flash`, which needs that bitstream. The flash image recipe was last run by hand at commit daa13f0, on golden run 2 and a main image placed without stripes (`runs/golden-pnr-run-2.md`).
- Fault injection into the untriplicated flip-flops (31,634 in the netlist of run 4), the LUT RAM and the kept modules other than the register and synchronizer copies (Gray copies, reset chains, event copies, power-on counters). Of the RAM bits flipped in run 1, 2,138 of 4,141 sat in a word that reached a read port afterwards, and only 4 and 1 of the 112 in the tagger input FIFO and probe buffer.
- `make ref-full` on the reference model as it now stands; the full-length top-level runs compare the RTL with it on the same cases.
- The device's own fallback when the main image fails to load, and the timing of a real flash at the MCLK pin (the specification, section Golden image and flash, says what the design does instead).

Weaknesses found by tests, reasoning or the build:
- The ECC log's LOG_ENTRY reads the log's single head register, so an upset there while the log is empty shows until the next fetch. The flash check's read address and its count of status reads are single registers, which can only fail a good check (the specification, section What triplication covers).
- The framer buffers' read-write collision check is off. A scrub read that meets a framer write of its word can return any value and log an ECC event that no upset caused. That the drain never reads a word being written was checked only by a monitor in the unit tests, not committed, and the drop of a write-back that meets a drain read of its word never happened in a test.
- A forced framer write-back (`write_hold`) holds the tail but not the record writer, and `scrub_write` does not test `record_at` on that path. A record write to the same buffer in that cycle takes the port, the write-back is counted as done, and the word stays in error to the next pass, where the functional reads still correct it. Found by reading the RTL of daa13f0, not run; the fix is to test `record_at` on both paths of `scrub_write` in `rtl/lane/kc_framer.sv`.
- The framer decodes one scrub word at a time and holds the corrected word in one register until its write-back, so single errors in two or three buffers at one scrub address can leave a write-back pending at the next tick, which counts a scrub miss and leaves the word to the next pass. This is found by reasoning and not run.
- No test reads STATUS[6] (`sweeping`): the host files of `tb/top` mask it out and `test_host` checks STATUS[9:8] and the sticky bits only, so a fault in that level would pass every test. Found by reading the host files and `test_host`, not run.
- The host port keeps its command counts and its own error counts in 8 bits and the link counts it polls in 10, on the rate bounds of the interface document, section Event counters. No test drives more than 256 such events between two visits.
- `test_link_loopback` passes with the receiver's guard probe distance planted one tap too far; only a cycle-by-cycle comparison with the previous receiver, not committed, caught it.
- The specification's table of sorter lags gives a reader lag of 1 for three patterns where the runs give 0.
- Single control state found by fault injection: the framer buffers' write pipeline registers, the buffer's head and the framer's header fields (S35); the transmitter's EOF toggle and the flags that follow the EOF through the gearbox (S36); the FIFO flush synchronizers, where an upset empties a FIFO without a missing mark.
- The sorter's overrun range stops marking its crossings bad once the read pointer is 2,048 or more past its first crossing, which takes overruns for more than 3,072 crossings of readout in a row (design review S38, not run).
- Data in the asynchronous FIFOs (distributed RAM) has no ECC. The sorter's list queue is triplicated LUT RAM that is not refreshed.
- Two ECC errors of one lane in one cycle: only the forwarded one is counted in its class, the other as not logged.
- A tagger map scrub read still in flight at a tick (a map scrub miss, which the forced slots from the 23rd cycle are there to prevent) returns after the scrub address has changed, and its write-back would go to the new address with the old word. Since commit ac6dcc2 its cancel also takes the word hits of the old address. Found by reading the RTL, not run; `test_tagger_scrub` checks at every tick that no such read is in flight.
- The tagger's map scrub keeps the write-backs of one map at a time, so a second map with a single error at the same scrub address in the same tick is corrected one pass (0.82 ms) later.
- A scrub write-back forced after waiting (framer buffers from the 33rd cycle after the tick, tagger rings and clear lists from the 49th, maps from the 52nd) still holds functional traffic and can move a frame on the line (S39). `make test-unit` forces the ring and framer write-backs. No test forces the clear list or map write-backs, and no `fault-stream` run reaches any of them.
- The receiver's guard probe goes out two taps, so a drifting link is followed with about two taps of margin, and an eye scan during a wander can find its edges at different phases.
- Host port: the merge and framer counts saturate at 65,535 instead of wrapping; the list walk limit has no count; merges discard per lane and not per link; the data beside the host port's toggles crosses clocks unsynchronized and has no routed bound.
- Restart checks: frames sent in the 64 crossings before a restart are left free in the comparison and need only arrive whole once, and the model's restart delay of 46 crossings after relock is matched to this build's traces.
- A link lost before the readout has passed the end of its previous mark extends that mark, so up to 519 crossings that the link delivered in full also carry the missing mark.
- The crossing-clock divider watch meets the 10 us only for CLOCK_LOSS up to 244 when the PLLs keep lock through a loss; the register allows 255.
- The flash master refuses program and erase by opcode and address; other writing commands, such as a status register write that sets block protection, are sent. The golden image's link counters are 16 bits and wrap, and its place and route ran on seed 1 only.
- With two samples per command bit, the chosen sample can sit on a bit edge; the interface assumes 1.5 ns of board margin.
- The completeness check of the top-level testbench (`--expect-complete`) knows core resets sent as commands, not RESET[0] over the host port, link-tx resets or clock losses, and takes the case's orbit length and offset as fixed. The restart case of a full receive FIFO after the sweep (`tb_restart_fifo_full`) rests on one packet per run.
- Each core reset still shows two or three packets refused by a full receive FIFO at about the end of the FIFO flush. Their crossings carry the bad mark, so no record is lost, but the overflow count rises.
- The reference model leaves free a packet that a discard window would have dropped from three crossings before its arrival, because the merge decides a discard when the packet arrives and the model when it issues.
- A front end whose counter syncs later than ours could stamp packets with the old count after our sync. The specification gives no bound for that, and the discard window does not cover it.
- At a change of the orbit length the receivers may check a packet against either length for three crossings, a figure from reasoning that no test measures. The receivers' copy of the length in force crosses into link-rx beside its toggle like the host port's copies, with no routed bound, and the lanes take the length from the counter's voter on one net across the die.
- Receivers: a corrupted comma that decodes as a clean data character lets its window pass the CRC-7 about once in 128, and that packet is delivered (60 to 80 in 10,000 corrupted commas in `test_link_comma`, which counts but allows them); a phase search can still end at a wrong phase on such a pass; a single packet with a bad CRC during a guard probe's test counts as a probe hit and moves the center; and the corrupted-comma step of `test_link_loopback` accepts a lost link.
- In the golden image, the link-rx busy synchronizer samples the voted link-rx reset, a LUT output, not a flip-flop.
