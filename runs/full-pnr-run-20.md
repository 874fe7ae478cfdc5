# Full place-and-route run 20

Run 20 places and routes the netlist of commit ac6dcc2, in which the sorter insert's late test
takes the restart hold as a borrow and the tagger, sorter scrub slot and framer take their scrub
limits and compares from registers (`runs/ooc-lane-restart.md`). It was synthesized flattened by
`make synth`: 59,485 LUT equivalents, 48,540 flip-flops, 151 block RAMs, packed into 64,251 of
83,640 logic cells (77 %). `make check-carry` counts 0 of its 2,454 kept copies fed by a carry
cell. The flow and region scripts are those of run 19 (commit 490df88 and later, unchanged).
Seeds 1 to 8 ran side by side with one thread each as
`make PNR_EXTRA=--timing-allow-fail build/flow/pnr-N/hold.csv`, and seeds 9 to 16 followed the same way. `make` removed each seed's
configuration after the hold check as an intermediate file, which `mk/flow.mk` now keeps. Each seed took about 15 minutes for the guide placement and 10 for the second placement.

## Results

| Seed | HPWL after legalisation | Placement estimate core, link-rx, link-tx (MHz) | Least overused wires, at iteration | Then | Copies outside |
|---|---|---|---|---|---|
| 1 (committed up to run 19) | 603,629 | 58.1, 81.8, 96.8 | 2,364 at 20 | 18,021 at 48, stopped | 0 |
| 2 | 567,771 | 52.4, 70.5, 93.4 | 1,162 at 24 | 22,030 at 63, stopped | 0 |
| 3 | 583,983 | 51.8, 75.9, 84.0 | 822 at 33 | 13,940 at 76, stopped | 0 |
| 4 | 570,496 | 49.5, 72.5, 82.0 | 386 at 44 | 12,269 at 97, stopped | 0 |
| 5 | 561,119 | 54.9, 85.4, 97.9 | 891 at 31 | 15,272 at 78, stopped | 0 |
| 6 | 597,972 | 60.9, 82.8, 73.7 | 1,115 at 30 | 16,411 at 69, stopped | 0 |
| 7 (committed from this run) | 561,322 | 56.1, 91.8, 70.5 | 0 at 91 | routed | 0 |
| 8 | 590,947 | 54.9, 101.7, 94.4 | 3,628 at 23 | 11,805 at 42, stopped | 0 |
| 9 | 607,391 | 59.8, 80.4, 102.9 | 567 at 41 | 5,957 at 65, stopped | 0 |
| 10 | 618,418 | 52.8, 89.3, 114.6 | 5,609 at 16 | 8,001 at 26, stopped | 0 |
| 11 | 605,466 | 61.0, 88.8, 93.9 | 3,256 at 20 | 7,863 at 34, stopped | 0 |
| 12 | 589,422 | 62.9, 81.1, 90.8 | 3,887 at 21 | 10,950 at 38, stopped | 0 |
| 13 | 562,723 | 65.7, 69.6, 104.2 | 438 at 30 | 3,331 at 60, stopped | 0 |
| 14 | 592,782 | 55.1, 94.5, 70.2 | 3,235 at 20 | 5,775 at 32, stopped | 0 |
| 15 | 547,282 | 50.6, 76.5, 76.5 | 433 at 38 | 3,406 at 72, stopped | 0 |
| 16 | 613,502 | 55.0, 81.1, 80.8 | 5,391 at 19 | 6,260 at 23, stopped | 0 |

Seed 7 routes with every copy in its stripe, after 91 iterations. On the other fifteen seeds the
overused wires fell for 16 to 44 iterations to between 386 and 5,609 and then rose again with the
wire count, as in runs 17 to 19. They were stopped 4 to 53 iterations after their least, at 1.2 to
32 times it, so seeds 10 and 16 were stopped early in the rise. No seed has a copy outside its
stripe. Seed 7 is now the committed seed (`flow/seed`), because it is the only one that routes, so
the committed seed has hold, stripe and crossing figures. `make pnr` still fails, on its clocks.

Seed 7, by hand with `flow/report.py`:

```
$glbnet$core_clk                               60.3       80.0 FAIL
$glbnet$lrx_clk                                92.8      120.0 FAIL
$glbnet$ltx_clk                                99.7      120.0 FAIL
$glbnet$osc_clk$TRELLIS_IO_IN                  52.1       25.0
xing_global                                   781.9       40.0
TRELLIS_COMB       64251 of   83640 (77%)
copies placed: a=6122 b=6125 c=6122, outside their region: 0
triplicated flip-flops: 5830, two copies in one stripe: 0
rows between the nearest copies: min 1, median 2, max 8
nextpnr hold violations: 0
clocks.left_pll/CLKOS                         73575        0.259
clocks.lrx_divider/CDIVX                      17310        0.259
clocks.ltx_divider/CDIVX                       4986        0.259
osc_clk$tr_io/O                                5001        0.259
xing_clk$tr_io/O                                  3        0.401
synchronizer inputs: 60 groups, 1365 paths, worst 6.45 ns
  least margin 3.18 ns: g_tx[*].flush_sync.meta.M, 5.15 of 8.33 ns
pnr-7: 0 passed, 1 failed
```

Worst paths of seed 7 (from `report.json`):

```
core  xing_counter.len_reg copy (37,14) -> orbit wrap -> xing_counter.orbit_reg copy (66,29)
      16 LUTs, 16.59 ns (13.92 routing), longest wire 3.12 ns
lrx   g_rx[10].local_reset copy (44,37) -> receive FIFO write-side reset (23,66) -> wr_room copy (40,54)
      8 LUTs, 10.77 ns (8.94 routing), longest wire 2.84 ns
ltx   g_tx[11].local_reset copy (63,32) -> transmit FIFO read fill (121,47) -> read Gray copy (122,63)
      4 LUTs, 10.03 ns (8.91 routing), longest wire 3.76 ns
```

## Cause and what changed since run 19

The tagger's scrub and cancel path, the worst core path of runs 17 to 19 (15 LUT levels, 19.3 ns
on run 19 seed 7), is gone, and the core clock rose from 51.9 to 60.3 MHz on seed 7. The new worst
core path is the crossing counter's wrap at the orbit length in force, whose length copy (37,14) and
count (66,29) lie 29 columns and 15 rows apart. The link paths are the
reset distribution of run 19: a link's local reset copy is placed between the reset sequencer and
its unit, 20 to 60 columns from the FIFO that it resets. The lanes are placed with lane 0 at the
top, lane 1 below it, and lanes 2 and 3 side by side at the bottom.

## Tried and not taken

Each link's local reset copies were seeded at the middle of the cells that they drive, in place
of their site in the first placement (commit 071117e, merged without its change). Seeds 3, 4, 7,
9, 13 and 15 were placed again with it from their guide placements of this run.

| Seed | Least overused wires, at iteration | Then | core, link-rx, link-tx (MHz) |
|---|---|---|---|
| 3 | 1,111 at 34 | 6,789 at 63, stopped | |
| 4 | 1,384 at 28 | 9,629 at 52, stopped | |
| 7 | 0 at 149 | routed | 55.8, 103.5, 91.4 |
| 9 | 1,854 at 23 | 12,445 at 46, stopped | |
| 13 | 601 at 34 | 4,949 at 60, stopped | |
| 15 | 0 at 238 | routed | 53.7, 97.2, 96.7 |

Two of the six seeds route, against one of sixteen without it, with every copy in its stripe and
hold met (0.259 ns) on both, but the core clock falls on seed 7 from 60.3 to 55.8 MHz and link-tx
from 99.7 to 91.4 MHz. The link-rx path still starts at a local reset copy 40 columns from the
FIFO write side that it resets (`g_rx[11]`, 9.67 ns), because the cells that it drives span the
receiver at the edge and the FIFO, so their middle is far from both.

## Not met and not run

- Seed 7 fails the core, link-rx and link-tx clocks, so no release bitstream exists, and
  `make golden-flash` was not run.
- Fifteen of sixteen seeds diverge in routing, the former committed seed 1 among them.
- Not tried: a pipeline stage after the crossing counter's length copy, and reset copies for each
  part of a link unit.
- The picture of seed 7 (`flow/picture.py`) was replaced by that of run 21, whose colours are
  the same: receivers teal on the left, transmitters brown on the right, lanes 0 to 3 red,
  orange, green and blue, timing units purple, block RAM white.
