# Top-level testbench

The testbench runs `kc_top` in Verilator with its timing scheduler and a C++ harness. The harness
drives every input pin at bit level and decodes every output pin, and the ECP5 primitives that
yosys leaves as black boxes are replaced by the behavioral models in `sim/prim/`. Each case of
`tests/cases/` and `tests/cases/top/` is one run. The reference model `kcref` turns the same case
into the expected frames, and the harness compares the frames of each lane with them.

## Stimulus

We drive the pins as the board would see them:

- The crossing clock runs at 40 MHz on a jitter-free timeline, with Gaussian jitter added to each
  edge. A run can ramp a frequency offset in over its length (`--clock-ppm`). A clock-loss event of
  the case holds the pin low, while the timeline and the case's crossing count keep running.
- Each input link sends 12 bits per crossing on the grid of the core's crossings. Its bit clock has
  its own phase: a fixed offset, a slow sinusoidal wander (`--drift-ui`, `--drift-crossings`), edge
  jitter (`--link-jitter-ps`) and, for link 0, an optional frequency offset (`--link-ppm`).
  `--link-shift` delays every link by a fraction of a crossing, which we use to measure the
  margin of the arrival latency.
- The oscillator runs at 25 MHz plus 37 ppm, so it never shares edges with the crossing clock.
- Commands go out on the command pair at two bits per crossing. The last bit lies inside crossing
  `T - 2` of the case, in the first half of that crossing for even-numbered commands and in the
  second half for odd ones, and every bit edge keeps an eighth of a crossing away from the core
  clock edges.

## Alignment before crossing 0

The case format takes every input link as aligned at crossing 0, but a receiver needs one full
eye scan of 128 taps after its reset, about 8,000 crossings at full rate. The harness therefore
runs an alignment stretch before the case:

1. The start-up core reset is released in the crossing where `now_lin` is 0. The links start one
   crossing later, on the grid of the core's crossings, with packets back to back, a valid CRC and
   random crossing numbers below the orbit length (`--preroll-comma-every N` puts a K28.5 after every
   N packets, and the default is none, as at full rate).
2. Crossing 0 of the case is the first later crossing where `now_lin` is 0 again, that is a multiple
   of 4,096 crossings after the release, at which every receiver has held `link_up` for 16
   crossings. It is fixed 64 crossings ahead. A run fails if the links are not up within
   `--preroll-limit` crossings (16,384 by default).
3. Each link closes its alignment stream with whole packets and K28.5, ending in negative running
   disparity, and starts the case's symbols on the symbol boundary nearest to crossing 0. The
   report line `case streams start N bits after crossing 0` gives the offset, which is 0 when the
   links align within 8,112 crossings and at most 4 bits otherwise.

The alignment packets reach the merge, which discards them because every link is still marked
missing from power-up until the first SYNC plus 480 crossings. The lanes send frames of the
alignment crossings, and those end before crossing 656. The harness ignores every frame that ends
before crossing 656, and a case that compares a frame of a crossing below 64 is refused. The first
SYNC of a case must therefore come after crossing 64, and every case has it at 300. The SYNC
finds the counter out of step, because `now_bx` has run through the alignment stretch.

The stretch costs about 3.5 s of the 5 to 10 s of a run. In a full `make tb-top` every receiver
was up 7,981 to 8,077 crossings after the release, so crossing 0 lay 8,192 crossings after it, except
in `tb_drifting_clocks`, where a link was lost during the stretch and crossing 0 moved to 16,384. A
shorter stretch for CI was not needed.

## Crossing count check

After the release the harness checks once per crossing that `now_lin` equals the case's crossing
count modulo 4,096 and reports the first mismatches, and it reports every change of a receiver's
`link_up` after crossing 0.

## Checking

Each output line is recovered from its transition times at the nominal bit period. K28.5 sets the
symbol boundary, 8b/10b is decoded with its running disparity, and a frame is cut between K27.7 and
K29.7. The frame layout is solved from its end, because the records come before the counts.

A frame is matched to the expected frame of its lane with the same `bx` and `orbit`. Records of one
crossing are compared as a multiset, and the annotations of the frames file (`R`, `I`, `M`, the `d`
and `?` kinds) widen the comparison as the case format describes. Every design frame must carry a
good CRC-16 and the lane number of its link, and every link must carry its frames in crossing
order. Frames that end before crossing 656, arrive before the lane's first matched frame, or arrive
after the end of the case, are not compared. An expected frame whose first crossing is earlier than `crossings - 712` must have
arrived (`--due-margin` sets the 120 crossings beyond the readout delay and one frame).

A run passes when it reaches the end of the case, compares at least one frame and finds no
mismatch. It fails on a wall-clock limit of 600 s.

## Primitive models

| Primitive | Behaviour modelled |
|---|---|
| EHXPLLL | Outputs on the VCO grid of the latest reference edge: VCO = CLKFB_DIV x feedback divider cycles per reference, output period = its divider in VCO cycles, phase from CPHASE and FPHASE. LOCK after 64 reference edges within 2% of the tracked period (`KC_SIM_PLL_LOCK_REFS`; the datasheet lock time is far longer). On loss of the reference the outputs coast and LOCK drops after 1.5 periods. |
| ECLKSYNCB | STOP is taken on the falling edge, so the output stops without a glitch. |
| CLKDIVF | DIV 2.0 or 3.5, output edges on rising input edges; RST holds the output low; a rising ALIGNWD holds the divider for one input cycle. |
| DELAYF | 128 taps of 25 ps (`KC_SIM_DELAY_STEP`), start value DEL_VALUE in USER_DEFINED mode and 0 otherwise; LOADN low reloads it; a MOVE rising edge steps one tap, up for DIRECTION low and down for DIRECTION high, saturating; CFLAG at the end of the range. The delay is transport, so pulses shorter than the delay pass. |
| IDDRX2F | Samples on both ECLK edges, word of four bits on each SCLK rising edge, Q0 the oldest bit; a rising ALIGNWD moves the word boundary one bit later. |
| ODDRX2F | Word taken on the SCLK rising edge and sent on the next four ECLK edges, D0 first. |
| IDDRX1F | Q0 the rising-edge sample and Q1 the falling-edge sample after it, both presented one cycle later. |
| ODDRX1F, DCCA, DCSC, OSCG, ILVDS, OLVDS | Plain behaviour: D0 in the high phase, a glitch-free gate, a multiplexer, 310 MHz / DIV, buffers. |

Ports and parameters follow the yosys ECP5 cell library. The tap step, the direction of
DIRECTION and the bit order of the gearboxes follow our reading of the Lattice high-speed I/O
technical note, and the latencies of the gearboxes are our choice: the link receiver has to find
the bit and word alignment itself in any case. `make tb-prim` checks the models in Icarus and in
Verilator (lock, periods, coasting and relock at +100 ppm, the serial loop through
ODDRX2F, DELAYF and IDDRX2F, tap steps, LOADN and ALIGNWD). Built with a 20 ps tap step, the check
fails on the three delay measurements.

## Running

| Target | What it does |
|---|---|
| `make tb-top` | every case, one model per configuration (orbit length, comma interval, sync offset) |
| `make tb-top-known` | lists the known failures and their reasons |
| `make tb-top-selftest` | runs `tb_short_frames`, which must pass, then the same run with one expected record changed, which must fail |
| `make tb-top-coverage` | every case on a model built with `--coverage-line`, then the line coverage of `rtl/` |
| `make tb-top-loopback` | the checker alone: expected frames serialized as the design would send them must pass, and a changed record, a flipped line bit and a missing frame must each fail |
| `make tb-prim` | the primitive models alone |
| `make tb-top-cases-check` | the directed cases of `tests/cases/top` are exactly what `tests/gen/top_cases.py` writes |

`make test` runs `tb-prim`, `tb-top-loopback`, `tb-top-cases-check`, `tb-top` and
`tb-top-selftest`. A clean `make tb-top` takes about 4 minutes on three cores, of which the
three models take about 2.5.

`tb/top/cases.txt` adds runs of a case under other conditions, and `tb/top/known_failures.txt`
lists cases that fail on the design as it stands, each with a reason line. A listed case that fails
is reported as `known-fail` and does not fail the target. A listed case that passes is reported so
that it can leave the list. One case runs with `python3 tb/top/run_cases.py --build build/toptb
--reference build/ref/kcref --work build/toptb/runs --only NAME`.

The image has no host registers yet, so the orbit length, comma interval and sync offset of a case
reach the design as top-level parameters of a model built for that configuration. The harness
reads the parameters back from the model, and a case whose configuration differs from them fails.

A known failure whose case can't be written until a unit is built has no case file, and its
reason starts with `not built:`. It is reported as `known-fail (not run)`.

## Directed cases

| Case | Purpose |
|---|---|
| `tb_short_frames` | full input on all links, latencies spread to 12 us, short run |
| `tb_r1_back_to_back` | packets of one crossing back to back from all three links of a lane, into an empty and a non-empty bucket |
| `tb_r2_orbit_wrap` | orbit length 2048, packets at maximum latency on both sides of the wrap |
| `tb_r3_every_third`, `tb_r3_every_fourth` | full input with hits only every third or fourth crossing |
| `tb_r3_largest_crossing` | a crossing of 346 distinct super-pixels in every lane |
| `tb_r5_largest_lag` | the largest crossing in lane 0 with full input elsewhere |
| `tb_r9_readout_edge` | packets arriving within two crossings of their readout, then the same buckets one window later |
| `tb_r12_every_third_frame` | full input with hits only in every third frame's crossings |
| `tb_tagger_burst` | a 280-packet crossing then eight one-packet crossings, every 400 crossings |
| `tb_recovery_sync` | crossing-clock loss, front-end counters 37 crossings off, recovery sync |
| `tb_core_reset`, `tb_link_rx_reset`, `tb_link_tx_reset` | one domain reset alone at full input, traffic continuing through the release |
| `tb_link_errors` | CRC, code and range errors, and a link dead for 600 symbols |
| `tb_input_stalls`, `tb_output_stalls` | bursts between idle commas, and an output comma every 64 symbols (the smallest interval the specification allows) |
| `tb_m2_back_to_back` | sorter model case M2: two and three packets of one crossing in consecutive insert slots, into an empty and an occupied bucket |
| `tb_m3_readout_edge` | sorter model case M3: packets of each crossing reaching the merge from 8 crossings before to 8 after its readout, then the same buckets one window later |
| `tb_m5_bucket_reuse` | sorter model case M5: the largest crossing and a full list queue hold the readout back by about 330 crossings, and packets 12 crossings in the future use the buckets read last about 110 crossings after their read |
| `tb_drifting_clocks` | `tb_short_frames` with a 60 ppm crossing-clock ramp, 0.4 UI link wander and more jitter |
| `tb_link_frequency_offset` | `tb_short_frames` with link 0 at +20 ppm |

The sorter model cases can't force the cycles of the Murphi traces from the pins. M2 and M3 sweep
the arrival around the slot or crossing that matters. M5 needs a readout lag of 431 crossings to
bring the next use within three cycles of the read, and legal input and the smallest comma interval
give at most about 346, so the case comes as close as that allows. M1, M4 and M6 need the scrubber
and wait for it in the known failures.
