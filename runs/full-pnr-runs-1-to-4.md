# Full place-and-route runs 1 to 4

Runs 1 to 4 were made from the working tree while commits dcb97d7 to a308f4e landed; run 3 and
run 4 used the netlist of commit e215a8d plus the per-lane reset synchronizers of 71f746a.
Every run used `--timing-allow-fail`, so none of them is a release run. The placement picture
kept beside these records is that of run 21 seed 9 (run21-placement.png).

## Run 1: first place and route of the full main image

The main image was synthesized with every unit in place and placed and routed once on the
LFE5U-85F-8BG381 with the committed seed. The run exists to give the first utilisation and
clock figures, so it used `--timing-allow-fail`. A release run must not.

### Commands

- Synthesis: `read_slang --keep-hierarchy` of all of rtl/, then
  `synth_ecp5 -nowidelut -noflatten -top kc_top`. Input was the working tree when synthesis
  started (lint clean, all twelve links and four lanes).
- Pack: `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --pack-only --lpf constr/kc_top.lpf`.
- Place and route: `--placer static --seed 1 --timing-allow-fail --pre-place flow/regions.py`.
  Seeds 1 and 2 were started with router1. Seed 1 was restarted with `--router router2` and
  `--pre-route flow/regions_fix.py` (28 minutes in all, router2 334 s).

### Utilisation

| Resource | Used | Of device | Plan |
|---|---|---|---|
| LUT4 sites (TRELLIS_COMB, carry halves and RAM included) | 71,961 | 83,640 (86%) | 50,600 LUTs |
| Flip-flops | 33,326 | 83,640 (40%) | |
| Block RAM (DP16KD) | 144 | 208 (69%) | 143 |
| Distributed RAM (TRELLIS_RAMW) | 212 | 10,455 | |
| IOLOGIC / PLL / ECLKSYNCB / CLKDIVF / DCCA | 25 / 2 / 4 / 2 / 4 | 224 / 4 / 10 / 4 / 56 | |

Per unit, from the hierarchical netlist. LUTs count a CCU2C as two and a 16x4 RAM as four.

| Unit | LUTs | FFs | EBR | Plan LUTs |
|---|---|---|---|---|
| Link receiver (12) | 12,720 | 6,900 | 0 | 10,800 |
| Lane merge (4) | 6,488 | 2,252 | 0 | in the sorter |
| Crossing sorter (4) | 19,528 | 8,828 | 72 | 19,200 |
| Isolation tagger (4) | 12,208 | 7,040 | 60 | 7,600 |
| Output framer (4) | 12,117 | 5,836 | 12 | 7,200 with the transmitters |
| Link transmitter (12) | 2,664 | 1,020 | 0 | |
| FIFOs, 12 in and 12 out | 1,488 | 984 | 0 | |
| Timing units, resets, clocks | 882 | 421 | 0 | 1,400 |
| Scrubber, host port | not built | | | 4,400 |
| Total | 68,115 | 33,326 | 144 | 50,600 |

The 144 block RAMs are 18 per sorter, 15 per tagger (four maps of three banks, two replay
buffers and the input FIFO) and 3 per framer. With the ECC log and the counters the image
will need 147 of 208.

### Clocks

| Clock | Target (MHz) | Reached (MHz) | Worst path |
|---|---|---|---|
| core | 80 | 43.7 | framer `used` to `tail_reg`, 22.9 ns, 25 logic levels, 17.4 ns routing |
| link-rx | 120 | 81.1 | `lrx_rst` from one synchronizer to every receiver, 11.7 ns of routing |
| link-tx | 120 | 120.8 | `ltx_rst` to a transmitter counter, 8.3 ns |
| osc | 25 | 93.5 | reset sequencer timer |

Every crossing between clocks ends in a synchronizer, and the routed delay into the first
flop of each is below 2.4 ns (277 paths, worst the left PLL lock into its synchronizer).

Report lines:

```
Warning: Max frequency for clock '$glbnet$core_clk': 43.66 MHz (FAIL at 80.00 MHz)
Warning: Max frequency for clock '$glbnet$lrx_clk': 81.05 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$ltx_clk': 120.80 MHz (PASS at 120.00 MHz)
Info: Router2 time 333.53s
regions: moved 4201 copies into their region set, 32 left outside
```

### Floorplan

The run 1 picture (not kept): receivers (teal) fill the left columns and
transmitters (brown) the right, lanes 0 to 3 are red, orange, green and blue, timing units
purple and block RAM rows white. The lanes are not in horizontal bands as the floorplan
intends: lane 3 sits bottom left and lane 0 top right, so lane paths cross each other.

### Cause and fix

- read_slang flattens while it elaborates, and the copies of every triplicated register were
  folded by opt_merge (a trial netlist had 45, 44 and 876 flip-flops in copies a, b and c).
  Synthesis now reads with `--keep-hierarchy`, and the three sets hold 12,533 cells each.
- Region sets of horizontal stripes three rows tall hung the annealing refinement of both
  the static and the HeAP placer at its first iteration (20 minutes, no progress). The
  refinement looks for a new site within one or two tiles and retries until one lies in the
  cell's region, so a copy that the legaliser left outside its set is never placed. The sets
  are now interleaved tile by tile, (x + y) mod 3, so every 2x2 block of tiles holds all
  three and copies of one bit never share a tile.
- The legaliser still left 4,233 copies outside their set. flow/regions_fix.py moves each to
  the nearest free site of its set before routing, and report.py counts copies outside their
  set on the routed design: 32 here, so the region check failed.
- router1 on seed 2 routed for 13 minutes with about 200,000 arcs left at every report and
  was stopped. The flow uses router2.
- The link-rx failure is the reset net. Every link and lane now has its own reset
  synchronizer and flush synchronizers beside it, and the flush answers cross to the
  oscillator domain one by one instead of through a gate in each fast domain.
- The core failure is inside the framer. The lane also has a register slice between the
  tagger and the framer, which took the lane alone from 89.5 to 103.0 MHz (target 107).

### Not checked

- nextpnr-ecp5 0.11.1 printed no hold analysis in this run.
- The host port, scrubber, loss monitor and golden image are not in the netlist, and their
  outputs are tied inactive.
- No bitstream was packed from this run.

## Run 2: per-link resets, region repair with swaps (failed in routing)

Same flow on a netlist synthesized after the reset change (71,047 LUT equivalents). Both seeds
stopped in router2 with `Failed to route arc ... from F4_SLICE to DI0_SLICE`. A flip-flop fed
on DI takes its data from the LUT of its own slice, and the region repair had moved or swapped
single cells of such pairs (156 and 122 swaps). flow/regions_fix.py now leaves paired cells
in place and never swaps with one, so those copies can stay outside their set and are counted
by the region check.

## Run 3: per-link resets, region repair without moving pairs

The netlist was synthesized after the per-link and per-lane reset synchronizers, the lane
register slice and the reloading of triplicated copies from one voter per register
(55,287 LUT equivalents, 148 block RAMs). Seed 1, static placer, router2, 31 minutes in all.
Seed 2 was stopped in placement to free a core for run 4.

| Clock | Target (MHz) | Run 1 | Run 3 | Worst path in run 3 |
|---|---|---|---|---|
| core | 80 | 43.7 | 68.0 | lane reset to a framer flop, 14.7 ns, 13.1 ns of it routing |
| link-rx | 120 | 81.1 | 123.4 | link reset to the receive FIFO write enable, 8.1 ns |
| link-tx | 120 | 120.8 | 120.5 | transmit FIFO read pointer, 8.3 ns |
| osc | 25 | 93.5 | 97.8 | reset sequencer |

| Figure | Run 1 | Run 3 |
|---|---|---|
| LUT4 sites | 71,961 (86%) | 59,589 (71%) |
| Flip-flops | 33,326 | 38,208 |
| Block RAM | 144 | 148 |
| Copies outside their region set | 32 | 0 |
| Synchronizer inputs, worst routed delay | 2.39 ns (277 paths) | 3.74 ns (1,169 paths) |

```
Warning: Max frequency for clock '$glbnet$core_clk': 68.0 MHz (FAIL at 80.00 MHz)
Info: Max frequency for clock '$glbnet$lrx_clk': 123.4 MHz (PASS at 120.00 MHz)
regions: moved 539 copies into their region set, swapped 9, 0 left outside
```

The link-rx clock now meets its target. The core clock fails on the lane reset: one
synchronizer per lane still drives every flop of the lane (about 9,000), and the net takes
13 ns to reach the far end of the framer. The next step is a reset tree inside the lane
(a synchronizer per unit and per framer link) or the lane resets on global lines. The
bitstream of this run packs (`ecppack --compress`, 1.5 MB), which shows the step only.

## Run 4: paired LUTs pulled into the copy regions

Same netlist as run 3. The copies now hold only flip-flops and reload from one voter per
register, so flow/regions.py pulls the LUT that feeds a copy's DI input into that copy's set
(4,320 LUTs). Seed 1, static placer, router2 (361 s), 21 minutes in all.

| Clock | Target (MHz) | Run 3 | Run 4 | Worst path in run 4 |
|---|---|---|---|---|
| core | 80 | 68.0 | 69.6 | lane reset to a framer flop, 14.4 ns, 12.7 ns routing |
| link-rx | 120 | 123.4 | 124.4 | receive FIFO write pointer copies, 8.0 ns |
| link-tx | 120 | 120.5 | 135.7 | transmit FIFO read pointer copies, 7.4 ns |
| osc | 25 | 97.8 | 93.6 | reset sequencer |

Copies outside their region set: 0 (607 moved, 4 swapped). Synchronizer inputs: 25 groups,
1,169 paths, worst routed delay 4.66 ns. The lanes of this run still shared the die in patches
instead of the planned bands.

Out of context, the lane alone reaches 102.6 MHz against 107 (tagger map step to the probe
buffer read pointer, 9.8 ns), after the register slice took it from 89.5 MHz.

### Open after run 4

- The core clock fails at 69.6 MHz because of the lane reset fan-out, then the framer.
- No run has been made without `--timing-allow-fail`, and only seed 1 has a routed result.
- nextpnr-ecp5 0.11.1 printed no hold analysis.
