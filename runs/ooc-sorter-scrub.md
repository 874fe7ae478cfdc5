# Out-of-context runs of the sorter with its scrub ports

The sorter was placed and routed alone (`flow/ooc/sorter_ooc.sh kc_sorter`, seed 1 unless given,
107 MHz target) before and after the scrub ports, and the lane with `make ooc-lane`.

The first build with the scrub ports made 116.8 MHz on seed 1, with a new critical path from the
walk state through the store scrub's write enable into the payload RAM's write data mux. Starting
the RAMs at zero (needed by the four-state run, because the scrub reads words that were never
written) changed the netlist by 19 LUTs and brought seed 1 to 109.1 MHz. Selecting the store and
free-list write address and data by the insert's registered write enable, so that the scrub's
enable only reaches the RAM's own enable, gave 109.2, 102.3 and 111.8 MHz on seeds 1 to 3. Its
seed 1 path ran from the next-pointer RAM through the decoder and three LUTs of the store address
mux, which the scrub address had made one input wider. The store address now leaves the decoder
through one mux whose other input is settled from registers.

| Build | Seed 1 | Seed 2 | Seed 3 | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| Before the scrub ports | 122.3 | | | 2,788 | 1,737 | 18 |
| Scrub ports, first build | 116.8 | | | 3,203 | 2,032 | 18 |
| RAMs start at zero | 109.1 | | | 3,222 | 2,032 | 18 |
| Write address and data by the insert's enable | 109.2 | 102.3 | 111.8 | 3,194 | 2,032 | 18 |
| Store address through one mux (final) | 109.3 | 109.9 | 117.7 | 3,200 | 2,032 | 18 |

```
make ooc-sorter
Info: Max frequency for clock 'clk': 109.28 MHz (PASS at 107.00 MHz)
ooc-sorter: 2 passed, 0 failed
```

The seed 1 path of the final build runs from the free-list count through `take_fifo`, which now
also selects the scrub read address, into the count's own carry chain (9.15 ns). The lane with the
final RTL (`make ooc-lane`, default seed) made 107.1 MHz against 107, with its critical path in the
tagger's clear-list length (9.34 ns). It was 105.5 MHz before this change and 112.3 MHz with the
first build of the scrub ports, so its margin is within the spread between netlists.

| Lane | MHz | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|
| First build of the scrub ports | 112.3 | 9,334 | 6,358 | 37 |
| Final | 107.1 | 9,275 | 6,358 | 37 |

Not run: the full image place and route with the scrubber. The ECC log and the lanes' ECC event
logic have no reader before the host registers, so synthesis of the full image removes them.
