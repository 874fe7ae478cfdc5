# Full place-and-route run 14

Run 14 is the first place and route of the image with every unit in. Its netlist is that of commit
2c01f9c, synthesized flattened (`make synth`, 20.7 minutes): 58,223 LUT equivalents, 48,293
flip-flops and 151 block RAMs, packed into 62,941 logic cells (75 %). Seeds 1 to 4 ran side by side
through `make -k -j4 pnr-seeds`, with no `--timing-allow-fail` and one thread each, on a machine
loaded to 8 to 15 runnable jobs. Run 15 took the same flow on the netlist of commit daa13f0
(63,156 logic cells), which differs in the tagger's clear list read address, and was stopped in the
same step once the cause below was found.

## Placement with stripes did not finish

The first placement without regions (`flow/guide.py`) ended on every seed in about 25 minutes.
The second placement, with each copy held in its stripe (`flow/regions.py`: 21 stripes of four
logic rows, 6,037 to 6,051 copies per set and 5,413 flip-flops and LUTs paired with them), reached
the static placer's strict legalisation about ten minutes later and stayed there:

```
regions: 21 stripes of 4 logic rows, constrained cells a=6037 b=6039 c=6051, paired cells 5413
Info: Strict legalising 78285 cells...
```

Seeds 3 and 4 were stopped after 50 minutes in that step and seeds 1 and 2 after 54 minutes. A
placement of the netlist without regions passed the same step in a few minutes. The legaliser
searches for a site of each cell in a growing square around its solver position and rips up only
cells that are not in a cluster, and it has no limit on the search for one cell, so a cluster
whose cells are held to two different stripes is searched for without end.

One such case was found. The packer puts a flip-flop fed by a carry cell into the carry chain's
cluster, and with the units flattened the three copies of a counter take their next value straight
from its carry chain. A probe of the packed netlist found 557 copies in 63 carry chains, and two
chains holding copies of two or three sets (21 copies). The region script now gives the copies of
one chain one stripe and leaves the copies of a mixed chain without a region (commit 6af21c6),
where the run report counts them outside their set. Run 16 took that script with the guides of
run 15 (the netlist of daa13f0) on seeds 1 to 4, and a run by hand on seed 1 beside it. With the
carry chains answered, the legaliser no longer searched without end on seed 1 but gave up after
about 13 minutes in the step, in both runs:

```
regions: 557 copies in 63 carry chains, 21 of them left without a region in chains of two or more sets
Info: Strict legalising 78438 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

Seed 4 passed the step and the refinement, but its routing diverged: overused wires rose from
about 6,000 at the router's 12th iteration to 26,384 at its 41st, when this record was written.
Seeds 2 and 3 were still in the legalisation after 75 minutes. So the carry chains were not the
only obstacle. The next suspect is the slices' shared control signals: two flip-flops of a slice
share clock, set/reset and enable, the flattened netlist folds more enables and synchronous resets
into its flip-flops, and a copy held to a stripe whose free sites sit beside flip-flops of other
control sets has no legal site. This was not shown.

So no seed has a routed result with the copies in their stripes, and neither hold nor the
stripe report exists for this netlist.

## Without stripes

To see where the netlist stands on timing, seed 1 of the daa13f0 netlist was placed and routed
once by hand without the region scripts (`nextpnr-ecp5 --placer static --router router2
--threads 1 --seed 1`, with the project's constraints). This is not a release run, since every
copy must sit in its stripe. It fails every fast clock:

| Clock | Target | Seed 1 without stripes |
|---|---|---|
| core | 80 MHz | 60.09 MHz |
| link-rx | 120 MHz | 103.15 MHz |
| link-tx | 120 MHz | 90.61 MHz |
| osc | 25 MHz | 53.81 MHz |
| crossing | 40 MHz | 768.64 MHz |

The worst paths are routing, 85 to 90 % of each:

```
core  tagger.state_reg.copy_b -> free_map_reg voter -> map bank addr_a, addr_b -> bank RAM address   16.64 ns (14.99 routing)
ltx   g_tx[11].local_reset.copy_c -> fifo rd_fill reset -> fifo RAM DO -> transmitter since_comma LSR 11.04 ns (9.81 routing)
lrx   g_rx[10].local_reset.copy_b -> fifo wr_phase reset -> wr_push -> wr_bin_next -> gray copy      9.69 ns (8.04 routing)
```

The core path runs from the tagger's map state through the bank address multiplexers of one map
bank, which every lane has 24 of. The link paths start at the voted local reset copies that each
receiver and transmitter takes since S27, and their reset fans out to the FIFO's pointers and the
transmitter's state in the same cycle. The lane placed and routed alone reaches 109.2 MHz on its
default seed at daa13f0, so the loss is in the placement of the whole image. Run 11 of the
previous release, on a kept-hierarchy netlist of 56,463 LUT equivalents without the scrubber,
host port and loss monitor, met every clock.

## Next

- Find the cell the legaliser can't place: log each constrained cell with its control set and
  count, per stripe, the slices free for each control set, or keep the kc_tmr_reg reload
  multiplexer in the netlist so that the copies take their next value from a LUT of their own.
- Core: register the map bank address selection of the tagger, or give each map its own state
  decode, so the state register does not reach 24 address multiplexers in one cycle.
- Links: take the FIFO and transmitter resets from a registered copy per unit, a cycle after the
  local voted reset, so the reset net's fan-out is off the pointer paths.

No placement picture was made for this run, since no seed completed the flow that writes it.
