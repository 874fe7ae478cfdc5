# Full place-and-route run 21

Run 21 places and routes the netlist of commit babccba, in which the crossing counter takes its
wrap from a triplicated register and the FIFO pointer steps leave the reset out, on the worst
core, link-rx and link-tx paths of run 20. It was synthesized flattened by `make synth`: 59,454 LUT
equivalents, 48,543 flip-flops, 151 block RAMs, packed into 64,220 of 83,640 logic cells (77 %).
The flow and region scripts are those of run 20. Seeds 1, 3, 4, 5, 7, 9, 13 and 15 ran side by
side with one thread each as `make PNR_EXTRA=--timing-allow-fail .../pnr-N/hold.csv` in a build
folder of their own, then seeds 2, 6, 8, 10, 11, 12, 14 and 16 and then seeds 17 to 24 the same
way in `build/`. Each guide placement took about 15 minutes and each second placement about 10.

## Results

Seeds 17 and 21 route, after 115 and 178 iterations. On the other seeds the overused wires fall
for 15 to 61 iterations (211 and 239 on seeds 24 and 9) and then rise again with the wire count,
as on fifteen seeds of run 20 and in runs 17 to 19. Each of them was stopped once its overuse had
risen for at least 10 iterations to several times its least. Before routing, the region fix moved
334 to 574 copies of each seed into their stripes and left none outside (`regions: ... 0 left
outside` on every seed), and routing moves no cell. Seed 21 becomes the committed seed
(`flow/seed`, 7 before), because it routes with the faster core clock of the two.

| Seed | HPWL after legalisation | Placement estimate core, link-rx, link-tx (MHz) | Least overused wires, at iteration | Then, stopped |
|---|---|---|---|---|
| 1 | 574,978 | 58.3, 91.0, 99.1 | 3,418 at 19 | 5,687 at 28 |
| 2 | 558,799 | 58.2, 79.2, 85.5 | 1,556 at 27 | 18,432 at 63 |
| 3 | 586,130 | 56.6, 94.8, 94.4 | 5,763 at 15 | 8,111 at 22 |
| 4 | 562,119 | 53.6, 95.0, 85.0 | 991 at 28 | 6,972 at 52 |
| 5 | 605,447 | 51.6, 88.3, 77.7 | 2,948 at 21 | 9,619 at 36 |
| 6 | 562,279 | 63.9, 95.0, 95.1 | 129 at 61 | 8,036 at 136 |
| 7 (committed before) | 591,416 | 58.0, 95.5, 91.2 | 5,715 at 16 | 11,366 at 26 |
| 8 | 606,794 | 54.4, 77.5, 101.6 | 1,887 at 28 | 8,256 at 48 |
| 9 | 551,816 | 66.0, 106.3, 82.4 | 1 at 239 | 5,115 at 400 |
| 10 | 597,713 | 59.0, 84.0, 100.4 | 3,484 at 18 | 7,011 at 32 |
| 11 | 541,808 | 60.7, 91.7, 93.9 | 509 at 31 | 10,715 at 79 |
| 12 | 556,023 | 56.5, 90.7, 82.3 | 484 at 32 | 9,749 at 87 |
| 13 | 550,797 | 50.5, 78.3, 97.2 | 646 at 43 | 8,365 at 82 |
| 14 | 570,911 | 61.0, 91.7, 73.7 | 650 at 35 | 7,686 at 75 |
| 15 | 567,333 | 46.3, 103.8, 79.9 | 1,310 at 22 | 9,320 at 49 |
| 16 | 601,966 | 52.6, 90.3, 74.7 | 4,034 at 20 | 10,756 at 35 |
| 17 | 561,254 | 50.5, 82.6, 85.9 | 0 at 115 | routed |
| 18 | 560,637 | 65.9, 75.8, 86.3 | 387 at 40 | 3,421 at 78 |
| 19 | 554,335 | 56.6, 106.5, 78.4 | 188 at 52 | 6,217 at 95 |
| 20 | 568,315 | 56.2, 90.8, 93.4 | 288 at 40 | 6,238 at 79 |
| 21 (committed) | 536,248 | 59.5, 82.4, 85.0 | 0 at 178 | routed |
| 22 | 606,416 | 48.5, 102.0, 75.1 | 2,828 at 25 | 6,344 at 38 |
| 23 | 584,035 | 62.5, 94.6, 101.1 | 817 at 35 | 6,929 at 75 |
| 24 | 557,161 | 45.9, 109.0, 76.1 | 15 at 211 | 8,474 at 336 |

Seeds 17 and 21, by hand with `flow/report.py` (both fail on their clocks, so `make pnr` fails):

| | Seed 17 | Seed 21 | Run 20 seed 7 |
|---|---|---|---|
| core (80 MHz) | 55.5 | 61.8 | 60.3 |
| link-rx (120 MHz) | 101.3 | 100.2 | 92.8 |
| link-tx (120 MHz) | 97.4 | 100.2 | 99.7 |
| osc (25 MHz) | 51.4 | 54.1 | 52.1 |
| hold, worst of every clock (ns) | 0.259 (crossing clock 0.369) | 0.259 (crossing clock 0.369) | 0.259 (0.401) |
| copies outside their stripe | 0 | 0 | 0 |
| rows between the nearest copies, median and most | 2, 7 | 2, 9 | 2, 8 |
| synchronizer inputs, worst (60 groups, 1,365 paths) | 6.11 ns | 5.49 ns | 6.45 ns |
| least margin | 2.46 ns, `g_rx[*].reset.copy_c.chain.LSR` | 3.38 ns, `g_tx[*].flush_sync.meta.M` | 3.18 ns |

```
seed 21
$glbnet$core_clk                               61.8       80.0 FAIL
$glbnet$lrx_clk                               100.2      120.0 FAIL
$glbnet$ltx_clk                               100.2      120.0 FAIL
$glbnet$osc_clk$TRELLIS_IO_IN                  54.1       25.0
copies placed: a=6135 b=6130 c=6123, outside their region: 0
nextpnr hold violations: 0
synchronizer inputs: 60 groups, 1365 paths, worst 5.49 ns
  least margin 3.38 ns: g_tx[*].flush_sync.meta.M, 4.96 of 8.33 ns
pnr-21: 0 passed, 1 failed
```

Worst paths (from `report.json`):

```
seed 21
core  lane 2 framer_reset copy (70,14) -> after_reset, discontinuity -> output slice
      -> g_link[1] buffer stage_valid copy (116,72)     11 LUTs, 16.17 ns (13.79 routing), longest wire 4.84 ns
lrx   g_rx[11] receiver control copy (4,79) -> lost, delivering, packet_valid -> control copy (3,75)
                                                        8 LUTs, 9.98 ns (8.14 routing), longest wire 2.02 ns
ltx   g_tx[10].local_reset copy (122,31) -> transmitter ready (comma_due, reset) -> FIFO pop
      -> read Gray copy (116,91)                        6 LUTs, 9.99 ns (8.51 routing), longest wire 2.67 ns
seed 17
core  ECC log read register (81,47) -> decoder -> block RAM write (80,46)
                                                        14 LUTs, 18.01 ns (14.97 routing)
lrx   g_rx[11].link_loss_step (79,35) -> g_rx[9] receiver score -> control copy (10,59)
                                                        7 LUTs, 9.87 ns, longest wire 5.85 ns
ltx   g_tx[8].local_reset copy (113,40) -> FIFO pop -> read pointer copy (119,71)
                                                        6 LUTs, 10.27 ns (8.79 routing)
```

The crossing counter's wrap is gone from the worst paths. The transmit FIFO's pop still takes
the link reset, because the transmitter's ready carries a reset term of its own
(`in_ready = control.spent && !comma_due && !rst`) that the FIFO's pop follows. The new worst core paths are a framer's reset
copy 46 columns and 58 rows from the buffer stage that it clears (seed 21) and the ECC log's
decode and write-back (seed 17, 101.3 MHz alone). On every routed seed since run 17 most of each
worst path is routing (80 to 90 %).

`flow/report.py` on seed 9, the nearest to routing, fails as it must for an unrouted run:

```
report.json missing, routing did not finish: clocks and utilisation not checked
copies placed: a=6135 b=6130 c=6123, outside their region: 0
triplicated flip-flops: 5831, two copies in one stripe: 0
rows between the nearest copies: min 1, median 2, max 8
hold.csv missing, hold not checked
no clock constraint read, clock crossings not checked
pnr-9: 0 passed, 1 failed
```

## Where the router fails

Seeds 9 and 13 were placed and routed again with `--router2-heatmap` added to `PNR_EXTRA`, which
writes the overuse of each iteration by grid position and by net. Seed 9 repeated its first run
iteration for iteration. `flow/congestion.py` sums the files by 10 x 10 tiles and by unit of a
lane. Its overuse is the heatmap's sum over grid positions, not the router's count of overused
wires:

```
seed 9  iterations 1 to 390, least overuse 2 at 239
iteration 30: overuse 684
  tiles (x, y) from: (20, 20) 94, (90, 80) 54, (30, 20) 50, (10, 20) 44, (30, 10) 38, (10, 80) 30
  nets: g_lane[0].lane_path.tagger.g_map 33, g_lane[2].lane_path.tagger.g_map 25, g_lane[0].lane_path.tagger.map_q_a_write 15, ...
iteration 239: overuse 2
  tiles (x, y) from: (20, 20) 2
  nets: g_lane[0].lane_path.tagger.g_map 2
iteration 390: overuse 3280
  tiles (x, y) from: (30, 10) 617, (30, 20) 516, (20, 20) 515, (20, 10) 379, (30, 0) 235, (10, 20) 160
  nets: g_lane[0].lane_path.tagger.g_map 211, g_lane[0].lane_path.sorter.readout 178, g_lane[0].lane_path.tagger.probe_buffer 117, ...
seed 13  iterations 1 to 82, least overuse 1292 at 43
iteration 43: overuse 1292
  tiles (x, y) from: (20, 40) 284, (30, 40) 178, (30, 50) 134, (10, 40) 106, (20, 50) 78, (40, 40) 64
  nets: g_lane[2].lane_path.tagger.g_map 107, g_lane[0].lane_path.sorter.readout 58, g_lane[2].lane_path.tagger.probe_buffer 57, ...
```

On both seeds the last overused wires lie in one lane's tagger beside a block RAM row, on the nets
of its twelve map banks (the port addresses and the read words into the banks' output registers),
and the rise starts there and spreads to the sorter readout and the probe buffer of the same
region. Each lane has twelve map banks. Each bank has its own two 10-bit port addresses and 26 read
bits into three 13-bit output registers, and the readers combine the output registers of the twelve
banks with an OR, so about a thousand nets of each lane start or end at its map banks. Seed 9's
placement drawn by `flow/picture.py` with the heatmap of iteration 360 as its third argument shows
lane 0 placed in two parts, with the overuse in the part beside the receivers, around the block RAM
row that holds its map banks.

The lanes are spread over the die on every seed, and the spread does not tell the seeds apart.
The mean distance of a lane's cells from their centroid is 18 to 39 tiles, and a lane's framer
lies 9 to 89 tiles from its tagger, on the routed seeds 17 and 21 (radius 20 to 36 tiles) as on
seed 3 (5,763), so a lane placed in two parts is not by itself what makes a seed fail (measured on each seed's
`placement.csv` with `flow/lane_spread.py`).

## Not met and not run

- Seeds 17 and 21 fail the core, link-rx and link-tx clocks, so no release bitstream exists,
  `make pnr` and `make bit` fail, and `make golden-flash` was not run. Of seeds 2 to 4, which
  `make pnr-seeds` places with the committed seed, none routes.
- The picture `run21-placement.png` is the committed seed 21 (`flow/picture.py`): receivers teal
  on the left, transmitters brown on the right, lanes 0 to 3 red, orange, green and blue, timing
  units purple, block RAM white.
- Not tried: the transmitter's ready without its reset term, a framer reset copy for each buffer,
  fewer nets at the tagger's map banks (a port's output register inside the block RAM, with its
  reset as the reader's clear), and a floorplan of the lanes, which the spread above does not
  point to.
