# Fault injection run 9

Run 9 repeats the release fault injection on the netlist of commit ac6dcc2, in which the tagger's
scrub limits and the sorter scrub slot's force limit are registered with their counts. The netlist
was synthesized flattened by `make synth` from the RTL of that commit (59,485 LUT equivalents,
48,540 flip-flops, 151 block RAMs), and `make check-carry` counts 0 of its 2,454 kept copies fed by
a carry cell. The run used `make fault-injection` and `make fault-injection-planted` with the
defaults: case `full_input`, seed 1, 14 runs of 4 jobs, both kinds of upset in the same runs. The
netlist model took 23 minutes to build on a machine shared with eight place-and-route runs, and
each run took about 40 s.

```
fault-injection: 16905 of 16905 triplicated flip-flops flipped (16905 upsets), 69664 core cycles of upsets over 14 runs
fault-injection: 14 passed, 0 failed
planted-ff: planted upset caught: FAIL (29 mismatches)
planted-ram: planted upset caught: FAIL (4 mismatches)
fault-injection-planted: 2 passed, 0 failed
```

Every run matches the reference model and leaves the output line stream of the fault-free run
unchanged. The 84 flip-flops more than in run 8 are the three copies of the seven new limit bits in
each lane. Each run flipped 1,207 or 1,208 flip-flop copies and 301 or 302 single RAM bits between
229.1 and 291.3 us, 4,225 bits over all 151 block RAMs.

Not flipped, as in the earlier runs: the untriplicated flip-flops (the registered word hits of the
tagger and the framer's write clash among them), the LUT RAM, and the kept modules other than
`kc_tmr_copy` and `kc_sync_copy` (Gray copies, reset chains, event copies and power-on counters).
