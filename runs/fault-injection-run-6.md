# Fault injection run 6

Run 6 checks the voted lock and divider synchronizers on the synthesized netlist. Before commit
7734177 the flow's flattening synthesis merged their three copies, which share one input, so of
their 30 flip-flops 6 remained and the fault injection did not flip them (they were not in a
kept copy). Each copy is now a kept `kc_sync_copy`, and `tb/fault/netlist.py` counts its
flip-flops as triplicated.

Both netlists come from `make synth`: the one before from commit b83b246, the one after from
commit 8752cc9 (58,376 LUT equivalents, 48,317 flip-flops, 24 more than before). The case is
`full_input`, seed 1, and every model was built with `make fault-injection-model` (about 17
minutes each). The full `make fault-injection` was not run.

| Figure | Before (b83b246) | After (8752cc9) |
|---|---|---|
| synchronizer flip-flops of the locks and the divider | 6 | 30, in 9 kept copies |
| triplicated flip-flops in `cells.tsv` | 16,659 | 16,689 |
| upsets of those 30 drawn by `plan.py` over 14 runs | none | 30 |
| left lock synchronizer `q` flipped 20 times, 1 us apart | 19,476 mismatches, stream differs from 241 us on all 12 links | model passes, stream unchanged |
| each of the 30 flipped once in one run | not possible | model passes, stream unchanged |

The planted runs used `tb/fault/run.py --planted` with the planted flip-flop
`kc_top.clocks.left_start.g_lock[0].lock_synchronizer.q`. Before the change that flop fed both
the edge-clock start and the loss monitor, so a flip read as a lost lock and restarted every
domain. After it, the same name is one of three copies and the vote masks it. The run over the
30 copies took a plan of its own with the window of `plan.py` (229.1 to 291.3 us) and was judged
by `tb/fault/check.py` with only those 30 marked triplicated:

```
run-sync: seed 1, upsets 229.133 to 291.333 us (4976 core cycles); model: pass; stream unchanged
fault-injection-sync: 30 of 30 triplicated flip-flops flipped (30 upsets), 4976 core cycles of upsets over 1 runs
fault-injection-sync: 1 passed, 0 failed
```

The other triplicated flip-flops and the RAM bits were not flipped in this run. The Gray copies,
reset chains, event copies and power-on counters are kept modules too, but the fault injection
still flips only `kc_tmr_copy` and `kc_sync_copy`.
