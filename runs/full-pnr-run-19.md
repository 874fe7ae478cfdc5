# Full place-and-route run 19

Run 19 places and routes the netlist in which no triplicated copy takes its next state from a
carry cell (`SPLIT_CARRY`, commit 417b354), synthesized flattened by `make synth`: 59,320 LUT
equivalents, 48,448 flip-flops, 151 block RAMs, packed into 64,054 of 83,640 logic cells (77 %).
`make check-carry` counts 0 of its 2,442 kept copies fed by a carry cell, and the region script
finds no copy in a carry chain. The flow is that of run 18, with the placement written before
routing (commit a8d03ad), so that the stripes of a seed whose routing does not finish are checked
too. `make -k -j8 build/flow/pnr-{1..8}/hold.csv` ran seeds 1 to 8 side by side with one thread
each and no `--timing-allow-fail` at commit 70b612d, seeds 9 and 10 followed, and seeds 11 to 16
ran the same way at commit 490df88. Seeds 7, 9 and
10 were placed again by hand, with the same command as the make recipe, under the later region
script (below). Each seed took 13 to 15 minutes for the guide placement and about 10 for the
second placement.

## Results

| Seed | HPWL after legalisation | Placement estimate core, link-rx, link-tx (MHz) | Least overused wires, at iteration | Then | Copies outside |
|---|---|---|---|---|---|
| 1 (committed) | 566,228 | 51.8, 99.1, 84.5 | 1,513 at 24 | 5,116 at 42, stopped | 1 |
| 2 | 533,710 | 51.2, 85.0, 101.6 | 287 at 40 | 4,786 at 84, stopped | 0 |
| 3 | 547,408 | 60.7, 77.0, 85.5 | 181 at 46 | 3,847 at 91, stopped | 0 |
| 4 | 613,245 | 54.0, 85.1, 102.9 | 3,827 at 18 | 5,185 at 26, stopped | 0 |
| 5 | 575,824 | 58.7, 86.5, 103.6 | 1,565 at 29 | 3,647 at 50, stopped | 0 |
| 6 | 537,501 | 58.2, 86.9, 72.7 | 1,492 at 22 | 4,312 at 44, stopped | 0 |
| 7 | 566,525 | 59.9, 76.2, 96.8 | 0 at 146 | routed | 1 |
| 8 | 535,656 | 49.1, 94.5, 73.7 | 190 at 47 | 4,755 at 94, stopped | 0 |
| 9 | 625,877 | 57.1, 79.2, 96.1 | 5,854 at 16 | 20,495 at 33, stopped | 1 |
| 10 | 594,790 | 55.1, 91.6, 94.5 | 286 at 55 | 19,575 at 97, stopped | 7 |
| 11 | 564,724 | 60.5, 90.3, 107.0 | 3,182 at 20 | 9,351 at 37, stopped | 0 |
| 12 | 548,376 | 60.3, 85.5, 69.9 | 564 at 44 | 4,991 at 94, stopped | 0 |
| 13 | 582,216 | 53.8, 95.1, 101.6 | 56 at 78 | 12,309 at 133, stopped | 0 |
| 14 | 536,654 | 64.2, 90.3, 82.8 | 50 at 119 | 10,078 at 216, stopped | 0 |
| 15 | 566,673 | 63.8, 99.1, 77.6 | 1,884 at 24 | 9,925 at 50, stopped | 0 |
| 16 | 543,453 | 64.5, 99.1, 67.2 | 2,638 at 20 | 9,506 at 45, stopped | 0 |
| 7, pair move of 490df88 | 566,525 | 59.9, 76.2, 96.8 | 1 at 165 | 1,130 at 260, stopped | 0 |
| 9, pair move of 490df88 | 625,877 | | 5,620 at 16 | 8,966 at 24, stopped | 0 |
| 10, region script of 490df88 | 594,790 | 55.1, 91.6, 94.5 | 449 at 37 | 10,328 at 71, stopped | 0 |

Seed 7 routes, with one copy outside its set. On the other seeds the overused wires fall for 16
to 55 iterations and then rise again with the wire count (1.28 to 1.34 million wires), as in runs
17 and 18, and those runs were stopped. The placement is deterministic: seeds 1 to 4 gave the same
wirelength and the same routing course in a first go of this netlist. Placed again with the region
script that moved its stray copy into its stripe, seed 7 came down to one overused wire and then
diverged too, so one moved flip-flop decides whether this image routes.

Seed 7, by hand with `flow/hold.py` and `flow/report.py`, because nextpnr stops with an error on
the failed clocks after writing its outputs:

```
$glbnet$core_clk                               51.9       80.0 FAIL
$glbnet$lrx_clk                                92.6      120.0 FAIL
$glbnet$ltx_clk                               100.7      120.0 FAIL
$glbnet$osc_clk$TRELLIS_IO_IN                  51.9       25.0
xing_global                                   718.9       40.0
TRELLIS_COMB       64054 of   83640 (77%)
copies placed: a=6094 b=6094 c=6100, outside their region: 1
  outside region: g_lane_reset[2].flushed_reg.copy_a.state_TRELLIS_FF_Q
rows between the nearest copies: min 0, median 2, max 9
nextpnr hold violations: 0
clocks.left_pll/CLKOS                         73399        0.259
clocks.lrx_divider/CDIVX                      17310        0.259
clocks.ltx_divider/CDIVX                       4986        0.259
osc_clk$tr_io/O                                5001        0.259
xing_clk$tr_io/O                                  3        0.401
synchronizer inputs: 60 groups, 1365 paths, worst 5.53 ns
  least margin 2.81 ns: g_rx[*].reset.copy_c.chain.LSR, 5.53 of 8.33 ns
pnr-7: 0 passed, 1 failed
```

Worst paths of seed 7:

```
core  lane 3 tagger_scrub_copy (83,71) -> cancel (91,87) 5.24 ns -> back_mask -> scrub_block copy (91,84)
      33 segments, 19.25 ns (16.16 routing)
lrx   g_rx[11].link_loss_step (48,30) -> receiver bucket check (13,69) 5.57 ns -> control copy (13,72)
      10.80 ns (9.36 routing)
ltx   g_tx[9].local_reset copy (111,40) -> FIFO read fill (115,69) -> read pointer copy (114,87)
      9.93 ns (8.81 routing)
```

The core path is the tagger's scrub and cancel logic of runs 17 and 18, with 15 LUT levels. The
link paths start at a flip-flop placed 40 to 47 rows away from the unit it drives: the receiver's
own configuration register, which the placer puts halfway to the voted copies, and a transmitter's
reset copy. The placement picture shows the lanes out of the order of their pins, lane 1 (links in
at rows 38 to 44) above lane 0 (rows 14 to 35), so the data of the two lanes crosses.

## Copies outside their set

No copy sits in a carry chain any more. With the region script of commit 70b612d, seeds 1, 7 and
9 each left one copy outside its stripe (`g_lane[1].lane_path.tagger.probe_bad_reg.copy_b`,
`g_lane_reset[2].flushed_reg.copy_a`, `g_tx[11].fifo.rd_fill_reg.copy_a`) and seed 10 seven, the
write side of the receive FIFO of link 6. That script did not move a flip-flop whose DI net was
connected, and the seven found no free or swappable site of their clock and reset within eight
columns. The script of commit 490df88 moves a copy paired with its LUT together with the LUT into
a free logic cell anywhere in the stripe rows near its row, and lets a single copy that finds no
site near it take a free site anywhere in those rows. Seeds 7 and 9 were placed again with its
pair move (b675a36 with the wider search) and seed 10 with 490df88 itself. None of the three has a
copy outside, and the two nearest copies of a bit lie a median of 2 and at most 7 to 9 rows apart.

## Why the routing diverges, and four attempts

The router's congestion maps (`--router2-heatmap`) on seeds 1, 2 and 4 of the netlist of run 18
showed the overuse in bands along the block RAM rows (rows 22, 46, 70 and 82), where the static
placer put the RAMs of two lanes into one row (46 of 52 sites in row 46 on seed 3 of run 18), and
at the least overuse of seed 4 in two spots, at the right end of row 22 beside the transmitters and
left of the middle of row 82. Over the iterations the overuse is in the general wires (H02, V02,
H06, V06), not in a special resource. Three changes were tried first on the netlist of 417b354,
none taken:

- Timing-driven weighting off. Router2 scales the congestion cost of an arc by
  max(0.05, 1 - criticality²), so an arc on a path near the worst slack nearly ignores congestion,
  and with thousands of failing endpoints that could keep the router from converging. Seeds 1 to 4
  with `--no-tmdriv` (which also turns off timing-driven placement) diverged sooner: least overuse
  2,715, 1,463, 729 and 4,781 wires, then 6,888 to 9,884 with 1.34 to 1.37 million wires. The
  weighting is not the cause.
- One block RAM row per lane (`flow/ram_rows.py`, commit 46b3462, merged without its change).
  Each lane's 37 RAMs bound to its own row in the order sorter, tagger, framer, for the guide and
  the final placement. The wirelength after legalisation fell by 8 % (497,731 to 517,240), the
  placement estimates of link-rx rose to 99 to 104 MHz and of link-tx to 91 to 96 MHz, but the
  core estimate fell to 48 to 54 MHz, and routing diverged on seeds 1 to 4 (least overuse 657 to
  1,058 wires).
- The HeAP placer for the second placement. Seed 1 with and without the RAM rows and seed 2 with
  them stopped in HeAP's legalisation ("Unable to find legal placement" for a held flip-flop after
  10,001 attempts). Seed 2 placed (core estimate 58.0 MHz) and routing diverged from 2,247
  overused wires at iteration 25.

A fourth attempt followed, on the router's weights:

- History-led negotiation (`--router2-alt-weights`). Router2 adds 2 to the weight of present
  congestion after every iteration, so after 100 iterations an overused wire costs about 200 times
  its base, and the arcs that must leave it take long detours. That matches the wire count rising
  with the overuse on every diverging seed. The alternative weights hold the present weight at 5
  and let the history cost do the work. Seeds 1 to 4, 7, 8, 13 and 14, placed with the final
  region script (no copy outside), no longer diverged: the overuse fell slowly on 1.26 to 1.28
  million wires, to a least of 100 (seeds 7 and 14) to 994 wires (seed 4) after 374 to 1,126
  iterations, and stood at 100 to 1,154 wires when the runs were stopped after 387 to 1,217
  iterations, about 35 minutes of routing. None reached zero, so this is not taken
  either.

The image has 77 % of the logic cells in use and 17 % more LUTs than the requirements' estimate.
Run 11, which met every clock, had no scrubber, host port or loss monitor. The routing demand of
this netlist is close to what the router can resolve on this device with the lanes spread over
the width of the die by their RAM rows, and most seeds leave a few hundred to a few thousand
overused wires.

## Not checked or open

- The committed seed (1) does not route, so it has no clock, hold or crossing figure, and no
  bitstream of the main image exists. `make golden-flash` was not run.
- The only routed image (seed 7 with the region script of 70b612d) has one copy outside its set.
  With the final region script fourteen seeds (1 to 4 and 7 to 16) have no copy outside, and none
  of them routes.
- Seed 7 fails the core, link-rx and link-tx clocks.
- The picture of seed 7 (`flow/picture.py`) was replaced by that of run 20 seed 7.
