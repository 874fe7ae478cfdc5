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
link-rx cycle later, well inside the 48-cycle limit, and `make tb-golden-top` still passes. The
second pass is the run of record.

| Clock | Target (MHz) | First pass (3aa8247) | Second pass (216eb1c) |
|---|---|---|---|
| link-rx | 120 | 128.58 | 146.48 |
| link-tx | 120 | 327.87 | 321.34 |
| osc | 25 | 72.90 | 71.82 |

The core clock of the shared clock tree has no load in this image, and nextpnr reports no figure
for it.

```
Info: Max frequency for clock               '$glbnet$ltx_clk': 321.34 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock               '$glbnet$lrx_clk': 146.48 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock '$glbnet$osc_clk$TRELLIS_IO_IN': 71.82 MHz (PASS at 25.00 MHz)
Info:    routing  0.39  6.83 Net g_rx[8].receiver.control_reg.next[14] (31,61) -> (31,61)
Info: 1.65 ns logic, 5.17 ns routing
```

The worst link-rx path of the second pass is the receiver's own next-state logic, 6.83 ns. The
worst osc path runs from the CRC check's control through the flash master's byte count.

| Resource | Second pass | Device |
|---|---|---|
| TRELLIS_COMB | 15,414 | 83,640 (18%) |
| TRELLIS_FF | 9,513 | 83,640 (11%) |
| LUT4 in the netlist | 11,772 | |
| CCU2C | 1,336 | |
| DP16KD | 0 | 208 |
| TRELLIS_IO | 36 | 365 |
| IOLOGIC | 24 | 224 |
| EHXPLLL | 2 | 4 |
| USRMCLK | 1 | 1 |

Of the 11,772 LUT4, the twelve receivers hold 8,930 (744 each), the register decoder 1,459 (mostly
the read selection of 192 link-rx words), the flash and boot block 1,236, the SPI slave 62 and the
rest 85, from the per-module counts of `build/golden/utilisation.txt`. `make golden-bit` packs the second
pass into a bitstream of 498,140 bytes (compressed).

Not checked:
- Hold. nextpnr-ecp5 0.11.1 prints no hold analysis.
- Separate regions for the three copies of each triplicated register. The main flow's region
  scripts were not run on this image, so the placer was free to put copies side by side.
- The clock-crossing report of `flow/post_route.py`. The routed cross-domain delays that nextpnr
  prints are 1.96 to 7.59 ns, all through two-flop synchronizers or quasi-static words.
- The flash pins. nextpnr does not time the MCLK pin that USRMCLK drives, so the flash interface
  has no routed figure.
- Seeds other than 1.
