# Full place-and-route runs with the host port

The host port adds 4,653 LUT equivalents, 1,874 flip-flops and 2 DP16KD to the image, and the link
counts beside the receivers 588 LUT equivalents (`flow/units.py` on the netlist of commit
cf11a9a). The netlist holds 61,926 LUT equivalents against 56,463 in run 9, and the packed design
takes 66,780 LUT4 sites (80%) against 60,829 (73%). Both runs used `make pnr`, seed 1, with no
`--timing-allow-fail`.

## Run A, commit cf11a9a

| Clock | Target (MHz) | Run 9, seed 1 | Run A, seed 1 |
|---|---|---|---|
| core | 80 | 83.3 | 70.7 |
| link-rx | 120 | 129.3 | 89.9 |
| link-tx | 120 | 129.7 | 99.1 |
| osc | 25 | 81.6 | 47.4 |

The link-rx path ran from the voted link-rx copy in the host port, placed at (77,33), to the loss
score adder of receiver 11 at (19,64), with 5.8 ns of routing in one net:

```
host.lrx_copy.copy.copy_b.state -> loss_step[0] (77,33) -> (19,64) 5.82 ns
  -> g_rx[11].receiver score adder -> control_reg.copy_a                     11.13 ns
```

The link-tx path left the transmit FIFO of link 8 at (93,93) for a transmitter cell at (99,59)
and came back, a cell that also takes the comma interval from the host port. The core path lies
inside the tagger of lane 0 (map bank write word, write decoder, merged word), 12.3 ns of its
14.1 ns in routing, with no host port cell on it. Five copies of link-tx registers of link 10
were placed outside their region set. The worst routed delay into a first synchronizer stage was
5.39 ns (the write-side flush synchronizers of the receive FIFOs).

Fix: each receiver, transmitter and lane takes its configuration through a register of its own,
and the host port registers the lane figures before its compares (commit 0e1194c).

## Run B, commit 0e1194c

Synthesis took 24 minutes on the loaded machine. The placer's estimates after placement were core
72.2, link-rx 97.2 and link-tx 93.2 MHz, so the local registers did not bring the link clocks back
above 120 MHz. router2 did not converge: 515 overused wires at iteration 22 and 641 at iteration
94, and 2,103 at iteration 104, 36 minutes after the start of placement. The run was stopped
there and gives no routed figure.

```
Info:     iter=22 wires=1178561 overused=515 overuse=516 archfail=NA
Info:     iter=94 wires=1187987 overused=640 overuse=641 archfail=NA
Info:     iter=104 wires=1195692 overused=2103 overuse=2120 archfail=NA
```

The netlist of this run passes the smoke test (`make tb-netlist-smoke`: tb_short_frames on the
netlist, pass), with the configuration at its register defaults.

Open: the image with the host port neither meets its clocks nor routes reliably at 80% of the LUT4
sites. Run 9 routed at 73% with router2 in 249 to 464 s. Seeds 2 to 4, the regions of the host
port and a smaller host port (fewer count bits through the multiplexers, see the specification,
section Units alone) were not tried.
