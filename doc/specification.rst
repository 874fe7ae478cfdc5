=======================================
Kallichore readout image: specification
=======================================

The image reads one vertex-detector module into an LFE5U-85F-8BG381. A module has four sensors of
three ASICs each, and every ASIC sends its super-pixel packets over one 480 Mb/s 8b/10b link. The
twelve links enter on the left side of the die. Each sensor has its own lane, which sorts the
packets of its three links by crossing, flags the isolated super-pixels and sends crossing-ordered
frames over three output links on the right side. Block RAMs carry SECDED codes, and every piece
of control state is triplicated. Ports and host registers are given in the interface document, and
the review of the plan is in the design review table.

This release builds the main path for all twelve links and four lanes, the clock tree, the command
decoder, the crossing counter and the reset sequencer. The scrubber and ECC log, the host port, the
crossing-clock loss monitor, the golden image and the lane restart rule after a reset are not built
yet. Their rules stay in this document, and each is marked as not built where it is given.

Design
======

.. code-block:: text

   12 x link rx (lrx 120 MHz) --async FIFO--> 4 x lane (core 80 MHz) --async FIFO--> 12 x link tx (ltx 120 MHz)
   lane = merge -> sorter -> tagger input FIFO -> tagger -> framer

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Unit
     - Count
     - Clock
     - Job
   * - Link receiver
     - 12
     - lrx
     - eye search, symbol and packet alignment, 8b/10b decode, CRC-7, Gray decode, range check
   * - Lane merge
     - 4
     - core
     - three link FIFOs into one insert stream, linear crossing count, missing marks
   * - Crossing sorter
     - 4
     - core
     - bucket table, linked store, free list, readout
   * - Isolation tagger
     - 4
     - core
     - input FIFO, four occupancy maps, probe buffer, clear lists
   * - Output framer
     - 4
     - core
     - frames, one buffer per output link, link choice
   * - Link transmitter
     - 12
     - ltx
     - 8b/10b encode, commas, idles
   * - Timing block
     - 1
     - core, osc
     - command decoder, crossing counter, reset sequencer, loss monitor (not built)
   * - Scrubber and ECC log
     - 1
     - core
     - scrub pacing, error log (not built)
   * - Host port
     - 1
     - osc
     - SPI register bus, event counters, flash access (not built)

The four clocks are the 40 MHz crossing clock (PLL reference only), the 80 MHz core clock (two
cycles per crossing), the 120 MHz link clocks (480 Mb/s at 4:1 gearing) and the 25 MHz oscillator.
The left PLL is locked to the crossing clock and makes the core clock and the receive edge clock.
The right PLL takes the same reference and makes the transmit edge clock. A crossing strobe
(``xing_stb``) is made once in the core domain, high in the first core cycle of every crossing,
and no unit derives its own phase.

Clock tree
----------

Both PLLs run their VCO at 480 MHz (40 MHz x 6 on the CLKOP feedback). The right PLL gets the
crossing clock over fabric routing, because the GPLL input pair feeds only the left PLL directly.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Primitive
     - Site
     - Settings
   * - Left EHXPLLL
     - upper left
     - CLKI_DIV 1, CLKFB_DIV 6, FEEDBK_PATH CLKOP, CLKOP_DIV 2 (240 MHz, CPHASE 1),
       CLKOS_DIV 6 (80 MHz core clock, CPHASE 5)
   * - Right EHXPLLL
     - upper right
     - as the left PLL, CLKOP only
   * - ECLKSYNCB x 4
     - banks 7, 6 (left PLL), 2, 3 (right PLL)
     - one 240 MHz edge clock per bank
   * - CLKDIVF x 2
     - left, right
     - DIV 2.0, 120 MHz ``lrx_clk`` and ``ltx_clk``
   * - DELAYF x 12
     - input pads
     - USER_DEFINED, DEL_VALUE 0, stepped by the receiver
   * - IDDRX2F x 12, ODDRX2F x 12
     - input and output pads
     - 4:1 gearing, Q0 the earliest bit in, D0 the first bit out
   * - IDDRX1F
     - ``cmd_in``
     - core clock, Q0 the earlier sample

An edge clock is started once its PLL has held lock for about 2.6 us. The divider reset drops at
osc cycle 32 of the start sequence and the ECLKSYNCB stop at cycle 48, so every divided clock
starts on the same edge-clock phase as its gearing registers. Any unlocked sample restarts the
sequence. The DELAYF model assumes 128 taps of about 25 ps. LOADN low sets the delay to zero, a
one-cycle MOVE pulse steps it as it falls, at most once every four cycles, and DIRECTION 0 adds a
tap.

Rates
-----

These figures are used throughout:

- A link carries 480 Mb/s, which is 48 M symbols/s and 1.2 symbols per crossing.
- A packet is five symbols. A link carries at most 9.6 M packets/s, or 0.24 packets per crossing.
- A lane takes three links, which is 28.8 M packets/s or 0.72 packets per crossing at full input.
- With two core cycles per crossing, full input is 0.36 packets per core cycle.

Packets and link receivers
==========================

Packet format
-------------

A packet is 40 bits, sent as five data characters, most significant byte first. A 10-bit symbol
is sent bit ``a`` first (IEEE 802.3 clause 36 code).

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [39:28]
     - crossing number within the orbit, 12-bit Gray code of the binary value 0 .. ``orbit_len`` - 1
   * - [27:21]
     - super-pixel column, 0 .. 127
   * - [20:15]
     - super-pixel row, 0 .. 63
   * - [14:7]
     - hit map of the 2 x 4 pixels
   * - [6:0]
     - CRC-7 over bits [39:7]

The CRC-7 uses the polynomial x^7 + x^3 + 1 (0x09), initial value 0, no reflection and no final
XOR, with bit 39 fed first. The polynomial is primitive with period 127, which is longer than the
40-bit packet, so every error of one or two bits and every burst of up to seven bits in a packet is
detected. An enumeration of the 40-bit code leaves 89 of the 9,880 three-bit patterns
undetected. A wider error therefore depends on the 8b/10b code checks as well.

The Gray code is decoded from the top bit down: ``b[11] = g[11]`` and ``b[i] = b[i+1] ^ g[i]``.
A decoded crossing number of ``orbit_len`` or more is a range error. The packet is then dropped and
counted. The receiver hands the core a 33-bit word ``{bx[11:0], col[6:0], row[5:0], hitmap[7:0]}``
through a 16-word asynchronous FIFO.

Alignment
---------

At full rate the links carry packets back to back with no idle characters, and the receiver can't
wait for a comma. It aligns from code validity and the CRC, and uses commas when they come.

#. Bit phase. The receiver steps its DELAYF through all 128 taps. At each tap it hunts for a
   symbol boundary and passes the tap after 64 clean symbols. A code error slips the boundary by
   one bit, and ten slips or 1,023 cycles fail the tap. A tap that passes only after a slip
   samples another bit, so it starts a new run. The longest run of passing taps is the eye, which
   must be at least 8 taps wide, and the receiver moves to its center.
#. Symbol boundary. At the center the boundary is hunted again and accepted after 32 clean
   symbols. A K28.5 confirms it at once, because it can only appear on a boundary.
#. Packet boundary. The receiver takes the first five-character window whose CRC-7 checks as a
   packet end, and locks after three more packets pass their CRC at that phase. If none checks
   within 255 characters, the search starts again from the eye scan.

K28.5 is dropped wherever it appears, also between the characters of one packet, and it does not
advance the packet phase. Every other character takes one position, a corrupted comma included.
A comma hit by an error therefore shifts the packet phase by one character. After two failed
packet ends in a row the receiver repairs the phase:

- If the window one character earlier passes its CRC and its characters decoded cleanly, the phase
  moves one character earlier. The packet in that window is lost.
- Otherwise the next character is tried as a packet end. If that window passes, its packet is
  delivered and the phase moves one character later.

A valid packet leaves the receiver (``out_valid``) 10 link cycles after the cycle that carried its
last bit, plus the IDDRX2F delay. From the last bit of a packet to its issue at the sorter the
arrival latency is 8 crossings in the reference model (``ARRIVAL_LATENCY``), and the top-level
testbench measured 7 to 9.

After the lock, the receiver probes the eye every 2^17 link cycles (1.09 ms). It moves the sampling
point half-way towards one recorded eye edge for 255 symbols, and an error there moves the center
one tap away from that edge. This tracks the slow phase drift between the front-end clocks and
ours without losing lock. A few packets are lost for each tap of drift, and they are counted as CRC
errors.

The guard probe moves the center by one tap (about 25 ps) every 2^17 link-rx cycles (1.09 ms), so
the receiver tracks a phase drift of at most about 23 ps per ms (0.011 UI per ms). The front ends
run from the crossing clock, so the input links have a frequency tolerance of zero. A phase wander
that stays inside the eye found at alignment needs no probe. With 25 ps rms of edge jitter the eye
is about 75 taps (1,880 ps of the 2,083 ps bit), which leaves about 0.45 UI to either edge (derived,
not measured).

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Top-level testbench case
     - Drift
     - Result
   * - ``tb_drifting_phase_in_spec``
     - 0.2 UI wander, 60 ppm ramp of the crossing clock
     - passes
   * - ``tb_drifting_clocks``
     - 0.4 UI wander with a period of 1,050 to 1,950 crossings
     - known failure, beyond the tracking rate
   * - ``tb_link_frequency_offset``
     - link at +20 ppm
     - known failure, beyond the tracking rate

A top-level run is shorter than 1.09 ms, so the guard probe never runs in it and drift tracking is
not tested at the top level.

A tap that passes costs about 176 link cycles and a failing tap at most 1,039, so a clean link is
aligned within about 136,000 link cycles (1.13 ms) in the worst case. The link loopback unit test
(``make test-unit``, ``test_link_loopback``) measured 21,252 to 22,230 link cycles at full rate,
about 7,100 to 7,400 crossings. A link that returns is marked missing until the first sync after
its lock, and the alignment time only delays the end of the mark.

Loss detection
--------------

A lost link must be known to its lane within 64 crossings (1.6 us, 192 link cycles), because the
sort window leaves 96 crossings for detection and transport (see the sort window). Each receiver
keeps a loss score:

- a code error (invalid symbol, or a K character other than K28.5) adds 16,
- a running disparity error adds 16 only while the score is 0, because the running disparity is
  unknown after a code error,
- a failed packet end adds 16 only if all five characters decoded cleanly, so a garbled window is
  scored once, by its code error,
- every clean symbol takes 1 away, down to 0,
- a score of 48 or more declares the link lost, and the receiver starts a new alignment.

A dead line gives an invalid symbol every 20.8 ns, and the link is declared lost after three symbols
(2.5 crossings). A packet phase that the repair above can't fix fails every CRC and adds
16 - 4 = 12 per packet, so it is declared lost after four packets (17 crossings). A single flipped
bit scores 16, and a corrupted comma at most 32 (its code error, then one failed packet end before
the repair), so neither declares loss. Errors on more than one symbol in 17 raise the score on
average and declare loss in the end, more slowly. Sparser errors lose single packets, which are
dropped and counted but mark nothing, because their crossing is unknown.

The link loopback unit test measured a dead line declared lost after 15 to 82 link cycles. During
a guard probe the sampling point is off center and the loss takes about 17 + 4 x offset cycles
(offset in taps), at most about 150. Both are inside the 192-cycle limit less the two-flop
synchronizer into the core.

Crossing numbers
================

Orbit length
------------

The front-end crossing number counts bunch crossings within the orbit and wraps at the orbit
length. The orbit length is a register with default 3,564 (the machine's orbit of 89.1 us) and
legal range 2,048 to 4,096. The upper limit is set by the 12-bit crossing number. The lower limit
keeps the 1,040 ages that the merge accepts (below) to about half an orbit, so a front-end counter
that is out of step by half an orbit is dropped rather than sorted into a wrong crossing.

Crossing counter
----------------

The crossing counter in the core domain holds three counts, all triplicated:

- ``now_lin[11:0]``, a free-running linear count modulo 4,096 that advances at every crossing
  strobe and is never loaded by a command,
- ``now_bx[11:0]``, the crossing within the orbit, 0 .. ``orbit_len`` - 1,
- ``orbit_cnt[15:0]``, which advances when ``now_bx`` wraps.

A SYNC loads ``now_bx`` with ``sync_offset`` and an ORBIT_RESET clears ``orbit_cnt``, both at the
crossing strobe two crossings after the crossing that holds the last bit of the command. The
IDDRX1F register puts the decoder's strobe in the crossing after the one that holds the last
command bit, in either of its two core cycles. A pending SYNC or ORBIT_RESET loads at the crossing
advance at the end of that crossing, whichever half of the earlier crossing held the bit. A SYNC that finds the counter already at ``sync_offset`` changes nothing. One that moves
it is counted as out of step. The load also raises ``sync_load`` for one cycle, which the merges
take as the sync event of their missing marks.

New values of ``orbit_len`` and ``sync_offset`` are to be taken at the next SYNC, because a register
write must never move the counter between syncs. Until the host port is built, the orbit length,
the sync offset and the comma interval are parameters of ``kc_top`` with the defaults of this
document.

The crossing counter and the command decoder are reset only at power-up, so a core reset leaves
them running and the lanes come back in step without a sync. Each lane has its own reset
synchronizer, and the counter and decoder have theirs. Their reset request follows the core reset
request until its first release and stays low afterwards. The merges take the counter's reset as
the sign that the front-end counters may be out of step. A loss of the crossing clock holds the
core domain in reset, and the counter restarts then as at power-up.

Linear crossing count
---------------------

The merge turns the crossing number ``bx`` of each packet into a linear count ``lin`` when it
issues the packet to the sorter:

.. code-block:: text

   age = (now_bx - bx) mod orbit_len
   if age <= 1023:                 lin = now_lin - age                  (past or present)
   elif orbit_len - age <= 16:     lin = now_lin + (orbit_len - age)    (future, accepted)
   elif orbit_len - age <= orbit_len / 2:   drop, count early
   else:                                    drop, count late

All later units use ``lin``, and arithmetic on it is modulo 4,096. Two crossings are compared by
their difference modulo 4,096, which is "later" when it lies in 1 .. 2,047. This holds because no
crossing in the lane is more than 2,047 crossings from ``now_lin``.

The 16 future crossings absorb the skew between the front-end counters and ours after a sync,
since the command path to the ASICs and to this board differ. A front end that runs further ahead
is counted as early.

The merge counts early packets, late packets (more than 1,023 crossings in the past) and the
packets it discards for a missing mark (see the marks below).

Sort window
===========

The bucket index is ``lin`` modulo 1,024 and the bucket tag is ``lin[11:10]``. A crossing is read
out once it is D = 576 crossings old (14.4 us). The sizes follow from the latency and the loss
rules:

- Arrival latency varies by up to 12 us (The LHCb VELO detector: Design, operation and first
  results, section 2.2), which is 480 crossings.
- A lost link is marked from its last good arrival minus 480 (see the marks below). The mark must
  be in place before the oldest crossing it covers is read out, which is 480 crossings before the
  loss. D = 480 + 96 leaves 96 crossings for detection and transport, and the loss must be known within
  64 (see loss detection).
- The buckets cover D, the 16 future crossings and the lag allowance. The allowance is therefore
  1,024 - 576 - 16 = 432 crossings.

Readout pointer and late packets
--------------------------------

The readout pointer R is the crossing whose bucket is read next. The readout reads bucket R only
when R is due, that is when ``(now_lin - 576 - R) mod 4096`` is below 2,048. The lag is that
difference. At issue the sorter compares the packet with R:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ``(lin - R) mod 4096``
     - Outcome
   * - 0, or 2,048 and above
     - late, dropped and counted
   * - 1 .. 1,023
     - accepted
   * - 1,024 .. 2,047
     - overrun, dropped and counted, and the crossing is marked bad when read

A packet for R itself is late because the readout may read bucket R in the same cycle. The check
uses R at issue, not an age stamp taken earlier in the merge, so a packet that waited in a FIFO
while its crossing was read out is never inserted into a bucket already read. A packet with a
legal latency is never late, because its ``lin`` is at least ``now_lin`` - 480 and R is at most
``now_lin`` - 575.

An accepted packet has ``lin`` at most ``now_lin`` + 16. It can reach a bucket that holds an
unread crossing 1,024 earlier only when the lag reaches 432. Overrun therefore means that the lag
allowance was exceeded. The sorter keeps one overrun range, from the lowest to the highest overrun
crossing, in triplicated registers. Every crossing in the range is marked bad when read, and the
range is cleared once its last crossing has been read. The range can cover crossings that lost
nothing, which we accept because overrun only happens beyond the allowance. Marking exactly the
overrun crossings would need a second bucket write after the read-before-write invalidate, which
the readout budget doesn't have.

Largest crossing and lag bound
------------------------------

The packets of crossings a to b arrive between a and b + 480 (the 16 future crossings are a skew
of the counters, not earlier arrival). At full input a lane takes at most 0.72 packets per crossing,
so crossings a to b hold at most 0.72 (b - a + 481) packets, and one crossing holds at most
0.72 x 481 = 346.

The list walk takes two core cycles per packet and the lane has two cycles per crossing. When the
readout starts crossing a with no lag, the walk of crossings a to b (n crossings) needs at most
1.44 (n + 480) cycles against 2n available. The excess, 691.2 - 0.56 n cycles, is largest for
n = 1, at 690.6 cycles or 345.3 crossings. The lag from the input alone is therefore at most 346
crossings, which is 86 inside the allowance. Output stalls and the tagger add to this only when the
tagger input FIFO is full, and the reference model checks the lag with them. Its full-length
cases (run ``ref-full`` at commit 6fde7dd) reach a lag of 231 crossings in the largest-crossing
case and 0 in every other case, the one with a comma every 64 output symbols included. The sorter alone is measured under uneven input in the readout section.

Store bound
-----------

An entry stays in the store from its insert until the walk reads it. Every stored packet has
``lin`` at or after R and arrived at or after ``lin`` - 16. With the lag below 432, R is at least
``now_lin`` - 1,007, so every stored packet arrived within the last 1,024 crossings, and the store
holds at most 0.72 x 1,024 = 737.3, that is 738 entries. This is the 737 packets of the
requirements (28.8 M/s over 25.6 us). The store has 4,096 entries, which leaves 3,358 for leaked
entries (below). Records in the tagger input FIFO have already left the store and don't add to
this bound.

Crossing sorter
===============

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - RAM
     - Words x (data + check)
     - Content
   * - Bucket table
     - 1,024 x (28 + 7)
     - head 12, tail 12, tag 2, valid 1, bad 1
   * - Store payload
     - 4,096 x (23 + 6)
     - ASIC 2, address 13, hit map 8
   * - Store next pointer
     - 4,096 x (12 + 6)
     - next entry of the list
   * - Free list
     - 4,096 x (12 + 6)
     - FIFO of returned entries

Head, tail, free-list pointers, the readout pointer and every state machine are triplicated
registers. The free list hands out fresh entries from a counter after reset (0 to 4,095) and
recycled ones from its FIFO once the counter is used up. Two entries are held in a prefetch queue
so that an insert never waits for the FIFO read latency.

Insert pipeline
---------------

The insert loop takes one packet per crossing (two core cycles), which gives 40 M inserts/s
against 28.8 M/s (72 %). Port A of the bucket table reads on odd cycles and writes on even cycles.
For inserts I0, I1 and I2 of the same bucket, issued two cycles apart:

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - Cycle
     - I0
     - I1
     - I2
   * - 0
     - issue: pop the merge, check against R, take entry E0
     -
     -
   * - 1
     - read bucket, port A
     -
     -
   * - 2
     - EBR output register (fabric flip-flops)
     - issue
     -
   * - 3
     - correct, compare tag
     - read bucket (I0 not yet written)
     -
   * - 4
     - write bucket (tail E0, head E0 if empty), payload at E0, next pointer at the old tail,
       load the write-back register
     - EBR output register
     - issue
   * - 5
     -
     - correct, index equals the write-back register, so take I0's word
     - read bucket (sees I0)
   * - 6
     -
     - write bucket, payload at E1, next pointer at E0, load the write-back register
     - EBR output register
   * - 7
     -
     -
     - correct, take I1's word from the write-back register
   * - 8
     -
     -
     - write

Synthesis does not absorb the output register into the DP16KD, so cycle 2 is a row of fabric
flip-flops beside the EBR. The latency is the same.

A bucket read in cycle 3 misses only the write of the insert one slot ahead, and an insert two
slots ahead has written by cycle 4. The write-back register, which holds the bucket index and word
of the last write for one slot, is therefore the only bypass. It is selected by bucket index. Two
slots that write the same index always belong to the same crossing, because every written crossing
lies within 1,023 crossings after R.

A slot that has no packet can carry a scrub access to the bucket table. It reads, corrects and
compares like an insert, takes the bypass like an insert, and writes back in cycle 4 only when its
read had a single-bit error and the write-back register shows no write to that bucket.

The insert writes the bucket word as follows:

- The bucket is invalid: the new word is
  ``{head E, tail E, tag lin[11:10], valid 1, bad b}``, where ``b`` keeps the bad bit of an
  invalid word with the same tag and is 0 otherwise.
- The bucket is valid with the same tag: tail becomes E, the next pointer of the old tail becomes
  E, and head and bad are kept.
- The bucket word has a double-bit error, or is valid with another tag: the old list is abandoned
  and counted as a leak, the packet starts a new list, and bad is set.
- No free entry is left: the packet is dropped and counted as store full, and the slot writes the
  bucket with bad set and the list unchanged.

Readout
-------

Readout runs on port B of the bucket table. The bucket reader reads and invalidates the bucket of
crossing R in one read-before-write access, and an empty crossing costs one cycle. It reads bucket
R when all of these hold:

- R is due,
- the list queue has room for every read in flight,
- R is less than 1,024 crossings ahead of the crossing that the output is closing,
- no port A slot for that bucket is between its issue and its write (cycles 0 to 4 above).

The last condition is the interlock, and it is the only stall between the insert and readout paths.
Together with the late rule it gives a clean hand-over: every accepted packet is either written
before its bucket is read or rejected at issue. An empty crossing with no bad mark skips the walk
and only moves the output's frontier. A crossing with a list or a bad mark goes to the list queue.

The interlock can delay the read of bucket R past R = ``now_lin`` - 576. In core cycle k the reader
reads R only if R <= ``now_lin`` - 576, the queue has room, R is less than 1,024 ahead of the
crossing being closed, and no packet for R was accepted in issue cycles k - 4 to k - 1. A packet
accepted in crossing n lets its bucket be read from the second cycle of crossing n + 2 at the
earliest. A chain of accepted packets can stretch the delay, and ``tb_m3_readout_edge`` showed 6
crossings. The specification sets no upper bound on this delay. It is bounded by the input rate
(at most one insert per crossing per lane) and counts in the lag.

The list queue holds a head register and 16 slots, so up to 17 lists wait besides the one being
walked. The slots are three LUT-RAM copies read through a voter and the pointers are triplicated
registers. Room is decided a cycle early from the registered count, with one slot in hand. A queue
of three lists, as first built, let the reader stall behind the 560-cycle walk of a 280-packet
crossing, and the lag then grew by about 83 crossings every 400 (see the design review).

The list walk takes two cycles per entry. The entry address goes to the payload and next-pointer
RAMs in cycle w, the words are corrected in cycle w + 2, and the record, the returned entry and the
next address all leave in that cycle. The triplicated pointer copies are loaded from the corrected
pointer outside the loop. At the tail the next queued head goes out in that same cycle, so lists
follow without a gap. The walk stops at the tail of the bucket word, and after 4,096 steps in any
case, which marks the crossing bad. Each entry returns to the free list as it is read. The walk
waits while the item queue towards the tagger has no room.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Readout budget at full input
     - Figure
   * - Bucket port B, one access per crossing
     - 40 M/s of 80 M (50 %)
   * - List walk, 28.8 M entries x 2 cycles
     - 57.6 M cycles/s of 80 M (72 %)
   * - Largest crossing per lane
     - 346 packets, 692 cycles
   * - Lag from it
     - 346 crossings, 86 inside the 432 allowed

The sorter lag test (``make test-sorter-lag``, one run per pattern, no output stall) measures the
lags under uneven full input. The reader lag is how far R trails its due crossing, the output lag
how far the output's closing crossing trails it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Pattern at full input
     - Reader lag, largest
     - Output lag, largest
     - Lists queued, most
   * - One crossing of 280 packets and eight of one, every 400 crossings, 12 periods
     - 1
     - 284, every period
     - 8
   * - A 346-packet crossing, then single packets at the link rate
     - 325
     - 350
     - 17
   * - Hits every third crossing
     - 1
     - 7
     - 1
   * - Hits every fourth crossing
     - 1
     - 8
     - 1

The output lag of the first pattern returns to the same value in every period, so it doesn't grow.
The 346-packet case fills the queue exactly. A build with the queue cut to two slots behind the
head (``make test-sorter-lag-planted``) fails the lag check.

Runs of empty crossings
-----------------------

The readout stream carries one end item per crossing after its records. A stage that handles one
item per cycle therefore spends 1.72 cycles per crossing at full input (86 %), and it cannot catch
up after a stall. A period of 400 crossings with one crossing of 280 packets, eight of one packet
and 391 empty ones shows this. The readout spends 560 cycles walking the large crossing, during
which the items of later crossings cannot pass, and then 8 x 2 + 391 = 407 cycles for the rest, so
967 cycles per 800. With crossings of two packets in place of the single ones, the tagger also waits
about 270 cycles for a map (see the tagger), so its input steps need 688 + 270 = 958 cycles per 800.
Both lags grow without bound.

An end item therefore closes a run of empty crossings. Its ``run`` field (0 to 15) gives the number
of further crossings it closes, which are all empty and carry the same marks, and which lie in the
same group of 16 crossings (``lin[3:0] + run <= 15``). The readout and tagged streams carry it as
``run[3:0]`` beside ``last``, and it is 0 on records. The readout forms a run only from crossings
that are already due. A lane without lag still sends one end item per crossing. In the period
above the rest then costs 8 x 2 + 9 + 25 = 50 cycles, and the readout needs 610 cycles per 800.

Runs are built in the sorter, the tagger and the framer. The tagger test with runs
(``make test-tagger-runs``) counts the input items per crossing that reach the tagger:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Pattern at full input
     - Items per crossing, with runs
     - Without runs
   * - 280 packets and eight of one, every 400 crossings
     - 1.062
     - 1.720
   * - 272 packets and eight of two, every 400 crossings
     - 1.062
     - 1.720
   * - Hits every third crossing
     - 1.422
     - 1.712
   * - Hits every fourth crossing
     - 1.322
     - 1.710
   * - Poisson counts, 0.72 per crossing
     - 1.590
     - 1.703

Overrun crossings are marked bad as one range from the lowest to the highest (see the sort
window), and a counter counts the lists that leak. Leaked entries show in the store occupancy.

Double-bit errors in the sorter
-------------------------------

A double-bit error is never corrected silently:

- In a payload word the record is dropped and its crossing is marked bad.
- In a next pointer the rest of the list is lost, the crossing is marked bad and the orphaned
  entries leak.
- In a bucket word at readout the list is lost, the crossing is marked bad and the entries leak.
  A valid word whose tag differs from R is treated the same way.
- In the free list the entry is dropped and leaks.

Leaks are counted per event. The store has room for 3,358 leaked entries above the bound, and the
occupancy register shows them as entries that never return. A core reset restarts the free list.

.. include:: sorter_models.rst

Isolation tagger
================

The tagger marks a super-pixel isolated when none of its eight neighbors in the same crossing and
lane has a hit. A lane is 384 x 64 super-pixels, with lane column ``128 * asic + col``, and the ASIC
edges inside a sensor are ordinary neighbors. Neighbours outside the lane are empty. Two packets
of one super-pixel in one crossing both appear, and neither is a neighbor of the other.

Input FIFO
----------

The readout writes its stream into a 512-word FIFO in block RAM. A word holds 24 data bits, 6
check bits and four copies of the end flag, which tell a record from an end word even when the
check bits can't. A record word is ``{0, asic, addr, hitmap}`` and an end word is
``{1, lin, 000, run, marks}``. The FIFO lets the list walk go on while the tagger waits for a map,
and the tagger drains it at one word per cycle. The walk stops only when the FIFO is full.
The read side is the block RAM register, the output register of the RAM and a corrected output
word with one spare word behind it. The two RAM registers hold only while the spare is full, and
that flag is registered, so the tagger's ready decides only the output word and the spare. The
probe buffer has the same read side. Without the spare the ready ran back through three stage
enables into the RAM's clock enable, which was the failing core path of run 6. The FIFO
fills only while the write step waits for a map, and it gains at most one word per cycle of the
wait. The longest wait is behind the probe of the largest crossing, about 350 cycles, and the input
bound leaves only a few records for the crossings around it, so the FIFO stays below 512. The
measured maxima are in the cycles table below. In the reference model's full-length cases (run
``ref-full`` at commit 6fde7dd) the FIFO holds at most 402 words, in the largest-crossing case,
and 10 words with a comma every 64 output symbols.

Map layout
----------

A map holds one bit per super-pixel of one crossing. It has three banks, one for each lane column
modulo 3, and a bank word holds eight rows of one column:

.. code-block:: text

   bank = C mod 3,   word = (C div 3) * 8 + (r div 8),   bit = r mod 8

A bank is 128 x 8 = 1,024 words of 8 data and 5 check bits, which fills one EBR in its 1,024 x 18
shape. The 3 x 3 neighborhood of ``(C, r)`` touches columns C - 1, C and C + 1, which lie in three
different banks, and rows r - 1 to r + 1, which lie in at most two words of each bank. Both ports of
the three banks therefore return the whole neighborhood in one cycle.

Steps
-----

A crossing goes through three steps in its own map:

#. Write. Each record reads its word, sets its bit and writes the word back three cycles later,
   with a bypass for a record of the same word still in flight. The record goes into the probe
   buffer and its bank and word address into the map's clear list. One record per cycle, and the
   write step takes n + 1 cycles for n records with the end word.
#. Probe. After the last write has landed (four cycles after its read), the records come back from
   the probe buffer in order, the neighborhood is read and the record leaves with its isolated
   flag. One record per cycle, and then the end word, n + 1 cycles in all.
#. Clear. After the last probe read, the map's clear list is read back and each word is written to
   zero. The maps with a clear pending take turns at one word per cycle, and a map is free as soon
   as its own last word has been read.

Writes and probes run in crossing order. Clears of one map never wait for the clear of another
map's crossing, because every map has its own list. A crossing of one record takes no map, because
a lone super-pixel has no neighbor and is isolated. An end word of an empty crossing or run takes
one cycle in the write and probe steps and no map. A crossing of two or more records takes the
free map with the lowest number, and its write step waits if none is free. The map choice doesn't
change any output.

Probe buffer and clear lists
----------------------------

The probe buffer holds every record and end word in the order written, 512 words of 25 data bits,
6 check bits and four copies of the end flag. A record is kept as its column group (C div 3), bank,
row and hit map, so the probe needs no division. The end word keeps its run and marks. A crossing
holds at most 346 records, so the buffer holds the largest crossing with 166 words to spare, and a
write step that finds it full waits.

Each map has a clear list of 512 words of 12 data (bank and word address) and 6 check bits. The
four lists share one 2,048 x 18 block RAM of two EBRs, with the map number as the top address bits.
A single clear buffer in crossing order, as first written, made the clear of a map wait behind the
clear of the map ahead, and the lag in the period of 272 and eight of two grew to 915 crossings
(see the design review). Only crossings that take a map write a clear list, so runs of empty
crossings never wait behind a long clear.

After a core reset the four maps are swept to zero, one word per cycle on port A of every bank in
1,024 cycles, before the tagger raises its input ready. A map that needs a sweep later is swept
the same way while the other maps go on.

Cycles per crossing
-------------------

A non-empty crossing of n records holds its map for about n (write) + 4 (last write) + n (probe) +
n (clear), that is 3 n + 4 cycles, and longer while another map's clear shares the clear port. In a backlog, the write and probe steps each spend one cycle per record and one per end item.
The items per crossing above therefore set the write and probe load, 1.06 to 1.59 cycles of 2 with
runs.

The large-crossing period needs its own count. In the period of 280 and eight of one the
one-packet crossings take no map, and the write step never waits. Two-packet crossings do, and we
count the harder period of one crossing of 272 packets and eight of two, still 288 packets in 400
crossings. The large crossing is written as the walk delivers it (544 cycles), probed in 272 cycles
and cleared in 272. The next three crossings take the other maps, but their probes wait behind the
large one, so the fourth waits for a map for about 270 cycles. With runs, the write and probe steps
handle 288 records, 9 end words and about 25 runs, 322 cycles, so a period needs 322 + 270 = 592
cycles of 800 and the backlog clears in every period. Without runs it would need 688 + 270 = 958
cycles.

The tagger test with runs (``make test-tagger-runs``, 8,000 crossings per pattern) drives the
tagger from a model of the readout at two cycles per record. It measures the lag at which the
tagger takes each crossing's end item, counted from the crossing's due time, and the input FIFO
fill:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Pattern at full input
     - Largest lag per period, crossings
     - Input FIFO, most words
   * - 280 packets and eight of one, every 400 crossings
     - 279
     - 1
   * - 272 packets and eight of two, every 400 crossings
     - 279
     - 173
   * - The same with 10 % output stalls
     - 279
     - 190
   * - Hits every third crossing
     - 17 or less
     - 9
   * - Hits every fourth crossing
     - 17 or less
     - 8
   * - Poisson counts, 0.72 per crossing
     - 15 or less
     - 8

The lag of 279 is the walk of the large crossing itself and returns to the same value in every
period. The control case without runs fails the lag check, as it must.

Double-bit errors in the tagger
-------------------------------

- A probe buffer word: the record is dropped, the crossing is marked bad, the error is counted and
  the crossing's map is swept to zero before it is used again.
- An input FIFO word: the record is dropped before the map is written, so the crossing is marked
  bad and counted and no sweep is needed.
- A map word: the crossing is marked bad and its map is swept to zero before it is used again.
- A clear list word: the clear can't reach the bit that the record set, so the map is swept and the
  error counted. The crossing is not marked, because it has already left with correct flags.
- An end word that can't be corrected gets run 0 and is marked bad. The rest of its run is then
  never sent, and the framer reuses stale count and mark nibbles for those crossings under a good
  CRC. This is open and listed as a weakness in the design review.

Output frames
=============

Frame format
------------

A frame covers 16 consecutive crossings whose ``lin[3:0]`` runs from 0 to 15. Every group gets a
frame, empty or not. Symbols are bytes with a K flag:

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Order
     - Symbols
     - Content
   * - 1
     - 1
     - SOF, K27.7
   * - 2
     - 4
     - H0 = ``{M, D, lane[1:0], bx[11:8]}``, H1 = ``bx[7:0]``, H2 = ``orbit[15:8]``,
       H3 = ``orbit[7:0]``, with ``bx`` and ``orbit`` of the first crossing
   * - 3
     - 3 each
     - records in crossing order, each ``rec[23:0]`` big-endian
   * - 4
     - 8
     - record counts, one nibble per crossing, crossing 0 in the high nibble of the first byte,
       15 meaning escape
   * - 5
     - 2 each
     - for each escaped crossing in order, its full record count, big-endian
   * - 6
     - 8 if M
     - marks, one nibble per crossing ``{bad, miss2, miss1, miss0}``, in the order of the counts
   * - 7
     - 2
     - CRC-16/CCITT-FALSE (0x1021, initial 0xFFFF, MSB first, no final XOR) over H0 to the last
       byte of block 6
   * - 8
     - 1
     - EOF, K29.7

The record is 24 bits, ``{asic[1:0], col[6:0], row[5:0], hitmap[7:0], iso}``. M is set when any
crossing of the group has a nonzero mark. D is set on the first frame of a lane after it restarts
(reset, clock loss, a flush of its transmit FIFOs) and on the first frame after a sync that moved
the counter. The last case is not built yet. Records of one crossing may come in any order.

After a reset the framer starts with the first crossing whose ``lin[3:0]`` is 0. Items of earlier
crossings are dropped and counted. An end item writes count 0 and its marks for every crossing of
its run, and it closes the group when ``run`` equals ``~lin[3:0]``. The framer takes its input
through a two-entry register, which adds one cycle of latency and keeps the accept decision off the
tagger's path.

The header crossing number is worked out when the frame starts as
``bx = (now_bx - (now_lin - lin)) mod orbit_len``, with the orbit count one lower when this wraps.
This holds while ``now_lin - lin`` is below the orbit length, which it always is (at most
576 + 432 plus the tagger and framer delay, well below 2,048). The orbit length is not a multiple
of 16, and a frame can span an orbit boundary. The reader then continues the numbering with the
orbit length.

Link choice
-----------

Each frame goes whole to the output link of its lane with the fewest framer buffer words queued,
ties to the lowest link index. The choice is made when the frame starts, from the counts of the
previous cycle. Every
link therefore carries frames in crossing order, and a frame never waits behind a longer one on
another link. A fixed rotation was rejected because hits in every third frame's crossings would put
every record on one link.

Framer buffers
--------------

Each output link has a framer buffer of 512 words. A word holds three symbols with their K flags,
27 data and 7 check bits, in one EBR of the 512 x 36 shape. A record is one word. Positions that a
framing word does not use hold K28.5, which the buffer skips when it drains, so they never reach
the link. A buffer of one symbol per word could not take the records at full
input, which need 3 x 28.8 M = 86.4 M symbol writes per second against 80 M core cycles. With three
symbols per word the lane writes 28.8 M record words plus about six framing words per frame
(15 M/s), 55 % of the write port. The framing words take about six cycles of the 32 that a frame
lasts, and the framer keeps up with the tagger at full input.

Each frame reserves 8 + e tail words in its buffer when it starts (counts, marks, CRC and EOF, and
e words for escaped counts). The header words go into two words kept free at the frame start. A
frame takes at most 459 records, which is 512 words less the two kept free, the 24 tail words of
the largest tail and the 27 words that a buffer can grow by in one cycle, so a frame always fits an
empty buffer. Further records are dropped and counted, and their crossing is marked bad. The input
bound gives at most 0.72 x (16 + 480) = 357 records in 16 crossings, so the limit is never reached
at legal input.

The CRC is computed by each buffer's drain over the symbols as sent and inserted before the EOF. A
double-bit error in a buffer word is counted and the CRC of that frame is inverted, so the receiver
rejects the frame and sees no silent error. Fill positions (K28.5) are never sent.

Output budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Budget per lane at full input
     - Bytes per crossing
   * - Payload, 3 links x 48 MB/s over 40 M crossings/s
     - 3.60
   * - Records, 0.72 x 3 B
     - 2.16 (60 %)
   * - SOF, header, counts, CRC, EOF (16 symbols per 16 crossings)
     - 1.00
   * - Escapes, at most 2 B per 15 records, 2.16 x 2 / 45
     - at most 0.10
   * - Commas at the default interval of 256, 3.6 / 257
     - 0.014
   * - Framing total
     - at most 1.11, target 1.2
   * - Spare
     - at least 0.33

A smoke run of the framer at full input, which is not yet a make target, gave records in 59.1 %
of the link symbol slots, framing in 30.9 % and commas in 0.4 %, with the three links 89 to 91 %
busy. The framing came to 1.12 B per crossing with marks and 1.00 B without.

Marks add 8 bytes to a frame, 0.5 B per crossing. They are sparse at full input, and a link that is
marked missing also sends no records, so with one link missing a lane needs at most
1.44 + 1.0 + 0.5 + 0.07 + 0.014 = 3.02 B per crossing of 3.6.

The comma interval must keep the framing within 1.2 B, so 1.0 + 0.10 + 3.6 / (N + 1) <= 1.2 gives
N >= 35. The register takes 0 (commas off) or 64 and above, and 64 costs 0.055 B per crossing.

Transmitter
-----------

The transmitter sends the queued symbols and sends K28.5 when nothing is queued. It sends a K28.5
whenever ``comma_interval`` symbols have gone out since the last K28.5, also inside a frame, which
gives every receiver a comma at least that often. The comma is the output stall that the model and
the testbench vary.

Timing commands
===============

The timing pair carries commands at 80 Mb/s, sampled by IDDRX1F on the core clock with two samples
per bit. The line idles at 0. A command is 16 bits, most significant first:

.. code-block:: text

   1 (start), code[3:0], arg[3:0], check[6:0]      check = CRC-7 over {code, arg}

The check uses the packet polynomial, which detects every error of one or two bits in the 15
bits it protects. The first sample that shows the start bit fixes the sample position for the rest of
the command. Commands are separated by at least four idle bits. A command takes 8 crossings, and
commands can follow every 10.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Code
     - Command
     - Action
   * - 0x1
     - SYNC
     - ``now_bx := sync_offset`` at the crossing strobe two crossings after the last bit
   * - 0x2
     - ORBIT_RESET
     - ``orbit_cnt := 0`` at the same point
   * - 0x3
     - CORE_RESET
     - reset of the core domain through the reset sequencer
   * - 0x4
     - LINK_RX_RESET
     - reset of the link-rx domain
   * - 0x5
     - LINK_TX_RESET
     - reset of the link-tx domain
   * - 0x6
     - COUNTER_RESET
     - clears the host event counters

The argument is sent as zero and ignored. A command with a bad check, or with a good check and any
other code, is counted as a bad command and never executed.

Memories and ECC
================

Every EBR word carries an extended Hamming code: Hamming check bits at the power-of-two positions
and one overall parity bit. For d data bits there are r + 1 check bits, with r the smallest value
such that 2^r >= d + r + 1. A single error in a data or check bit is corrected and counted, and a
double error is detected and counted. Every EBR has an output register (two cycles from address
to registered data), and the decoder sits in the stage after it. The RAMs are written as plain
arrays with registered reads, which synthesis maps to DP16KD. Where synthesis leaves the output
register in fabric flip-flops, as in the sorter, the latency is the same. The event counts of
single and double errors wait for the host port, which is not built.

.. list-table::
   :header-rows: 1
   :widths: 26 20 10 8 8 28

   * - RAM
     - Words x (data + check)
     - Owner
     - EBRs each
     - Count
     - Shape
   * - Store payload
     - 4,096 x (23 + 6)
     - sorter
     - 8
     - 4
     - 2,048 x 9, 2 deep x 4 wide
   * - Store next pointer
     - 4,096 x (12 + 6)
     - sorter
     - 4
     - 4
     - 2,048 x 9, 2 x 2
   * - Free list
     - 4,096 x (12 + 6)
     - sorter
     - 4
     - 4
     - 2,048 x 9, 2 x 2
   * - Bucket table
     - 1,024 x (28 + 7)
     - sorter
     - 2
     - 4
     - 1,024 x 18, 2 wide
   * - Tagger input FIFO
     - 512 x (24 + 6 + 4 flag copies)
     - tagger
     - 1
     - 4
     - 512 x 36
   * - Tagger map bank
     - 1,024 x (8 + 5)
     - tagger
     - 1
     - 48
     - 1,024 x 18
   * - Probe buffer
     - 512 x (25 + 6 + 4 flag copies)
     - tagger
     - 1
     - 4
     - 512 x 36
   * - Clear lists, four maps
     - 2,048 x (12 + 6)
     - tagger
     - 2
     - 8
     - 1,024 x 18, 2 deep
   * - Framer buffer
     - 512 x (27 + 7)
     - framer
     - 1
     - 12
     - 512 x 36
   * - ECC log (not built)
     - 512 x (29 + 7)
     - scrubber
     - 1
     - 1
     - 512 x 36
   * - Event counters (not built)
     - 512 x (64 + 8)
     - host port
     - 2
     - 1
     - 512 x 36, 2 wide

A lane uses 18 + 16 + 3 = 37 EBRs. The netlist of this release has 4 x 37 = 148, which the full
place and route placed in runs 4 to 6, and the ECC log and event counters will bring the image to
151 of 208 (73 %). The plan counted 143 and the requirements estimate 127. The tagger needs 16
instead of 8, because a crossing is written in full before it is probed, so its records are held
and replayed, four maps keep the steps from waiting on each other, the input FIFO keeps the walk
going, and the clear lists of four maps need two EBRs where one clear buffer took one. The input
FIFO and the second clear-list EBR are the two per lane above the plan. The sorter needs 18 instead
of 20.

Scrub schedule
--------------

The scrubber is not built in this release, so no word is scrubbed yet and the rules below wait for
it. Every RAM has one owner, and the scrubber never writes a RAM itself. It keeps one triplicated
12-bit scrub address and raises a scrub tick every 64 core cycles. At each tick every owner scrubs
the word at the scrub address modulo its depth in each of its RAMs, and the address advances. An
owner serves the tick in an idle port cycle within 32 cycles, and on the 32nd cycle it takes the
next slot ahead of functional traffic. The scrub reads the word, corrects it, and writes it back if
it had a single-bit error, unless a functional write reached that address between the scrub read
and the write-back.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - RAM
     - Words
     - Full pass
     - Port cycles taken
   * - Store, next pointer, free list
     - 4,096
     - 4,096 x 64 = 262,144 cycles, 3.28 ms
     - 1 read (+1 write) per 64 cycles
   * - Bucket table
     - 1,024
     - 0.82 ms
     - one insert slot per 32
   * - Map banks
     - 1,024
     - 0.82 ms
     - 1 read (+1 write) per 64 cycles
   * - Input FIFO, probe buffer, framer buffers, ECC log
     - 512
     - 0.41 ms
     - 1 read (+1 write) per 64 cycles
   * - Clear lists
     - 2,048
     - 1.64 ms
     - 1 read (+1 write) per 64 cycles
   * - Event counters (osc, one per 64 osc cycles)
     - 512
     - 32,768 x 40 ns = 1.31 ms
     - 1 read (+1 write) per 64 cycles

The largest RAMs set the schedule. Every word is visited every 3.28 ms, which is 3.05 times inside
the 10 ms limit. The bucket table gives one insert slot in 32 to the scrubber, which leaves 38.75 M
inserts/s for 28.8 M packets (74 %). An owner that misses a tick counts a scrub miss, because the
word is then skipped until the next pass. The scrubber counts completed passes and the cycles of
the last one.

Where the scrub meets a functional access:

- Bucket table: the scrub rides an idle insert slot, and the bypass and the readout interlock
  apply to it as to an insert (see the insert pipeline).
- Store payload and next pointer: the scrub reads on port B in a cycle that the walk leaves free
  and writes back on port A in an even cycle without an insert write. An insert write to the same
  entry in between cancels the write-back.
- FIFOs (free list, input FIFO, probe buffer, clear lists, framer buffers): the scrub reads on the read port
  without a pop and writes back on the write port without a push. A push to the same word in
  between cancels the write-back. Words outside the FIFO contents are scrubbed too.
- Maps: the scrub uses a cycle in which the map's ports are idle. A free map is all zero, and a
  double-bit error there is written to zero.

A double-bit error found by the scrubber is counted and logged and the word is left alone, so that
the functional read that follows marks its crossing. The ECC log takes one entry per cycle into a
512-entry circular log. Further errors in the same cycle or with the log full are still counted,
and the log counts what it missed.

Resets, clock loss and link loss
================================

Domain resets
-------------

Each domain (osc, lrx, ltx, core) has its own reset, active high and synchronous to its own clock.
Every link, every lane and the timing units have their own reset synchronizer, placed beside them,
because one synchronous reset net per domain would have to cross the die within a cycle. A
synchronizer asserts asynchronously at its own flop and releases synchronously, and units only ever
see the synchronous version.

Each lane reset synchronizer feeds one kept single-flop copy per lane unit, per FIFO core side and
per flush synchronizer. A copy is asserted with the request and released one edge after its root,
so every part of the lane leaves reset on the same edge. The copies are not triplicated (see what
triplication covers).

The reset sequencer in the osc domain runs every reset:

#. It asks the surviving side of every asynchronous FIFO that touches the domain to flush, through
   a synchronizer into that side's clock.
#. The surviving side stops, clears its own pointer synchronously to its own clock and
   acknowledges through a synchronizer (see the FIFO flush below).
#. After every acknowledge, or after 64 osc cycles if a survivor has lost its clock, the sequencer
   asserts the domain's reset for at least 16 osc cycles and until the domain's clock is ready.
#. It releases the reset, and drops the flush requests 16 osc cycles later.

A reset command in crossing T flushes the FIFO sides of its domain at about
T + 7 and asserts the domain's reset at about T + 17. The reset is released 16 osc cycles later, at
about T + 43.

A reset command from the timing pair crosses into the osc domain as three copies, and it fires
only when two of them agree, so an upset in one copy never resets a domain. Requests that arrive
while a sequence runs are held and run next, and a request for a domain already in the sequence is
absorbed. At power-up every domain is held in reset until both PLLs are locked and the edge clocks
have started.

FIFO flush
~~~~~~~~~~

Each side of an asynchronous FIFO steps through four phases, RUN, STOP, CLEAR and WAIT. The phase
crosses to the other side as a 2-bit Gray code (00, 01, 11, 10) in three copies, which are voted
after the synchronizer. The phase takes one synchronizer stage more than the pointers, so a side
that sees the other in CLEAR also sees its cleared pointer.

#. A side that sees its flush request drops ready or valid at once, and moves from RUN to STOP at
   the next edge with its pointer held.
#. A running side that sees the other side in STOP or CLEAR stops too, so a flush of one side
   alone is safe.
#. In STOP, once the other side is seen anywhere but RUN (3 to 4 cycles), a side clears its own
   pointer and enters CLEAR. The acknowledge is the flush request and CLEAR together, which means
   that the side has stopped and cleared its own pointer.
#. A reset forces CLEAR. A side leaves CLEAR for WAIT when its flush request is low.
#. A side leaves WAIT for RUN once it sees the other side in WAIT or RUN. A flush request in WAIT
   returns it to CLEAR.
#. After its own reset, a side's view of the other side starts at STOP.

Nothing clears a FIFO pointer asynchronously, and a side in reset or flush is never ready. A
running domain therefore never sees a pointer of a FIFO change under it, and no side reads words
that the other side left behind. The sequencer never resets a domain whose FIFO sides still run.
``wr_overflow`` pulses for every refused write outside a flush, which is a lost packet at a receive
FIFO and a lost symbol at a transmit FIFO. The FIFO data words sit in LUT RAM without a code (see
the triplication).

A domain leaving reset is to reload its configuration copy from the host registers before it accepts
traffic. Until the host port is built the configuration is constant.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 26 24

   * - Domain
     - Sources
     - Flushed first
     - Lost
     - Afterwards
   * - lrx
     - LINK_RX_RESET, host, clock loss
     - core side of the 12 receive FIFOs
     - packets in the receivers and FIFOs, alignment
     - every link is lost and realigns, and is marked as a lost link
   * - ltx
     - LINK_TX_RESET, host, clock loss
     - core side of the 12 transmit FIFOs
     - symbols in the FIFOs and transmitters, frames queued in the framer
     - links send K28.5 after release, D on the next frame of every lane, the lane restarts at a
       frame boundary (below, not built)
   * - core
     - CORE_RESET, host, clock loss
     - lrx side of the receive FIFOs, ltx side of the transmit FIFOs, osc side of the host paths
     - everything in the lanes
     - reset sweep, lane restart (below), D on the next frame of every lane
   * - osc
     - power-up only
     - none
     - everything
     - every domain starts from reset

The osc domain holds the reset sequencer and the loss monitor, which must run whenever another
domain runs, so its only reset is power-up, which starts every domain. The host port is to have its
own soft reset, which restarts the SPI slave and the flash master and nothing else. The crossing
counter and the command decoder are reset only at power-up and with the core domain while the
crossing clock is lost (see the crossing counter), and so are the kept crossings of the lane
restart rule. A flush of a lane's transmit FIFOs also tells its framer to set D on the next frame.

Reset sweep
-----------

Block RAM keeps its contents through a logic reset. A core reset therefore sweeps every bucket word to
invalid (port B of the bucket table) and every map word to zero (port A of every map bank), with
correct check bits, one word per cycle in 1,024 cycles (12.8 us, 512 crossings). The tagger raises
its input ready only after all four maps are swept. The free list restarts from its counter. The other RAMs are written
before they are read and need no sweep. The merge discards packets until the sweep ends, and the
discarded packets are counted. The lane accepts packets again about 550 crossings after the command
(the sequencer takes about 1 us). That figure is not measured, because the core reset cases of
the top-level testbench are listed known failures.

Loss of the crossing clock
--------------------------

The loss monitor is not built in this release. The sequencer already treats a PLL that is not
locked, or an edge clock that has not started, as a lost clock for its domains, and holds them in
reset until the clock is back. The monitor below adds the watch on the crossing clock itself.

The loss monitor in the osc domain watches a divide-by-8 toggle of the crossing clock and the lock
of both PLLs. The toggle changes every 100 ns, and the monitor declares loss after 16 osc cycles
(640 ns) without a change. Loss is known within 100 + 640 + 80 = 820 ns (33 crossings), far
inside the 10 us of the requirements. A PLL that loses lock is treated the same way. The sequencer
then holds the lrx, ltx and core domains in reset until both PLLs lock again and the toggle is
back. Those domains have lost their clock, so the osc side of the host paths is the only survivor
to flush. After the release the core sweeps as after a core reset, every link realigns, and the
lane restarts as below. The crossing counter restarts as at power-up, and the first SYNC after the
clock returns sets it and is counted as out of step if it moved it.

Missing marks of a lost link
----------------------------

The merge keeps the missing-mark state of each link k: ``mark_on``, ``mark_first``, ``mark_open``
and ``mark_end``. Crossing X carries ``miss[k]`` when the readout emits it if

.. code-block:: text

   mark_on and (X - mark_first) mod 4096 < 2048
           and (mark_open or (X - mark_end) mod 4096 >= 2048)

- When the link is lost, ``mark_on`` and ``mark_open`` are set and ``mark_first`` is the
  ``now_lin`` of the last good arrival minus 480. None of these crossings has been read out, because
  loss is known within 64 crossings and D leaves 96.
- While the mark is on, ``mark_first`` is moved up to ``now_lin`` - 1,600 whenever it falls
  further behind. R is never behind ``now_lin`` - 1,007, so no unread crossing leaves the mark, and
  every marked crossing (at most ``now_lin`` + 16) stays within 1,616 of ``mark_first``.
- The merge discards and counts the link's packets from the loss until the end of the mark.
- At the first SYNC after the link is aligned again, ``mark_end`` becomes the sync crossing plus
  480 and ``mark_open`` is cleared. The merge discards the link's packets until ``now_lin`` reaches
  ``mark_end``, and a second sync inside that window restarts it. ``mark_on`` is cleared 1,536 crossings after ``mark_end``, when R has passed it
  by more than 500 crossings. The merge needs no copy of R for this.

A core reset alone loses no link, because the receivers stay aligned and the front-end counters
stay in step, so it starts no discard window. Four cycles after the lane reset, every link that is
up starts good and unmarked. A link that is down then, and every link after a reset of the crossing
counter, starts lost with its mark reaching back to ``now_lin`` - 1,600 until 480 crossings after
the first sync after its realignment. After a crossing-clock loss every link is down, because the
link-rx domain was reset.

Recovery sync
~~~~~~~~~~~~~

The discard until sync + 480 is needed because the front-end counters may have been out of step
before the sync. A hit that an ASIC numbered 150, 50 crossings before a sync that moved its counter
from 200 to 0, can arrive 250 crossings later with a legal latency. The merge would compute age 50
and store it in crossing 150 of the new orbit, a good crossing, and the neighbors of that hit
would lose their isolated flag. Any packet with an old number arrives within 480 crossings of the
sync, so discarding the link's packets until then and marking the link missing on every crossing
up to sync + 480 removes the case. The same rule applies at power-up, after a clock loss and after
a link-rx reset, because every link starts as a lost link then. A marked crossing may carry some of
the link's records, but never all of them.

A link that is disabled in the host registers is treated as lost until it is enabled and the next
sync arrives.

Lane restart after a reset or clock loss
----------------------------------------

A core reset or a clock loss empties the lane, and a link-tx reset loses the frames queued for
output. Marking from the last good arrival, as for a lost link, would mark the wrong crossings.
At ``now_lin`` = 1,600, a link-tx reset can lose the frame of crossings 1,000 to 1,015 while the
lost-link rule would mark from 1,120. A core reset at that time also deletes stored crossings
1,025 to 1,119, again outside that mark. After a clock loss, a long frame can still be queued on one
link while later frames have left on another, and a mark from the last crossing sent misses it.

The rule is as follows:

- Outside every reset domain, each lane keeps the first crossing of the oldest frame not fully sent
  on each of its output links. The framer updates it when a frame is queued, and the transmitter
  reports each EOF sent through a synchronizer. K is the oldest of the three, or the first
  crossing of the next frame when nothing is queued.
- After a core reset or clock loss the lane starts again at the crossing E + 16, where E is the
  crossing in which it accepts packets again. Every crossing from K up to E + 15 is sent empty with
  the bad mark, frame by frame from the frame that starts at K, and that frame carries D. E + 16 is
  the first crossing whose packets can all have arrived after E.
- After a link-tx reset, the framer drops what it has queued for the lane's links. It then sends
  every crossing from K up to the last crossing it had taken before the reset empty with the bad
  mark, frame by frame from the frame that starts at K, and goes on with the next crossing.

This rule is not built in this release. Until it is, the frames lost at a core or link-tx reset
are missing from the output. The first frame after the restart carries D, and the gap shows in
the crossing numbers.

Marks of each event
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Event
     - Crossings
     - Mark
   * - Link k lost (dead line, code or CRC errors, link-rx reset, disabled)
     - last good arrival - 480 up to the first sync after realignment + 480
     - ``miss[k]``
   * - Power-up
     - every crossing up to the first sync + 480, on every link
     - ``miss[2:0]``
   * - Clock loss
     - as a core reset, and every link as a lost link
     - ``bad`` and ``miss[2:0]``
   * - Core reset
     - K up to E + 15
     - ``bad``, D on the first frame
   * - Link-tx reset
     - K up to the last crossing the framer had taken
     - ``bad``
   * - Double-bit error in the sorter, tagger or walk limit
     - the crossing concerned
     - ``bad``
   * - Overrun
     - lowest to highest overrun crossing
     - ``bad``
   * - Store full
     - the crossing of the dropped packet
     - ``bad``

Triplication
============

A triplicated register (``kc_tmr_reg``) holds its state in three copy submodules named ``copy_a``,
``copy_b`` and ``copy_c``. Each copy is kept with ``keep_hierarchy`` and holds only flip-flops. One
majority voter per bit gives the output ``q``, and one enable multiplexer per bit
(``next = en ? d : q``) reloads all three copies on every cycle, so a single upset is corrected at
the next edge. Reset loads the initial value into every copy. Every state machine, list pointer,
crossing counter and configuration register uses it.

Each copy first had its own voter and its own enable multiplexer, at about 6 LUT4 per bit. The
next-state logic that feeds ``d`` is single, so a transient there reaches all three copies whatever
their voters do, and the per-copy voters covered nothing that one voter does not. One voter and one
multiplexer cost about 2 LUT4 and 3 flip-flops per bit with an enable.

Synthesis must keep the hierarchy. ``read_slang`` flattens while it elaborates unless it is given
``--keep-hierarchy``, and in a flat netlist ``opt_merge`` folds the three copies into one. The flow
passes the option to every synthesis run, and the report of each full run (``flow/report.py``)
counts the copies in each set and those placed outside it.

Region sets
-----------

The copies are placed in three region sets, A, B and C, interleaved tile by tile. Tile ``(x, y)``
belongs to set ``(x + y) mod 3``, so every 2 x 2 block of logic tiles holds all three sets and a
lane's copies sit close to its data path. ``copy_a`` goes to set A, ``copy_b`` to B and ``copy_c``
to C, so the copies of one bit never share a tile, and a voter path stays a few tiles long. The
placement script (``flow/regions.py``) constrains the copies by instance name, and it pulls into the
same set a LUT that the packer pairs with a copy's flip-flop. A second script
(``flow/regions_fix.py``) moves stragglers back into their set before routing. Runs 4, 5 and 6
(seed 1) had no copy outside its region.

Horizontal stripes four tile rows tall were tried first. The placer's refinement hung with them,
because it looks for a new site within one tile of a cell and a cell left outside its stripe never
finds one. Die-wide thirds were rejected because a voter path across a third of the die can't meet
120 MHz.

What triplication covers
------------------------

Block RAM words are protected by their codes, and the scrubber will visit them once it is built.
Control state is protected by triplication. These have neither, or less:

- The data words of the asynchronous FIFOs, which sit in LUT RAM without a code. An upset there
  changes one packet or one output symbol. A packet word lives in a 16-word FIFO for well under a
  microsecond, and an output symbol is checked by the frame CRC.
- The sorter's list queue body, three LUT-RAM copies read through a voter. The copies are not
  refreshed, so an upset stays until the slot is written again, which happens every 16 pushes. A
  second upset in another copy of the same slot before then would pass.
- In each link receiver, the timers, the slip and confirmation counts, the eye scan record, the
  registered flags and the DELAYF control registers are single. An upset there costs at most one
  needless realignment or a center one tap off.
- The lane reset copies, one flop each per lane unit, FIFO core side and flush synchronizer. An
  upset in one copy resets its unit for one cycle.
- The event counters' accumulators in the source domains, once built. They are diagnostics, and an
  upset can change one count by less than 4,096.

We check the masking by fault injection on the synthesized netlist (``make fault-injection``). The
netlist runs ``full_input`` in Verilator, and every flip-flop of a ``kc_tmr_copy`` is flipped once
at a random time, one target at a time, so two copies of one register are never wrong together.
Each block RAM gets single-bit upsets in the word it wrote last and in a random word, and no word
is hit twice in a run. Every run must match the reference model and give the same output stream,
transition by transition, as the fault-free run. ``make fault-injection-planted`` flips an
untriplicated write address and two bits of one payload word, and both must show as mismatches.

Fault-injection run 1 (netlist of commit 911b243, seed 1, 14 runs) flipped all 13,218 triplicated
flip-flops and 4,141 RAM bits of all 148 block RAMs over 69,664 core cycles. Every run matched, and
no flip-flop changed the stream. The planted upsets gave 27 and 4 mismatches. The untriplicated
flip-flops and the LUT RAM were not flipped.

Golden image and flash
======================

The configuration flash holds a golden image at address 0, which is the power-up image, and the
main image in its own slot. ecpmulti builds the flash image with each image's boot address pointing
to the other, so a PROGRAMN pulse from the golden image loads the main slot and a pulse from the
main image returns to the golden one. A 128 Mbit flash is assumed (board assumption).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Address
     - Content
   * - 0x000000 .. 0x3FFFFF
     - golden image, never written in the field
   * - 0x400000 .. 0x7EFFFF
     - main image slot
   * - 0x7F0000 .. 0x7FFFFF
     - valid mark sector: magic word, image length, CRC-32 of the image

The golden image holds the host port, the link receivers with their diagnostics and the flash
access registers. The flash master of either image refuses program and erase commands below
0x400000.

Update and start rules
----------------------

A power failure in the middle of an update would otherwise leave a partly written main image that
the golden image starts after its hold-off, with no host port left to recover the board. The rules
are these:

#. An update erases the valid mark sector before it erases or programs any part of the main slot.
#. After programming, the main slot is read back and its CRC-32 computed by the flash master. Only
   if it matches the image does the update write the mark, with the length and CRC-32.
#. Before any start of the main image, by host command or after the hold-off, the golden image
   checks the magic word, then reads the main slot over the recorded length and compares the
   CRC-32. The check reads about 2.5 MB at 12.5 MHz, about 2 s.
#. If the mark is missing or the CRC differs, the golden image does not drive PROGRAMN. It stays
   running with its host port, and reports the failed check in its status register.

A main image that loads but doesn't work is left by a remote power cycle, because the device always
powers up in the golden image. The golden image and these rules are not built in this release.

Size and timing
===============

Units alone
-----------

Each unit is placed and routed alone with ``nextpnr --out-of-context`` at about a third above its
clock, 107 MHz for core units and 160 MHz for link units (``make ooc-all``).

.. list-table::
   :header-rows: 1
   :widths: 22 18 24 14 10 12

   * - Unit
     - Clock
     - LUT4 sites
     - FF
     - EBR
     - Reached
   * - ``kc_link_rx``
     - 120 MHz
     - 872 (budget 900)
     - 641
     - 0
     - 200.0 MHz
   * - ``kc_link_tx``
     - 120 MHz
     - 211
     - 85
     - 0
     - 201.0 MHz
   * - ``kc_merge``
     - 80 MHz
     - 1,221
     - 608
     - 0
     - 137.1 MHz
   * - ``kc_sorter``
     - 80 MHz
     - 2,788
     - 1,737
     - 18
     - 122.3 MHz
   * - ``kc_tagger``
     - 80 MHz
     - 2,938
     - 2,033
     - 16
     - 115.7 MHz
   * - ``kc_framer``
     - 80 MHz
     - 2,573
     - 1,762
     - 3
     - 115.2 MHz
   * - ``kc_lane`` (one lane)
     - 80 MHz
     - 8,674
     - 5,892
     - 37
     - 105.5 MHz, fails
   * - ``kc_cmd_decoder``
     - 80 MHz
     - 74
     - 62
     - 0
     - 258.8 MHz
   * - ``kc_xing_counter``
     - 80 MHz
     - 236
     - 151
     - 0
     - 165.2 MHz

The figures are from ``make ooc-all`` on the RTL of commit 6fde7dd, the release RTL. LUT4 sites
count the packed TRELLIS_COMB cells, so a carry cell counts once. The receiver's budget is the
requirements' 10,800 LUTs over twelve links; in the whole netlist of run 9 a receiver holds 920
LUT equivalents, with each carry cell counted as two LUTs.

Full design
-----------

The whole image is synthesized with ``synth_ecp5`` and placed and routed on the LFE5U-85F-8BG381
with the static placer and router2 (``make pnr`` for the committed seed 1, ``make pnr-seeds`` for
seeds 1 to 4). Each run is recorded in ``runs/``. Runs 1 to 4 and run 7 used
``--timing-allow-fail``. Runs 5 and 6 removed the lane reset fan-out and the merge's pop from the
accept terms. Runs 7 to 9 took the three kinds of long core path that those runs left: ready
chains through stallable read pipelines, subtractions from the crossing counter's counts before an
enable, and the counts themselves routed across the die.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 4
     - Run 5, seed 1
     - Run 9, seeds 1 to 4
     - Run 10, seeds 1 to 4
   * - LUT sites used
     - 59,589 (71 %)
     - 59,816 (72 %)
     - 60,829 (73 %)
     - 61,719 (74 %)
   * - LUT equivalents in the netlist
     - 55,287
     - 55,514
     - 56,463
     - 57,305
   * - Flip-flops
     - 38,208
     - 38,548
     - 39,117
     - 40,029
   * - EBR
     - 148 of 208
     - 148
     - 148
     - 148
   * - Core clock, target 80 MHz
     - 69.6 MHz, fails
     - 81.3 MHz
     - 83.3, 82.6, 80.8, 81.2 MHz
     - 84.5, 80.6, 84.2, 83.2 MHz
   * - Link-rx clock, target 120 MHz
     - 124.4 MHz
     - 128.7 MHz
     - 129.3, 123.5, 126.4, 121.6 MHz
     - 111.6, 118.3, 126.1, 118.0 MHz, three fail
   * - Link-tx clock, target 120 MHz
     - 135.7 MHz
     - 135.6 MHz
     - 129.7, 134.2, 126.4, 133.7 MHz
     - 135.1, 138.5, 136.7, 122.7 MHz
   * - Osc clock, target 25 MHz
     - 93.6 MHz
     - 95.3 MHz
     - 81.6, 93.5, 92.6, 99.0 MHz
     - 87.1, 85.5, 98.1, 84.5 MHz
   * - Copies outside their region set
     - 0
     - 0
     - 0 on every seed
     - 0, 1, 2, 0
   * - Worst routed delay into a first synchronizer stage (1,169 paths)
     - 4.66 ns
     - 3.77 ns
     - 4.07, 3.28, 3.25, 5.04 ns
     - 4.72, 4.05, 3.75, 3.67 ns

Run 9 (commit 05c5a84) meets every clock on all four seeds with no allow-fail option. Run 11, on
the release commit f134eef, synthesized to the same cells and connections and routed to the same
configurations on all four seeds, so its figures are those of run 9. Its worst core paths lie between 12.0 and 12.4 ns and no longer share
a cause: the tagger's clear-list flags, the probe decoder's double-error flag, the merge's pop
into the receive FIFO pointers and the sorter's list walk into the payload store address. Run 10
added a spare word to each framer buffer, took the map restart off the clear-list compares and
gave each lane a copy of the counter outputs. The core clock gained on three seeds, but the
netlist grew by 842 LUT equivalents and the link-rx clock failed on three seeds, on receiver
state-machine paths that the run did not change, placed away from their pins. The three changes
were reverted. nextpnr-ecp5 0.11.1 reported no hold analysis in any run, so hold is not checked.

The lane placed and routed alone reaches 105.5 MHz against its 107 MHz target on this release,
on the tagger's clear-list path, and 110.7 MHz on the netlist before the readout change, so its
figure moves by about 5 MHz between netlists that differ in one compare.

The synthesis netlist of run 9 holds 56,463 LUT-equivalents. That misses the target. The
requirements' 50,600 LUTs include 1,600 for the scrubber and 2,800 for the host port, which are not
built, so the units that are built were estimated at 46,200, and they come to 56,463, 22 % over.
The whole estimate is already exceeded by 12 % before the scrubber and host port are added.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Units (all instances)
     - Netlist, run 9
     - Estimate
     - Difference
   * - Link receivers
     - 11,036
     - 10,800
     - + 2 %
   * - Sorters and merges
     - 11,280 + 4,828
     - 19,200
     - - 16 %
   * - Taggers
     - 11,825
     - 7,600
     - + 56 %
   * - Framers and transmitters
     - 10,069 + 2,472
     - 7,200
     - + 74 %
   * - Asynchronous FIFOs
     - 3,960
     - none
     -
   * - Timing block (loss monitor not built)
     - 545
     - 1,400
     -
   * - Lane glue, output slices and reset copies
     - 448
     - none
     -
   * - Scrubber, host port
     - not built
     - 4,400
     -

The taggers and the framers carry most of the excess, and the FIFOs had no line in the estimate.
Where the tagger and framer LUTs go has not been broken down yet.

Test plan
=========

Every case below is a testbench case, a model run or a check, and each names the unit or rule that
it tests. The scrubber, the host port, the clock-loss divider monitor, the lane restart rule and the
golden image are not built in this release, and their cases (T10, T14, T16, T18, T19 and the clock
part of T6) wait for them. The results of the cases that were run are recorded with their runs.

The top-level testbench (``make tb-top``) on the release tree gives 31 passes, no failures and 11
known failures, each listed with its reason:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Known failures
     - Reason
   * - ``tb_core_reset``, ``reset_core``, ``reset_counter``, ``clock_loss``, ``tb_recovery_sync``,
       ``reset_link_tx``
     - lane restart rule not built
   * - ``tb_drifting_clocks``, ``tb_link_frequency_offset``
     - drift beyond the specified tracking rate
   * - ``tb_m1_scrub_meets_readout``, ``tb_m4_scrub_after_read``, ``tb_m6_scrub_write_back``
     - scrubber not built

Line coverage (``make tb-top-coverage``) is 97.6 %, 1,346 of 1,379 RTL lines over 39 runs, on the
release RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 38 16

   * - No.
     - Case
     - Pass condition
     - Tests
   * - T1
     - Back-to-back packets of one crossing from all three links, into an empty and a non-empty
       bucket
     - every record appears once, no leak
     - insert bypass
   * - T2
     - Orbit wraps at 3,564 and at 2,048, packets at 480 crossings of latency on both sides
     - no late, early or renumbered packet
     - merge age rule
   * - T3
     - Hits every third and every fourth crossing at full input, and a 346-packet crossing
     - lag below 432, tagger FIFO below 512
     - tagger maps
   * - T4
     - Period of 400 crossings (one of 280 packets, eight of one, the rest empty) for 20 periods
       at full input, and the same with one of 272 and eight of two
     - lag the same in every period, FIFO below 512
     - input FIFO, runs
   * - T5
     - Full-length full input with the largest crossing
     - lag at most 346 crossings plus pipeline, store at most 738
     - readout budget
   * - T6
     - Link killed and crossing clock stopped in mid-traffic
     - every crossing that lost packets carries its mark, detection within 64 crossings and 10 us
     - loss detection
   * - T7
     - Core reset alone at full input in mid-traffic, then an access in the first cycle after the
       release
     - no stale or duplicate record, no hang, marks as the restart rule
     - reset sweep
   * - T8
     - Each domain reset alone in mid-traffic (lrx, ltx, core, host port), first access after each
       release
     - no false record, no pointer change in a running domain, drops counted
     - reset sequencer
   * - T9
     - Packets arriving within two crossings of their readout
     - late when ``lin`` equals R, never stored after the read
     - late rule
   * - T10
     - Flash image layout and boot addresses, update register path against a flash model
     - layout as specified, update rules 1 and 2 hold
     - flash access
   * - T11
     - SECDED unit test for every word width used (8, 12, 23, 24, 28, 29, 64)
     - every single error corrected, every double error detected
     - ECC
   * - T12
     - Hits only in every third frame's crossings at full input
     - frames spread over the three links, no buffer overflow
     - link choice
   * - T13
     - After a sync that moves the counter, a packet numbered 50 crossings before the sync
       arrives 250 crossings after it
     - packet discarded, link marked missing up to sync + 480
     - recovery sync
   * - T14
     - Golden image start against a flash model: mark erased, mark valid with a CRC mismatch,
       power lost between erase and program, good image
     - PROGRAMN only for the good image, host port alive otherwise
     - golden image
   * - T15
     - Link-rx reset while the merge pops at full input, at random phases of the core cycle
     - no record mixes fields of two packets, flush acknowledged before the reset, no
       asynchronous pointer clear in the core
     - FIFO flush
   * - T16
     - Link-tx reset at ``now_lin`` = 1,600 with the frame of 1,000 to 1,015 partly queued, and a
       core reset at the same point
     - lost crossings marked bad from K, restart at a frame boundary
     - lane restart rule
   * - T17
     - Single and double-bit errors in probe buffer, clear list and map words, among them a double
       error in a clear list word between the write and the clear of a crossing, then a hit beside
       it in a later crossing of that map
     - single errors corrected, double errors counted with the bad mark and map sweep of their
       word class, later crossings in the reused map keep their isolated flags
     - tagger errors (unit test ``test_tagger_dbe``)
   * - T18
     - Scrub of a bucket word while inserts and the readout hit the same bucket
     - no resurrected or lost list
     - scrub write-back
   * - T19
     - Scrub pass of the 4,096-word RAMs
     - at most 3.28 ms, every word visited
     - scrub schedule
   * - T20
     - Runs of empty crossings in a backlog, across group boundaries and mark changes
     - one end item per run, no run crosses a group or a mark change
     - runs
   * - T21
     - Reset of either side of an asynchronous FIFO alone in mid-traffic, with the other side
       flushed first
     - no stale word read, no pointer jump seen by a running side, acknowledge only after the
       side stopped and cleared
     - FIFO flush (unit test ``test_async_fifo``)
   * - T22
     - Single flipped bits, a corrupted comma and a dead line on a link at full rate
     - no loss for one flipped bit or a corrupted comma, packet phase repaired, dead line lost
       within 192 link cycles
     - loss score, comma rule (unit test ``test_link_loopback``)
   * - T23
     - The patterns of the sorter lag table, and the same with the list queue cut to two slots
     - lag does not grow, queue at most 17, planted build fails
     - list queue (``make test-sorter-lag``)
