# Full place-and-route timing run 1

This run looks for the causes of the failed clocks of run 14 (section Without stripes) and measures
the RTL changes made for them. Every placement here is without stripes, so none is a release run.
Each netlist was synthesized flattened with `make synth`, and each seed was placed and routed by
hand with one thread:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --router router2 --threads 1 \
  --seed N --json kc_top.json --lpf constr/kc_top.lpf --timing-allow-fail --detailed-timing-report \
  --report report.json
```

`--timing-allow-fail` was added so that every run writes its report. It changes neither placement
nor routing, and the release flow does not use it. The baseline is the netlist of main at b83b246,
which has the RTL of daa13f0. Its seed 1 gives the figures and the paths of run 14 to the
picosecond. Each run took 16 to 18 minutes on a machine loaded to 12 to 15 runnable jobs.

## Causes

The failing paths of the baseline are 80 to 90 % routing, and each starts at a voted register that
drives logic spread over a large part of the die:

```
seed 1 lrx  g_rx[10].local_reset.copy_b (10,15) -> link_rst 3.00 ns -> fifo wr_room -> wr_push
            -> wr_bin_next -> wr_gray_copy                                       9.69 ns (8.04 routing)
seed 1 ltx  g_tx[11].local_reset.copy_c (67,31) -> link_rst (120,88) 5.21 ns -> fifo rd_valid
            -> transmitter since_comma LSR                                       11.04 ns (9.81 routing)
seed 1 core tagger.state_reg.copy_b (83,93) -> state decode -> g_map[0].g_bank[1].addr_a 6.15 ns
            -> addr_b 3.65 ns -> bank RAM address                               16.64 ns (14.99 routing)
seed 2 core framer_reset.copy_c (51,42) -> framer_rst 2.44 ns -> frame_rst (121,66) 2.10 ns
            -> output slice -> buffer advance -> buffer RAM CEB                  15.42 ns (12.78 routing)
```

- Each link had one voted reset copy for the receiver or transmitter, its FIFO side, its flush
  synchronizer and (on link-rx) its counters. The net has 341 loads on a receiver and 153 on a
  transmitter, and its worst net delay is 6.3 to 8.5 ns. The FIFO gates its ready and valid with
  the reset, so the net lies on the handshake into the pointers.
- The tagger decoded the voted map state for every bank address multiplexer, 24 per lane, which
  sit by the map banks in the block RAM row. The hops of 6.15 and 3.65 ns cover four tiles each.
- The framer's `frame_rst` (540 loads, up to 8.3 ns) reaches the three link buffers, which sit
  by the output links at the right edge.

## Changes

- Each link unit takes its own `kc_reset_copy` of the link root. These are the receiver, the
  counters and the FIFO write side on link-rx, and the transmitter and the FIFO read side on
  link-tx. A flush synchronizer takes its FIFO side's copy (commit 7b68668).
- Each tagger map holds its bank address selects in a triplicated register loaded from the next
  map state and the next scrub slot (commit ee63d7f). A first form with single flops was dropped
  because an upset could send a zero word of a clear to the wrong word, and a register per bank
  (commit 2bb6111) cost the lane out of context about 12 MHz.
- Each framer link buffer takes its own reset copy and flush register (commit d99eabb).

Every new register equals in every cycle the signal it replaces. The unit tests and `make tb-top`
pass unchanged, and a scratch copy of the tagger with an assertion of each select against the
decode it replaces ran through `test_tagger`, `test_tagger_scrub` and `test_tagger_dbe` without a
failure (504 scrub reads, 2 write-backs), and failed when a select was loaded from the current
state.

## Results

| Clock | Target (MHz) | Baseline seed 1 | Baseline seed 2 | 2bb6111 seed 2 | ee63d7f seed 1 | ee63d7f seed 2 |
|---|---|---|---|---|---|---|
| core | 80 | 60.09 | 64.87 | 61.48 | 62.46 | 59.34 |
| link-rx | 120 | 103.15 | 102.77 | 111.63 | 100.62 | 110.02 |
| link-tx | 120 | 90.61 | 110.08 | 117.34 | 104.10 | 94.98 |
| osc | 25 | 53.81 | 52.50 | 54.71 | 57.42 | 55.75 |

The netlist of 2bb6111 diverged in routing on seed 1 (2,333 overused wires at the router's 108th
iteration, rising), and that of d99eabb on seed 2 (3,643 at the 551st), so both runs were
stopped. Seed 1 of d99eabb gave core 62.58, link-rx 103.91 and link-tx 109.71 MHz. The netlist
of ee63d7f packs into 63,285 logic cells and 48,749 flip-flops, against 63,156 and 48,293.

The tagger's map state and the framer's reset are gone from the worst paths, but the clocks did
not gain as a whole. Link-tx gained 13.5 MHz on seed 1 and lost 15.1 on seed 2, link-rx gained 7.3
MHz on seed 2 and lost 2.5 on seed 1, and core lost 5.5 MHz on seed 2. Seed 2 of ee63d7f needed 410
router iterations (24 minutes) against 89 for the baseline. On seed 1 of ee63d7f a transmitter's reset has 64 loads and its FIFO side's 89, at
up to 5.9 ns, and `frame_rst` has 264 loads, with 92 on each buffer's reset. A receiver's own reset
still has 220 loads at up to 8.8 ns. No clock is met, and the worst paths moved:

```
seed 1 core tagger_scrub_copy (92,60) -> map_hit -> back_mask -> map_scrub_go -> cancel
            -> ... (35 steps)                                                    16.01 ns (12.74 routing)
seed 1 lrx  g_rx[2].fifo_reset.copy_c (45,7) -> fifo_rst (20,43) 4.19 ns -> wr_room -> wr_push
            -> wr_gray_copy                                                       9.94 ns (8.46 routing)
seed 1 ltx  g_tx[11].fifo_reset.copy_b (113,32) -> fifo_rst (114,87) 3.15 ns -> transmitter
            -> fifo rd_bin_next -> rd_fill                                        9.61 ns (7.77 routing)
seed 1 lrx  g_rx[2].receiver.packet_window -> CRC remainder (10 LUTs)           9.62 ns (d99eabb)
seed 2 core tagger g_map[1].g_bank[1] q_a_write (94,45) 4.89 ns -> write decoder 4.01 ns
            -> write_merged -> write_data_4                                      16.85 ns (14.66 routing)
seed 2 lrx  g_rx[10].local_reset.copy_c (56,36) -> link_rst (8,92) 3.45 ns
            -> receiver settle count                                              9.09 ns
seed 2 ltx  g_tx[11].fifo_reset.copy_c (106,33) -> fifo_rst (110,90) 4.07 ns -> fifo rd_valid
            -> transmitter since_comma LSR (112,30) 3.10 ns                      10.53 ns (8.95 routing)
seed 2 ltx  g_tx[11].flush_sync.stable (70,52) -> rd_flush (120,79) 3.39 ns -> transmitter
            -> fifo rd_bin_next -> rd_gray_copy                                   8.52 ns (2bb6111)
```

The reset copies of a link still sit 35 to 55 tiles from the unit they reset. Every copy of every
link takes the domain's asynchronous request, one net across the die, and the placer pulls the
copies at the edge of that net towards its center. The flush synchronizers of the transmitters
are pulled the same way by the flush request. A fix would give the copies a request net of their
own per link, or place them with a constraint. Neither was tried.

## Out of context

The lane alone (`make ooc-lane` and `make ooc-lane-seeds`, heap placer, 107 MHz):

| Netlist | Default seed | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| b83b246 | 109.2 | 100.5 | 104.3 | 96.0 | 103.0 |
| 7b68668 (single select flops per map) | 101.0 | 95.9 | 93.9 | | |
| 2bb6111 (select register per bank) | 92.4 | 91.2 | 90.0 | 87.3 | 88.7 |
| ee63d7f (select register per map) | 93.1 | 96.7 | 89.7 | 100.4 | 99.5 |

The lane no longer reaches 107 MHz on its default seed. Its worst paths are the framer's scrub
word into the frame room flag (seeds 1 and 3 at b83b246 too), the tagger's scrub wait into a map's
select register, and the tagger's write valid into the probe buffer.

## Not checked

- No seed meets any fast clock, so `make pnr-seeds` still fails.
- Stripes: no placement with the copies in their stripes was run.
- Seeds 3 and 4, hold and the crossing delays were not run for any netlist here.
- Seed 1 of 2bb6111 and seed 2 of d99eabb were stopped in routing.

## Outcome

The changes were not taken into the image. Their commits (7b68668, 2bb6111, d99eabb, ee63d7f)
stay in the history through a merge that keeps the RTL without them, because no clock gained
as a whole, the lane lost about 16 MHz out of context on its default seed, and routing converged
more slowly.
