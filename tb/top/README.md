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
  the case holds the pin low, while the timeline and the case's crossing count keep running. With
  `--loss-glitch` the pin instead carries pulses of 1 to 6 ns at random points of about two
  crossings in three during the loss.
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
  `--command=T:CODE` adds a command of any code with a good check in crossing T, which the case
  format and the reference model can't express. It is meant for the unused codes, which must
  have no effect beyond the bad command count.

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
missing from power-up, and its packets discarded until the first SYNC plus 490 crossings. The lanes send frames of the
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
`link_up` after crossing 0. The counter may stop or slip with its clock during a clock loss, so the
check skips the loss. Sixteen crossings after the loss the harness measures the slip and places
every later case crossing that many crossing-clock edges later: the link streams, the commands, the
end of the run and the crossing of every received frame. The link streams then hold their line for
the slip, while the receivers are still down from the loss. Only the first loss of a case is
measured. With `--loss-glitch` the slip was 29 crossings in `tb_clock_glitch` and 34 in
`tb_clock_glitch_sync_in_loss`, and 0 in every case without glitches.

## Checking

Each output line is recovered from its transition times at the nominal bit period. K28.5 sets the
symbol boundary, 8b/10b is decoded with its running disparity, and a frame is cut between K27.7 and
K29.7. The frame layout is solved from its end, because the records come before the counts.

A frame is matched to the expected frame of its lane with the same `bx` and `orbit`. A lane's
comparison starts at its first match with a frame that is not wholly don't care, because before
the first SYNC the design's `bx` can meet that of a don't-care frame by chance, which happens when a
case writes its orbit length over the host port in the case. Records of one
crossing are compared as a multiset, and the annotations of the frames file (`R`, `I`, `M`, the `d`,
`?`, `c` and `s` kinds) widen the comparison as the case format describes. A frame cut on the line at a
restart (cut short, a bad CRC or a broken line code) is accepted against the nearest `c` frame of its
lane whose first crossing lies within 64 crossings of the frame's SOF less 616 crossings (the readout
delay and a typical wait), because it may have lost its header. The SOF places it, because after a
clock loss the end of a cut frame is only seen when the line runs again. Every design frame must carry a
good CRC-16 and the lane number of its link, and every link must carry its frames in crossing
order. Frames that end before crossing 656, arrive before the lane's first matched frame, or arrive
after the end of the case, are not compared. An expected frame whose first crossing is earlier than `crossings - 712` must have
arrived (`--due-margin` sets the 120 crossings beyond the readout delay and one frame), and so must
a whole frame of every `s` frame's first crossing, under any header listed for it. A whole frame
whose key only a frame at least 16 crossings beyond its readout time shares is taken as a repeat of
a `?` frame of that key, because a key can come back after a SYNC.

A run passes when it reaches the end of the case, compares at least one frame and finds no
mismatch. It fails on a wall-clock limit of 600 s.

## Checks without the model

The reference model takes some timing rules from the design, so where both lose the same packets
the comparison passes. With `--expect-complete` the harness also checks every good frame against
the case alone, by the interface's rules for frames:

- The header must name a crossing of the case's crossing count. The count starts at the first
  SYNC and ORBIT_RESET of the case and keeps the case's orbit length and sync offset, because a
  register write never moves the counter between syncs. The frame is placed at the latest first
  crossing, up to 2,048 crossings before its arrival less the readout delay, whose count gives its
  header, either at that crossing or at the arrival. A frame that arrives before the count can have
  reached it is not placed.
- The crossing of a packet follows from its last bit plus `ARRIVAL_LATENCY` (8) by the age rule of
  the specification, section Linear crossing count. A crossing without the bad mark and without
  `miss[k]` must hold the record of every packet that link k sent for it with its last bit from 21
  crossings ahead to 480 crossings after it. It must hold no record that was sent for no such
  crossing.
- After a core reset at crossing T, packets issued from T - 3 to E + 3 are not required. E is read
  from the lane's own frames, as 16 crossings before the first crossing after T without the bad
  mark. A case with a core reset and no such crossing fails.
- A packet whose last bit comes before the first SYNC + 480 may carry a crossing number from
  before the SYNC (specification, section Recovery sync), so its crossing must carry `miss[k]`.
- A packet with a code error followed directly by a dead line is taken as cut by the loss of its
  link. It is required like a good packet, so the mark of the lost link must cover its crossing.

The records are compared without the isolated flag. A crossing that arrives twice (sent in full,
then again with the bad mark) is checked in each copy. The restart, mark window and orbit length
cases (`tb_restart_*`, `tb_mark_start_cut`, `tb_mark_end_*`, `tb_orbit_len_*`) run with the option,
as `tb/top/cases.txt` lists.

## Monitors

Bound monitors (`kc_tb_monitors.sv`, `kc_tb_scrub_monitors.sv`) report to the harness through DPI:

| Monitor | Bound to | What the harness does with it |
|---|---|---|
| link | `kc_link_rx` | counts the packets each receiver passes on, lists code, CRC and range errors and realignments with their crossing |
| FIFO | `kc_async_fifo` | counts refused writes of the receive FIFOs (lost packets) and of the transmit FIFOs (the lane holds the symbol) |
| lane | `kc_lane` | largest store occupancy and readout lag from crossing 0 on, the read pointer, the packets issued to the sorter |
| bucket | `kc_sorter` | accesses of one bucket address from both ports in one cycle |
| RAM tag | every block RAM module | names the array to the backdoor |
| scrub | `kc_scrub_sched` | scrub ticks and addresses |
| ECC | `kc_sorter`, `kc_tagger`, `kc_framer` | every ECC event record (`ecc_valid`, `ecc_event`) |
| log | `kc_ecc_log` | entries waiting and the per-class counts, and the log array for the backdoor |

The scrub, ECC and log monitors are bound only where the units have those ports, which `mk/tb.mk`
finds in the sources and passes as macros. Every run prints the input rate of each receiver, the
store and lag maxima of each lane, and the use of the output links, measured from crossing
`first SYNC + 1,120` to `crossings - 64` as in the reference model's statistics. The output use is
counted from the decoded lines: record bytes, framing (SOF, header, counts, escapes, marks, CRC,
EOF) and K28.5. A run fails when a lane's store exceeds the store bound (738 entries) or its lag
reaches the lag allowance (432 crossings), both as the specification derives them
(`--store-bound` and `--lag-allowance` change them to show that the check can fail).

Options of a run that check more: `--expect-rate=R` (every receiver passes at least R M packets/s,
less one packet at either end of the window),
`--expect-store-empty` (every lane's store is empty at the end), and `--expect-readout-meetings`,
`--expect-after-read` and `--expect-insert-meetings` (the smallest number of scrub ticks whose
bucket the readout reaches within the 32-cycle scrub deadline, that the readout read one or two
crossings before, and of packets issued into the scrubbed bucket within the deadline). These count
at crossing granularity: the cycle in which a scrub slot meets the readout or an insert can't be
chosen from the pins.

Each of these checks was run once on an input that must fail it, with the default model and the
harness of this release:

| Run | Result |
|---|---|
| `tb_r5_largest_lag` with `--store-bound=300 --lag-allowance=200` | FAIL, lane 0 store max 352 |
| `tb_short_frames` with `--expect-rate=9.6` | FAIL, 0.31 to 0.63 M packets/s |
| `tb_short_frames` cut 1,000 crossings early (`--extra-crossings=-1000 --due-margin=100000`) with `--expect-store-empty` | FAIL, 159 to 188 entries left |
| `tb_short_frames` with the backdoor lines `bad 0 1030` and `single 1500 payload 0 0 300 5 400`, no scrubber in the model | FAIL, no bad mark on crossing 1030, payload word 300 still in error 400 crossings later |
| `tb_m1_scrub_meets_readout`, no scrubber in the model | FAIL, no scrub monitor |
| `reset_core` with every `?c` frame of the expected frames changed to `?` | FAIL, `bad frame: SOF inside a frame [22]` on link 6 |
| `tb_core_reset` with `--expect-complete`, RTL of commit b83b246 | FAIL, crossing 1790 (E + 16) short of its records in all four lanes, while the comparison with the model passes |

## Backdoor bit flips

A case can come with a file of the same name ending in `.backdoor`, which the runner passes on. Its
lines plant bit flips into block RAM words through the public arrays of the model
(`kc_tb_top.vlt`) and say what the design must do:

| Line | Meaning |
|---|---|
| `single T KIND LANE UNIT ADDR BIT WITHIN` | at crossing T invert one bit. The word must read back as before the flip within WITHIN crossings, a scrub ECC event must name it, and the log must hold its entry with a nonzero single count of its class |
| `double T KIND LANE UNIT ADDR BIT BIT WITHIN` | as `single` with two bits: the scrub event, the log entry and the double count, and the word is left alone |
| `live T KIND LANE UNIT ADDR BIT BIT` | two bits in a word that a functional read finds first |
| `bad LANE X` | crossing X of the lane must carry the bad mark, and its records are not compared |

ADDR is a word address, `+K` for K words past the scrub address of the last tick, or `head:X` for
the store entry at the head of the list of crossing X, read from the lane's bucket word. A double error
that the scrubber finds in a bucket word marks the crossing that the readout takes from that bucket
next, and the harness adds that crossing to the expected bad marks. A FIFO word that the design
writes before the scrubber reaches it holds live data, so the flip is planted again into the same
word 24 crossings later or, if the scrubber has passed it, at the new scrub address.

| KIND | RAM | Class | UNIT |
|---|---|---|---|
| `payload`, `next`, `free` | store payload, next pointer, free list | 0, 1, 2 | 0 |
| `bucket` | bucket table | 3 | 0 |
| `input_fifo` | tagger input FIFO | 4 | 0 |
| `map` | tagger map bank | 5 | 3 x map + bank |
| `probe`, `clear` | probe buffer, clear lists | 6 | 0, 1 |
| `framer` | framer buffer | 7 | output link of the lane |

The ECC log is read from its array. Only a host write to 0x042 pops it, so in a case without one it
holds the first 512 entries from word 0.

## Host port

The harness is the SPI host of the host port, in mode 0 at the port's limit of 2.5 MHz (half period
200 ns) unless a host file or `--spi-half-ns` sets a longer half period. It drives `spi_cs_n`, `spi_sck` and
`spi_mosi` and samples `spi_miso` just before each rising edge of `spi_sck`. Chip select is held
low for a half period before the first and after the last clock and stays high for at least
200 ns between transactions. A case can come with a file of the same name ending in `.host`, which
the runner passes on with the counts file of the reference model (`--counts`). Its lines run in
order on the one bus:

| Line | Meaning |
|---|---|
| `spi_half NS` | half period of `spi_sck` |
| `config manual` | the case writes its own configuration, the harness writes none |
| `write WHEN ADDR VALUE` | a write of 48 bits |
| `read WHEN ADDR EXPECT` | a read of 56 bits, whose turnaround must be 0 |
| `bits WHEN N VALUE` | the N low bits of VALUE, first the most significant, as a malformed or shortened transaction |
| `pulse WHEN` | chip select low for one period without clocks |

WHEN is `next` (when the one before has ended), `t:US` (chip select falls US microseconds after
the start), `x:T` (it falls at crossing T of the case), `start:DOMAIN:EDGE:N:NS` (it falls NS ns after
the Nth assertion or release of the domain's reset) or `act:DOMAIN:EDGE:N:NS`. With `act` the
transaction starts when the one before has ended, is clocked up to its action point and held there
until NS ns after the edge. The action point of a read is the rising edge of its last header bit,
where the register value is taken, and that of a write or bit string is the rise of chip select.
DOMAIN is `core`, `lrx`, `ltx` or `port`, seen at `core_rst_req`, `lrx_rst_req`, `ltx_rst_req` and
`port_rst` of `kc_top`, and EDGE is `assert` or `release`. Power-up is the first of each.

EXPECT is a value, `VALUE/MASK`, `range:LO:HI`, `any`, `lin:SLACK` (CROSSING, whose `now_lin` must
lie within SLACK crossings after the crossing of the action point), or `count:NAME` for the count
NAME of the model's counts file. `count:NAME~SPREAD` allows the count SPREAD either way, which the counter cases
use for the model's don't-care packets. A bit string that carries no read header must leave
`spi_miso` at 0 throughout, as a write does. A run fails when a read differs, a step's time has
passed before the bus could reach it, or a step was not reached. A step waiting for a reset edge
may hold the run 100 us past its end.

`kcref` writes the counts file (`CASE.counts`) beside the frames: per link the good packets, CRC,
code and range errors and losses, per lane late (merge and sorter), early and overrun packets,
records, don't-care packets and frames, and the commands. A packet of a link counts only while the
link is aligned, by the rule of its errors. The counter case idles its links until the counter
reset, puts its first SYNC 50 us after it and reads every counter 50 us after the last event, so
every counter holds the events of the case and no others. Frames go out one per 16 crossings
whatever the traffic, so the frame counters are checked against that count over the time from the
reset to the read, widened by 50 us at either end.

The host cases take most of the run time of `make tb-top`: `tb_host_registers` about 150 s and
`tb_host_counters` about 115 s, because a read takes 22.4 us of bus time at 2.5 MHz. `make -k
TB_JOBS=3 tb-top-cases-check tb-top-loopback tb-top` on commit d5e35ed took 5 min 21 s with the model
already built (42 passed, 0 failed, 12 known failures).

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
| `make tb-top-selftest` | runs `tb_short_frames`, which must pass, then the same run with one expected record changed, which must fail, and the same for `tb_host_config_2048` with one expected register value changed (`--corrupt-host`) |
| `make tb-top-coverage` | every case on a model built with `--coverage-line`, then the line coverage of `rtl/` |
| `make tb-top-loopback` | the checker alone: expected frames serialized as the design would send them must pass, and a changed record, a flipped line bit and a missing frame must each fail |
| `make tb-prim` | the primitive models alone |
| `make tb-top-cases-check` | the directed cases of `tests/cases/top` and their backdoor files are exactly what `tests/gen/top_cases.py` writes |
| `make tb-top-full` | the full-length cases of `tests/gen/kcgen.py --length full` listed in `tb/top/full_cases.txt`, outside CI |

`make test` runs `tb-prim`, `tb-top-loopback`, `tb-top-cases-check`, `tb-top` and
`tb-top-selftest`. A clean `make tb-top` takes about 8 minutes on three cores, of which the
three models take about 3. The runs took 5 minutes at commit 1adac74, the longest being
`tb_m1_scrub_meets_readout` and `tb_m4_scrub_after_read` at about 40 s each.

`tb/top/cases.txt` adds runs of a case under other conditions, and `tb/top/known_failures.txt`
lists cases that fail on the design as it stands, each with a reason line. A listed case that fails
is reported as `known-fail` and does not fail the target. A listed case that passes is reported so
that it can leave the list. One case runs with `python3 tb/top/run_cases.py --build build/toptb
--reference build/ref/kcref --work build/toptb/runs --only NAME`, or with `make tb-top TB_ONLY=NAME`,
where NAME is a regular expression on the case names.

One model serves every case. The harness writes the orbit length, sync offset and comma interval of
a case over the host port from 2 us after the start, where they differ from the register reset
values, unless the case's host file says `config manual`.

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
| `tb_m1_scrub_meets_readout` | sorter model case M1: lists of two records in every third crossing for 32,000 crossings, so the scrub address passes the readout pointer about 30 times per lane |
| `tb_m4_scrub_after_read` | sorter model case M4: one record in six crossings of ten for 32,000 crossings, scrub ticks one or two buckets behind the readout, and the buckets used again one window later |
| `tb_m6_scrub_write_back` | sorter model case M6: packets at the lane's full rate into the crossing of the bucket at the scrub address, whenever that crossing is in the latency range |
| `tb_scrub_single` | a single error in a word of every RAM kind, two words past the scrub address, each read back clean within 400 crossings, with its scrub event, log entry and count |
| `tb_scrub_double` | a double error in an idle word of every RAM kind with its scrub event, log entry and count, and in the bucket word, the head payload and the head next pointer of three live crossings of lane 0, which carry the bad mark |
| `tb_clock_stop` | crossing clock stopped for 300 crossings in mid-traffic, a sync 300 crossings after it returns, link 7 dead from 100 crossings into the loss, recovery sync after the realignment window |
| `tb_clock_sync_in_loss` | crossing clock stopped for 400 crossings across a sync, link 2 dead while the links realign, recovery sync after the window |
| `tb_clock_glitch`, `tb_clock_glitch_sync_in_loss` | the two cases above with a glitching clock pin during the loss (`--loss-glitch`) |
| `tb_host_registers` | reset values, every writable register written and read back with its unused bits set, values out of range refused with `host_error`, writes to read-only and unused addresses, the RESET and BOOT_CONTROL keys, unused addresses reading 0, and malformed transactions (reserved header bits, 47 and 49 bits, 1 to 15 bits, a chip select pulse, reads cut after the header) |
| `tb_host_counters` | every event counter read 50 us after the case against the model's counts, after a counter reset through RESET[4]: good packets, CRC, code and range errors, sorter-late, merge-late and early packets, records, frames, commands, ECC classes |
| `tb_host_resets` | a core register read 200 ns into a core reset (0 and `void_read`) and 0, 40 and 120 ns after its release, configuration writes 200 ns into and at the release of link-tx and link-rx resets, and reads started at, 40 ns after and 250 ns into the host port soft reset; STATUS[7] (`synced`) clear before the first SYNC and set after it, in and after each of the four core resets and at the end |
| `tb_host_config_2048`, `tb_host_config_4096` | ORBIT_LEN, SYNC_OFFSET and COMMA_INTERVAL written in the case before the first SYNC, which takes them (2,048, 100 and 64, and 4,096, 4,000 and 0 at 500 kHz), with the orbit wrap in the traffic |
| `tb_restart_late_packets` | core reset, with the packets of the crossings around E + 16 sent 150 to 350 crossings after their crossing |
| `tb_restart_fifo_full` | core reset amid packets sent from 24 crossings ahead of their crossing to 60 after it, and back to back 18 crossings ahead across the end of the sweep |
| `tb_mark_start_cut` | on one link of each lane a packet of 479 crossings latency right behind the last good packet, and the line dies in it |
| `tb_mark_end_stale_count` | before the first SYNC the front ends count 483 to 490 crossings ahead, and one packet per link from the three crossings before the SYNC arrives 475 to 478 crossings later |
| `tb_mark_end_future` | from 16 crossings before the end of the power-up mark to 54 after it, every link at 80 % of full rate with packets 0 to 14 crossings ahead of the count at their issue |
| `tb_orbit_len_between_syncs` | ORBIT_LEN 2,230 written about 2,780 crossings after the SYNC, with no SYNC after it |
| `tb_orbit_len_core_reset` | orbit length 4,089 and sync offset 3,150 taken at the first SYNC, and a core reset while `now_bx` is 4,070 |
| `tb_host_write_decode` | writes to FLASH_STATUS, FLASH_CHECK_RESULT, BOOT_STATUS and the unused 0x057 and 0x05B to 0x05F, each of which must set `host_error`, and writes to their writable neighbours, which must not |
| `tb_unused_commands` | commands of codes 0, 7, 8, 9, 12 and 15 with a good check (`--command`), counted as six bad commands and otherwise without effect |
| `tb_link_alignments` | alignments completed on links 0 and 4, one each after power-up, and still one on link 4 after its line has been held low for 150 us, with one loss counted |

The sorter model cases can't force the cycles of the Murphi traces from the pins. M2 and M3 sweep
the arrival around the slot or crossing that matters. M5 needs a readout lag of 431 crossings to
bring the next use within three cycles of the read, and legal input and the smallest comma interval
give at most about 346, so the case comes as close as that allows. M1, M4 and M6 rest on the scrub
slot of the bucket table. The scrub address moves one bucket per 32 crossings and the readout one
per crossing, so they meet about every 1,057 crossings, and M1 and M4 run long enough for about 30
meetings per lane. Which cycle of the meeting a scrub slot takes can't be chosen. M6 places its
packets by the scrub address the case expects: the core leaves its start-up reset 8,192 crossings
before crossing 0, so the address at crossing `t` is `256 + t / 32`. The harness counts the packets
that met a scrub slot of their bucket, and the run fails below 100.

The scrub cases place their flips two words past the scrub address, so the scrubber reaches them
within three ticks (about 100 crossings) instead of a full pass. Lane 0 alone carries traffic in
`tb_scrub_double`, so that the double errors of the other lanes sit in words that no functional
read finds before the scrubber. The clock-loss cases give the realignment window as 7,000 to
10,000 crossings (`realign`), because a receiver of this testbench aligns about 8,000 crossings
after its line returns.

## Full-length runs

`make tb-top-full` writes the full-length cases (20 orbits, 71,280 crossings) with
`tests/gen/kcgen.py --length full` and runs the list of `tb/top/full_cases.txt` with a wall-clock
limit of one hour per run. Each run takes 50 to 80 s. The figures below are from
`make tb-top-full TB_JOBS=3` on the tree of commit dbf63f7. A run of the same RTL before its
comments were final gave the same figures.

| Run | Input per receiver, M packets/s | Store max, entries (bound 738) | Lag max, crossings (allowance 432) | Records / framing / K28.5, % of link slots | Result |
|---|---|---|---|---|---|
| `full_input_full` | 9.6000 on all 12 | 261 to 268 | 0 | 60.00 / 27.78 / 12.22 | pass |
| `full_input_still_full` | 9.6000 on all 12 | 261 to 268 | 0 | 60.00 / 27.78 / 12.22 | pass |
| `largest_crossing_full` | 9.6000 on all 12 | 412 | 227 to 236 | 59.47 / 27.63 / 12.83 | pass |
| `largest_crossing_still_full` | 9.6000 on all 12 | 412 | 227 to 236 | 59.47 / 27.63 / 12.83 | pass |
| `large_then_small_full` | 9.6000 on all 12 | 415 | 0 | 59.15 / 27.74 / 12.75 | pass |
| `large_then_small_still_full` | 9.6000 on all 12 | 415 | 0 | 59.15 / 27.74 / 12.75 | pass |

The input rate is counted over crossings 1,420 to 71,216, with no receive FIFO overflow in these
runs. The reference model gives for the same cases a store maximum of 266, 410 and 414, a lag
maximum of 0, 231 and 0, and per lane records in 60.0, 59.4 to 59.9 and 59.5 % of the slots with
framing in 27.8, 27.6 to 27.7 and 27.8 %. Every link was busy 86 to 89 % of its slots at full input, so the
framing fits in the 40 % that the records leave, with commas at the default interval of 256.

The other full-length runs pass as well, except `clock_loss_full`, which waits for the lane restart
rule. `reset_link_rx_full` counts 12 receive FIFO overflows around its link-rx reset, without a
mismatch there.

### Guard probe under link wander

With the RTL of commit 5745cf1 every full-length run under the default conditions failed in the
same way. About 1.09 ms after the links align (2^17 link-rx cycles, crossing 43,400 to 43,500) the
receivers run their first guard probe. It moved the sampling point of the data path a quarter of
the eye found at alignment (about 20 taps) to one side. The default phase wander of up to 0.25 UI
(21 taps) carried that point past the eye edge on link 5, and the symbols sampled there were lost.
The `_still_` runs (`--drift-ui=0`) passed. The run of `large_then_small_full` on that RTL
reported:

    large_then_small_full: known-fail (64 s): FAIL (6 mismatches)
    link 5 1 code error at crossing 43502
    link 5 1 CRC error at crossing 43503
    ...
    link 5 1 CRC error at crossing 43516

A receiver has only one sampling path, because the input pad takes one DELAYF, so a probe can't
test a point without taking the data from it. Commit dbf63f7 therefore probes two taps from the
center, a quarter of the narrowest usable eye, and a probe meets errors only when the sampling
point is already within two taps of an edge (the specification, section Alignment).

| Run | RTL of commit 5745cf1 | RTL of commit dbf63f7 |
|---|---|---|
| `full_input_full` | fail, 14 mismatches, link 5: 5 code and 4 CRC errors, crossings 43,503 to 43,516 | pass |
| `largest_crossing_full` | fail, 12 mismatches, link 5: 8 code and 4 CRC errors, crossings 43,500 to 43,512 | pass |
| `large_then_small_full` | fail, 6 mismatches, link 5: 7 code and 4 CRC errors, crossings 43,502 to 43,516 | pass |
| `reset_link_rx_full` and the other runs under wander | fail, packets of one link lost at the first probe | pass, except `clock_loss_full` (lane restart rule) |

The left column comes from `python3 tb/top/run_cases.py ... --full build/toptb/full_cases --only
'^(full_input_full|largest_crossing_full|large_then_small_full)$'` on commit 68a06bc, whose RTL is
that of 5745cf1. The receiver counts no error in any run on dbf63f7, apart from the planted ones of
`errors_full`.
