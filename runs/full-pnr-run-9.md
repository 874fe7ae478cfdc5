# Full place-and-route run 9

Run 9 was made from a clean clone of commit 05c5a84, whose RTL is that of 6fde7dd: the tagger
ring's spare output word and the readout pointer's wait judged by equality with `now_lin`.
Seeds 1 to 4 ran side by side through `make -k pnr-seeds` with no `--timing-allow-fail`
(synthesis 16 minutes, each seed 18 to 22 minutes, router2 249 to 464 s).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core | 80 | 83.3 | 82.6 | 80.8 | 81.2 |
| link-rx | 120 | 129.3 | 123.5 | 126.4 | 121.6 |
| link-tx | 120 | 129.7 | 134.2 | 126.4 | 133.7 |
| osc | 25 | 81.6 | 93.5 | 92.6 | 99.0 |
| Worst routed delay into a first synchronizer stage (ns) | | 4.07 | 3.28 | 3.25 | 5.04 |

Utilisation on every seed: 60,829 LUT4 sites (73%), 39,117 flip-flops (47%), 148 DP16KD (71%),
56,463 LUT equivalents in the netlist, 0 copies outside their region set.

Every seed meets every clock without an allow-fail option. This is the first netlist that does so
on all four seeds; run 5 met the clocks on seed 1 only. The worst core paths are all near 12.1 to
12.4 ns and no longer share a cause:

```
seed 1  lane 2 tagger.list_room_reg -> list_length_d -> list_read_d -> words_left_2_d
        -> words_left_reg                                                            12.01 ns
seed 2  lane 1 tagger map bank q_b_probe -> probe decoder dbe -> probe_map_dbe_any  12.11 ns
seed 3  g_rx[4].fifo.rd_pointer -> core_valid[4] -> lane 1 merge.pop -> core_ready[3]
        -> g_rx[3].fifo.rd_pointer                                                   12.38 ns
seed 4  lane 0 sorter.next_store.read_data (42,20) -> walk.next_decoder -> store_read_addr
        (88,21) -> (51,22) 4.68 ns -> payload_store port B address                  12.31 ns
```

The placement of seed 1 was drawn with `make placement` (the picture kept in `runs/` is now that of run 18): receivers teal
on the left, transmitters brown on the right, lanes 0 to 3 red, orange, green and blue, timing
units purple, block RAM rows white. Lanes 1 and 2 are each split into two patches.

The tagger's clear-list path (seed 1) and the crossing counter's counts were changed for the next
run. Not checked: hold (nextpnr-ecp5 0.11.1 printed no hold analysis).
