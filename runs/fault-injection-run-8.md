# Fault injection run 8

Run 8 repeats the release fault injection on the netlist in which no triplicated copy takes its
next state from a carry cell (`SPLIT_CARRY` in `kc_tmr_reg`, commit 417b354). The netlist was
synthesized flattened by `make synth` from the RTL of that commit (59,320 LUT equivalents, 48,448
flip-flops, 151 block RAMs), and `make check-carry` counts 0 of its 2,442 kept copies fed by a
carry cell. The run used `make fault-injection` and `make fault-injection-planted` with the
defaults: case `full_input`, seed 1, 14 runs of 4 jobs, both kinds of upset in the same runs. The
netlist model took 15 minutes to build on a machine shared with eight place-and-route runs, and
each run took about 40 s.

```
fault-injection: 16821 of 16821 triplicated flip-flops flipped (16821 upsets), 69664 core cycles of upsets over 14 runs
fault-injection: 14 passed, 0 failed
planted-ff: planted upset caught: FAIL (29 mismatches)
planted-ram: planted upset caught: FAIL (4 mismatches)
fault-injection-planted: 2 passed, 0 failed
```

Every run matches the reference model and leaves the output line stream of the fault-free run
unchanged. The draw is that of run 7, because the flip-flops and RAM cells are the same: each run
flipped 1,201 or 1,202 flip-flop copies and 301 or 302 single RAM bits between 229.1 and 291.3 us,
4,226 bits over all 151 block RAMs, with the same counts per RAM kind as in run 7. The reset term
that `SPLIT_CARRY` adds sits in the LUTs in front of the copies, so it is not flipped, and it holds
no state.

Not flipped, as in the earlier runs: the untriplicated flip-flops, the LUT RAM, and the kept
modules other than `kc_tmr_copy` and `kc_sync_copy` (Gray copies, reset chains, event copies and
power-on counters).
