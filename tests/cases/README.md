# Test cases

A case is a text file (`*.case`) that gives the symbol stream of each of the twelve input links, the
commands and the special events of one run. The reference model `kcref` turns it into the expected
frames of every lane (`<case>.frames`), a statistics file (`<case>.json`) and the counts that the
host port's event counters must show (`<case>.counts`). The top-level
testbench reads the same case, drives the design and compares what the output links carry with the
frames file. The cases in this folder are written by `tests/gen/kcgen.py` (`make cases-update`), say
so on their first line, and `make cases` fails when they differ from what the generator writes.
The directed cases of the top-level testbench are in `tests/cases/top`, written by
`tests/gen/top_cases.py` (`make tb-top-cases-update`) and checked by `make tb-top-cases-check`.

```
kcref CASE [-o DIR] [--packets FILE]
```

`kcref` exits with 0 when every check passes, with 1 and one `FAIL` line per failed check on stderr
(store bound, lag allowance, receive FIFO, framer buffer), and with 2 on a malformed or undefined
case. It writes all three files in every case except status 2. `--packets` lists the fate of every
packet. The other options (`--read-queue`, `--framer-words`, `--no-runs`, `--free-end-items`) change
the modelled design for studies and are never used for expected frames.

## Time base

Time is counted in crossings from `t = 0`, a crossing in which `now_lin` is 0. The top-level
testbench reaches it after about 8,192 crossings of link alignment that follow the power-up reset,
so frame groups start at multiples of 16 of `t`. The model takes `now_lin = t mod 4096`, and the
crossing counter keeps counting through every reset and through a crossing-clock loss. `now_bx` and
`orbit_cnt` run through the alignment stretch, so the model can't know them before the first SYNC
and ORBIT_RESET. It takes `now_bx = t mod orbit_len` and `orbit_cnt = 0` there, and no frame
before them is compared. No frame of a crossing below 64 is compared either, so the first SYNC of
a case must be at crossing 64 or later.

Every input link sends one 10-bit symbol each 5/6 crossing (48 M symbols/s). The first symbol of a
link starts at the beginning of crossing 0, and symbols follow back to back in the order of the
link's lines, so symbol `s` of link `k` occupies `[5s/6, 5(s+1)/6)` crossings. A packet is five
symbols, sent most significant byte first. Time is never written for a symbol, only implied by its
position.

## Line grammar

Fields are separated by spaces, numbers are decimal, and `#` starts a comment that runs to the end
of the line. Lines of different links may interleave in any way, and only the order of one link's
lines matters. Event lines may appear anywhere.

| Line | Meaning |
|---|---|
| `orbit_len N` | orbit length in crossings, 2048..4096 (default 3564) |
| `comma_interval N` | output comma interval in symbols, 0 (off) or 64 and above (default 256) |
| `sync_offset N` | value loaded into `now_bx` by SYNC (default 0) |
| `crossings N` | length of the run in crossings (required); nothing is simulated at or after `t = N` |
| `realign MIN MAX` | a returning link is aligned again no sooner than MIN and no later than MAX crossings after it returns (default 7500 44000) |
| `p K BX COL ROW MAP [ERR]` | one packet on link K (0..11): crossing number BX (binary, 0..4095, the testbench Gray-codes it), super-pixel column COL (0..127), row ROW (0..63), hit map MAP (0..255) |
| `i K N` | N idle symbols (K28.5) on link K |
| `d K N` | link K dead for N symbol periods: the line is held low, no transitions |
| `c T CMD [bad]` | command CMD takes effect in crossing T; `bad` sends it with a wrong check field |
| `x T N` | crossing clock lost from crossing T for N crossings |

The optional error field ERR of a packet is one of:

| ERR | The testbench sends |
|---|---|
| `crc` | the packet with bit 0 of its CRC-7 inverted |
| `code=I` | symbol I (0..4, 0 is sent first) replaced by K23.7 with the running disparity kept |
| `gray=G` | the raw 12-bit value G in bits [39:28] instead of the Gray code of BX; the model uses the crossing number that G decodes to, which in the cases is `orbit_len` or more |

The CRC-7 is always computed over the bits actually sent in [39:7], including a raw `gray=` value, so
`crc` is the only CRC error. A BX of `orbit_len` or more is a range error like a bad `gray=`.

CMD is one of `sync`, `orbit_reset`, `core_reset`, `link_rx_reset`, `link_tx_reset`,
`counter_reset`. The crossing T is the crossing in which the command acts (for SYNC, the crossing
whose `now_bx` equals `sync_offset`, and for ORBIT_RESET the crossing whose `orbit_cnt` is 0), so the
testbench sends the command's last bit in crossing `T - 2`. Commands with `bad` are counted and have
no other effect. Commands are at least 12 crossings apart. A core reset acts on the four lanes
(merge, sorter, tagger, framer) and not on the crossing counter or the command decoder.

## What the model assumes of the design

| Name | Value | Meaning |
|---|---|---|
| `ARRIVAL_LATENCY` | 8 crossings | a packet whose last bit arrives in crossing `c` can be issued by the merge from crossing `c + 8` on |
| `DONT_CARE` | 3 crossings | tolerance on the arrival of a packet and on the time of an event |
| `CORE_DOWN` | 550 crossings | after a core reset in crossing T the lane accepts packets again in crossing `E = T + 550` (sequencer, then the sweep of 1024 bucket words) |
| `CORE_DOWN_DONT_CARE` | 16 crossings | tolerance on E |
| `COMMAND_DELAY` | 7 crossings | a LINK_RX_RESET or LINK_TX_RESET of crossing `T` stops the FIFOs of its domain in crossing `T + 7` |
| `MERGE_DELAY` | 3 crossings | packets read from a receive FIFO before its flush still issue up to 3 crossings later |
| `TX_DOWN` | 36 crossings | after that stop, output links send nothing until crossing `T + 43` |
| `TX_DONT_CARE` | 32 crossings | tolerance on the last crossing the framer had taken at a link-tx reset |
| `RELOCK` | 133 crossings | after a crossing-clock loss ends, 133 crossings pass before the links and lanes run again (PLL lock, the loss monitor and the start of the edge clocks) |
| `TAIL` | 64 crossings | frames that the model finishes sending in the last 64 crossings of the run are not compared |

The model takes every link to be aligned at crossing 0, so the testbench must let the receivers
align before then. A link that returns later (after `d`, a link-rx reset or a clock loss) is aligned
again between `realign` MIN and MAX crossings after it returns, which the specification gives as one
eye scan. A SYNC before MIN does not end its mark, the first SYNC after MAX does, and a SYNC in
between makes the case undefined.

The merge issues at most one packet per crossing per lane, oldest arrival first and lower link
first among packets of the same arrival crossing. The timing of readout, tagger and framer is given
in the model's notes (model/ref/README.md). It decides the statistics, and it touches the frames only
through lateness at the readout pointer and through the time each frame starts, which the don't-care
rules cover.

## Data rules

- A packet with a code error, a CRC error or a crossing number of `orbit_len` or more is dropped by
  its receiver. Errors in a case are at least 64 packets apart on one link, so a receiver must lose
  only the bad packet and stay aligned.
- Age, lateness, earliness and overrun follow the specification's age rule and readout-pointer
  rule. The readout pointer of crossing t is the bucket the sorter reads next at its start.
- A link is lost at power-up, when its line goes dead (`d`), at a link-rx reset (in crossing
  `T + COMMAND_DELAY + MERGE_DELAY` for a command of crossing T) and at a clock loss. It is marked missing from
  its last good arrival minus 489 crossings (`ORIGIN_DELAY`, the arrival crossing of the last
  packet that passed its receiver) onwards. The mark stays open until the first SYNC after the
  link is aligned again and ends 506 crossings after that SYNC (`MARK_SPAN`). At power-up the mark
  covers every crossing from 0. Packets that reach the merge from the loss (a reset or clock loss)
  or from the return of the line (`d`) until 490 crossings after that SYNC (`DISCARD_SPAN`) are
  discarded. A loss before the discard ends keeps the earlier start. A dead line or a link-rx reset whose readout pointer, 8
  crossings after the loss, is still behind the end of the link's previous mark extends that mark
  over the crossings from its end, and these marks are don't care where the pointer lies within 8
  crossings of that end. A case therefore starts with a SYNC, and nothing of a link
  counts before `sync + 490`. A core reset alone loses no link, because the receivers and the
  front-end counters keep running through it.
- A core reset in crossing T empties the lanes. The output of a lane restarts at the first crossing
  K of the oldest frame that is not fully sent at the start of crossing T. Every crossing from K up
  to `E + 15` is sent again empty with the bad mark, frame by frame, and the frame at K has the D
  flag. The readout pointer starts at `E + 16`, so packets of earlier crossings are late. It holds
  there until `E + 16` is D old, and a packet of `E + 16` issued while it holds is accepted.
- A link-tx reset of crossing T loses the frames not fully sent at `T + COMMAND_DELAY`, and the
  output links stay silent until `T + COMMAND_DELAY + TX_DOWN`. Every crossing from K up to the
  last crossing the framer had taken by `T + COMMAND_DELAY` is sent again empty with the bad mark,
  from the frame at K, which has the D flag. Later crossings are sent normally.
- A clock loss in crossing T for N crossings acts as a core reset with `E = T + N + RELOCK + 550`,
  with the output links silent until `T + N + RELOCK`. Every link is lost at T as for a link-rx
  reset. The merge comes out of the loss's reset with every link lost and marked back to
  `now_lin - 1600`, so every crossing sent after the loss from `T + N + RELOCK - 1600` on carries
  the miss mark of every link, and the crossings sent again from K carry it with the bad mark. The model
  takes the crossing counter to keep counting through the loss and applies a command of a crossing
  inside it.
- After a core reset or a clock loss the crossings sent again leave at one per core cycle, each no
  earlier than `D + 32` crossings after it (`RESTART_PACE`). After a clock loss the first of them
  is started `T + N + RELOCK + CLOCK_RUN_START` (46 crossings after the relock).
- A frame's `bx` and `orbit` come from the counter when the framer starts the frame (the
  specification's header rule), and the first frame started after a SYNC that moved the counter
  carries D.
- Isolation looks at the eight neighbouring super-pixels in the same crossing and lane, with lane
  column `128 * asic + COL`, across the ASIC edges inside the lane. Two packets of one super-pixel in
  one crossing both appear, and neither counts as a neighbour of the other.

The model refuses (status 2) a SYNC while a returning link may or may not be aligned, a core reset
or clock loss inside a link's missing mark, and restarts closer than 1600 crossings, because the
specification leaves those combinations open.

## Don't-care packets and events

The model decides the fate of every packet (accepted into crossing X, or dropped) from its issue
crossing. Where an issue up to `DONT_CARE` crossings earlier or later would change that fate (the
late and early edges of the age rule, the readout pointer, a SYNC, the start or end of a discard
window), or where E moved by `CORE_DOWN_DONT_CARE` would (the end of the drop and the restart of
the readout at `E + 16`), the packet is don't care: the design may deliver its record or not.
The design's merge drops a discarded packet without waiting for an issue slot, so a packet that a
discard window would have dropped at any crossing from `DONT_CARE` before its arrival on is don't
care too.
The readout pointer depends on the issue times through the insert interlock, so a shifted issue is
judged against every pointer between one that never holds a bucket and one that holds each bucket
for every packet that could be accepted into it within `DONT_CARE` of its own issue.
Because its presence changes the isolated flag of its neighbours, the isolated flag of every record
next to a don't-care record in the same crossing is don't care too. Mark bits within the tolerance of a mark boundary are don't care, and the crossings
within `TX_DONT_CARE` of the last crossing taken at a link-tx reset have don't-care records, flags
and bad bit, including the records that the model lost in its cut frames there.

## Frames file

The first line is a comment naming the case. After it comes one line per frame, each followed by its
annotation lines, frames of lane 0 first and each lane in order of first crossing.

```
F LANE T KIND HEX
```

LANE is 0..3, and T is the first crossing of the frame (`lin = T mod 4096`). HEX is the frame from H0
to the last CRC byte, two lowercase hex digits per byte, without SOF and EOF. KIND is `=` when the
frame must match exactly, except that records inside one crossing may come in any order (the
testbench then checks the design's CRC on its own frame). Otherwise KIND is made of these letters:

| Letter | Meaning |
|---|---|
| `r` | the frame has don't-care records or isolated flags, listed below it |
| `m` | some mark bits are don't care, listed below it |
| `d` | the D flag is don't care |
| `?` | the whole frame is don't care: it may be missing, cut short, changed or repeated |
| `c` | the frame was being sent at a restart and may be cut on the line, before its header too |
| `s` | with `?`, a frame sent before a restart: it must arrive whole at least once |

| Annotation | Meaning |
|---|---|
| `R T REC` | record REC (6 hex digits) of crossing T may be missing, or may appear although the frame lacks it (REC then has the flag it would have beside the frame's records, and an `I` line follows) |
| `I T REC` | the isolated flag of record REC of crossing T may differ (REC as the model has it) |
| `M T MASK` | the mark bits in MASK (1 hex digit: bit 3 bad, bits 2..0 miss) of crossing T are don't care |

A frame with don't-care records must be accepted with or without them, with the counts, escapes and
CRC that follow. `?` is given to every frame before the first SYNC and ORBIT_RESET, to frames the
model has not fully sent by `crossings - TAIL`, to frames the framer started within `DONT_CARE`
crossings of a SYNC or ORBIT_RESET that moved the counter (their header and D may differ), and
around an output restart to the first frame sent again (crossing K) and to every frame already sent
whose first crossing is `K - 32` or later or whose last symbol left within `RESTART_SENT_DONT_CARE`
(64) crossings before the restart, because the model hands frames off about 13 crossings before the
design and chooses links differently. The frames already sent among these are `?s`: they must
arrive whole at least once, under any of the headers listed for their first crossing. A frame sent
again at a restart trails the model's by up to the frames between the two K, at 8 crossings a frame,
until both runs reach their pace, and a frame whose start may fall on either side of a SYNC or
ORBIT_RESET that moved the counter gets a second `?` line with the other header. The frame after
each of these gets `d`. The frames that the model had queued but
not fully sent at a restart are listed as `?c`, ahead of the frame sent again at the same first
crossing. A frame that arrives cut short, with a bad CRC or a broken line code, is accepted against
the nearest unmatched `?c` frame of its lane within 64 crossings of its expected first crossing,
whatever header it carries, and a whole frame of that key is taken as the frame sent again. One
first crossing can therefore have a `?` line and a second line.

## Statistics file

`<case>.json` holds, per lane: the packet counts (`accepted`, `merge_late`, `merge_early`,
`sorter_late`, `overrun`, `discarded`, `down_dropped`, `dont_care`, `crc_errors`, `code_errors`,
`range_errors`), the maxima the model checks (`store_max` with `store_bound_at_max`, `lag_max`,
`tagger_fifo_max`, `framer_depth_max` in buffer words per output link, `merge_fifo_max`,
`replay_max`), and the output use (`output` in symbol
slots, and `window` with the fill fractions of records, framing, commas and idles from
`sync + 480 + 576 + 64` to `crossings - 64`). The counts of a don't-care packet may differ from the
design's counters by the don't-care packets.
