# Full place-and-route run 12

Run 12 places the triplicated copies in stripes and checks hold. The netlist is that of run 11,
byte for byte (synthesized from the release RTL with the package of commit 5745cf1, which adds
no logic). Seeds 1 to 4 ran side by side through
`make -j4 -o build/flow/kc_top.json -o build/flow/synth.stamp pnr-seeds`, with no
`--timing-allow-fail` and one thread each, on a machine loaded to 20 to 30 runnable jobs. Each
seed took 70 to 80 minutes: the first placement about 30, the second with routing 40 to 50. nextpnr stopped
on the failed clocks, so `make` ran `flow/hold.py` and `flow/report.py` on no seed. Both were run
by hand on each seed's routed outputs, which nextpnr writes before it exits.

Until run 11 the copies were interleaved tile by tile, and the copies of 85 to 87 % of the bits
had two copies in neighbouring tiles. Each region set is now seven stripes of four logic rows,
A, B and C in turn. Stripes had hung the placer's refinement before: a swap moves the displaced
cell without a region check, and the search for a new site of a copy outside its stripe was
clamped into a bounding box that covered the whole die. Each copy now gets one stripe, a
rectangle, chosen from a first placement without regions (`flow/guide.py`), so the search always
starts inside it. The refinement ended on every seed, and `flow/regions_fix.py` moved 273 to 390
copies that swaps had pushed out back into their set before routing (4 to 31 by swapping), with
none left outside.

The stripes cost the link and core clocks. The pointers of the clock-crossing FIFOs are
triplicated, and every cycle their copies feed a voter and take the next value from one
multiplexer. With the copies in three stripes, each of these two arcs crosses two to six rows, and
the receivers' and transmitters' logic, pinned to its I/O at the die edges, spreads over 10 to
15 rows around the stripes. The worst paths are these loops and paths into them:

```
seed 1 ltx  g_tx[11].fifo.rd_pointer.copy_c (112,90) -> voter (120,88) 0.97 ns -> rd_bin 3.11 ns
            -> rd_valid -> rd_pointer_en -> next (112,90) -> copy_b (122,88) 1.26 ns      9.98 ns
seed 1 lrx  g_rx[5].reset.rst (38,33) -> link_rst 4.32 ns -> fifo wr_ready -> wr_pointer.next
            -> copy_b (17,32)                                                             8.39 ns
seed 3 core g_rx[7].fifo.rd_pointer.copy_b (18,32) -> voter (17,29) 0.93 ns -> rd_valid
            -> lane 2 merge choice -> core_ready[6] -> g_rx[6].fifo.rd_pointer.next (20,26)
            -> copy_a (20,31) 1.67 ns                                                    13.66 ns
seed 3 ltx  g_tx[2].fifo.rd_pointer.copy_a (120,17) -> voter (120,11) 1.10 ns -> rd_bin 1.87 ns
            -> rd_valid -> transmitter in_valid (120,4) -> symbol_k (120,7)               8.74 ns
seed 4 lrx  g_rx[3].reset.rst (36,37) -> link_rst 5.00 ns -> fifo wr_ready -> wr_pointer.next
            -> copy_b (21,9)                                                              9.26 ns
```

The core path of seed 3 is the merge's pop into the receive FIFO pointers, 12.38 ns in run 9, now
with a stripe crossing at each end. The link-rx paths of seeds 1 and 4 start at the single reset
flop of a receiver, which the placer left 25 and 29 tiles from the FIFO it resets.

Hold is met on every clock and seed. nextpnr printed no hold violation, and `flow/hold.py`, on
the delay file of each seed (min corner for data, max for both clock paths, 0.10 ns allowance for
clock skew, assumed), gives a worst slack of 0.259 ns on each of the four clocks, on a flip-flop
feeding another in its own tile (clock-to-output 0.33 ns, wire 0.26 ns, hold time 0.23 ns).

```
hold, clock from                          endpoints     worst ns
clocks.left_pll/CLKOS                         61766        0.259
clocks.lrx_divider/CDIVX                      17088        0.259
clocks.ltx_divider/CDIVX                       4644        0.259
osc_clk$tr_io/O                                 482        0.259
  allowance for clock skew not in the delay model: 0.100 ns (assumed)
```

| Figure | Run 11, seeds 1 to 4 | Run 12, seeds 1 to 4 |
|---|---|---|
| Core clock, target 80 MHz | 83.3, 82.6, 80.8, 81.2 | 81.0, 74.4, 73.2, 82.3 |
| Link-rx clock, target 120 MHz | 129.3, 123.5, 126.4, 121.6 | 119.2, 121.1, 122.8, 108.0 |
| Link-tx clock, target 120 MHz | 129.7, 134.2, 126.4, 133.7 | 100.2, 120.9, 114.4, 120.5 |
| Osc clock, target 25 MHz | 81.6, 93.5, 92.6, 99.0 | 79.9, 81.2, 87.6, 84.4 |
| Region sets | tile by tile | stripes of four logic rows |
| Copies outside their set | 0 on every seed | 0 on every seed |
| Bits (4,422) with two copies in neighbouring tiles | 3,782, 3,845, 3,852, 3,776 | 839, 693, 710, 734 |
| Rows between the two nearest copies of a bit | median 0, max 5, 8, 5, 8 | median 2, max 6, 7, 6, 8 |
| Worst hold slack, every clock | 0.259 ns on seed 1 (run again with `--sdf`), others not computed | 0.259 ns on every clock and seed |
| Worst routed delay into a first synchronizer stage | 4.07, 3.28, 3.25, 5.04 ns | 2.88, 3.46, 3.68, 4.10 ns |

The distribution of the rows between the two nearest copies of each triplicated flip-flop
(`flow/report.py`):

```
seed 1  1: 1213, 2: 2182, 3: 890, 4: 111, 5: 19, 6: 7
seed 2  1: 1161, 2: 2213, 3: 910, 4: 128, 5: 7, 6: 1, 7: 2
seed 3  1: 1076, 2: 2137, 3: 1012, 4: 162, 5: 29, 6: 6
seed 4  1: 1142, 2: 2240, 3: 854, 4: 171, 5: 13, 6: 1, 8: 1
```

About a quarter of the bits still have two copies one row apart, across a stripe boundary,
because the refinement pulls the copies of a bit towards their voter. A row kept free of copies at
each stripe boundary would make that two rows, at more cost to the voter paths.

```
pnr-1: 0 passed, 1 failed   (lrx 119.2, ltx 100.2 MHz)
pnr-2: 0 passed, 1 failed   (core 74.4 MHz)
pnr-3: 0 passed, 1 failed   (core 73.2, ltx 114.4 MHz)
pnr-4: 0 passed, 1 failed   (lrx 108.0 MHz)
```

The core path of seed 2 is the probe decoder's double-error flag of lane 1, as in run 9 seed 2
(12.11 ns), now 13.45 ns with the map bank's output register 22 columns from its decoder. It
holds no copy, so it shows the lane placed looser around the stripes rather than a stretched
voter path.

Not checked or open:
- Every seed fails at least one clock, so run 12 is not a release run, and the committed flow
  fails `make pnr-seeds` until the FIFO pointer loops and the receivers' reset copies are
  reworked in the RTL or the link-side copies go back to tile-interleaved sets.
- Hold on the release layout: run 11 seed 1 was placed and routed again with `--sdf` added and one
  thread, from the clean clone of f134eef, and gave the same configuration byte for byte. Its
  worst hold slack is 0.259 ns on every clock. Seeds 2 to 4 of run 11 were not run again.
- Hold inside the I/O logic on the edge clocks: the delay file holds no check for it. The I/O
  logic's inputs on its system clock are checked (96 inputs, hold time zero in the model).
- The allowance of 0.10 ns is assumed. The delay model has no common-path pessimism removal, so
  both clock paths take the max delay.
