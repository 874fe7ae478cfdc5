# Fault injection run 2

Run 2 is the first fault-injection run on a netlist with every unit in: the synthesized netlist of
commit 0052ab7 (scrubber and ECC log, host port and counter RAM, loss monitor, lane restart),
with the wrappers and harness of commit 586eecb. It ran `make fault-injection` and
`make fault-injection-planted` with `FAULT_NETLIST` set to that netlist, case `full_input`, seed 1,
14 runs, and the project's DP16KD and MULT18X18D models. The netlist does not fit the device
(run 13), so it was never placed.

```
fault-injection: 18309 of 18309 triplicated flip-flops flipped (18309 upsets), 69664 core cycles of upsets over 14 runs
fault-injection: 4 passed, 10 failed
fault-injection-planted: 2 passed, 0 failed
```

| Figure | Run 1 (release netlist) | Run 2 (every unit in) |
|---|---|---|
| Triplicated flip-flops flipped | 13,218 of 13,218 | 18,309 of 18,309 |
| Single RAM bits flipped | 4,141 over 148 cells | 4,224 over 151 cells, ECC log and counter RAM included |
| Frames against the model | match in every run | match in every run |
| Output stream against the fault-free run | unchanged in every run | differs in 10 of 14 runs |
| Planted untriplicated flip-flop, planted double error | caught (27 and 4 mismatches) | caught (13 and 4 mismatches) |

Every run's frames match the reference model, but in 10 runs the output line stream leaves the
fault-free one between 259 and 296 us, after a few tens of RAM bit flips had been corrected. The
check compares the line transitions of every link per microsecond, so a frame that leaves a few
cycles later counts as a change. The scrubber writes corrected words back, and a write-back
holds the framer's writes or takes a sorter or tagger port slot, which can move a frame on the
line without changing its content. That cause is read from the design and not shown by a run:
which upset first moved each stream was not traced, and no run flipped RAM bits alone or
flip-flops alone. Until it is traced, the stream is not shown to stay unchanged with the
scrubber in.
