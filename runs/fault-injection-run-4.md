# Fault injection run 4

Run 4 is the first fault-injection run on a netlist with the scrub write-backs that take free
cycles (run 3) and with the size cuts of this release: the netlist of commit 2c01f9c, synthesized
flattened by `make synth` (58,223 LUT equivalents, 48,293 flip-flops, 151 block RAMs). It ran
`make fault-injection` and `make fault-injection-planted` with `FAULT_NETLIST` set to a copy of
that netlist, case `full_input`, seed 1, 14 runs, both kinds of upset in the same runs, and the
project's DP16KD and MULT18X18D models. The Verilator model of the netlist took about 25 minutes to
build.

```
fault-injection: 16659 of 16659 triplicated flip-flops flipped (16659 upsets), 69664 core cycles of upsets over 14 runs
fault-injection: 14 passed, 0 failed
planted-ff: planted upset caught: FAIL (29 mismatches)
planted-ram: planted upset caught: FAIL (4 mismatches)
fault-injection-planted: 2 passed, 0 failed
```

Every run matches the reference model and leaves the output line stream of the fault-free run
unchanged. Each run flipped 1,189 or 1,190 flip-flop copies and 301 or 302 single RAM bits between
229.1 and 291.3 us (4,976 core cycles), 4,224 bits over all 151 block RAMs. Four bits were dropped
because their word had been drawn before in the same run.

| RAM kind | Cells | Bits flipped | Word read after the upset | Rewritten first | Hit again first | Not reached |
|---|---|---|---|---|---|---|
| ECC log | 1 | 28 | 6 | 1 | 13 | 8 |
| Counter RAM | 2 | 56 | 25 | 0 | 18 | 13 |
| Framer buffers | 12 | 336 | 47 | 249 | 35 | 5 |
| Sorter bucket table | 8 | 224 | 189 | 0 | 35 | 0 |
| Sorter free list | 16 | 446 | 107 | 44 | 175 | 120 |
| Sorter next | 16 | 446 | 228 | 10 | 141 | 67 |
| Sorter payload | 32 | 896 | 423 | 91 | 219 | 163 |
| Tagger clear lists | 8 | 224 | 81 | 23 | 67 | 53 |
| Tagger input FIFO | 4 | 112 | 10 | 88 | 14 | 0 |
| Tagger map banks | 48 | 1,344 | 822 | 57 | 324 | 141 |
| Tagger probe buffer | 4 | 112 | 16 | 86 | 10 | 0 |

| Figure | Run 2 (0052ab7) | Run 4 (2c01f9c) |
|---|---|---|
| Triplicated flip-flops flipped | 18,309 of 18,309 | 16,659 of 16,659 |
| Single RAM bits flipped | 4,224 over 151 cells | 4,224 over 151 cells |
| Frames against the model | match in every run | match in every run |
| Output stream against the fault-free run | differs in 10 of 14 runs | unchanged in every run |
| Planted untriplicated flip-flop, planted double error | caught (13 and 4 mismatches) | caught (29 and 4 mismatches) |

The planted flip-flop is now the framer's frame start address (`frame_start[4]` of lane 0),
flipped 20 times, because the buffer write address that runs 1 to 3 used is shared with the tail
since the framer's size cuts and has no flip-flop of its own. The planted RAM upset is two bits of
the word last written to a sorter payload cell, as before. The number of triplicated flip-flops
fell with the cuts that removed registers repeating values other registers hold.

Run 5 repeated both targets on the netlist of commit daa13f0, which differs in the tagger's clear
list read address (63,156 logic cells), with the same seed and draw:

```
fault-injection: 16659 of 16659 triplicated flip-flops flipped (16659 upsets), 69664 core cycles of upsets over 14 runs
fault-injection: 14 passed, 0 failed
fault-injection-planted: 2 passed, 0 failed
```

Its RAM bits per kind are those of the table above, and every run again matches the model and
leaves the output stream unchanged.

Not covered: the untriplicated flip-flops of the netlist (31,634) and the distributed RAM, as in
the earlier runs; forced scrub write-backs, which no run reached (design review S39). Neither
netlist has a routed placement with its copies in stripes (run 14), so the runs say nothing of
timing.
