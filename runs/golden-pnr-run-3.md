# Golden image place-and-route run 3

Run 3 places and routes the golden image on the RTL of commit 829ce77, seed 1, with `make
golden-synth golden-pnr` and no `--timing-allow-fail`. Two changes since run 2 show in it. The
lock synchronizers of both edge-clock starts are kept copies (`kc_sync_copy`), which the flattening
synthesis of the main image had merged, and the run report now judges every synchronizer input
against its bound (the specification, section Clock crossings). The golden image is built with
`-noflatten`, so its lock copies were three cells before as well. The run is the first real
`crossings.csv` that the new check has read.

| Figure | Run 2 (daa13f0) | Run 3 (829ce77) |
|---|---|---|
| link-rx, target 120 MHz | 133.1 | 123.3 |
| link-tx, target 120 MHz | 261.9 | 272.2 |
| osc, target 25 MHz | 77.8 | 77.5 |
| copies per set, outside their set | 777, 0 | 781, 0 |
| triplicated flip-flops | 771 | 775 |
| hold, worst slack on every clock | 0.259 ns | 0.259 ns |
| synchronizer inputs | not judged | 16 groups, 108 paths, worst 3.62 ns, all within bound |

The four new copies per set are the flip-flops of the six lock synchronizer copies, two per copy.
Each set holds one copy of each synchronizer, in rows 40, 42 and 45 at the left and right edges.
The link-rx figure moved by 9.8 MHz with no change to the link-rx logic, which is the seed-to-seed
spread that the main image shows as well.

```
copies placed: a=781 b=781 c=781, outside their region: 0
triplicated flip-flops: 775, two copies in one stripe: 0
synchronizer inputs: 16 groups, 108 paths, worst 3.62 ns
  least margin 6.53 ns: g_rx[*].reset.copy_c.chain.LSR, 1.81 of 8.33 ns
pnr: 1 passed, 0 failed
```

The worst synchronizer input is the right PLL's LOCK into its osc-domain synchronizers (3.62 ns of
40 ns). The golden image has no asynchronous FIFO, so no Gray bound was exercised on a routed
design. The bitstream was not packed in this run.
