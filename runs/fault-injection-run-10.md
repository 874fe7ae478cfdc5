# Fault injection run 10

Run 10 repeats the release fault injection on the netlist of commit babccba, in which the crossing
counter takes its wrap from a triplicated register and the FIFO pointer steps leave the reset out.
The netlist was synthesized flattened by `make synth` from the RTL of that commit (59,454 LUT
equivalents, 48,543 flip-flops, 151 block RAMs). The run used `make fault-injection` and
`make fault-injection-planted` with the defaults: case `full_input`, seed 1, 14 runs of 4 jobs,
both kinds of upset in the same runs. The netlist model took 20 minutes to build on a machine
shared with eight place-and-route runs and the CI run, and each run took about 40 s.

```
fault-injection: 16908 of 16908 triplicated flip-flops flipped (16908 upsets), 69664 core cycles of upsets over 14 runs
fault-injection: 14 passed, 0 failed
planted-ff: planted upset caught: FAIL (29 mismatches)
planted-ram: planted upset caught: FAIL (4 mismatches)
fault-injection-planted: 2 passed, 0 failed
```

Every run matches the reference model and leaves the output line stream of the fault-free run
unchanged. The three flip-flops more than in run 9 are the copies of the counter's wrap register.
Each run flipped 1,207 or 1,208 flip-flop copies and 301 or 302 single RAM bits between 229.1 and
291.3 us, 4,225 bits over all 151 block RAMs.

Not flipped, as in the earlier runs: the untriplicated flip-flops, the LUT RAM, and the kept
modules other than `kc_tmr_copy` and `kc_sync_copy` (Gray copies, reset chains, event copies and
power-on counters).
