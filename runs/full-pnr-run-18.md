# Full place-and-route run 18

Run 18 places and routes the image with the mends of this change: the lane restart and the
merge's mark and discard windows, the orbit length in force, the link transmitter and receiver
faults, the kept lock and divider synchronizers, and the host and command decode. Its netlist is
that of commit 7c503b2, synthesized flattened by `make synth` (9 minutes on this machine):
58,728 LUT equivalents, 48,448 flip-flops and 151 block RAMs, packed into 63,462 of 83,640 logic
cells (75 %). The flow is that of run 17, in which the region script binds every held cell to a
site of its stripe before the second placement. `make -k -j4 pnr-seeds` ran seeds 1 to 4 side by
side with one thread each and no `--timing-allow-fail`, on a machine shared with the simulation
runs of this change.

## Results

| Figure | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| First placement | 13 to 15 minutes, four side by side | | | |
| Strict legalisation with stripes | passed | passed | passed | passed |
| Routing | diverged | diverged | 123 iterations | diverged |
| Least overused wires, at iteration | 4,430 at 21 | 7,688 at 17 | 0 | 793 at 34 |
| Overused wires when stopped | 9,071 at 33 | 15,016 at 28 | | 11,506 at 73 |
| Core, target 80 MHz | | | 55.4 | |
| Link-rx, target 120 MHz | | | 78.0 | |
| Link-tx, target 120 MHz | | | 120.5 | |
| Osc, target 25 MHz | | | 55.0 | |
| Crossing, target 40 MHz | | | 628.9 | |
| Worst hold slack | | | 0.259 ns on every clock (crossing 0.369) | |
| Copies outside their set | | | 13 | |
| Synchronizer inputs | | | 60 groups, 1,365 paths, worst 6.08 ns, all within bound | |

Seed 3 took 18 minutes from the start of the second placement to the end of routing. nextpnr
stopped with an error on the failed core and link-rx clocks after writing its outputs, so
`flow/hold.py` and `flow/report.py` were run by hand on them:

```
$glbnet$core_clk                               55.4       80.0 FAIL
$glbnet$lrx_clk                                78.0      120.0 FAIL
$glbnet$ltx_clk                               120.5      120.0
copies placed: a=6096 b=6097 c=6115, outside their region: 13
rows between the nearest copies: min 0, median 2, max 8
nextpnr hold violations: 0
synchronizer inputs: 60 groups, 1365 paths, worst 6.08 ns
  least margin 2.97 ns: g_rx[*].reset.copy_b.chain.LSR, 5.36 of 8.33 ns
pnr-3: 0 passed, 1 failed
```

The crossing report is judged by the check that fails a group above the period of the clock that
takes it (and, for the Gray pointers, of the clock that launches them). Every group of seed 3 is
within its bound. The 13 copies outside their set are those of the two carry chains of lane 2's
tagger that hold copies of two sets (`probe_buffer.wr_ptr_reg`, `sweep_reg`), as in run 17.

## Worst paths of seed 3

```
core  lane 3 tagger_scrub_copy (40,80) -> input FIFO pointer vote -> cancel (25,79) 4.27 ns
      -> map_scrub next -> back_mask -> scrub_block copy (20,84)        18.06 ns (15.51 routing)
lrx   g_rx[6].local_reset copy (20,31) -> FIFO wr_phase reset (38,21) -> wr_room (57,27) 4.82 ns
      -> wr_push -> wr_bin_next -> wr_room copy (62,23)                 12.81 ns (11.16 routing)
```

The link-rx path starts at the receiver's voted reset beside its pin column and ends in the write
side of the receive FIFO, which the placer puts 40 columns in, next to the lane that reads the FIFO's
LUT RAM. The core path is the tagger's scrub and cancel logic, spread over 25 columns. Both are
the same kinds of path as in runs 14 and 17 and in `runs/full-pnr-timing-1.md`, where moving them
did not raise the clocks.

## Tried and not taken

- A load limit on the stripes (commit b385e42, merged without its change). The last set-A stripe
  takes the set-A copies of the bottom 19 rows (run 17). With the copies of a stripe above 1.2
  times its set's mean load passed on to the next stripe of the set (358 to 592 copies per seed),
  all four seeds stayed in the strict legalisation for more than 9 minutes, where the script
  without the limit leaves it in under 40 s, and were stopped. The first form, which also passed
  on carry chains, stayed there for more than 21 minutes on seed 3.
- Seed 1 of the same netlist without stripes (by hand, `--timing-allow-fail` for the report
  only) did not converge in routing: about 550 overused wires from iteration 100 to 400, when it
  was stopped.

## Not checked or open

- Seeds 1, 2 and 4, among them the committed seed, have no routed result, so they have no clock,
  hold or stripe figure, and `make bit` has no input. The routing congestion that makes them
  diverge lies at the bottom edge around lane 2's tagger (run 17) and is not mended.
- Seed 3 fails the core and link-rx clocks.
- The placement picture of seed 3 (`flow/picture.py`) was replaced by that of a later run.
