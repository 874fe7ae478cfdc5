# Lane out of context after the restart hold

The lane is placed and routed alone at 107 MHz (`make ooc-lane` for the default seed,
`make -j4 ooc-lane-seeds` for seeds 1 to 4, nextpnr-ecp5 0.11.1 with its default placer). Every
figure below is from these commands on the netlist named, on this machine.

## Cause

The restart hold (the readout's `pointer_held`) entered the insert's late test as a third term of
`offset == 0 && !pointer_held || offset[11]`, so the voted hold and a 12-bit equality on the
subtractor's outputs sat in front of `accept`, which enables the free list, the insert stages and
the event counts. Without the hold on commit cae0af5 the seeds rose by 0.8 MHz on the mean and the
count of failing endpoints in the slack histograms of the logs fell by about half, but the figures
stayed near 95 MHz. The remaining loss since b83b246 lies in paths that the hold does not touch:
the critical path of most runs was one of a small set of scrub paths, each a voted count or address
compared in front of a wide decision and routed across the lane. The others ran through the
framer's take into its current item.

| Critical path (cae0af5 and the first builds below) | Through |
|---|---|
| tagger `scrub_wait` to `scrub_block` | compares of the voted count, then `back_hold` |
| tagger scrub address copy to `scrub_block` | word compares, `map_hit`, `cancel_4`, `back_mask_d`, `back_hold` |
| framer `scrub_word` to `frame_room` | write clash compare, scrub step, `hold_d`, room of the link |
| sorter scrub slot to merge link state | `wait_q == '1`, slot force, insert ready, merge output |
| framer `regen` or `tail` state to `cur` | `accept`, `regen_take`, the load select of the current item |

## Change

- The insert takes its late test from a second subtraction, `{ins_lin, pointer_held} -
  {read_pointer, 1}`. Its top bit is the offset less one without the hold and the offset with it,
  so its sign, or the offset's own sign (for an offset of -2048), is the late test. The result is
  the same for all 4,096 offsets with and without the hold, and the path is a carry chain and one
  LUT.
- The tagger's six scrub limits and the sorter scrub slot's force limit are registered with their
  counts, each taken a cycle early from the count (exact).
- The framer compares a write with the scrub word of the cycle in which it reaches the block RAM
  a cycle early and registers the clash (exact).
- The tagger compares its map words with the scrub address a stage early and registers the hit.
  At a tick the address changes and the registered hit is the old one, which is unused because no
  map scrub read or write-back is in flight then. `test_tagger_scrub` checks this at every tick;
  with ticks 24 cycles apart in place of 64 it fails.

## Results

| Netlist | Default | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean | Logic cells |
|---|---|---|---|---|---|---|---|
| b83b246 | 109.2 | 100.5 | 104.3 | 96.0 | 103.0 | 102.6 | 10,583 |
| cae0af5 (before) | 99.0 | 90.1 | 92.8 | 92.7 | 96.3 | 94.2 | 10,656 |
| cae0af5, hold taken out of the late test | 103.2 | 88.8 | 96.4 | 93.9 | 92.7 | 95.0 | 10,727 |
| late test from the borrow | 100.3 | 102.7 | 92.4 | 98.3 | 96.8 | 98.1 | |
| and tagger limits | 104.5 | 98.1 | 106.9 | 95.6 | 97.4 | 100.5 | 10,793 |
| and framer clash | 94.4 | 95.9 | 94.4 | 93.6 | 93.2 | 94.3 | 10,725 |
| and sorter slot limit | 104.7 | 91.3 | 100.7 | 107.8 | 94.4 | 99.8 | 10,765 |
| and tagger word hits (ac6dcc2, after) | 96.9 | 108.9 | 109.8 | 100.7 | 104.2 | 104.1 | 10,785 |

With the framer clash, all five seeds failed on the tagger's scrub address path, which the word
hits then took off. After the change the critical paths are in the sorter's free list (walk state
through the free list's encoder, and the free list count through `take_fifo`, into the free-list
block RAM, 9.1 to 10.3 ns with 2.5 ns of it on the last wire to the RAM column) and in the
tagger's probe buffer and map state.

```
make ooc-lane (ac6dcc2)
Warning: Max frequency for clock 'clk': 96.87 MHz (FAIL at 107.00 MHz)
make -j4 ooc-lane-seeds
Info: Max frequency for clock 'clk': 108.92 MHz (PASS at 107.00 MHz)
Info: Max frequency for clock 'clk': 109.82 MHz (PASS at 107.00 MHz)
Warning: Max frequency for clock 'clk': 100.65 MHz (FAIL at 107.00 MHz)
Warning: Max frequency for clock 'clk': 104.17 MHz (FAIL at 107.00 MHz)
```

Seeds 1 to 4 are above their figures of b83b246 and the mean is 1.5 MHz above it, but the default
seed is 12.3 MHz below, so `make ooc-lane` still fails, and seeds 3 and 4 miss 107 MHz.

## Tried and not taken

- The framer's forced scrub write-back applied to the room after its register, in place of the
  room's own next state: the path moved onto `accept` (`write_hold` to `cur`), 95.6, 98.5, 96.8,
  104.1 and 95.8 MHz.
- The free list's push and scrub write-back encoded apart and picked after the encoders: 91.6,
  104.5, 98.7, 98.0 and 103.4 MHz, below the build without it.

Not run: more than the five placements of each netlist, and the lane with the static placer of the
full flow.
