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

After the fix three of the five map errors stay in error beyond the 400 crossings that the
backdoor line allows: the write-back of lane 0, map bank 5 was dropped at the tick, and the two
others (lane 1 bank 7, lane 2 bank 4) were left in error before the fix as well. `fault-stream`
lists these lines and fails on any other problem. `make tb-top` (48 passed, 6 known failures,
`tb_scrub_single` with a map error included) and `make test-unit` (24 passed) pass.

## Not covered

- The netlist of 03275c6 was synthesized but not simulated: its fault model takes about an hour to
  build, so fault injection was not run on the fixed design. Run 3's netlist figures are all from
  the design before the fix.
- A forced write-back (framer after 16 cycles, rings and lists from the 49th cycle) can still move
  a frame. No run reached one, and none was planted.
- A dropped map write-back leaves the word to the next pass, whose scrub logs and counts it again.
- The two map words of lanes 1 and 2 that stay in error in `fault-stream` were not traced.
