# Fault injection run 7

Run 7 is the release fault injection on the netlist with the mends of the lane restart, the mark
windows, the orbit length in force, the link units, the kept synchronizer copies and the host and
command decode. The netlist is that of commit 7c503b2, whose RTL equals that of every later commit
of this change, synthesized flattened by `make synth` (58,728 LUT equivalents, 48,448 flip-flops,
151 block RAMs). It ran `make fault-injection FAULT_JOBS=3` and `make fault-injection-planted`, case
`full_input`, seed 1, 14 runs, both kinds of upset in the same runs. The model build and the 14
runs took about 20 minutes together.

```
fault-injection: 16821 of 16821 triplicated flip-flops flipped (16821 upsets), 69664 core cycles of upsets over 14 runs
fault-injection: 14 passed, 0 failed
planted-ff: planted upset caught: FAIL (29 mismatches)
planted-ram: planted upset caught: FAIL (4 mismatches)
fault-injection-planted: 2 passed, 0 failed
```

Every run matches the reference model and leaves the output line stream of the fault-free run
unchanged. Each run flipped 1,201 or 1,202 flip-flop copies and 301 or 302 single RAM bits between
229.1 and 291.3 us, 4,226 bits over all 151 block RAMs. Two bits were dropped because their word
had been drawn before in the same run. The 16,821 triplicated flip-flops include the 30 of the
voted lock and divider synchronizers (run 6) and the new copies of the orbit length in force and
of the receivers' phase repair state.

| RAM kind | Cells | Bits flipped | Word read after the upset | Rewritten first | Hit again first | Not reached |
|---|---|---|---|---|---|---|
| ECC log | 1 | 28 | 4 | 1 | 11 | 12 |
| Counter RAM | 2 | 56 | 20 | 0 | 22 | 14 |
| Framer buffers | 12 | 336 | 47 | 241 | 45 | 3 |
| Sorter bucket table | 8 | 224 | 190 | 1 | 31 | 2 |
| Sorter free list | 16 | 447 | 99 | 47 | 176 | 125 |
| Sorter next | 16 | 448 | 234 | 15 | 126 | 73 |
| Sorter payload | 32 | 895 | 420 | 90 | 242 | 143 |
| Tagger clear lists | 8 | 224 | 89 | 15 | 63 | 57 |
| Tagger input FIFO | 4 | 112 | 13 | 90 | 9 | 0 |
| Tagger map banks | 48 | 1,344 | 817 | 66 | 336 | 125 |
| Tagger probe buffer | 4 | 112 | 18 | 83 | 11 | 0 |

Not flipped, as in the earlier runs: the untriplicated flip-flops, the LUT RAM, and the kept
modules other than `kc_tmr_copy` and `kc_sync_copy` (Gray copies, reset chains, event copies and
power-on counters).
