# Full place-and-route run 17

Run 17 places the netlist of commit b83b246 (same RTL as daa13f0, synthesized flattened by
`make synth`: 63,156 LUTs, 48,293 flip-flops, 400 LUT RAM write ports, 151 block RAMs) with the
copies in their stripes. The first placements of seeds 1 to 4 ran side by side through `make`
(690 to 727 s each, one thread). The second placements ran through the same targets with no
`--timing-allow-fail`. The diagnosis runs below were made by hand with `--run` scripts that call
the flow's own region script.

## Why the legalisation failed

The static placer solves every cell's place without regions, then legalises each cell by a random
search in a growing square around its solved place. Once the square is wider than the rip-up
radius (two tiles at first) it rips up a single cell on the chosen site and queues it again, and it
gives up when the queue has been popped eight times per cell. Every flip-flop of a tile shares
clock and set/reset, and the two of a slice share the enable (`Arch::slices_compatible`), so
ripping up one flip-flop never frees a tile that holds flip-flops of another control set.

We ran the second placement of seed 1 with the region script of b83b246 and caught the error:

```
Info: Strict legalising 78438 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
DIAG unplaced cells: 27509
DIAG      5630 ('TRELLIS_FF', 'held', '')        (every one fed on M, so not in a cluster)
DIAG stripe 18 key ('$glbnet$core_clk', 'g_lane[2].lane_path.framer_rst'): 37 unplaced,
     room in same-set tiles 0 FFs, tiles without FF 0
```

Every cluster (carry chains, LUT RAMs, LUT and flip-flop pairs) had been placed, and the queue
still held 5,630 held flip-flops, 12 held LUTs and 21,867 other cells. `flow/stripe_room.py` counts the same
on the first placement of seed 1. Two thirds of the 23,504 held cells sit outside their stripe
there, up to nine rows away at the top and bottom edges, where the third set's stripe is far.
Stripe 18, the last set-A stripe, takes the set-A copies of the bottom 19 rows:

```
room: rows from the first-placement site to the stripe: 0: 8095, 1: 3168, 2: 3434, 3: 3167, 4: 3218, 5: 1352, 6: 230, 7: 192, 8: 302, 9: 346
room: stripe  set  tiles  held FF  own set need empty empty room
room:      2    c    492     1023      382        641        920
room:     18    a    492     1245      132       1113        856  short
```

So the held flip-flops come to their stripe late and find its tiles taken by other control sets.
The legaliser ripped up cells in a chain until it gave up (seed 1 of runs 16 and 17) or searched
without end.

## Fix

The region script now binds every held flip-flop, LUT, and LUT with its paired flip-flop to a site
of its stripe before placement (section SEED PLACES of `flow/regions.py`). Each goes near its
column and row of the first placement, into a tile of its own control set where one is within
two tiles. Pairs are bound strong, as the legaliser binds clusters, and single cells weak, so the
refinement can still move both. Every seeded tile must pass nextpnr's own legality check. With a
planted control set that ignores the reset net, 1,089 seeded tiles failed it and the script
stopped. The placer keeps the bound cells in place while it solves the rest. Carry chains and LUT
RAMs (1,912 held cells) are still legalised by the placer.

```
regions: seeded 4877 pairs, 11810 flip-flops and 28 LUTs in 3471 tiles, 1912 left to the placer
Info: Strict legalising 61723 cells...
Info: HPWL after legalise: 542996.000000 (delta: 89849.718750)
```

The legalisation passed on all four seeds in under 40 s, where the old script failed after 6 minutes
in it on seed 1. After the refinement, `flow/regions_fix.py` moved 358 to 519 copies back into their set
and swapped 34 to 47.

| Figure | Runs 14 to 16 | Run 17 seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| Strict legalisation | failed or never ended | passed | passed | passed | passed |
| Wirelength after refinement, against the first placement | | +21 % | +32 % | +24 % | +19 % |
| Routing | none | diverged | diverged | 127 iterations, 321 s | diverged |
| Least overused wires, at iteration | | 1,407 at 26 | 10,258 at 11 | 0 | 6,549 at 18 |
| Overused wires when stopped | | 29,434 at 79 | 32,565 at 31 | | 29,132 at 41 |
| Core clock, target 80 MHz | | | | 59.2 | |
| Link-rx clock, target 120 MHz | | | | 95.2 | |
| Link-tx clock, target 120 MHz | | | | 112.6 | |
| Osc clock, target 25 MHz | | | | 52.5 | |
| Crossing clock, target 40 MHz | | | | 740.7 | |
| Worst hold slack, every clock | | | | 0.259 ns (crossing 0.369) | |
| Copies outside their set | | | | 20 | |

Seed 3 took 18.2 minutes: 40 s to pack and seed, 5.3 minutes to solve, under 40 s to legalise,
6.0 minutes of refinement and 5.4 minutes of routing. It fails the core and both link clocks, as
the placement without stripes does (run 14). Its rows between the two nearest copies of a bit are
a median of 2 and at most 7. nextpnr reports no hold violation, and `flow/hold.py` gives 0.259 ns
on every clock. The 20 copies outside their set are those of the two carry chains of lane 2's
tagger (`probe_buffer.wr_ptr_reg`, `sweep_reg`) that hold copies of two sets, which the region
script leaves without a region. No stripe alone can hold such a chain, so only a netlist in which
the copies don't join the counter's chain can clear them.

## Routing

Seeds 1, 2 and 4 did not converge. The overused wires fell to a minimum within 30 iterations and
then rose, and we stopped those runs. Seed 1 was placed and routed again with
`--router2-heatmap`. At its minimum (iteration 26), 73 % of the congestion lies in stripes 18 to
20, the bottom 14 rows, around lane 2's tagger (x 77 to 89). Its hottest tiles hold eight tagger
LUTs each, and tiles with 32 or more distinct input nets have 0.94 congested wires each, against
0.2 to 0.35 for the rest. The most congested nets are the tagger's reset, map bank addresses, list
addresses and FIFO level. Held flip-flops don't mark the hot tiles, since tiles with eight seeded
flip-flops carry 0.58 congested wires and tiles without one carry 0.47. This is the bottom edge,
where the set-A copies of 19 rows share one stripe and the tagger's logic is packed around them.

## Not checked or open

- Seeds 1, 2 and 4 have no routed result, so they have no clock, hold or stripe figures. The
  routing congestion at the bottom edge is not mended. Spreading lane 2's tagger or moving the set
  stripes at the die edges are the next steps, and neither was tried.
- Every clock but osc and crossing fails on seed 3, as it does without stripes.
- The 20 copies in the mixed carry chains of lane 2's tagger stay outside their set on every
  seed, so `flow/report.py` fails its region check.
- `make pnr-seeds` stopped on each seed, so `flow/hold.py` and `flow/report.py` were run by hand
  on the routed outputs of seed 3.
- The legaliser figures come from seed 1 only. Seeds 2 and 3 of the old script were not run again.
