# Reference model

`kcref` is the bit-exact model of the readout image. It reads a case (tests/cases/README.md gives the
format and the rules it applies to the data) and writes the expected frames of every lane and a
statistics file, and the counts that the host port's event counters must show after the case
(per link good packets and CRC, code and range errors, per lane late, early and overrun packets,
records and frames, and the commands). The frames depend only on which packets are accepted into which crossing, on the
marks, on the crossing counter and on when each frame starts. Timing enters them only through
lateness at the readout pointer and through the frame start, and the don't-care rules cover both
(see Pointer bounds below). The timing model below also decides the statistics and the bound checks.

We build and run it with `make ref` (all committed cases), `make ref-full` (full-length cases
generated into build/ref/cases) and `make test-ref` (self-tests).

## Timing model

The model follows the specification's units. It steps crossing by crossing, with two core cycles
per crossing and six ticks of 240 MHz per crossing (an input or output symbol lasts five ticks).
Within a crossing the order is: events, merge issue, then per cycle framer regeneration, tagger
probe, tagger write, list walk and bucket read, then the output links.

| Unit | Rate | Buffer | Rule |
|---|---|---|---|
| Link receiver | one packet per 25 ticks per link | receive FIFO of 16 packets (checked) | a packet is available 8 crossings after the crossing of its last bit |
| Merge | one issue per crossing per lane | | oldest arrival first, lower link first |
| Bucket read | one bucket per cycle, once the crossing is 576 old | queue of lists towards the walk | defines the readout pointer, stops while the queue is full, while the bucket is 1024 or more ahead of the walk, and while an accepted insert to the bucket is on its way to the write |
| List walk | two cycles per entry, one readout word per cycle | | an end word closes the empty crossings read after it in the same group with the same marks (up to 15) |
| Tagger write | one word per cycle | input FIFO of 512 words, replay store of 1024 records | a non-empty crossing waits for the lowest free map of four |
| Tagger probe | one word per cycle, in crossing order | | starts 4 cycles after the last write of its crossing |
| Map clear | two records per cycle | | the map is free one cycle after the last clear |
| Framer | one buffer word per cycle | 512 words of up to three symbols per output link | link with fewest queued symbols at the frame start; header 2 words, trailer `ceil((8 + 2e)/3) + 3m + 1` words; a frame leaves only when complete |
| Output link | one symbol per 25/6 crossing | | K28.5 after `comma_interval` symbols without K28.5, and when nothing is complete |

The merge issues in the first cycle of a crossing and is judged against the pointer before that
cycle's read. An accepted insert writes its bucket four cycles after its issue, and the read of
that bucket waits in the four cycles from the one after the issue. A packet accepted in crossing n
therefore lets its bucket be read from the second cycle of crossing n + 2 at the earliest. Packets
that reach the merge close to their readout can chain these holds, because each held bucket lets the
next packet in, and the pointer then falls a few crossings behind `t - 576`.

Backpressure runs from the framer buffers back to the list walk, so the FIFO and buffers never
exceed their sizes, and an output stall turns into readout lag, which the lag check watches. A frame
that cannot fit its empty buffer would deadlock the framer and fails the framer check.

The latencies follow the design's paths:

- Arrival, 8 crossings from the crossing of the last bit: the receiver's 10 link cycles and the
  IDDRX2F (about 4 crossings), the receive FIFO's pointer synchronizer (about 2), and the input
  slice, the three merge stages and the insert slice before the sorter's issue slot (2 to 3).
  The top-level testbench measured 7 to 9, and the missing marks and discards take the upper end
  (`ARRIVAL_MAX`), as the design does.
- Reset command, 7 crossings: the decoder strobes about one crossing before T, the event crosses
  into the osc domain through a two-flop synchronizer and the sequencer's vote and request
  registers (4 to 5 osc cycles, 6 to 8 crossings), and the flush request reaches the FIFO sides
  through their synchronizers (3 core cycles). Packets read from a receive FIFO before the flush
  still leave the merge up to 3 crossings later.
- Link-tx reset, output silent until `T + 43`: after the flush the handshake and the acknowledge
  synchronizer take about 10 crossings before the reset is asserted, and the sequencer holds it
  for 16 osc cycles (25.6 crossings).

## Pointer bounds

Through the interlock the pointer depends on the issue times, so a packet issued a crossing earlier
than the model has it can start or extend a chain that the model does not see. The don't-care rule
therefore judges the shifted issues against three pointers: the model's own, a high bound that
never holds a bucket, and a low bound that holds a bucket in every cycle in which some packet for
it could have been accepted at an issue within `DONT_CARE` of its own. Both bounds follow the
model's queue stalls, restarts and down time. In tb_m3_readout_edge the low bound trails the model's
pointer by up to 13 crossings and the high bound leads it by up to 3, and 520 of the 1,036 packets
are don't care (347 with the model's pointer alone). The committed and full-length cases have no
packet near the readout edge, and their frames are unchanged.

## Bounds

The store holds the entries of crossings that have not been walked. Such an entry belongs to a
crossing at or after the walk pointer W, so it arrived no earlier than `W - 16` (early limit) and
waited at most `MERGE_SLACK = 3` crossings in the merge. In a window of n crossings one link ends at
most `floor((6n - 1)/25) + 1` packets, so the model checks in every crossing t

```
occupancy <= 3 * (floor((6n - 1)/25) + 1),   n = (t - W) + 16 + 1 + 3
```

The lag is the specification's, `t - 576 - R` with R the next bucket to read, and the model fails
a case when it exceeds 432 crossings. The walk trails R by at most the lists in the design's queue (a head register and 16 slots), and the
model reports its own lag `t - 576 - W` as well. At a walk lag of 432, `t - W = 1008`, so `n = 1028`
and the window bound is 741 packets, three above the specification's 738 because it also counts the
packet that each link may have part-way at each end of the window. The model checks both: the
window bound in every crossing and the specification's 738 as a fixed limit. Output stalls add
nothing beyond the window, because they show up as lag.

## Results

`make ref-full` on the full-length cases (71,280 crossings, all twelve links) with an arrival latency of 8 crossings. The fill figures cover
lane 0 from `sync + 480 + 576 + 64` to the end minus 64 crossings. Framer depth is in buffer words.

| Case | Store max | Lag max | Walk lag max | Tagger FIFO max | Framer words max | Records | Framing | Commas | Idle | Result |
|---|---|---|---|---|---|---|---|---|---|---|
| full_input | 266 | 0 | 15 | 11 | 34 | 60.0% | 27.8% | 0.0% | 12.2% | pass |
| every_third | 266 | 0 | 16 | 7 | 34 | 60.0% | 27.8% | 0.0% | 12.2% | pass |
| every_fourth | 266 | 0 | 18 | 6 | 34 | 60.0% | 27.8% | 0.0% | 12.2% | pass |
| every_third_frame | 278 | 0 | 38 | 17 | 61 | 60.0% | 27.8% | 0.1% | 12.2% | pass |
| large_then_small | 414 | 0 | 279 | 153 | 294 | 59.5% | 27.8% | 0.3% | 12.4% | pass |
| largest_crossing | 410 | 231 | 345 | 402 | 355 | 59.5% | 27.6% | 0.3% | 12.6% | pass |
| orbit_wraps (orbit 2048) | 251 | 0 | 18 | 13 | 37 | 60.0% | 27.8% | 0.1% | 12.2% | pass |
| comma_64 (interval 64) | 265 | 0 | 17 | 10 | 35 | 60.0% | 27.8% | 0.7% | 11.6% | pass |
| errors | 263 | 0 | 14 | 10 | 34 | 59.4% | 27.8% | 0.0% | 12.8% | pass |
| reset_link_rx | 264 | 0 | 14 | 9 | 35 | 20.1% | 37.1% | 0.0% | 42.8% | pass |
| clock_loss | 265 | 0 | 15 | 10 | 45 | 19.8% | 37.1% | 0.0% | 42.8% | pass |

The errors, reset_link_rx and clock_loss cases send fewer records because a returning link stays
marked, and its packets discarded, until the first sync after the longest realignment (crossing
47,404). At full input the records fill 60.0% of the output payload and the framing takes 1.00 B per crossing
(16 symbols per 16 crossings, no marks and almost no escapes), inside the 1.44 B left after the
records.

## Open points

- With the design's earlier four-list queue (`--read-queue 4`) the large-then-small pattern (one crossing
  of 280 packets, then eight of one packet, every 400 crossings) let the lag grow by about 160
  crossings per period, past 432 in crossing 2621. The model now uses the design's 18 lists (head
  register, 16 slots and the list being walked), and the case holds.
- Without runs of empty crossings (`--no-runs`), hits every third crossing, every fourth crossing
  and in every third frame all exceed the lag allowance at full input (lag 636, 634 and 674).
- The model takes the crossing counter to keep counting through a crossing-clock loss. The
  specification resets it only at power-up but does not say whether it counts without the clock.
- The low pointer bound is wider than the design needs. In tb_m3_readout_edge the design's
  pointer lags by at most 6 crossings at issue, and the low bound by up to 13.
- The port A slot of a packet dropped for want of a free entry also holds the read in the design.
  The model has no store-full drop, because the store check fails the case first.
- Not modelled: ECC errors and their marks, scrubbing and the receivers' alignment, which the
  `realign` window stands for. Of the host counters, the counts file leaves out the alignments and
  gives 0 for the receive FIFO refusals, store-full drops, leaks and walk stops, which the model
  does not have. Its losses are the model's loss episodes, which a receiver need not declare one
  by one.

## Self-tests

`make test-ref` runs hand-computed vectors (CRC-7, CRC-16, Gray, record layout, one-packet frame,
escape and marks block), isolation across both ASIC edges, the age rule at the orbit wrap and at the
half-orbit split, the readout-pointer rule, single packets at the late edge, the readout interlock
(a packet accepted in crossing n holds the read of its bucket through crossing n + 1 and lets it be
read in n + 2), a chained packet that only the pointer bounds make don't care, a dead link with an
early and a recovery sync, the start of a lost link's mark at its last arrival minus 489, the end of
the discard at sync + 490 and of the mark at sync + 506, a command with a bad check, a sync that
moves the counter, a core reset in mid-traffic, packets of `E + 15`, `E + 16` and `E + 17` while the
readout holds at `E + 16`, the refusal of undefined cases, and the bound checks. Each bound check is made to fire on
crafted input: the lag check with a comma after every output symbol, the window store check and the
receive FIFO check with input links at 80 M symbols/s carrying packets of the current crossing, the
fixed store bound with such links and the output jammed as well, and the framer check with a
540-record crossing on such links.
