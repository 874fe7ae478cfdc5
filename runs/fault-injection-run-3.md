# Fault injection run 3

Run 2 left the output line stream of 10 of 14 runs different from the fault-free run, with every
frame still matching the model. Run 3 traces that to its cause, fixes it in the RTL and checks the
fix at RTL level. It ran on the netlist of commit 0052ab7 (the netlist of run 2, with its
stamps), case `full_input`, seed 1, 14 runs, the same draw as run 2, with the upsets of one kind
kept at a time (`FAULT_ONLY`, commit ec3a937).

## Cause

The flip-flop upsets move nothing. The RAM upsets alone reproduce run 2: the same 10 runs depart,
between 259 and 296 us.

```
fault-injection-ff: 18309 of 18309 triplicated flip-flops flipped (18309 upsets), 69664 core cycles of upsets over 14 runs
fault-injection-ff: 14 passed, 0 failed
fault-injection-ram: 4 passed, 10 failed
```

Each departure comes from the tagger and framer RAMs of the lane that owns the departing link.
`tb/fault/narrow.py` (commit e5d7a19) ran each departing run again with only the RAM upsets of that
lane's tagger and framer before the departure (14 to 38 upsets), and every one left the stream in the same
microsecond on the same link. Split by RAM kind, each departure comes from exactly one kind:

| Run | Departs | Link (lane) | Upsets of the lane that reproduce it alone |
|---|---|---|---|
| 2 | 259 us | 8 (2) | framer buffers (2 upsets) |
| 14 | 261 us | 4 (1) | map banks (10) |
| 11 | 266 us | 4 (1) | map banks (12) |
| 4 | 268 us | 3 (1) | framer buffers (4) |
| 7 | 269 us | 3 (1) | framer buffers (2) |
| 9 | 273 us | 3 (1) | input FIFO, probe buffer and clear lists (8) |
| 6 | 288 us | 4 (1) | map banks (21) |
| 1 | 289 us | 0 (0) | framer buffers (6) |
| 3 | 290 us | 5 (1) | framer buffers (6) |
| 5 | 296 us | 5 (1) | map banks (24) |

```
narrow: 10 of 10 departures reproduced at the same microsecond     (tagger and framer RAMs)
narrow: 5 of 10 departures reproduced at the same microsecond      (framer buffers)
narrow: 4 of 10 departures reproduced at the same microsecond      (map banks)
narrow: 1 of 10 departures reproduced at the same microsecond      (input FIFO, probe buffer, clear lists)
narrow: 0 of 10 departures reproduced at the same microsecond      (last tagger or framer upset alone)
```

The last tagger or framer upset before each departure moves nothing on its own, so the upset that
starts a departure lies earlier in the run, where the scrub address reaches its word. It was not
bisected further, so the single upset behind each departure is not named.

The path was found at RTL level with `make fault-stream`, which runs `full_input` on the RTL with
five single errors of one RAM kind planted through the harness's backdoor, two words ahead of the
scrub address, and compares the line stream with the run without them. A write-back after a
corrected single error held functional traffic for a cycle or two:

- framer buffer: every framer write is held off for the write-back (the room flags and the tail)
- input FIFO, probe buffer: the ring takes its writer's room away while the write-back waits
- clear lists: the tagger's write step waits while the write-back is pending
- maps: from the due cycle a pending write-back blocks the probe and holds the write step

At full input the probe is busy in almost every cycle and the framer drain waits for the next
frame, so one held cycle moves the end of a frame and its place on the line. A trace of lane 0 in
the map run shows the write-back of map bank 5 waiting from the 28th to the 48th cycle after its
tick with the probe wanting a slot in every cycle, then taking two probe cycles. The sorter's
write-backs wait for free cycles and moved nothing (the bucket, free list, next pointer and
payload runs kept the stream).

## Fix

Commit 03275c6. A write-back takes only a free cycle of its port.

- `kc_framer`: the write-back goes in a cycle without a framer write to that buffer, and holds
  the framer's writes only after waiting 16 cycles.
- `kc_tagger_ring`, clear lists: the write-back takes a cycle without a push or list write, and
  from the 49th cycle after the tick (`back_force`) it takes the room away or holds the write step.
- maps: the write-back takes only a probe slot that the probe leaves free after the reads of the
  tick, and is never forced. One still pending at the next tick is dropped, and the next pass
  (0.82 ms later) finds the word again.

The netlist of 03275c6, synthesized with the flow's synthesis script, holds 80,090 LUT equivalents
(framers 16,730, taggers 14,428). The netlist of 0052ab7 held 79,739 (16,832 and 14,270), but the
framer and tagger also changed between 0052ab7 and f83e4a3, so the cost of the fix alone was not
measured.

## Results

| Check | Before the fix | After the fix |
|---|---|---|
| `fault-stream`, RTL, 9 RAM kinds, 5 single errors each | 4 pass, 5 leave the stream (clear list 256 us link 7, framer buffer 247 us link 5, input FIFO 236 us link 1, map 276 us link 2, probe buffer 256 us link 7) | 9 of 9 keep the stream |
| Netlist 0052ab7, flip-flops alone (18,309) | stream unchanged in 14 of 14 | not run on a netlist of the fix |
| Netlist 0052ab7, RAM bits alone (4,224 in 151 cells) | stream departs in 10 of 14, 259 to 296 us | not run on a netlist of the fix |
| Frames against the model | match in every run | match in every RTL run |

Two intermediate versions of the fix were run through `fault-stream`. With the ring, list and map
write-backs forced from the 31st cycle, the probe buffer and map runs still left the stream. With
the force moved to the 49th cycle, the map run still did, because the probe had no free slot from
the 28th cycle on, so map write-backs are never forced.

After the fix three of the five map errors stayed in error beyond the 400 crossings that the
backdoor line allows, and `fault-stream` listed them instead of failing.

## Map words left in error

A trace of the map scrub in the `fault-stream` map run on commit 4e19432 shows that each of the
three words was read and found with its single error, and that each write-back was then dropped:

| Word | Map state when read | Why the write-back was dropped |
|---|---|---|
| lane 1, map 2 bank 1, word 300 | under its clear | only free maps and maps before their clear took write-backs |
| lane 2, map 1 bank 1, word 313 | under its clear | the same |
| lane 0, map 1 bank 2, word 338 | free | the probe wanted its slot in every cycle from the 28th to the 62nd |

The clear zeroes only the words on its list, and a word with an upset outside the bits that the
crossing set is not on it, so a map under its clear kept the word in error. At full input a map is
under its clear in a large share of the cycles, so the same drop can come back at every pass. The
RTL was wrong, not the check.

The write-back used the probe's stage-1 slot and address, so it needed a cycle with no probe take
at all, even into a map that the probe was not reading. Commit 84ac267 gives the write-back its own
port-B address per bank:

- it takes a cycle in which the write step uses neither the shared encoder nor the port, and the
  probe doesn't read port B of that map (the probe reads port B only for the top or bottom row of
  a map word)
- maps under their clear take write-backs, and a clear that writes the word in the same cycle
  takes the write from it
- a map that waits for its sweep is written back with a zero word, and in a map under its sweep
  only a word that the sweep has passed is written
- one still waiting on the 52nd cycle after the tick holds the probe and the write step until it
  has gone, so none is dropped at the tick

`tb/fault/stream.py` no longer lists a map word left in error: every backdoor check that fails,
that one included, fails the run. With the RTL of 4e19432 it now fails:

```
map: FAIL (FAIL (3 backdoor checks failed); stream unchanged)
  single error in map lane 1 unit 7 word 300 at crossing 1400: still in error 400 crossings later
  single error in map lane 2 unit 4 word 313 at crossing 1800: still in error 400 crossings later
  single error in map lane 0 unit 5 word 338 at crossing 2600: still in error 400 crossings later
fault-stream: 0 passed, 1 failed
```

The same run of 4e19432 also showed the input FIFO run leaving the line stream at 278 us on
link 1. The input FIFO wrote back only while its room flag was down, which its writer never sees at
full input, so every input FIFO write-back was forced on the 49th cycle and took a cycle from the
sorter. It now also writes back in a cycle in which the sorter offers no item (commit 84ac267).

| Check, `make fault-stream` | 4e19432 | 84ac267 |
|---|---|---|
| map run | 3 of 5 words still in error after 400 crossings, listed | 5 of 5 clean within 52 to 73 crossings |
| input FIFO run | stream differs from 278 us on link 1 | stream unchanged, 5 of 5 clean within 44 to 65 crossings |
| other seven RAM kinds | not run here | stream unchanged, every word clean |
| result | map and input FIFO runs fail | 9 of 9 |

## Forced write-backs

The forced paths now have tests in `make test-unit`:

- `test_tagger_ring` pushes and pops a word in every cycle, so the write-back of a word outside the
  ring's contents finds no free cycle. It goes on the 49th cycle after the tick, takes the room for
  one cycle, the word is corrected, and every word pushed comes out in order. Both ring kinds (input
  FIFO and probe buffer) run it, four times each.
- `test_framer_scrub` sends a crossing of 150 records, one per cycle, into one link, with a single
  error in a word of that link's buffer outside the frame. The write-back holds the framer's writes
  from the 33rd cycle, the word is corrected, and the frame of the crossing arrives whole.

```
test_tagger_ring forced write-back (push on room 0): 267 words, written back 49 cycles after the tick
test_tagger_ring forced write-back (push on room 1): 267 words, written back 49 cycles after the tick
test_framer_scrub: 6 forced reads, 2 cycles of framer writes held for a write-back, forced write-back 34 cycles after its tick
```

Both checks fail with the forcing taken out of the RTL by hand (the ring's room kept, the framer's
hold never raised): the word stays in error and no forced write-back is seen.

## Not covered

- The netlist of 03275c6 was synthesized but not simulated: its fault model takes about an hour to
  build, so fault injection was not run on the fixed design. Run 3's netlist figures are all from
  the design before the fix, and no netlist of 84ac267 was synthesized.
- The forced write-backs of the clear lists (49th cycle) and of the maps (52nd cycle) are not driven
  by any test. No `fault-stream` run reached either.
- A forced write-back still holds functional traffic and can move a frame on the line, when its
  port stays busy from the tick to its forcing cycle.
- The cost of 84ac267 in LUTs was not measured.
