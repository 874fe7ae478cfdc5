# Golden image place-and-route run 1

The golden image (`rtl/golden/kc_golden_top.sv`) was synthesized, placed and routed on the
LFE5U-85F-8BG381 with the constraints of the main image (`constr/kc_top.lpf`), seed 1, through
`make golden-synth golden-pnr golden-bit`. nextpnr ran with no `--timing-allow-fail` and with the
default placer and router, because the region scripts of the main flow name the main image's cells.

The first pass, on commit 3aa8247, met every clock. Its worst link-rx path was not in a receiver
but in the register decoder: the link-rx side of the host read picked one of 12 links and 8 items
(192 words of 16 bits) into one register, and the path ran from receiver 8 across the die to the
decoder in 7.78 ns of the 8.33 ns period. We split the selection on commit 216eb1c. Each link now
registers its item beside its receiver, and the link is picked a cycle later. The read answers one
link-rx cycle later, well inside the 48-cycle limit, and `make tb-golden-top` still passes.

A third pass followed on commit ba8f7e2, which drives `reconfig_n` and the flash chip select from
active-high registers (a flop wakes up at 0 after configuration, and the old registers would have
held PROGRAMN low until the first osc edge). It changes two flops and adds two inverters, and the
placement moved with it. The third pass is the run of record.

| Clock | Target (MHz) | First pass (3aa8247) | Second pass (216eb1c) | Third pass (ba8f7e2) |
|---|---|---|---|---|
| link-rx | 120 | 128.58 | 146.48 | 160.98 |
| link-tx | 120 | 327.87 | 321.34 | 306.00 |
| osc | 25 | 72.90 | 71.82 | 73.42 |

The core clock of the shared clock tree has no load in this image, and nextpnr reports no figure
for it.

```
Info: Max frequency for clock               '$glbnet$ltx_clk': 306.00 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock               '$glbnet$lrx_clk': 160.98 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$osc_clk$TRELLIS_IO_IN': 73.42 MHz (PASS at 25.00 MHz)
Info:    routing  0.39  6.21 Net g_rx[1].receiver.control_reg.next[29] (40,11) -> (40,11)
Info: 1.48 ns logic, 4.74 ns routing
```

From the second pass on, the worst link-rx path is the receiver's own next-state logic (6.83 ns,
then 6.21 ns). The worst osc path runs from the CRC check's control through the flash master's byte
count.

| Resource | Third pass | Device |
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
rest 85, from the per-module counts of `build/golden/utilisation.txt`. `make golden-bit` packs the
third pass into a bitstream of 499,117 bytes (compressed).

Not checked:
- Hold. nextpnr-ecp5 0.11.1 prints no hold analysis.
- Separate regions for the three copies of each triplicated register. The main flow's region
  scripts were not run on this image, so the placer was free to put copies side by side.
- The clock-crossing report of `flow/post_route.py`. The routed cross-domain delays that nextpnr
  prints for the third pass are 2.53 to 7.20 ns, all into two-flop synchronizers or quasi-static
  words.
- The flash pins. nextpnr does not time the MCLK pin that USRMCLK drives, so the flash interface
  has no routed figure.
- Seeds other than 1.
