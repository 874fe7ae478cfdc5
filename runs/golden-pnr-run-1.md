# Golden image place-and-route run 1

The golden image (`rtl/golden/kc_golden_top.sv`) was synthesized, placed and routed on the
LFE5U-85F-8BG381 with the constraints of the main image (`constr/kc_top.lpf`), seed 1, with no
`--timing-allow-fail`. The run took four passes. The last one, on commit ba8f7e2 through
`make golden-synth golden-pnr golden-bit`, is the run of record.

The first three passes used nextpnr's default placer and router without the region scripts. The
first, on commit 3aa8247, met every clock, but its worst link-rx path was in the register decoder:
the link-rx side of the host read picked one of 12 links and 8 items (192 words of 16 bits) into
one register, and the path ran from receiver 8 across the die in 7.78 ns of the 8.33 ns period.
Commit 216eb1c splits the selection. Each link registers its item beside its receiver, and the link
is picked a cycle later, so the read answers one link-rx cycle later, well inside its 48-cycle
limit. Commit ba8f7e2 then drives `reconfig_n` and the flash chip select from active-high
registers, because a flop wakes up at 0 after configuration and the old registers would have held
PROGRAMN low until the first osc edge. The fourth pass runs the main image's flow on that commit:
static placer, router2, the region scripts for the three copies of every triplicated register and
the crossing report of `flow/post_route.py`.

| Clock | Target (MHz) | 1: 3aa8247 | 2: 216eb1c | 3: ba8f7e2 | 4: ba8f7e2, regions |
|---|---|---|---|---|---|
| link-rx | 120 | 128.58 | 146.48 | 160.98 | 134.64 |
| link-tx | 120 | 327.87 | 321.34 | 306.00 | 294.90 |
| osc | 25 | 72.90 | 71.82 | 73.42 | 66.30 |

The core clock of the shared clock tree has no load in this image, and nextpnr reports no figure
for it. Pass 4 from `flow/report.py`:

```
$glbnet$lrx_clk                               134.6      120.0
$glbnet$ltx_clk                               294.9      120.0
$glbnet$osc_clk$TRELLIS_IO_IN                  66.3       25.0
copies placed: a=857 b=857 c=857, outside their region: 0
synchronizer inputs: 10 groups, 48 paths, worst 2.73 ns
pnr: 1 passed, 0 failed
```

The worst link-rx path of pass 4 is the receiver's own next-state logic (7.43 ns). The worst osc
path, 15.08 ns of 40, runs from the CRC check's control through the flash master's next state. The
link and item of a link-rx read cross into the link-rx domain, and the held word back, as
quasi-static words beside a toggle handshake. They are steady for at least two periods of the
receiving clock before the toggle is seen, and nextpnr gives 7.76 ns for the worst osc to link-rx
path and 2.87 ns the other way.

| Resource | Pass 4 | Device |
|---|---|---|
| TRELLIS_COMB | 15,436 | 83,640 (18%) |
| TRELLIS_FF | 9,513 | 83,640 (11%) |
| LUT4 in the netlist | 11,794 | |
| CCU2C | 1,336 | |
| DP16KD | 0 | 208 |
| TRELLIS_IO | 36 | 365 |
| IOLOGIC | 24 | 224 |
| EHXPLLL | 2 | 4 |
| USRMCLK | 1 | 1 |

Of the 11,794 LUT4, the twelve receivers hold 8,922 (744 each), the register decoder 1,459 (mostly
the read selection of 192 link-rx words), the flash and boot block 1,266, the SPI slave 62 and the
rest 85, from the per-module counts of `build/golden/utilisation.txt`. `make golden-bit` packs
pass 4 into a bitstream of 500,775 bytes (compressed).

Not checked:
- Hold. nextpnr-ecp5 0.11.1 prints no hold analysis.
- The flash pins. nextpnr does not time the MCLK pin that USRMCLK drives, so the flash interface
  has no routed figure.
- Seeds other than 1.

The main image used for `make golden-flash` was synthesized, placed and routed by the same make
call on commit ba8f7e2, with the flash and boot block in it, through the main flow on seed 1
(`make bit`). It met every clock: core 81.6 (target 80), link-rx 122.7 and link-tx 125.4 (target
120), osc 63.7 MHz (target 25), with every copy in its region and a bitstream of 1,552,432 bytes
(compressed). This is one seed only, not a release run of the main image.
