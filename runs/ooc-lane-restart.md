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

## Sixteen placements

The lane's figure moves by about 4 MHz (one standard deviation) with the placement alone, so the
netlists were also placed with seeds 5 to 15 by the same nextpnr command as `ooc-lane-seeds`, on
commit babccba for ac6dcc2 (the lane's RTL is unchanged since) and on a checkout of b83b246.

| Netlist | Placements | Mean | Median | Least | Most | At or above 107 |
|---|---|---|---|---|---|---|
| b83b246 | 16 | 101.7 | 101.4 | 96.0 | 109.2 (default) | 2 |
| ac6dcc2 | 16 | 103.7 | 103.6 | 96.9 (default) | 109.8 | 3 |
| ac6dcc2 with the first two steps below | 16 | 102.5 | 103.2 | 92.0 | 106.8 | 0 |

| Seed | default | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 11 | 12 | 13 | 14 | 15 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| b83b246 | 109.2 | 100.5 | 104.3 | 96.0 | 103.0 | 99.3 | 107.6 | 104.8 | 99.9 | 98.8 | 101.5 | 96.6 | 101.5 | 101.3 | 105.0 | 98.4 |
| ac6dcc2 | 96.9 | 108.9 | 109.8 | 100.7 | 104.2 | 100.6 | 101.5 | 99.1 | 105.3 | 105.0 | 103.6 | 103.6 | 102.5 | 109.5 | 102.2 | 106.1 |

On sixteen placements the lane of ac6dcc2 is 2.0 MHz above b83b246 on the mean and 2.2 MHz on
the median. The default seed gave b83b246 its best placement of the sixteen and ac6dcc2 its worst,
which is the whole of the 12.3 MHz gap on that seed. The restart hold's cost is therefore gone,
and the lane misses 107 MHz on most placements, as it did at b83b246. `make ooc-lane-seeds` now
places seeds 1 to 15, so that the release judges the lane on the sixteen placements.

## Tried and not taken

- The framer's forced scrub write-back applied to the room after its register, in place of the
  room's own next state: the path moved onto `accept` (`write_hold` to `cur`), 95.6, 98.5, 96.8,
  104.1 and 95.8 MHz.
- The free list's push and scrub write-back encoded apart and picked after the encoders: 91.6,
  104.5, 98.7, 98.0 and 103.4 MHz, below the build without it.

- Five further paths made shorter, each exact with no cycle moved at a port (commit bd11a98,
  merged without its change): the walk gives the freed entry's return flag and check bits from a
  triplicated register loaded in the wait cycle; the free list keeps a registered empty flag in
  place of its 13-bit pointer compare; each tagger ring encodes its push and its write-back apart;
  the tagger's write-back hold takes both outcomes of the issue; the framer buffer decodes the
  head word's symbol kinds as it loads, and the framer registers the tail's busy terms as one
  flag. Every step moved the worst path into another unit (last the framer buffer's drain
  enable, 9.3 to 10.3 ns), and none raised the mean.

| Steps of bd11a98 | Default | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean |
|---|---|---|---|---|---|---|
| none (ac6dcc2) | 96.9 | 108.9 | 109.8 | 100.7 | 104.2 | 104.1 |
| free-list write from registers | 103.4 | 93.5 | 106.9 | 95.6 | 97.1 | 99.3 |
| and the empty flag and ring encoders | 105.8 | 100.1 | 103.0 | 102.9 | 101.4 | 102.7 |
| and the framer symbol flags and tagger hold | 101.0 | 97.5 | 108.3 | 105.1 | 97.9 | 101.9 |
| all five | 100.4 | 99.7 | 103.0 | 97.5 | 107.1 | 101.5 |

Not run: the lane with the static placer of the full flow.
