# Golden image place-and-route run 2

Run 2 places and routes the golden image again on the RTL of commit daa13f0, whose flash master
and CRC-32 check were cut in size since run 1 (commit ba8f7e2). It ran `make golden-synth
golden-pnr golden-bit`, seed 1, with no `--timing-allow-fail`, through the main image's flow: a
first placement without regions (`flow/guide.py`), the static placer with the copies in stripes,
router2, the crossing report and the hold check. The golden flow lacked the first placement and
the delay file since the stripes and the hold check came in, so `make golden-pnr` stopped on the
missing guide and then on the missing hold figure. Both are now in `mk/golden.mk`.

| Clock | Target (MHz) | Run 1 (ba8f7e2) | Run 2 (daa13f0) |
|---|---|---|---|
| link-rx | 120 | 134.64 | 133.14 |
| link-tx | 120 | 294.90 | 261.85 |
| osc | 25 | 66.30 | 77.81 |

```
copies placed: a=777 b=777 c=777, outside their region: 0
triplicated flip-flops: 771, two copies in one stripe: 0
rows between the nearest copies: min 1, median 2, max 5
nextpnr hold violations: 0
hold, clock from                          endpoints     worst ns
clocks.lrx_divider/CDIVX                      13216        0.259
clocks.ltx_divider/CDIVX                         68        0.259
osc_clk$tr_io/O                                2551        0.259
  allowance for clock skew not in the delay model: 0.100 ns (assumed)
pnr: 1 passed, 0 failed
```

The image takes 13,778 logic cells and 9,200 flip-flops, and the compressed bitstream 483,561
bytes.

`make golden-flash` needs the main image of the committed seed, which no run of this release has
routed with its copies in stripes (run 14). The recipe's commands were run by hand on this golden
bitstream and a main bitstream of the daa13f0 netlist, placed and routed without stripes on seed 1
with `--timing-allow-fail` only to have a bitstream of the real size (1,643,546 bytes compressed;
it fails every fast clock, run 14). Both fit their regions, and the boot addresses read back:

```
Region            Start      Bytes  Sectors     Room
golden       0x00000000    1927977       30       64
main slot    0x00400000    2277999       35       63
valid mark   0x007f0000         12        1        1
mark: magic 0x4b43564d, length 2277999, CRC-32 0x79bc0150
word: BOOTADDR 01000000
```
