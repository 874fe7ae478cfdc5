# Golden image place-and-route run 4

Run 4 places and routes the golden image on the RTL of commit 7c503b2, seed 1, with `make
golden-synth golden-pnr golden-bit` and no `--timing-allow-fail`. The golden image runs the main
image's receivers, which this change mends (the phase repair's first move, the recovery of the
packet phase after a guard probe hit, and the alignment count), and the region script that binds
the copies to their stripes before the second placement (run 17).

| Figure | Run 3 (829ce77) | Run 4 (7c503b2) |
|---|---|---|
| link-rx, target 120 MHz | 123.3 | 125.1 |
| link-tx, target 120 MHz | 272.2 | 282.8 |
| osc, target 25 MHz | 77.5 | 79.1 |
| copies per set, outside their set | 781, 0 | 805, 0 |
| triplicated flip-flops | 775 | 799 |
| hold, worst slack on every clock | 0.259 ns | 0.259 ns |
| synchronizer inputs | 16 groups, 108 paths, worst 3.62 ns | 16 groups, 108 paths, worst 3.42 ns, all within bound |
| bitstream | not packed | 485,964 bytes |

The 24 new copies per set are the receivers' phase repair flags, two per receiver.

```
copies placed: a=805 b=805 c=805, outside their region: 0
triplicated flip-flops: 799, two copies in one stripe: 0
rows between the nearest copies: min 1, median 2, max 3
nextpnr hold violations: 0
synchronizer inputs: 16 groups, 108 paths, worst 3.42 ns
  least margin 7.10 ns: g_rx[*].reset.copy_b.chain.LSR, 1.23 of 8.33 ns
pnr: 1 passed, 0 failed
```

`make golden-flash` was not run, because it needs the main image's bitstream of the committed
seed, which run 18 did not route.
