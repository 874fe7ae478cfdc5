# Full place-and-route run 13

Run 13 is the first run of the image with every unit in: the scrubber and ECC log, the host port
and event counters, the crossing-clock loss monitor, the lane restart rule, the voted reset
copies, the FIFO flags registered a cycle ahead, the flash and boot block, and the copies in
stripes. It ran `make -k -j4 pnr-seeds` on commit a2eee95, with no allow-fail option. Synthesis
took about 40 minutes of wall time on the loaded machine.

The image does not fit the device. nextpnr reported before packing:

```
Info: Logic utilisation before packing:
Info:     Total LUT4s:     92638/83640   110%
Info:         logic LUTs:  71182/83640    85%
Info:         carry LUTs:  19056/83640    22%
Info:           RAM LUTs:   1600/10455    15%
Info:          RAMW LUTs:    800/20910     3%
Info:      Total DFFs:     54452/83640    65%
...
Info: ⌁   group COMB pre-spacer utilisation 122.83% (target 70.00%)
```

The first placement (`flow/guide.py`) of each seed was stopped after about ten minutes, so no
seed was placed or routed and no clock, hold or crossing figure exists for this netlist. Block
RAM came to 151 of 208.

## Where the LUTs went

`flow/units.py` on the netlist of a2eee95, against run 9 (LUT equivalents count a carry cell as
two LUTs and a distributed RAM cell as four):

| Unit (all instances) | Run 9 | Run 13 |
|---|---|---|
| ECC collectors (4) | none | 14,716 |
| Framers (4) | 10,069 | 16,430 |
| Taggers (4) | 11,825 | 14,276 |
| Sorters (4) | 11,280 | 13,416 |
| Link receivers (12) | 11,036 | 11,208 |
| Host port | none | 4,662 |
| Merges (4) | 4,828 | 4,864 |
| Top-level glue, ECC log, scrub schedule, flash and boot block | not counted apart | 3,445 |
| Whole netlist | 56,463 | 91,838 |

The ECC collectors were the largest single item. Each summed every event of a cycle into a
5-bit count per class and kind, 19 inputs times 20 counts, about 3,700 LUT equivalents per lane,
for a case that needs two RAMs of one lane to fail in the same cycle. The framers grew by the lane
restart (kept frames, regenerated crossings) and the buffer scrub, and the taggers by the scrub of
their twelve map banks, rings and clear lists (the specification, section Where the framer LUTs
go, and the tagger figures in the README).

## Fix

The collector now counts by class only the event it forwards, and counts the other events of the
cycle as not logged (commit 0052ab7, the specification's section ECC events and the log). Alone
it synthesizes to 518 LUT4, 3 carry cells and 485 flip-flops per lane, against 1,405 LUT4 and 63
carry cells for exact sums over the class of every input. The whole netlist of commit 0052ab7 (`make synth pack-ci`) holds 79,739 LUT equivalents,
2,224 of them in the four collectors:

```
Info:     Total LUT4s:     80539/83640    96%
Info: 	        TRELLIS_COMB:   85977/  83640   102%
Info: 	          TRELLIS_FF:   54132/  83640    64%
Info: 	              DP16KD:     151/    208    72%
```

The packed design still needs 2,337 logic cells more than the device has, so it was not placed.
The framers (16,832), taggers (14,270), sorters (13,416) and receivers (11,205) are the next
places to look, and the host port (4,662 against 2,800).

## Not run

- Placement, routing, hold and the crossing report of the whole image with every unit in.
- The image after the collector fix was synthesized and packed only, not placed.
