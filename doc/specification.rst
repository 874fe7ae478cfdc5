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
decoder, the crossing counter, the reset sequencer, the crossing-clock loss monitor, the scrubber
and the ECC log, the lane restart rule after a reset, the host port, the flash access and the
golden image.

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
     - command decoder, crossing counter, reset sequencer, loss monitor
   * - Scrubber and ECC log
     - 1
     - core
     - scrub pacing, error log
   * - Host port
     - 1
     - osc
     - SPI register bus, event counters, flash access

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
is sent bit ``a`` first (IEEE 802.3 clause 36 code). The 8b/10b encoder and decoder units carry a
code group in ``code[9:0]`` in line order, bit ``a`` in ``code[0]``.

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
A comma hit by an error therefore shifts the packet phase one character late, and a data
character that turns into a comma shifts it one character early. After two failed packet ends in
a row the receiver repairs the phase with one of two moves:

- Early move. The window one character before the second failed end passed its CRC and its
  characters decoded cleanly. The phase moves one character earlier, and the packet in that window
  is lost.
- Late move. The next character is tried as a packet end. If that window passes, its packet is
  delivered and the phase moves one character later.

Random data passes the CRC-7 of a shifted window once in 128, so the first of the two failed
packets picks the move tried first. When its window held a bad character, or the window one
character after it passed, it points to a corrupted comma, and the late move is tried first. The
early move then follows if the late window fails, a character later. Otherwise the early move is
tried first and the late move follows.

A window that a corrupted comma shifts passes the CRC-7 about once in 128, and its packet is then
delivered although no front end sent it.

A valid packet leaves the receiver (``out_valid``) 10 link cycles after the cycle that carried its
last bit, plus the IDDRX2F delay. From the last bit of a packet to its issue at the sorter the
arrival latency is 8 crossings in the reference model (``ARRIVAL_LATENCY``), and the top-level
testbench measured 7 to 9.

After the lock, the receiver probes the eye every 2^17 link cycles (1.09 ms). It moves the sampling
point two taps (50 ps) to one side for 255 symbols, and an error there moves the center one tap away
from that side. The next probe goes to the other side, or to the same side again after an error.
This tracks the slow phase drift between the front-end clocks and ours without losing lock.

The receiver has a single sampling path, because the LVDS input pad has one DELAYF (nextpnr refuses
a second delay on the pad). The symbols of a probe are therefore data symbols, and every one sampled
past the eye edge is lost. The probe distance is a quarter of the narrowest usable eye (8 taps),
whatever the width of the eye found at alignment, so a probe meets errors only when the sampling
point is already within two taps of an edge. An earlier rule probed a quarter of the eye found at
alignment, about 20 taps, and the default testbench wander of up to 0.25 UI (21 taps) carried that
point past the edge, so one link lost 4 to 6 packets in every full-length run.

A probe that finds the edge must not declare the link lost, so its errors are scored as follows:

- While the sampling point steps out and tests the probe tap, an error is scored only while the
  score is 0. The errors of the walk back to the center are not scored.
- The symbols past the edge can turn commas into characters and characters into commas, and leave
  the packet phase more than one character off, out of reach of the repair above. After a probe
  that met an error, the receiver keeps its packet phase until a packet end fails. It then takes
  every window that passes its CRC as the end of a packet, as in the packet boundary search, until
  a packet end passes at the new phase.
- A window that only restarts the phase is dropped and counted as a CRC error, because one pass of
  random data proves nothing. The failed packet ends of this time are counted but not scored, and
  after 255 characters without a pass they are scored again.
- Code errors are scored as usual once the sampling point is back at the center, so a line that
  dies after a probe is declared lost in the normal time.

The guard probe moves the center by one tap (about 25 ps) every 2^17 link-rx cycles (1.09 ms), so
the receiver tracks a phase drift of at most about 23 ps per ms (0.011 UI per ms). The front ends
run from the crossing clock, so the input links have a frequency tolerance of zero. A phase wander
that stays inside the eye found at alignment with more than two taps to spare needs no probe, and
the probes leave it undisturbed. With 25 ps rms of edge jitter the eye is about 75 taps (1,880 ps of
the 2,083 ps bit), which leaves about 0.45 UI to either edge (derived, not measured). A link that
drifts is followed with about two taps of margin on the side it drifts towards, and the probes that
find the edge lose a few packets for each tap, counted as code and CRC errors.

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
   * - ``full_input_full`` and the other full-length runs
     - up to 0.25 UI wander with a period of 2,800 to 5,200 crossings, the default
     - passes, bit-exact
   * - ``full_input_still_full`` and two more
     - none
     - passes

The CI cases are shorter than 1.09 ms, so the guard probe never runs in them at top level. The
full-length runs (``make tb-top-full``, 1.99 ms) reach the first probe at about crossing 43,500.
The link loopback unit test lowers ``PROBE_PERIOD`` to 8,192 cycles for its probes. It aligns in a
75-tap eye, then runs 24 probes under a wander of 0.25 UI with a period of 12,000 link cycles and
allows no error. It then drifts the line by 64 taps at half the tracking rate, and the center must
follow by at least 20 taps without a loss of lock. With the center step of a probe hit removed from
the RTL by hand, that check failed at line delay 0: the center stayed at tap 80 and the link was
lost. The delays 0, 1,000 and 5,555 ps run in ``make test-unit``, and 300, 2,000, 3,333, 4,444 and
7,000 ps were run by hand (``+delay=``). The left column of the table below is the same test on the
RTL of commit 68a06bc.

The test aligns before the wander starts, because the eye scan itself is open to the wander. A scan
takes about as long as one wander period, so its two eye edges are found at different phases of the
wander. With the test changed by hand to run the wander through the alignment (RTL of commit
dbf63f7), the center was off far enough at two of eight line delays (4,444 and 5,555 ps) that the
link was lost before the first probe, and at the other six the 24 probes passed without an error.
The full-length runs, whose links wander by 0.125 to 0.25 UI from before the alignment, have not
shown it. This is open.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Loopback test, line delays 0 to 7,000 ps (8 runs)
     - Probe of a quarter of the eye found at alignment
     - Probe of two taps
   * - 24 or 25 probes under 0.25 UI wander
     - errors at 7 of 8 delays, 6 to 10 code and 2 to 5 CRC errors, 2 to 5 packets lost
     - no error at any delay
   * - Drift of 64 taps
     - center moved 37 to 50 taps, 74 to 94 packets lost
     - center moved 23 to 34 taps, 47 to 70 packets lost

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
  unknown after a code error. A code group is a code error when a sub-block is no code, when a
  K28 sub-block is followed by a four-bit sub-block that no K28.y has after the disparity that it
  leaves, or when D.x.7 takes the primary or alternate form that this disparity does not allow. A
  group without a code error whose sub-blocks break the running disparity is a running disparity
  error,
- a failed packet end adds 16 only if all five characters decoded cleanly, so a garbled window is
  scored once, by its code error,
- every clean symbol takes 1 away, down to 0,
- a score of 48 or more declares the link lost, and the receiver starts a new alignment.

The step 16 and the limit 48 are the defaults of the LINK_LOSS register, and each may be set from
1 to 63. The score saturates at 63, and the figures below are for the defaults.

A dead line gives an invalid symbol every 20.8 ns, and the link is declared lost after three symbols
(2.5 crossings). A packet phase that the repair above can't fix fails every CRC and adds
16 - 4 = 12 per packet, so it is declared lost after four packets (17 crossings). A single flipped
bit scores 16, and a corrupted comma at most 32 (its code error, then one failed packet end before
the repair), so neither declares loss. Errors on more than one symbol in 17 raise the score on
average and declare loss in the end, more slowly. Sparser errors lose single packets, which are
dropped and counted but mark nothing, because their crossing is unknown.

The link loopback unit test measured a dead line declared lost after 15 to 82 link cycles. During
a guard probe the sampling point is two taps off center. A line that dies then scores once, ends the
probe at its first error and is scored again after the walk back to the center. The steps out and
back add about 8 cycles each (derived, not measured). Both are inside the 192-cycle limit less the
two-flop synchronizer into the core.

The requirements ask for any link loss to be known within 10 us. We derive the worst case of a dead
line from these figures:

- the receiver declares loss within 150 link cycles (1.25 us) of the first bad symbol, during a guard
  probe at the largest offset,
- ``link_up`` crosses into the core through two flops (25 ns),
- the merge sets the missing mark at the next cycle (12.5 ns).

The loss is therefore known to the lane within about 1.3 us (52 crossings), inside the 64
crossings that the sort window needs and about an eighth of the 10 us. A packet phase that the
repair can't fix takes four packets (17 crossings, 0.43 us). Sparser errors are not a loss in this
sense, because the packets between them arrive.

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

The counts advance at every second core cycle. The wrap is compared in the cycle before each
advance, while the count and the length in force hold, and taken from a triplicated register.

A SYNC loads ``now_bx`` with ``sync_offset`` and an ORBIT_RESET clears ``orbit_cnt``, both at the
crossing strobe two crossings after the crossing that holds the last bit of the command. The
IDDRX1F register puts the decoder's strobe in the crossing after the one that holds the last
command bit, in either of its two core cycles. A pending SYNC or ORBIT_RESET loads at the crossing
advance at the end of that crossing, whichever half of the earlier crossing held the bit. A SYNC that finds the counter already at ``sync_offset`` changes nothing. One that moves
it is counted as out of step. The load also raises ``sync_load`` for one cycle, which the merges
take as the sync event of their missing marks.

A register write must never move the counter between syncs. The counter therefore holds the orbit
length in force, ``orbit_len``, in a triplicated register of its own. A SYNC loads it with the
written ORBIT_LEN at the same advance that loads ``now_bx`` with the written SYNC_OFFSET, and only
the counter's power-up reset returns it to 3,564. Until the first SYNC the counter wraps at 3,564.
The host port's core copy of the two registers is reset with the counter only, so a SYNC during a
core reset or after a clock loss takes the written values. Every unit that works with crossing
numbers uses the length in force: the counter's wrap, the merge's age, the framer's header and the
receivers' range check. The merges and framers take it from the counter's voter, as they take
``now_bx``, so both change on one edge. The receivers take it through a link-rx copy (see the domain
resets). Because of the receiver's latency and the copy's synchronizer, a packet whose last bit
comes within 3 crossings of the SYNC's load may be checked against either length. The orbit
length, the sync offset and the comma interval are host registers, and their reset values are the
defaults of this document.

The crossing counter and the command decoder are reset only at power-up, so a core reset leaves
them running and the lanes come back in step without a sync. Each lane has its own reset
synchronizer, and the counter and decoder have theirs. Their reset request follows the core reset
request until its first release and stays low afterwards. The merges take the counter's reset as
the sign that the front-end counters may be out of step. A loss of the crossing clock holds the
core domain in reset but not the counter, which runs on the coasting core clock or stops with it.
The first SYNC after the clock returns sets ``now_bx`` again and is counted as out of step if it
moved it. ``now_lin`` needs no correction, because it is only compared with itself.

Linear crossing count
---------------------

The merge turns the crossing number ``bx`` of each packet into a linear count ``lin`` from
``now_bx`` and ``now_lin`` two core cycles before it issues the packet to the sorter:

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
- A loss can cut off packets of crossings from 480 before the loss on, and the mark must be in
  place before the oldest of them is read out. D = 480 + 96 leaves 96 crossings for detection and
  transport, and the loss must be known within 64 (see loss detection). The mark itself starts at
  the last accept minus 489 (see the window bounds of the missing marks).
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
   * - 0 outside the restart hold, or 2,048 and above
     - late, dropped and counted
   * - 0 during the restart hold, and 1 .. 1,023
     - accepted
   * - 1,024 .. 2,047
     - overrun, dropped and counted, and the crossing is marked bad when read

A packet for R itself is late because the readout may read bucket R in the same cycle. After a
restart the readout holds R at E + 16 until that crossing is D old (see the lane restart), and
bucket R can't be read during the hold, so a packet for R is accepted then. The hold ends one cycle
before the first read can issue, when a packet accepted in the last held cycle is already in the
insert pipeline, so the interlock holds that read. The check uses R at issue, not an age stamp taken earlier in the merge, so a packet that waited in a FIFO
while its crossing was read out is never inserted into a bucket already read. A packet with a
legal latency is never late, because its ``lin`` is at least ``now_lin`` - 489 and R is at most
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
registers. After reset the free list hands out fresh entries 0 to 4,095 from its FIFO read
pointer, which then goes on as the FIFO's own, so recycled entries follow once every entry has
been used. Two entries are held in a prefetch queue so that an insert never waits for the FIFO
read latency.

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
read had a single-bit error and the write-back register shows no write to that bucket. The scrub
waits for such a slot for at most 32 cycles and then takes the next slot, whose packet waits a
crossing (see the scrub schedule). It reports what it read even when the bypass makes the word
stale, because the error was in the RAM.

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

The interlock term for the issue cycle itself is only needed for scrub slots, because an insert for
R in that cycle is late. The design leaves it out for them too: a bucket read and invalidated in
the issue cycle of a scrub slot is read by the slot one cycle later, so the slot sees the invalid
word and never meets the readout on the ports. Cycles 1 to 4 hold the readout for inserts and scrubs
alike. The unit test ``test_sorter_scrub`` reproduces the model's cases M1, M4 and M6 on the RTL
with a monitor of both bucket ports, and a build whose interlock covers inserts only fails it.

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
``{1, 0, lin, 00, run, marks}``, with the crossing where the probe buffer keeps it. The FIFO lets the list walk go on while the tagger waits for a map,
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
write step that finds it full waits. The records of the crossing being written all wait in the
probe buffer until its probe starts, so no crossing can have more records than the buffer holds.

Each map has a clear list of 512 words of 12 data (bank and word address) and 6 check bits. The
four lists share one 2,048 x 18 block RAM of two EBRs, with the map number as the top address bits.
A single clear buffer in crossing order, as first written, made the clear of a map wait behind the
clear of the map ahead, and the lag in the period of 272 and eight of two grew to 915 crossings
(see the design review). Only crossings that take a map write a clear list, so runs of empty
crossings never wait behind a long clear.

A list is read back from its top down, so one triplicated count per map serves both steps. The
write step writes at the count and raises it, and the clear step lowers it and reads at the new
count. The two steps never work on one map at once, and a map is taken only with its list empty.
The read address is therefore the picked map's count, less one when the clear step issues a
read, and not the next count of every map, which keeps the write step off the block RAM address.
``test_tagger`` checks on every cycle that the write step never grows the list being cleared.
The probe buffer's room keeps a list below its 512 words, so the write step needs no room flag of
the lists.

After a core reset the four maps are swept to zero, one word per cycle on port A of every bank in
1,024 cycles, before the tagger raises its input ready. A map that needs a sweep later is swept
the same way while the other maps go on. The sweep and the clear step share the address of their
zero words, so a sweep gives way in each cycle in which the clear step writes a word.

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
tagger from a model of the readout at two cycles per record, with a scrub tick every 64 cycles.
It measures the lag at which the tagger takes each crossing's end item, counted from the
crossing's due time, and the input FIFO fill:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Pattern at full input
     - Largest lag per period, crossings
     - Input FIFO, most words
   * - 280 packets and eight of one, every 400 crossings
     - 279
     - 3
   * - 272 packets and eight of two, every 400 crossings
     - 279
     - 184
   * - The same with 10 % output stalls
     - 279
     - 206
   * - Hits every third crossing
     - 17 or less
     - 9
   * - Hits every fourth crossing
     - 17 or less
     - 8
   * - Poisson counts, 0.72 per crossing
     - 15 or less
     - 9

The lag of 279 is the walk of the large crossing itself and returns to the same value in every
period. The control case without runs fails the lag check, as it must. The scrub costs the
largest FIFO fills 11 and 16 words (173 and 190 without it, at commit 5745cf1), because a ring
scrub takes a read cycle and a map scrub a probe cycle in every tick while the probe of the
large crossing runs.

Scrub of the tagger RAMs
------------------------

The tagger serves every tick of the scrub schedule in each of its RAMs at the scrub address
modulo the depth. It counts the cycles since the tick in a triplicated counter.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - RAM
     - Read
     - Forced
     - Write-back
   * - Input FIFO, probe buffer
     - read port, a cycle without an issue
     - 31st cycle after the tick, in place of an issue
     - write port, a cycle without a push, forced from the 49th cycle
   * - Clear lists
     - read port, a cycle without a clear word
     - 31st cycle, the clear step skips a turn
     - write port, a cycle without a list write, forced from the 49th cycle
   * - Maps
     - port B of the three banks of one map, through the probe's stage-1 slot and decoders
     - from the 23rd cycle, ahead of the probe
     - port B of its bank after the reads, in a cycle without a write step write and without a
       probe read of that map's port B, forced from the 52nd cycle

A ring scrub read sends the words in its two read stages that can't move on back to be read again,
which frees the stage register for the scrub word. It can take any cycle this way, even while the
reader is stalled and the FIFO is full, so the two stage words keep their slots from the writer and
the room of a ring counts them. A write-back takes only a free cycle until the 49th cycle after the
tick, because a held writer can move a frame on the line. From then on the clear lists and rings
drop the writer's room, or hold the write step, until it has found its cycle. In each RAM the write
and the write-back share one encoder. The input FIFO writes back in a cycle in which the sorter
offers no item or its room flag is down, because its writer pushes only with room, and so the push
handshake stays off the encoder.

A map scrub read needs a cycle in which the probe leaves its slot free and the write step doesn't
write the map's port B. The four maps are read in turn, the maps that the write step doesn't write
first, so the due cycle is early enough for the last of them to be read by the 31st cycle. The
probe then waits one cycle for each, and the write step waits only for the read of its own map.
The reads come in every tick, with or without an error, so they move no frame against a run
without upsets.

A map write-back goes after the reads, one bank per cycle, on port B of its bank with the scrub
address. It takes a cycle in which the write step uses neither the shared encoder nor the port,
and in which the probe doesn't read port B of that map. The probe reads port B only for a record
in the top or bottom row of its map word, so the write-back needs no probe slot in most cycles,
and none at all in a map that the probe is not reading. A single error is written back unless a
functional write or a clear reached the word after the scrub read. A clear that writes the word in
the cycle of the write-back takes the write from it, since its zero word is the right value. A map
that is free or waits for its sweep is all zero at the end, so it is written back with a zero word,
and a double error there is written to zero as well. In a map under its sweep the write-back goes
only to a word that the sweep has passed, and a word ahead of the sweep is left to it. Elsewhere a
double error is logged and left for the functional read, which marks its crossing as below.

A write-back still waiting on the 52nd cycle after the tick holds the probe and the write step
until it has gone, which takes at most the three cycles that empty the write step and one cycle per
bank. It therefore ends before the next tick, which brings the next address. This forced case is
the only one in which a map write-back can move a frame on the line. Write-backs of one map wait at
a time, so a second map with a single error at the same address in the same tick is corrected on
the next pass.

Every decoder check that finds an error raises an ECC event (class 4 input FIFO, 5 maps with unit
3 x map + bank, 6 probe buffer with unit 0 and clear lists with unit 1). A tick that finds the
previous one still open raises ``scrub_miss``, which the schedule above rules out.
``test_tagger_scrub`` runs random traffic with the scrub running and plants single and double
errors in live words of every RAM kind.

Double-bit errors in the tagger
-------------------------------

- A probe buffer word: the record is dropped, the crossing is marked bad, the error is counted and
  the crossing's map is swept to zero before it is used again.
- An input FIFO word: the record is dropped before the map is written, so the crossing is marked
  bad and counted and no sweep is needed.
- A map word: the crossing is marked bad and its map is swept to zero before it is used again. A
  scrub that finds a double error in a free map writes the word to zero.
- A clear list word: the clear can't reach the bit that the record set, so the map is swept and the
  error counted. The crossing is not marked, because it has already left with correct flags.
- An end word that can't be corrected, in the input FIFO or in the probe buffer, leaves as a bad
  end item of the next crossing in order (the crossing after the previous end item and its run)
  with run 0, because its own crossing number and run can't be trusted.

The rest of a lost run shows when the next good end item arrives, and the tagger checks that item's
crossing against the one expected. When crossings are missing it first sends one bad end item with
no records that covers them, up to the crossing before the good one or the end of the group of 16,
whichever comes first. The records that came before the good end item are then counted with the
first missing crossing, so the good end item is marked bad as well when any came. The damaged
crossing, the rest of its run and the crossing after it therefore all leave marked bad, and every
crossing still gets its count and mark nibbles. The check costs one probe cycle after the first
good end item that follows a lost one (``test_tagger_end_dbe``).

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

After power-up the framer starts with the first crossing whose ``lin[3:0]`` is 0. Items of earlier
crossings are dropped and counted. After a core reset or a flush of its transmit FIFOs it starts at
K instead (see the lane restart). An end item writes count 0 and its marks for every crossing of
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
another link. After a restart a link takes no frame older than its own kept frame (see the lane
restart), so the order holds across the restart too, and a link with 15 frames queued and not yet
sent takes no new frame. A fixed rotation was rejected because hits in every third frame's crossings would put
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
double-bit error in a buffer word raises an ECC event and the CRC of that frame is inverted, so the
receiver rejects the frame and sees no silent error. Fill positions (K28.5) are never sent.

The scrub reads a buffer on its read port, because a 512 x 36 block RAM has one read and one
write port. At each scrub tick every buffer reads its word at the scrub address modulo 512 while
the first stage of its drain is empty, which it is in the cycle after every pop of a full pipeline
and whenever nothing is left to read. A read that has waited 16 cycles holds the serializer for one
cycle and takes the port, and the drain reads the displaced word again, so each buffer is read
within 18 cycles of the tick. One decoder per framer checks the three words one at a time, and it
takes the next word only when no write-back is pending, so one register holds the corrected word
for every buffer. A single error is written back in a cycle in which the tail doesn't write and the
record writer doesn't write that buffer, since the tail and the write-back share one word and
address, unless the framer wrote the word after the scrub read it. A write-back still waiting on the
33rd cycle after the tick holds off every framer write until it has taken the port. A held framer
write can move a frame on the line, so the write-back holds nothing before then. The framer's writes are compared with the scrub word as they reach
the RAM, which keeps the compare off the accept path. A double error is reported and left alone.
Every decoder check that finds an error, on the drain's read or the scrub's, raises one ECC event
with class 7 and the link (0 to 2) as the unit.

The block RAM's read-write collision check is off, as in the other units. The drain reads only
committed words, which the framer never writes. A scrub read that meets a framer write on its word
can return any value, and its write-back is dropped as above. Its check can then raise an ECC
event that no upset caused. A write-back that meets a drain read
of its word is dropped at the RAM, so the drain reads the word as it was and corrects it. The
room checks keep every buffer below 512 words, so the buffer pointers are 9 bits wide.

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
single and double errors per RAM class are kept by the ECC log (see the scrub schedule) and read
through the host port.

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
   * - ECC log
     - 512 x (29 + 7)
     - scrubber
     - 1
     - 1
     - 512 x 36
   * - Event counters
     - 512 x (64 + 8)
     - host port
     - 2
     - 1
     - 512 x 36, 2 wide

A lane uses 18 + 16 + 3 = 37 EBRs. The netlist of this release has 4 x 37 = 148, which the full
place and route placed in runs 4 to 6. The ECC log adds one once the host registers read it (until
then synthesis removes it with its unread outputs), and the event counters bring the image to 151
of 208 (73 %). The plan counted 143 and the requirements estimate 127. The tagger needs 16
instead of 8, because a crossing is written in full before it is probed, so its records are held
and replayed, four maps keep the steps from waiting on each other, the input FIFO keeps the walk
going, and the clear lists of four maps need two EBRs where one clear buffer took one. The input
FIFO and the second clear-list EBR are the two per lane above the plan. The sorter needs 18 instead
of 20.

Scrub schedule
--------------

Every RAM has one owner, and the scrubber never writes a RAM itself. The scheduler in the top
level keeps one triplicated 12-bit scrub address and raises a scrub tick every 64 core cycles
while SCRUB_CONTROL[0] is set. The tick comes with the next address, which holds until the
following tick. Each lane takes tick and address through a triplicated register at its edge. At
each tick every owner scrubs the word at the scrub address modulo its depth in each of its RAMs. It
serves the tick in an idle port cycle within 32 cycles, and on the 32nd cycle it takes the next slot
ahead of functional traffic. The scrub reads the word, corrects it, and writes it back if it had a
single-bit error, unless a functional write reached that address between the scrub read and the
write-back. Words outside a FIFO's contents are scrubbed like the others. The scheduler runs on the
power-up reset, so its passes go on through a core reset.

We derive each RAM's scrub rate from the busy fraction of its ports at full input, 28.8 M packets/s
per lane against 80 M core cycles/s and 40 M insert slots/s:

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

   * - RAM
     - Ports at full input
     - Scrub access
     - Share of the port
   * - Bucket table
     - port A: 28.8 M of 40 M slots (72 %). Port B: one access per crossing (50 %)
     - one port A slot per tick
     - 1 slot in 32 (3.1 %)
   * - Store payload and next pointer
     - read: walk, 28.8 M of 80 M cycles (36 %). Write: inserts, 28.8 M even cycles (36 %)
     - 1 read (+1 write) per tick
     - 1 in 64 (1.6 %)
   * - Free list
     - read: pops, 36 %. Write: pushes, 36 %
     - 1 read (+1 write) per tick
     - 1.6 %
   * - ECC log
     - an entry or a fetch per error
     - 1 read (+1 write) per tick
     - 1.6 %

The bucket table is the only RAM whose scrub can take a cycle from functional traffic. An idle slot
comes with probability 0.28 per slot, so 16 busy slots in a row (32 cycles) have a chance of
0.72^16 = 0.5 % at random arrival. The slot that is then taken leaves 38.75 M slots/s for 28.8 M
packets (74 %). The other RAMs never wait:

- The walk reads the store in at most one of two cycles, because every read is followed by its
  wait cycle, so the scrub read waits at most one cycle.
- The free list pops at most twice in a row, so its scrub read waits at most two cycles.
- Inserts write the store in even cycles only, and the walk is never in two read cycles in a row.
  The write-back therefore needs a cycle in which neither happens. A burst can fill every even
  cycle with inserts while the walk reads every odd one, so the sorter asks for its bucket scrub
  slot only after the store read, and the slot's write cycle or the cycle after it is always free.

A tick is therefore served within 40 cycles of the scheduler's tick in every owner, counting the
lane's register, the 32 cycles of wait, the next slot and the write. The framer buffers and the
tagger RAMs are the exception for the write-back: it waits for a free cycle until it is forced,
so that it moves a frame on the line only when its port stays busy that long, and it ends before
the next tick (see the sections Framer buffers and Scrub of the tagger RAMs). The ECC log is the other
exception: its write-back waits for a cycle without a new entry, so a stream of one error per cycle
for the whole interval delays it to the next tick. The scheduler counts a tick that an owner did not
serve as a scrub miss, which otherwise never happens. The revisit time of a
word is its RAM's depth times 64 cycles, plus at most the 40 cycles of service:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - RAM
     - Words
     - Worst revisit at 80 MHz
   * - Store, next pointer, free list
     - 4,096
     - 262,144 + 40 cycles, 3.28 ms
   * - Clear lists
     - 2,048
     - 1.64 ms
   * - Bucket table, map banks
     - 1,024
     - 0.82 ms
   * - Input FIFO, probe buffer, framer buffers, ECC log
     - 512
     - 0.41 ms
   * - Event counters (osc, one per 64 osc cycles)
     - 512
     - 32,768 x 40 ns = 1.31 ms

The largest RAMs set the schedule. Every word is visited every 3.28 ms, which is 3.05 times inside
the 10 ms limit, and a missed tick would still leave 6.56 ms. While the host clears
SCRUB_CONTROL[0], the interval counter stops and no word is scrubbed. SCRUB_PASSES counts passes of
the address and SCRUB_PASS_TIME gives the core cycles between the last two ticks for word 0.

Where the scrub meets a functional access:

- Bucket table: the scrub rides an idle insert slot, and the bypass and the readout interlock
  apply to it as to an insert (see the insert pipeline).
- Store payload and next pointer: the scrub reads in a cycle whose read the walk leaves unused,
  and writes back in a cycle without an insert write to that RAM and without a walk read. An
  insert write to the same entry from the read cycle on cancels the write-back, and one in the
  read cycle itself voids the read, so nothing is logged for it.
- FIFOs (free list, input FIFO, probe buffer, clear lists, framer buffers, ECC log): the scrub reads
  on the read port without a pop and writes back on the write port without a push, and never in a
  cycle that pops the same word. A push to the word from the read cycle on cancels the write-back.
- Maps: the scrub uses a cycle in which the map's ports are idle. A free map is all zero, and a
  double-bit error there is written to zero (see the tagger's scrub).

Every RAM comes up all zero, which is a good codeword, so words that were never written scrub clean.

ECC events and the log
~~~~~~~~~~~~~~~~~~~~~~

Every decoder check that finds an error raises one ECC event for a cycle. A collector in each lane
forwards one event per cycle, the lowest input first. The other events of that lane in the same
cycle are counted as not logged only. Counting every event of a cycle by class took about 3,700 LUTs
per lane, and exact sums over the class of every input about 1,500, against about 370 for the
forwarded event alone (see Where the LUTs go). Two errors in one lane in one cycle need two RAMs to
fail together, and both are still counted. The log in the top level registers the four collectors
and takes one entry per cycle into its 512-entry circular log: its own event first, then the lowest
lane. Every other error of the cycle, and every error while the log is full, is counted as not
logged. The log counts each lane's forwarded event and its own by class into 16-bit free-running
single and double counts for the host counters. The counter RAM's own events stay in the host port,
which counts them (class 9). The oldest entry is fetched into a register and stays until LOG_POP
removes it.

A double-bit error found by the scrubber is counted and logged and the word is left alone, so that
the functional read that follows marks its crossing.

The unit tests measure the following (``make test-unit``):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Figure
   * - Planted single errors, 24 words in each sorter RAM, no traffic (``test_sorter_scrub``)
     - corrected 5 cycles after the tick in the store and free list, 8 in the bucket table
   * - Planted errors in all four RAMs under a packet in every slot, 8 rounds
     - slot taken from the packets 8 times, every word clean 40 cycles after its tick
   * - 60 planted single errors under random traffic with output stalls
     - every word clean after its tick, no record lost, no double-bit event
   * - Double errors in a bucket word and a payload word
     - one scrub event each, word left alone, functional read marks the crossing bad
   * - Two passes, then 1,000 cycles disabled in a pass (``test_scrub_sched``)
     - 262,144 cycles per pass, 263,144 for the stretched one
   * - Planted single error in a waiting log entry (``test_ecc_log``)
     - corrected 5 cycles after the tick and logged as class 8
   * - Sorter unit tests and lag patterns with a tick every 64 cycles
     - no scrub miss, lag figures as in the readout table

Resets, clock loss and link loss
================================

Domain resets
-------------

Each domain (osc, lrx, ltx, core) has its own reset, active high and synchronous to its own clock.
Every link, every lane and the timing units have their own reset synchronizer, placed beside them,
because one synchronous reset net per domain would have to cross the die within a cycle. A
synchronizer asserts asynchronously at its own flop and releases synchronously, and units only ever
see the synchronous version.

Each lane reset synchronizer feeds one local copy per lane unit, per FIFO core side and per flush
synchronizer. A copy is asserted with the request and released one edge after its root, so every
part of the lane leaves reset on the same edge.

Every synchronizer is three kept chains of three flops, and its output is their vote. Every copy
is three kept flops that load the voted root, and the unit takes their vote. A single upset in
any of these flops is therefore outvoted, and it is gone within three edges. The chains may leave
reset a cycle apart when the release is metastable, but every copy loads the one voted root, so
the lane still leaves reset on one edge. A lane has 13 copies (six units, six FIFO sides and the
flush synchronizers), which makes 156 flip-flops and 52 voters for the four lanes. The 29
synchronizers (four lanes, the timing units, twelve receivers and twelve transmitters) hold 261
flip-flops and 29 voters. The unit test ``test_reset_copy`` flips each of the 12 flops of one unit's
path alone, before, during and after a request and at every cycle of the release, 1,164 upsets in
all, and the unit reset never differs from an undisturbed copy.

The voted synchronizers do not close timing yet. On three seeds the link-rx clock reached 105.6 to
117.1 MHz and the core clock 69.3 to 79.1 MHz. The worst link-rx path runs from a chain copy of a
link synchronizer to its vote at the left edge. The copy has no connection but the vote and the
asynchronous request from the sequencer, so the placer puts it near the die center. A local copy
stage after each link synchronizer, as in the lanes, or a placement rule that keeps the chains
beside their vote, is to fix it.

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

The write side's ready and the read side's valid come from a triplicated flag, which each side
registers one cycle ahead from its next pointer and phase and the peer pointer it sees. The
producer and the consumer therefore see a voted flop, and the pointer compare is off the loop
through the consumer's ready, which did not close once the copies were placed in stripes of three
region sets. A new word or new room shows one cycle later than the compare alone would show it.
Reset and flush still mask ready and valid at once. The pointer steps leave the reset out,
because a domain's reset copy can be placed far from the FIFO. A step in the cycle that the reset
asserts is cleared with the pointer at the next edge, and it can only write a free word.

Nothing clears a FIFO pointer asynchronously, and a side in reset or flush is never ready. A
running domain therefore never sees a pointer of a FIFO change under it, and no side reads words
that the other side left behind. The sequencer never resets a domain whose FIFO sides still run.
``wr_overflow`` pulses for every refused write outside a flush, which is a lost packet at a receive
FIFO and a lost symbol at a transmit FIFO. The FIFO data words sit in LUT RAM without a code (see
the triplication).

Each domain that uses configuration holds a triplicated copy of it. The copy takes the reset value
in reset and reloads from the osc registers in its first four cycles after the release, before the
domain accepts traffic, and again two to three cycles after every host write. The core copy of
ORBIT_LEN and SYNC_OFFSET is the exception, because it is reset with the crossing counter only.
The receivers take the loss limit and step of LINK_LOSS from the link-rx copy, and a disabled link
looks lost to its merge. The orbit length in force reaches the receivers through a copy of the same
kind in the link-rx domain, which reloads after a toggle that the counter flips a cycle after every
SYNC, and after a link-rx reset.

The host port crosses clocks only through two-flop synchronizers of toggles and levels:

- the configuration update toggle, after which each copy loads a value that has been steady for at
  least one osc cycle and two cycles of its own clock,
- the request and answer toggles of the counter polls (link-rx and core) and of the core register
  reads, where the selection is steady while a request is open and the answer is steady until the
  next request,
- the core status levels, the store-high toggle, the COUNTER_RESET toggle and ``link_up``.

The crossing counter's toggle of the orbit length in force crosses into the link-rx domain through
the same kind of synchronizer. The multi-bit values beside a toggle (selection, answer,
configuration and the orbit length in force) are not synchronized.
They rely on a routed delay below one period of the clock that takes them, 8.3 ns at link-rx. The
crossing report of the full run measures synchronizer inputs only, so these paths are not bounded
by a routed figure in this release.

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
     - links send K28.5 after release, every lane restarts at K (below)
   * - core
     - CORE_RESET, host, clock loss
     - lrx side of the receive FIFOs, ltx side of the transmit FIFOs, osc side of the host paths
     - everything in the lanes
     - reset sweep, lane restart at K (below)
   * - osc
     - power-up only
     - none
     - everything
     - every domain starts from reset

The osc domain holds the reset sequencer and the loss monitor, which must run whenever another
domain runs, so its only reset is power-up, which starts every domain. The host port has its own
soft reset (RESET[3]), which restarts the SPI slave and the flash master and nothing else. RESET[0]
to RESET[2] reach the sequencer as requests beside the reset commands. The crossing counter and
the command decoder are reset only at power-up (see the crossing counter), and so are the kept
crossings of the lane restart rule. A flush of a lane's transmit FIFOs also restarts its framer.

Reset sweep
-----------

Block RAM keeps its contents through a logic reset. A core reset therefore sweeps every bucket word to
invalid (port B of the bucket table) and every map word to zero (port A of every map bank), with
correct check bits, one word per cycle in 1,024 cycles (12.8 us, 512 crossings). The tagger raises
its input ready only after all four maps are swept. The free list restarts from its counter. The other RAMs are written
before they are read and need no sweep. The sorter takes no packet while it sweeps, and the merge
discards and counts every packet until the sweep ends, so the receive FIFOs keep draining and have
room for the first packets after it. The lane accepts packets again about 550 crossings after the command
(the sequencer takes about 1 us). That figure is not measured, because the core reset cases of
the top-level testbench are listed known failures.

Loss of the crossing clock
--------------------------

The loss monitor (``kc_loss_monitor``) runs in the osc domain. It watches a divide-by-8 toggle of
the crossing clock itself and the LOCK outputs of both PLLs. We watch the clock and not a PLL
output, because a PLL coasts for a while after its reference stops (1.5 periods in our model, and
longer in the device).

The divider is three flip-flops on the crossing clock, and its top bit changes every 100 ns. The
``xing_clk`` pin is a GPLL input (ULC_GPLL0T_IN), not a PCLK pin, so its only dedicated route goes
to the left PLL. The pad also reaches fabric routing, as it does for the right PLL, and from there a
DCCA puts the clock on a global net (``xing_global``), which clocks the divider with no skew between
its flops. A trial place and route of the pin, the left PLL and the divider in nextpnr-ecp5 0.11.1
promoted the DCCA output to a global and met 40 MHz. Without the DCCA nextpnr clocks the divider
over local routing with 0.5 ns of skew. The constraint file gives ``xing_global`` 40 MHz, and the
toggle crosses into the osc domain through synchronizers like any other crossing.

The toggle and the two LOCK signals pass through three two-flop synchronizers, whose outputs are
voted. The copies may resolve an edge a cycle apart, but the toggle holds each level for at least
two osc cycles, so the vote moves once per edge. The monitor counts the osc cycles since the last
toggle edge, and the count and the state are triplicated registers.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Signal
     - Direction
     - Meaning
   * - ``loss_limit[7:0]``
     - in
     - osc cycles without a toggle edge before the clock counts as lost (CLOCK_LOSS, default 16)
   * - ``clock_lost``
     - out
     - level, high while the toggle has stopped or either LOCK is low, and until both PLLs lock
       and four toggle edges in a row have come within the limit. High from power-up.
   * - ``loss_event``
     - out
     - one osc cycle as ``clock_lost`` rises, never for the power-up loss
   * - ``crossing_clock``, ``left_locked``, ``right_locked``
     - out
     - toggle running and the voted LOCK of each PLL, for the host status

While ``clock_lost`` is high the sequencer counts the lrx, ltx and core domains as lost, whatever
the edge clocks show. It holds them in reset until both PLLs lock, the toggle is back and the edge
clocks have started again, and then releases them as after any reset. Those domains have lost
their clock, so the osc side of the host paths is the only survivor to flush. A clock loss during a
sequence that is already running joins all three domains to it, which leaves no FIFO side to
flush. After the release the core sweeps as after a core reset, every link realigns, and the lane
restarts as below. The crossing counter is not reset (see the crossing counter).

The time from the last crossing-clock edge to the reset requests is at most:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Time
   * - last toggle edge before the last clock edge (every fourth edge toggles)
     - 75 ns
   * - first osc edge that samples it
     - 40 ns
   * - two synchronizer flops
     - 80 ns
   * - count of ``loss_limit`` osc cycles without an edge, at 16
     - 640 ns
   * - ``clock_lost`` register
     - 40 ns
   * - sequencer state and request registers
     - 80 ns
   * - Total
     - 955 ns (38 crossings)

That is well inside the 10 us of the requirements and the 64 crossings of the sort window. The
unit test ``test_loss_monitor`` stops the clock at 24 phases against the oscillator. With LOCK held
high, so that the divider alone finds the loss, ``clock_lost`` rose 754 to 864 ns after the last
clock edge. With the PLL models LOCK drops first, and ``clock_lost`` rose after 25 to 198 ns. A
limit above 244 misses the 10 us when the PLLs hold LOCK through the loss.

The divider finds a clock that runs too slowly as well, when four of its periods exceed the limit
(below 6.25 MHz at 16). Between that and the lock range of the PLLs only LOCK shows a wrong
frequency. A clock with glitches breaks the PLL lock, and the test found it lost at once and held
it lost while the glitches lasted. A gap shorter than the limit with LOCK held high is not a loss.
After the clock returns, ``clock_lost`` fell within 1.8 us in the test, which is mostly the 64
reference edges that the PLL model needs for lock. The edge clocks then take another 2.5 us to
start.

An upset in one synchronizer flop is outvoted, and the test flips each of the 18 alone without a
loss. The divider is not triplicated. An upset there moves one toggle edge by at most three clock
periods, so the longest gap between edges is 175 ns, far below the limit.

Missing marks of a lost link
----------------------------

The merge keeps the missing-mark state of each link k: ``mark_on``, ``mark_first``, ``mark_open``
and ``mark_end``. Crossing X carries ``miss[k]`` when the readout emits it if

.. code-block:: text

   mark_on and (X - mark_first) mod 4096 < 2048
           and (mark_open or (X - mark_end) mod 4096 >= 2048)

- When the link is lost, ``mark_on`` and ``mark_open`` are set and ``mark_first`` is the
  ``now_lin`` of the last accept minus 489. Crossings that the readout has already emitted when
  the loss is known keep no mark. A link that delivered within the last 96 crossings has none, and
  no crossing that the loss can cut a packet of has been read out, because loss is known within 64
  crossings and D leaves 96. If the readout has not yet passed the end of the previous mark,
  ``mark_first`` is kept instead (see below).
- While the mark is on, ``mark_first`` is moved up to ``now_lin`` - 1,600 whenever it falls
  further behind. R is never behind ``now_lin`` - 1,007, so no unread crossing leaves the mark, and
  every marked crossing (at most ``now_lin`` + 16) stays within 1,616 of ``mark_first``.
- The merge keeps the last accept minus 489 of each link as the link's origin, which a loss
  copies into ``mark_first``. The origin follows the same reach of 1,600, which a silent link
  reaches 1,111 crossings after its last packet. An accepted packet and a link coming up set the
  origin to ``now_lin`` - 489 through a triplicated flag per link and one register, a cycle late,
  and the link reads its origin through the flag in that cycle. The accept terms therefore end at
  the flag and not at the link state, and a loss sees the same origin as before.
- The merge discards and counts the link's packets from the loss until the end of the mark.
- At the first SYNC after the link is aligned again, ``mark_end`` becomes the sync crossing plus
  506 and ``mark_open`` is cleared. The merge discards the link's packets until ``now_lin`` + 16
  reaches ``mark_end``, which is sync + 490, and a second sync inside that window restarts it.
  ``mark_on`` is cleared 1,536 crossings after the discard ends, when R has passed ``mark_end`` by
  more than 500 crossings.

The window bounds follow from three figures. A packet's last bit reaches the pins at most 480
crossings after its crossing (the sort window). The merge issues the packet 7 to 9 crossings after
that bit (see alignment), and the windows take the upper end (``ARRIVAL_MAX`` = 9). A packet can
belong to a crossing up to 16 after ``now_lin`` two core cycles before its issue (the linear
crossing count).

- Mark start. A packet that the loss cuts off comes after the last accepted one, so its last bit
  reaches the pins no earlier than that of the last accepted packet, which is at least
  ``now_lin`` - 9 at its accept. Its crossing is therefore at least that ``now_lin`` - 489
  (``ORIGIN_DELAY``).
- End of the discard. A packet stamped before the sync has its last bit at the pins by sync + 480
  and is issued by sync + 489, so the discard lasts until sync + 490 (``DISCARD_SPAN``).
- End of the mark. A packet discarded at ``now_lin`` = sync + 489 can belong to a crossing up to
  sync + 505, so ``mark_end`` is sync + 506 (``MARK_SPAN``). Because the discard ends when
  ``now_lin`` + 16 reaches ``mark_end``, every discarded packet belongs to a marked crossing.

The state holds one mark per link, so a second loss has to decide what becomes of the first. Take a
mark that ended at ``mark_end`` = E and a link lost again at ``now_lin`` = E + 500, with its last
accept at E + 496. A new mark would start at E + 7 and forget the old one. The readout is
then at R = E - 76 - lag, so the crossings from R to E - 1, which the link did not deliver in full,
would be read with neither mark. This happens for every loss between 489 and 576 + lag crossings
after E, because the new mark starts at E or later and R is still behind E.

The merge therefore keeps a flag per link that is set while ``mark_on`` is set and ``mark_end`` lies
ahead of R. It takes R from the sorter's readout pointer through a register, so the flag is two
cycles old when a loss uses it. The pointer only moves forward, so an older R can only set the
flag, which extends a mark and never cuts one short. A loss with the flag set keeps ``mark_first``, which
extends the old mark over the crossings from E to the new start. A loss with the flag clear starts
a new mark at the last accept minus 489, as above. An extended mark also covers crossings that
the link delivered in full, at most 576 + 432 - 489 = 519 of them, because one mark per link can't
leave a hole. The reference model applies the same rule with its own readout pointer eight crossings
after the loss, and leaves the marks of those crossings free where its pointer lies within 8
crossings of E. ``tb_mark_gap`` loses link 0 530 crossings after the power-up mark ended at 806,
when R is at about 760, and the model self-test works the case above at 534 and 614 crossings after E.

A core reset alone loses no link, because the receivers stay aligned and the front-end counters
stay in step, so it starts no discard window. Four cycles after the lane reset, every link that is
up starts good and unmarked. A link that is down then, and every link after a reset of the crossing
counter, starts lost with its mark reaching back to ``now_lin`` - 1,600 until 505 crossings after
the first sync after its realignment. After a crossing-clock loss every link is down, because the
link-rx domain was reset.

Recovery sync
~~~~~~~~~~~~~

The discard until sync + 490 is needed because the front-end counters may have been out of step
before the sync. A hit that an ASIC numbered 150, 50 crossings before a sync that moved its counter
from 200 to 0, can arrive 250 crossings later with a legal latency. The merge would compute age 50
and store it in crossing 150 of the new orbit, a good crossing, and the neighbors of that hit
would lose their isolated flag. Any packet with an old number reaches the pins within 480
crossings of the sync and the merge by sync + 489, so discarding the link's packets until then and
marking the link missing on every crossing up to sync + 505 removes the case. The same rule
applies at power-up, after a clock loss and after a link-rx reset, because every link starts as a
lost link then. A marked crossing may carry some of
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

We build it as follows:

- Each link has a queue of 16 frame numbers (``lin[11:4]``) in distributed RAM, with triplicated
  pointers. A frame number is queued at the frame's handoff and leaves when the transmitter's EOF
  toggle changes. The toggle starts from its configuration value and no reset touches it, so a
  link-tx reset never shows as a frame sent. It changes when the last bits of the EOF leave the
  gearbox, so an EOF that a link-tx reset or a clock loss cuts in the encoder never counts as
  sent. The queues, the number of the frame being built and
  the toggles' synchronizer are reset with the crossing counter only.
- A core restart takes effect in the first cycle after the framer's reset ends, a link-tx restart
  in the cycle after the lane sees its flush request. Neither applies before the first frame after
  power-up. The restart empties the queues, because every frame in them is sent again.
- The sent-again crossings come from the framer itself, one per cycle, as end items with the bad
  mark, and go through the normal frame path ahead of the held input. After a link-tx reset the run
  ends with the last crossing taken, and the rest of a crossing taken in part is dropped. After a
  core reset it ends where the sorter's first item starts. The sorter's readout starts at E + 16 and
  holds until that crossing is D old, and the insert accepts packets of E + 16 during the hold. Until the first item comes, a crossing is sent only once it
  is D + 32 crossings old, so the run stays behind the sorter's first crossing.
- A sent-again crossing carries the missing marks of the sorter's rule, from the merge's state and
  from a copy of it taken before the restart. The merge forgets its marks at a core reset, and the
  copy keeps, for example, the power-up mark that still covers the first crossings sent again.
  After a core reset the run waits 15 cycles for the merge to decide the state of its links.
- Each link takes no frame older than the oldest frame that it had not fully sent, so every link
  keeps crossing order across the restart.

A frame that a link is sending when its transmit FIFO is flushed, or when the crossing clock
stops, is cut on the line and sent again in full from K. The receiver must drop a frame that is cut
short, has a bad CRC or breaks the line code, and the cut frame may stop before its header. The
reference model lists every frame it had queued but not fully sent at a restart as one that may be
cut or missing, and the testbench accepts a broken frame of the lane against it when the frame's SOF
lies within 64 crossings of where the model placed it.

Which frames are fully sent at a reset depends on the link choice and on the latency from the
readout to the handoff, about 16 crossings in this build (6 in the sorter, 9 in the tagger). The
reference model hands frames off about 13 crossings earlier, chooses the link by queued symbols
rather than buffer words, and takes the command crossing as the time of a core reset, so its K can
differ from the design's by several frames. In ``clock_loss`` the design was still sending frame
800 of lane 2 at the loss, which the model had sent in full 25 crossings before it. The model
therefore leaves free every frame already sent whose first crossing is K - 32 or later, and every
frame whose last symbol left in the 64 crossings before the restart. The testbench requires each of
these frames to arrive whole at least once, sent in full or sent again.

After a clock loss the run started 37 to 38 crossings after the output links ran again, in
``tb_recovery_sync``, ``tb_clock_stop`` and ``tb_clock_sync_in_loss``. It sent its first frame 9
crossings later and then one frame every 8 crossings until it reached its pace of D + 32. A frame
takes its header when it starts, so a SYNC that moves the counter during the run gives the frames
started after it headers from the new count. The model follows this timing from the relock, and
where the start of a frame can fall on either side of a counter jump it lists both headers.

After a clock loss the merge comes out of its reset with every link lost and marked back to
``now_lin`` - 1,600 (see the missing marks of a lost link), so a crossing sent again carries
``miss[2:0]`` with the bad mark while it is at most 1,600 crossings old when the framer sends it,
and ``bad`` alone once it is older.

Marks of each event
-------------------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Event
     - Crossings
     - Mark
   * - Link k lost (dead line, code or CRC errors, link-rx reset, disabled)
     - from the later of the mark start and the first crossing not yet read out, up to the first
       sync after realignment + 505. The mark start is the last accept - 489
     - ``miss[k]``
   * - Power-up
     - every crossing up to the first sync + 505, on every link
     - ``miss[2:0]``
   * - Clock loss
     - as a core reset, and every link as a lost link from K
     - ``bad``, and ``miss[2:0]`` on a crossing at most 1,600 old when it is sent again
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

A register whose next state comes straight from an adder (a pointer or count that steps on
every cycle) sets ``SPLIT_CARRY``. The packer puts a flip-flop fed by a carry cell into the carry
chain, and it takes whichever copy of a bit it meets first, so one chain could hold copies of two
sets, which no region can hold (two chains in run 18). ``SPLIT_CARRY`` puts the reset term in a
LUT between the adder and the copies. The copies reset on the same signal, so the term changes
no state. Of the image's registers 46 set it, and the netlist of commit 417b354 has 592 LUT
equivalents more than that of 7c503b2. ``make check-carry`` fails a netlist in which any kept copy
takes its next state from a carry cell.

Synthesis must keep the hierarchy. ``read_slang`` flattens while it elaborates unless it is given
``--keep-hierarchy``, and in a flat netlist ``opt_merge`` folds the three copies into one. The flow
passes the option to every synthesis run, and the report of each full run (``flow/report.py``)
counts the copies in each set and those placed outside it.

The voted synchronizers of the loss monitor and of each edge-clock start have three copies with
one input, which ``opt_merge`` folds as well, so each copy is a kept ``kc_sync_copy``. Of their
30 flip-flops a flat netlist leaves 6. ``make check-tmr-link`` runs the flow's synthesis commands
on the clock tree and the loss monitor, wired as in the top level, and fails unless all 30
remain in 9 kept copies.

Region sets
-----------

The copies are placed in three region sets, A, B and C, each a union of horizontal stripes.
Counting only the rows that hold logic tiles (the block RAM rows are left out), every four rows
make a stripe, and the stripes take the sets A, B and C in turn from the top of the die. The 85
logic rows give 21 stripes, seven per set, and the last stripe holds five rows. ``copy_a`` goes to
set A, ``copy_b`` to B and ``copy_c`` to C, so the three copies of a bit sit in three different
stripes and never in one tile.

Each copy is held in one stripe of its set, chosen before placement. The flow places every seed
twice (``flow/guide.py``). The first placement has no region, and the placement script
(``flow/regions.py``) gives each copy the stripe of its set nearest to where the first placement
put it, so a register's copies land in neighbouring stripes close to its logic. It pulls into the
same stripe a LUT that the packer pairs with a copy's flip-flop. A copy in a carry chain would
take the stripe of the chain, and a chain with copies of two sets would leave its copies without
a region, which the run report counts as outside their set. ``SPLIT_CARRY`` (section
Triplication) keeps every copy out of the carry chains. The second placement is routed.

The static placer solves every cell's place without regions and then legalises each cell by a
search around that place, ripping up single cells. Every flip-flop of a tile shares clock and
set/reset, so ripping up one never frees a tile that holds another control set, and copies that
reach their stripe late find its tiles taken. The region script therefore binds every held
flip-flop, LUT, and LUT with its paired flip-flop to a site of its stripe before the second
placement, near its place in the first one and in a tile of its own control set where one is
close, and stops if a seeded tile fails nextpnr's legality check. Carry chains and LUT RAMs are
left to the legaliser, which places clusters first.

The placer's refinement (simulated annealing) looks for a new site of a cell near its place,
clamped into the bounding box of the cell's region, and searches until it finds one in the
region. When it moves a cell into an occupied site, it moves the other cell to the first cell's
old site without checking that cell's region. A copy pushed out of a set made of several stripes
was then searched for within one tile of its place, inside a bounding box that covers the whole
die, and the search never ended. With one rectangular region per stripe the search starts inside
the stripe and always ends. Copies pushed out this way are moved back into a stripe of their set
before routing (``flow/regions_fix.py``), and a copy that the packer paired with a LUT moves with
that LUT into a free logic cell of the stripe. The same script writes the place of every cell,
because routing moves none. The report of each run (``flow/report.py``) fails when a copy is
outside its set, and it gives the distribution of the rows between the two nearest copies of each
triplicated flip-flop, also for a seed whose routing does not finish.

In run 12 no copy was outside its set on any seed. The two nearest copies of a bit were a median
of two rows apart (one to eight), where in run 11 three bits in four had two copies in one row, and
16 to 19 % of the bits had two copies in neighbouring tiles, against 85 to 87 % in run 11. About a quarter of the bits
have two copies one row apart across a stripe boundary, because the refinement pulls the copies
towards their voter. The stripes cost timing. The voter and reload arcs of the clock-crossing FIFO
pointers cross two to six rows, and the link units spread away from their pins, so run 12 fails the
core clock on seeds 2 and 3 and a link clock on seeds 1, 3 and 4 (``runs/full-pnr-run-12.md``).
The flow with stripes does not meet timing until those loops or the placement of the link units
change.

Until run 11 the sets were interleaved tile by tile (set ``(x + y) mod 3``). That kept the voter
paths short, but the copies of 85 % of the bits sat in neighbouring tiles. Die-wide thirds were
rejected because a voter path across a third of the die can't meet 120 MHz.

What triplication covers
------------------------

Block RAM words are protected by their codes, and the scrubber visits them (see the scrub schedule).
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
- The flush synchronizers, two single flops at each side of every asynchronous FIFO. An upset
  that raises a flush request for one cycle stops both sides, and the FIFO is emptied. The packets
  or symbols in it are lost, and no missing mark covers them.
- The crossing-clock divider in the loss monitor (see the loss of the crossing clock).
- The event counters' accumulators in the source domains, once built. They are diagnostics, and an
  upset can change one count by less than 4,096.
- The flash check's read address and its count of status reads, and the boot control's second
  prescaler. An upset there changes which bytes the CRC-32 covers, when a check gives up or when
  a hold-off second ends. It can fail a good check or move the start of a check, but it never
  starts an image that was not checked.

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
main image returns to the golden one. We assume a 128 Mbit SPI NOR flash with 256-byte pages and
64 KB erase sectors, and the commands 0x03 read, 0x02 page program, 0xD8 sector erase, 0x06 write
enable and 0x05 read status (board assumption).

ecpmulti writes each image uncompressed behind 256 bytes of 0xFF. An uncompressed image of the
LFE5U-85F holds every configuration frame, so its size depends on the logic only through the
block RAM contents that follow the frames, about 2.3 KB for each used block RAM. The regions are
whole sectors, and the slot boundary 0x400000 is the one the flash master protects. The figures
below are the image sizes with their padding, from ``flow/flash_image.py`` on the golden image of
golden run 1 and a main image with 148 block RAMs:

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Address
     - Content
     - Use (``make golden-flash``)
   * - 0x000000 .. 0x3FFFFF
     - golden image, never written in the field
     - 1,927,977 bytes, 30 of 64 sectors
   * - 0x400000 .. 0x7EFFFF
     - main image slot
     - 2,271,045 bytes, 35 of 63 sectors
   * - 0x7F0000 .. 0x7FFFFF
     - valid mark sector: magic word, image length, CRC-32 of the image
     - 12 bytes

The golden image holds the host port, the twelve link receivers with their diagnostics and the
flash access registers (interface document, section Golden image). It is built from the units of
the main image, with the same pins, constraints and device, by ``make golden-bit``. The flash
master of either image refuses program and erase commands below 0x400000.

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
   CRC-32. The check reads the 2,271,045 bytes at 16.75 osc cycles a byte (four bytes in 67
   cycles), about 1.5 s.
#. If the mark is missing or the CRC differs, the golden image does not drive PROGRAMN. It stays
   running with its host port, and reports the failed check in its status register.

A main image that loads but doesn't work is left by a remote power cycle, because the device always
powers up in the golden image. The boot control state is triplicated, so a single upset can't start
an image that was not checked. The mark, the CRC and the check's read address and count of status
reads are data whose upsets can only fail a good check.

The flash testbench (``make tb-flash``) runs the flash and boot block against a flash model of our
own with the commands above and shortened busy times (20 us page program, 400 us sector erase) and
hold-off second (100 osc cycles). It updates a 100,000-byte image to a 140,000-byte one, three
sectors and 547 pages, and cuts the power after every step: the mark erase, each sector erase,
each page program, the read-back and the mark write. It also cuts the power while the flash is
still busy with the mark erase, a sector erase, a page program and the mark write, and then repeats
that step. After every cut the block is reset and must decide alone from the flash content. It
must start exactly when the mark and the CRC are valid, only after the hold-off, and never
otherwise. A start monitor checks every ``reconfig_n`` pulse against the flash content of that
moment. The run also covers a valid mark over a changed slot, the refused commands and register
values, a cancelled hold-off, BOOT_HOLDOFF 0, host start requests, and a reset of the block while
it shifts a read with a register write in the first cycle after the release. Its planted fault, a boot
control that starts on the mark without the CRC, is caught (``make tb-flash-planted``).

Not run
-------

Two parts can't be run on this machine, and the design does not rely on them:

- The device's own fallback when the main image fails to load. ecpmulti writes no jump command for
  a fallback image, so a main image that fails its load leaves the device unconfigured until the
  next power cycle, which loads the golden image from address 0. The golden image lowers this risk
  by reading the whole slot and checking its CRC-32 just before every start.
- The timing of a real flash. The model checks mode 0 clock levels at each chip select edge and the
  chip select high time, and the master waits on the status bit rather than on assumed busy
  times. Setup and hold at the pins, the USRMCLK path and the flash output delay against the
  40 ns from the falling clock to the sampling edge are not analysed, because nextpnr does not
  time the MCLK pin.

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
     - 858 (budget 900)
     - 622
     - 0
     - 182.3 MHz
   * - ``kc_link_tx``
     - 120 MHz
     - 152
     - 85
     - 0
     - 211.8 MHz
   * - ``kc_merge``
     - 80 MHz
     - 1,007
     - 627
     - 0
     - 118.1 MHz
   * - ``kc_sorter``
     - 80 MHz
     - 2,818
     - 1,781
     - 18
     - 113.9 MHz
   * - ``kc_tagger``
     - 80 MHz
     - 3,205
     - 2,308
     - 16
     - 117.2 MHz
   * - ``kc_framer``
     - 80 MHz
     - 3,473
     - 2,558
     - 3
     - 112.3 MHz
   * - ``kc_lane`` (one lane)
     - 80 MHz
     - 10,785
     - 7,684
     - 37
     - 103.7 MHz mean of
       16 placements
       (96.9 to 109.8),
       fails on 13
   * - ``kc_cmd_decoder``
     - 80 MHz
     - 77
     - 62
     - 0
     - 248.7 MHz
   * - ``kc_xing_counter``
     - 80 MHz
     - 265
     - 196
     - 0
     - 179.1 MHz
   * - ``kc_host``
     - 25, 80, 120 MHz
     - 3,970 (estimate 2,800)
     - 1,925
     - 2
     - osc 59.4, core 146.8, link-rx 273.1, link-tx 272.6 MHz

The host port is timed with each of its clocks a third above its own, osc at 33.3 MHz, core at
107 MHz and the link clocks at 160 MHz (``make ooc-host``, seed 1, on commit 417b354). The core
clock's critical path is the largest framer buffer fill, which is taken over the three links of
the lane being read on its way into the read handshake. Most of the unit is multiplexers: the
link-rx poll selects 840 count bits (10 of each link count), the core poll 672 and the core
register read about 550. We measured the unit out of context with the flow's synthesis
(``read_slang --keep-hierarchy``, ``synth_ecp5 -nowidelut``) before and after the cuts of this
release, flattened with only ``kc_tmr_copy`` kept for the total and with ``-noflatten`` for the
blocks. LUT equivalents count a carry cell as two LUTs.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Host port, LUT equivalents (FF)
     - f83e4a3
     - 57e5940
     - LUT4, CCU2C after
     - Change
   * - Core side (``kc_host_core``)
     - 1,476 (368)
     - 1,222 (416)
     - 1,090, 66
     - -254
   * - Counter RAM and sequencer (``kc_host_counters``)
     - 1,371 (707)
     - 1,221 (634)
     - 983, 119
     - -150
   * - Own logic, of which the link-rx poll
     - 1,307 (113), 882
     - 991 (113), 641
     - 961, 15
     - -316
   * - Triplicated registers, copies, SPI slave and the rest
     - 485 (804)
     - 486 (806)
     - 480, 3
     - +1
   * - Whole unit, kept hierarchy
     - 4,639 (1,992)
     - 3,920 (1,969)
     - 3,514, 203
     - -15.5 %
   * - Whole unit, flattened
     - 4,532 (1,982)
     - 3,798 (1,955)
     - 3,392, 203
     - -16.2 %

The cuts, each in its own commit:

- The link counts are taken by 10 bits and the command counts by 8, and the host port's own
  counts of RAM errors, resets and host errors are kept in 8 bits (Event counters of the
  interface document gives the bounds).
- The polls and the core register read are ORs of values gated by their word, and the list walk
  count, which has no source, is left out.
- Address and value ranges are decoded from their bits in place of magnitude compares.
- The read answer is an OR of its sources, the counter and flash answers being 0 outside their
  cycle.
- A counter word with a double error is held as 0, and the power-up clear keeps one bit for its
  end.
- The largest buffer fill of a lane is taken only for the lane being read, from 120 registered
  inputs (80 flip-flops more).

The unit stays above the requirements' estimate of 2,800 LUTs and short of a 30 % cut, because
its multiplexers take about 0.75 LUT per selected bit, which is close to the least for LUT4s
without wide multiplexers, and the bits follow from the register map and the count widths. The
SECDED coders of the 64-bit counter words take 268 LUTs and the voters and reload multiplexers
of the triplicated registers 410.

The sorter, merge, tagger, framer and lane figures are from commit ac6dcc2, the crossing
counter's from commit babccba, and the others from ``make ooc-all`` on the RTL of commit 417b354.
The lane's figure moves by about 4 MHz with the placement alone, so it is judged on sixteen
placements (``make ooc-lane`` and ``make -j4 ooc-lane-seeds``, seeds 1 to 15). They give a mean
of 103.7 MHz and a median of 103.6 MHz, from 96.9 MHz on the default seed to 109.8 MHz, and three
of the sixteen reach the target. The worst path of a placement is one of many of 8 to 10 LUTs,
into the free list's write and read ports, the writes of the tagger's probe buffer and input FIFO,
and the framer's tail, scrub and buffer drain, with up to 2.5 ns on the last wire
(``runs/ooc-lane-restart.md``).

With the scrubber, the lane restart, the loss monitor and the voted resets merged, the lane was run
with ``make ooc-lane``, which leaves nextpnr at its default seed, and with the same flow on
nextpnr seeds 1 and 2. A blank was not run. The same netlist of commit 0eeca8a gives 100.4 MHz on
the default seed and 97.5 MHz on seed 1, so the two are different seeds.

.. list-table::
   :header-rows: 1
   :widths: 16 10 9 9 56

   * - Commit
     - ooc-lane
     - Seed 1
     - Seed 2
     - Critical path of the first figure
   * - 63e82a6
     - 89.0 MHz
     -
     -
     - tagger: map of the probe step through the map state and the probe take into the probe
       buffer's output valid
   * - 63e82a6 with the first change
     - 91.2 MHz
     -
     - 93.3 MHz
     - framer: restart wait count through the regenerated item's load into the crossing adder
   * - 8744ed8
     - 97.5 MHz
     -
     - 92.3 MHz
     - framer: scrub step of buffer 0 through the decoder pick and the shared scrub decoder into
       the corrected word
   * - e3b4d17
     - 98.1 MHz
     - 93.9 MHz
     - 96.3 MHz
     - sorter: readout pointer through the lag into a link's unread flag in the merge
   * - 68b6db2
     -
     - 91.4 MHz
     - 90.3 MHz
     - merge: state of link 0 through the accept into the arrival time of link 1
   * - 77eedb6
     -
     - 93.4 MHz
     - 93.4 MHz
     - framer: its reset copy through an output slice into a buffer's read enable
   * - 610f29d
     -
     - 84.3 MHz
     - 90.3 MHz
     - merge: state of link 1 through the accept into the arrival time of link 0
   * - 0eeca8a
     - 100.4 MHz
     - 97.5 MHz
     - 88.8 MHz
     - sorter: readout pointer through the lag into a link's unread flag in the merge
   * - f83e4a3
     - 101.8 MHz
     - 101.2 MHz
     - 90.5 MHz
     - tagger: its scrub copy through the map banks' write enables into the write-back mask
   * - ce8914b
     - 97.4 MHz
     - 92.6 MHz
     - 95.9 MHz
     - tagger: probe buffer's read pointer through its level into the scrub slot and the block
       RAM's read address
   * - 995f2f1
     - 104.3 MHz
     - 100.1 MHz
     - 104.0 MHz
     - tagger: its scrub copy through the clear-list write into the write-back mask
   * - 1768602
     - 104.6 MHz
     - 87.8 MHz
     - 96.4 MHz
     - framer: tail register through the write hold into the tail register
   * - d0723f5
     - 100.7 MHz
     - 102.5 MHz
     - 94.3 MHz
     - framer: scrub word through the read clash of a buffer into the scrub state

The two framer changes up to 8744ed8 form each link's next write pointer from its own pointer and
sum the next regenerated crossing ahead of its load. Commit e3b4d17 adds the host port's status
outputs, which keep more of the lane. The four changes after it take the paths that the earlier runs
found:

- 68b6db2 registers the room of the frame's link a cycle ahead, picked between the link held and
  the least loaded one, so the framer's accept starts from a register.
- 77eedb6 registers the scrub pick and its word ahead of the framer's shared scrub decoder. A
  buffer is picked as it enters its check step, a cycle earlier than before, so the result comes
  back in the same cycle and the scrub timing is unchanged.
- 610f29d registers, per map, the two tests that the tagger's probe take makes on the state of
  its map.
- 0eeca8a gives sorter, tagger and framer a copy each of the scrub tick and address at the
  lane's edge, in place of the one copy. The copies are in parallel, so the latency is unchanged.

None of them changes the function. A simulation check held the new room and map flags equal to
the values they replace through the framer and tagger unit tests, and every top-level case gives
the same frames at 0eeca8a as at e3b4d17. The framer alone now passes, at 112.2 MHz on seed 1
and 107.8 MHz on seed 2 (99.9 MHz at 8744ed8).

The lane still fails its 107 MHz target, and its figure has not moved beyond the spread between
seeds. The default seed and seeds 1 to 4 give 98.1, 93.9, 96.3, 94.8 and 92.6 MHz at e3b4d17
and 100.4, 97.5, 88.8, 90.4 and 99.3 MHz at 0eeca8a. On the default seed and on seeds 2 and 3 at 0eeca8a the critical paths end
in the merge's link state, as on both seeds of 68b6db2 and 610f29d. On the default seed the path
comes from the sorter's readout pointer through the lag into a link's unread flag, with 6.7 ns of
routing in 10.0 ns. The others come from the state of one link through the merge's accept into the
arrival time of another, and the accept depends on the sorter's ready as well. The link states
feed the marks of the framer and the sorter, and in these runs the placer put them 40 to 55
columns from the merge's pipeline, so the paths carry 9 to 10 ns of routing. Seed 1 fails on the
framer's frame_full through the item take into the tail register, and seed 4 on the framer's
scrub word through the write-back hold into the new room register, both with about 8 ns of
routing.

The merge's two paths are taken out at ce8914b, and every figure since comes from another unit:

- ce8914b writes a link's arrival time a cycle late from a record of the accept, and the link
  reads its arrival through the record in that cycle (through a triplicated flag per link since
  9d3bb4a). The accept terms end at the record, and a loss sees the same arrival as before. The unread flag takes the readout pointer through a register,
  so it is two cycles old at a loss (section Missing marks of a lost link).
- 995f2f1 tests the tagger ring's pointers for equality where the issue and the scrub slot took
  the level, which kept the level's carry chain off the block RAM's read address.
- 0d1dcaa takes the readout pointer from a new sorter output, so the pointer register in the merge
  loads from the sorter's voter alone.
- d0723f5 leaves the reset out of the tagger's input ready, which seed 3 of ce8914b and seed 2 of
  1768602 found on the path from the tagger's reset copy into the sorter's output queue.

Every top-level case gives 48 passes and the 6 known failures with the same mismatch counts at
1768602 and at d0723f5 as at f83e4a3. The merges of f83e4a3 and 1768602 were also simulated side by side on the
same random input (20 runs of 1.2 M cycles with about 250 link losses each, a bench kept outside
the repository because it needs the old RTL). The insert stream, the counts and the mark state
were equal in 19 runs, apart from ``mark_first`` one crossing apart at the reach of 1,600. In the
other run one loss found the unread flag set where the old merge, with a pointer a cycle newer,
had it clear, and the old mark was extended as intended. The merge alone reaches 118.1 MHz against 137.9 MHz at f83e4a3 (seed
1), on its age path into the registered early flag.

The lane still fails its target on every seed. The default seed and seeds 1 to 4 give 104.6, 87.8,
96.4, 102.8 and 103.3 MHz at 1768602 and 100.7, 102.5, 94.3, 101.1 and 98.0 MHz at d0723f5
(``make ooc-lane`` and ``make -j4 ooc-lane-seeds``). The paths left run inside the framer (its
tail register's yield to a record, the frame-full flag through the item take and the input slice
into the current item, the buffer scrub's read clash) and the tagger (its scrub copy through the
map scrub into the write-back mask, the hold stage into the input FIFO's output register), each
with 7.5 to 9.4 ns of routing in 9.6 to 11.4 ns. The earlier commits were run with the same
commands as the flow, one core per seed.

LUT4 sites
count the packed TRELLIS_COMB cells, so a carry cell counts once. The receiver's budget is the
requirements' 10,800 LUTs over twelve links; in the whole netlist of run 12 a receiver holds 934
LUT equivalents, with each carry cell counted as two LUTs, and 799 with the RTL of commit 9d876fc.
With the two-tap guard probe (commit dbf63f7) ``make ooc-link`` gave the receiver 872 LUT4 sites
and 641 FF at 195.0 MHz, against 200.0 MHz for the same flow on the RTL before it (commit 68a06bc).

Full design
-----------

The whole image is synthesized with ``synth_ecp5`` and placed and routed on the LFE5U-85F-8BG381
with the static placer and router2 (``make pnr`` for the committed seed 7, ``make pnr-seeds`` for
it and seeds 2 to 4). The committed seed was 1 up to run 19. Each run is recorded in ``runs/``. Runs 1 to 4 and run 7 used
``--timing-allow-fail``. Runs 5 and 6 removed the lane reset fan-out and the merge's pop from the
accept terms. Runs 7 to 9 took the three kinds of long core path that those runs left: ready
chains through stallable read pipelines, subtractions from the crossing counter's counts before an
enable, and the counts themselves routed across the die.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Figure
     - Run 4
     - Run 5, seed 1
     - Run 9, seeds 1 to 4
     - Run 10, seeds 1 to 4
     - Run 12, seeds 1 to 4
   * - LUT sites used
     - 59,589 (71 %)
     - 59,816 (72 %)
     - 60,829 (73 %)
     - 61,719 (74 %)
     - 60,829 (73 %)
   * - LUT equivalents in the netlist
     - 55,287
     - 55,514
     - 56,463
     - 57,305
     - 56,463
   * - Flip-flops
     - 38,208
     - 38,548
     - 39,117
     - 40,029
     - 39,117
   * - EBR
     - 148 of 208
     - 148
     - 148
     - 148
     - 148
   * - Core clock, target 80 MHz
     - 69.6 MHz, fails
     - 81.3 MHz
     - 83.3, 82.6, 80.8, 81.2 MHz
     - 84.5, 80.6, 84.2, 83.2 MHz
     - 81.0, 74.4, 73.2, 82.3 MHz, two fail
   * - Link-rx clock, target 120 MHz
     - 124.4 MHz
     - 128.7 MHz
     - 129.3, 123.5, 126.4, 121.6 MHz
     - 111.6, 118.3, 126.1, 118.0 MHz, three fail
     - 119.2, 121.1, 122.8, 108.0 MHz, two fail
   * - Link-tx clock, target 120 MHz
     - 135.7 MHz
     - 135.6 MHz
     - 129.7, 134.2, 126.4, 133.7 MHz
     - 135.1, 138.5, 136.7, 122.7 MHz
     - 100.2, 120.9, 114.4, 120.5 MHz, two fail
   * - Osc clock, target 25 MHz
     - 93.6 MHz
     - 95.3 MHz
     - 81.6, 93.5, 92.6, 99.0 MHz
     - 87.1, 85.5, 98.1, 84.5 MHz
     - 79.9, 81.2, 87.6, 84.4 MHz
   * - Copies outside their region set
     - 0
     - 0
     - 0 on every seed
     - 0, 1, 2, 0
     - 0 on every seed (stripes)
   * - Worst routed delay into a first synchronizer stage (1,169 paths)
     - 4.66 ns
     - 3.77 ns
     - 4.07, 3.28, 3.25, 5.04 ns
     - 4.72, 4.05, 3.75, 3.67 ns
     - 2.88, 3.46, 3.68, 4.10 ns

Run 9 (commit 05c5a84) meets every clock on all four seeds with no allow-fail option. Run 11, on
the release commit f134eef, synthesized to the same cells and connections and routed to the same
configurations on all four seeds, so its figures are those of run 9. Its worst core paths lie between 12.0 and 12.4 ns and no longer share
a cause: the tagger's clear-list flags, the probe decoder's double-error flag, the merge's pop
into the receive FIFO pointers and the sorter's list walk into the payload store address. Run 10
added a spare word to each framer buffer, took the map restart off the clear-list compares and
gave each lane a copy of the counter outputs. The core clock gained on three seeds, but the
netlist grew by 842 LUT equivalents and the link-rx clock failed on three seeds, on receiver
state-machine paths that the run did not change, placed away from their pins. The three changes
were reverted. Run 12, on the netlist of run 11, places the copies in stripes (section Region
sets) and fails the core clock on seeds 2 and 3 and a link clock on seeds 1, 3 and 4. Hold is
checked from run 12 on (section Hold).

The lane placed and routed alone reaches 105.5 MHz against its 107 MHz target on this release,
on the tagger's clear-list path, and 110.7 MHz on the netlist before the readout change, so its
figure moves by about 5 MHz between netlists that differ in one compare.

The synthesis netlist of run 9 holds 56,463 LUT-equivalents. That misses the target. The
requirements' 50,600 LUTs include 1,600 for the scrubber and 2,800 for the host port, which are not
built, so the units that are built were estimated at 46,200, and they come to 56,463, 22 % over.
The whole estimate is already exceeded by 12 % before the scrubber and host port are added.

With the host port the netlist holds 61,926 LUT-equivalents (commit cf11a9a), 4,653 of them in
the host port and 588 in the link counts. Seed 1 then fails every fast clock (core 70.7, link-rx
89.9, link-tx 99.1 MHz), and a second run with local configuration registers at the receivers,
transmitters and lanes did not converge in routing (``runs/full-pnr-host-port.md``).

Run 13 took the image with every unit in (commit a2eee95): the scrubber and ECC log, the host
port, the loss monitor, the lane restart, the voted resets, the FIFO flags and the copies in
stripes. Its netlist holds 91,838 LUT-equivalents and needs 92,638 LUT4 of the device's 83,640
(110 %), so it was not placed. The ECC collectors took 14,716 of them, because each summed every
event of a cycle into a count per class and kind. A collector now counts by class only the event
that it forwards (section ECC events and the log), which leaves
79,739 LUT-equivalents (commit 0052ab7). They pack into 85,977 logic cells of the device's
83,640 (102 %), so the image still does not fit (``runs/full-pnr-run-13.md``).

Runs 14 to 21 place the image with every unit in and the copies in stripes after the size cuts
(section Where the LUTs go), and none meets a fast clock. In run 21 (commit babccba, 64,220 logic
cells, 77 %) seeds 17 and 21 of 24 route with every copy in its stripe, and seed 21 fails the core
clock at 61.8 MHz, link-rx at 100.2 MHz and link-tx at 100.2 MHz. On the other seeds the router's
overuse falls for some tens of iterations and then rises again, and its last overused wires lie
in one lane's tagger, on the nets of the map banks beside a block RAM row
(``runs/full-pnr-run-21.md``).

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

The loss monitor, the voted reset copies and synchronizers, the voted edge-clock start and the
merge's extension flag add 148 LUT equivalents and 393 flip-flops to the netlist of run 9 (56,611
and 39,510 in ``make synth`` on the branch that adds them). The monitor alone takes 71 LUT
equivalents and 63 flip-flops, and the reset chains and copies take 417 flip-flops in place of
139. The lane placed and routed alone on that netlist reached 112.4 MHz against 105.5 MHz before,
with 72 more LUT4 and 21 more flip-flops.

The taggers and the framers carry most of the excess, and the FIFOs had no line in the estimate.
Where the framer LUTs go
------------------------

We synthesized one framer with the flow's settings (``synth_ecp5 -nowidelut``, hierarchy kept
through ``read_slang --keep-hierarchy``) and counted LUT equivalents as LUT4 + 2 x CCU2C + 2 x
TRELLIS_DPR16X4. The totals are from ``make ooc-framer``, which flattens every module but the
triplicated copies. The split by sub-block is from the same synthesis with ``-noflatten``, which
gives a few hundred more LUTs because no logic is shared across module boundaries. The base is
commit f83e4a3, the release RTL with the lane restart and the buffer scrub.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - One framer, three links
     - LUT4 (base, now)
     - CCU2C (base, now)
     - LUT eq. (base, now)
     - FF (base, now)
   * - ``make ooc-framer`` (flattened), 3 EBR in both
     - 3,095, 2,428
     - 415, 328
     - 3,949, 3,108
     - 2,921, 2,555
   * - Framer own logic (``-noflatten``), with 12 distributed RAM cells
     - 1,638, 1,202
     - 385, 313
     - 2,432, 1,852
     - 1,247, 1,211
   * - Framer triplicated registers and voters
     - 515, 482
     - 0, 0
     - 515, 482
     - 765, 711
   * - Shared scrub decoder
     - 85, 85
     - 0, 0
     - 85, 85
     - 0, 0
   * - Buffers: drain, serializer, CRC-16 and scrub port, three
     - 560, 447
     - 30, 15
     - 620, 477
     - 672, 435
   * - Buffers: triplicated pointers and drain state, three
     - 162, 156
     - 0, 0
     - 162, 156
     - 243, 225
   * - Buffers: SECDED decoders of the drain, three
     - 255, 255
     - 0, 0
     - 255, 255
     - 0, 0
   * - Buffers: SECDED encoders, three
     - 93, 93
     - 0, 0
     - 93, 93
     - 0, 0
   * - Total (``-noflatten``)
     - 3,308, 2,720
     - 415, 328
     - 4,162, 3,400
     - 2,927, 2,582

``make ooc-framer`` at commit ef0743e gives 115.4 MHz on seed 1 (114.1 MHz on seed 2), against
114.3 MHz for the base. The flattened framer is 21 % smaller, short of the 25 % that the image
needs from it. After each cut we
compared a trace of every framer output, cycle by cycle, with that of the base in the three framer
unit tests, and none changed. The cuts, with the LUT equivalents each saved in ``make ooc-framer``:

- A scrub write-back holds off every framer write, so the tail and the write-back share one word
  and one address into the buffers, and the corrected word is one register for all three (249).
- The buffers' forced scrub reads take one count of the cycles since the tick, because every
  buffer enters its read step at the tick, and the force is its top bit (62).
- One adder forms the next write pointer from the pointer of the frame's link, in place of three
  sums on each link's pointer (126).
- The collision check of the buffer RAM is off, with the write-back dropped on a drain read of its
  word. The check had put a bypass register and multiplexer on each read port (80 LUTs, 231 FF).
- The read pointer steps back and forth through one adder (63), the tail takes the header and the
  frame start from the frame's own registers a cycle after the handoff (58), and the current item
  holds a regenerated item until it is taken, in place of a second copy (73).
- Buffer pointers without a wrap bit (61), a 9-bit record count per crossing (18), the header
  crossing from one difference and its borrow (53), and both room limits of a buffer from one
  difference (12).

The room register, the accept and the take were rewritten along the way to hold their depth,
because the paths from the item take into the room register, the tail and the regenerated item's
valid are the framer's critical paths and fell to 104 to 106 MHz after some of the cuts. Together
with keeping the end of a link-tx run directly, which alone saved 23, they came to 14 LUTs more.
The per-link pointer sums that commit 8744ed8 added for timing are gone, and the framer still meets
its clock.

The rest of the framer is mostly what the restart and the scrub need: the missing marks of the
regenerated crossings take twelve 12-bit differences (72 carry cells), the four SECDED decoders
about 340 LUTs, and the voters and reload multiplexers of the triplicated registers about 640.
We took out the saturation of the status counts earlier, which the host reads by difference, and
a stall count that no register reads. The transmitter was not changed (202 LUT4 equivalents, 170
LUT4 and 16 carry cells).

Hold
----

nextpnr-ecp5 0.11.1 runs a hold analysis in its timing report after routing. It takes the min
delay of every cell, one routed delay of every wire (not its min) and the routed delay of each
clock to each register, and it reports every register input whose hold slack is zero or less, for paths within
one clock and between clocks that it derives through logic from one source. A violation fails the
run unless ``--timing-allow-fail`` is given. It prints the line ``Hold/min time violation`` only
when it finds one, and never the slack of a path that passes, so a run without the line gives no
figure. Between clocks derived through logic it adds the clock-to-clock delay with the sign of a
launch delay. The planted pair of ``make test-hold`` (``flow/hold_plant.v``) shows both: with the
capture clock six LUTs late nextpnr reports nothing, and with the launch clock six LUTs late it
reports a violation of -2.76 ns that is none. No two clocks of this image are related in
nextpnr's reports (no clock-to-clock term in runs 11 and 12), so its check covers the paths within
one clock, where the sign is right.

We compute the figure ourselves (``flow/hold.py``) from the delay file that nextpnr writes for the
routed design (``kc_top.sdf``, min:typ:max). Data paths take the min delay of every cell arc and
wire, from the clock-to-output delay of the launching register to the input of the capturing one.
Both clock paths take their max delay, as nextpnr's own analysis does, because the clock tree is
shared up to the global spine and can't be early for one register and late for the other. We
subtract an allowance of 0.10 ns for clock skew and jitter that the delay model does not hold.
The allowance is assumed, not taken from a datasheet figure. Registers clocked on opposite edges
are checked as if on the same edge, which can only lower the slack. A run fails when either
nextpnr or ``flow/hold.py`` finds a violation (``flow/report.py``). ``make test-hold`` shows
``flow/hold.py`` failing the planted pair with the late capture clock (-2.89 ns) and passing the
other.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Clock (root of its tree)
     - Register inputs checked
     - Worst hold slack, run 12, seeds 1 to 4
   * - core (``clocks.left_pll`` CLKOS)
     - 61,766
     - 0.259 ns on every seed
   * - link-rx (``clocks.lrx_divider`` CDIVX)
     - 17,088
     - 0.259 ns on every seed
   * - link-tx (``clocks.ltx_divider`` CDIVX)
     - 4,644
     - 0.259 ns on every seed
   * - osc (``osc_clk`` pad)
     - 482
     - 0.259 ns on every seed

Run 11, seed 1, placed and routed again with the delay file written, gave the same configuration
byte for byte and the same worst slack of 0.259 ns on every clock. The worst path on every clock is
a flip-flop feeding another in its own tile: clock-to-output
0.33 ns and wire 0.26 ns at the min corner, against a hold time of 0.23 ns and the allowance.
nextpnr reported no hold violation in run 12. The inputs checked are those of flip-flops, block
RAMs, the write ports of the distributed RAMs and the I/O logic on its system clock, whose hold
time the delay file gives as zero. Paths on the edge clocks inside the I/O logic have no check in
the delay file and are not covered.

Clock crossings
---------------

Every crossing between clocks ends in a synchronizer: a two-flop synchronizer of a level, a toggle
or a Gray copy of a FIFO pointer or phase, or a reset chain. After routing, ``flow/post_route.py``
writes ``crossings.csv`` with the worst routed delay into the first stage of each synchronizer,
grouped by instance with the indices folded, together with the clock that takes the group and the
clocks that launch its paths. A group is bounded by one period of the clock that takes it, which
keeps the latency of every handshake as counted in the sections above.

The bits of a Gray copy must also arrive within one period of the clock that launches them.
Otherwise two successive codes can be in flight together, and the synchronizer can take a value
that is neither. No path is shorter than zero, so the worst routed delay bounds that skew. The
bounds are therefore:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Synchronizers
     - Taken by
     - Bound
   * - FIFO pointers and phases, link-rx to core and link-tx to core
     - core
     - 8.33 ns
   * - FIFO pointers and phases, core to link-rx and core to link-tx
     - link clock
     - 8.33 ns
   * - other synchronizers and reset chains in the core domain
     - core
     - 12.5 ns
   * - other synchronizers and reset chains in a link domain
     - link clock
     - 8.33 ns
   * - synchronizers into the osc domain
     - osc
     - 40 ns

``flow/report.py`` fails a run when ``crossings.csv`` is missing or empty, when the clock of a
group or the launch clock of a Gray copy has no constraint, and when a group exceeds its bound.
``make test-report`` plants each case. The worst delay into a first synchronizer stage in the
recorded runs of the full image was 5.39 ns, below the smallest bound, but those runs printed the
figure without judging it.

Where the LUTs go
-----------------

The image is synthesized flattened, with only the modules marked ``keep_hierarchy`` kept apart (the
copies of triplicated registers and voted synchronizers, Gray pointer copies, reset chains and event
copies), so the three copies of a register can't merge. Until commit f83e4a3 every unit kept its
hierarchy. That stopped constants and shared terms at each module boundary, and each ``kc_tmr_reg``
with its enable tied high kept a reload multiplexer per bit. On the RTL of f83e4a3 the
kept-hierarchy netlist held 79,739 LUT equivalents and packed into 85,977 logic cells of the
device's 83,640 (102 %). The flattened netlist of the same RTL holds 69,639 and packs into 75,617
(90 %).

Each unit was then cut on its own, with its behaviour kept (the sections below give each unit's
cuts). The netlist of commit 2c01f9c holds 58,223 LUT equivalents (46,819 LUT4, 4,902 carry cells,
400 distributed RAM cells) and 48,293 flip-flops, and packs into 62,941 logic cells (75 %), 48,293
flip-flops (57 %) and 151 of 208 block RAMs. It is still 15 % above the requirements' 50,600 LUTs.
The mends since, ``SPLIT_CARRY``, the registered scrub limits and compares and the registered wrap
of the crossing counter brought the netlist of commit babccba to 59,454 LUT equivalents (47,914
LUT4, 4,970 carry cells, 400 distributed RAM cells) and 48,543 flip-flops, packed into 64,220 logic
cells (77 %), 18 % above the requirements. The packer places more logic cells than the netlist's
LUT4, carry and RAM LUTs, a difference that was not broken down. ``flow/units.py`` attributes each
cell of the flattened netlist by the instance path in its name, which names the signal it drives,
so a cell on a unit's boundary can fall to its neighbour. A LUT equivalent counts a carry cell as
two and a distributed RAM cell as four.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - LUT equivalents, flattened netlist
     - f83e4a3
     - 2c01f9c
   * - Framers (4)
     - 14,516
     - 11,555
   * - Taggers (4)
     - 12,814
     - 11,318
   * - Sorters (4)
     - 12,133
     - 9,743
   * - Link receivers (12)
     - 9,689
     - 8,617
   * - Host port
     - 4,355
     - 3,756
   * - Merges (4)
     - 3,481
     - 3,210
   * - Receive and transmit FIFOs (24)
     - 4,309
     - 3,302
   * - Link transmitters (12)
     - 2,397
     - 1,535
   * - Top glue: ECC log, flash and boot block, scrub schedule
     - 2,916
     - 2,181
   * - ECC collectors (4)
     - 1,188
     - 944
   * - Lane glue, counts, timing units and the rest
     - 1,841
     - 2,062
   * - Total
     - 69,639
     - 58,223

``flow/units.py --blocks`` breaks every unit down by the instances below it, summed over the
lanes or links, and it lists the largest signals of each unit's own logic by the names that Yosys
gives the mapped cells. ``--unit`` takes one block instead. The figures that follow, down to the
sections of each unit's cuts, are from the kept-hierarchy netlist of run 12, which is that of
runs 9 and 11, and they count LUT equivalents over all four lanes.

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Taggers (11,825)
     - LUTs
     - FF
     - EBR
   * - Own logic: map bank address multiplexers (``addr_a``, ``addr_b``)
     - 1,104
     - 0
     - 0
   * - Own logic: clear-list length and read next state
     - 1,038
     - 0
     - 0
   * - Own logic: probe and write paths (``probe_in``, ``write_in``, ``write_ram_word``, ``write_merged``)
     - 1,275
     - 0
     - 0
   * - Own logic: the rest
     - 3,248
     - 2,404
     - 8
   * - Input FIFO and probe buffer rings (``kc_tagger_ring``)
     - 2,332
     - 1,876
     - 8
   * - Probe, list and write SECDED decoders and encoders
     - 1,100
     - 0
     - 0
   * - Triplicated registers of the tagger
     - 1,260
     - 1,884
     - 0
   * - Output queue and map banks
     - 468
     - 1,968
     - 48

.. list-table::
   :header-rows: 1
   :widths: 50 16 16 18

   * - Framers (10,069)
     - LUTs
     - FF
     - EBR
   * - Link buffers (``kc_framer_buffer``, 12): SECDED decoders and encoders
     - 1,392
     - 0
     - 0
   * - Link buffers: symbol and RAM output multiplexers (``sym_data``, ``ram_q``)
     - 1,140
     - 0
     - 0
   * - Link buffers: the rest, with their triplicated registers
     - 1,524
     - 3,336
     - 12
   * - Own logic: buffer symbol selection (``buffer_symbols``)
     - 628
     - 0
     - 0
   * - Own logic: the rest
     - 4,649
     - 2,632
     - 0
   * - Triplicated registers of the framer
     - 736
     - 1,104
     - 0

The two rings of each tagger spend 916 of their 2,332 LUTs (four lanes) on SECDED decoders and
encoders. The taggers and framers together spend about 3,400 LUTs on SECDED logic and about 3,000
on the voters and reload multiplexers of their triplicated registers. The largest single items are
the tagger's map bank address multiplexers and the symbol and RAM output multiplexers of the
framer's link buffers.

Sorter size
~~~~~~~~~~~

We measured one sorter alone with the flow's settings, flattened with only ``kc_tmr_copy`` kept
(``flow/ooc/sorter_ooc.sh``, as in ``make ooc-sorter``), and synthesized it once more with
``-noflatten`` for the split by sub-block, which is the form of the full netlist. Here a LUT
equivalent is a LUT4, and a carry cell or a 16 x 4 distributed RAM cell counts as two. The base is
commit f83e4a3 and the result commit db61e71. Both use 18 EBRs.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Sub-block (one sorter, kept hierarchy)
     - LUTs before
     - LUTs after
     - FF before
     - FF after
   * - Bucket readout, list queue and overrun range
     - 868
     - 756
     - 458
     - 422
   * - List walk
     - 566
     - 476
     - 239
     - 239
   * - Free list
     - 479
     - 350
     - 335
     - 224
   * - Insert pipeline
     - 471
     - 344
     - 320
     - 283
   * - Output queue
     - 373
     - 376
     - 247
     - 247
   * - Own logic: status counts, ECC events, store write selects and encoders
     - 262
     - 214
     - 143
     - 143
   * - Store scrub
     - 218
     - 107
     - 162
     - 84
   * - RAM output selects and output registers
     - 40
     - 40
     - 137
     - 137
   * - Total, kept hierarchy
     - 3,277
     - 2,663 (- 18.7 %)
     - 2,041
     - 1,779
   * - Total, flattened
     - 2,931
     - 2,462 (- 16.0 %)
     - 2,035
     - 1,778

The sorter keeps its function, its ports and every triplicated register that holds state of its
own. The cuts were these:

- The late, full, overrun and leak counts wrap, as the host port reads every count by difference.
  Saturation took about 100 LUTs.
- Scrub write-backs share the encoders of the functional writes. A bucket scrub slot passes the
  insert's stage 4 with its read word kept, the inserts and the store write-backs share one
  encoder per store RAM behind the write select, and the free list's pushes and write-backs share
  one.
- The store scrub, the bucket scrub slot and the free list scrub use the lane's copy of the scrub
  address, which holds from one tick to the next (section Scrub schedule), in place of three
  triplicated copies loaded at the tick.
- Registers that repeated values held elsewhere are gone. The free list's FIFO count is the
  difference of its pointers, which carry a wrap bit, and its read pointer hands out the fresh
  entries. The next crossing to decode is the read pointer less the reads in flight, and the
  insert takes the next bucket from the readout's pointer increment.
- The walk loads its list registers through the enables of their triplicated registers. The lag
  and the occupancy add on the carry chain alone, and the invalidating write of port B is the
  all-zero codeword, which the kept hierarchy did not fold.
- The overrun range is ordered by the signs of two crossing differences. For every offset of the
  range ends and every event offset from 1,023 to 2,047 this gives the outcome of the former
  comparisons.

With the walk's frontier held through its register enable as well, the flattened sorter grew by
36 LUTs, so that change was dropped. The sorter unit tests pass on the result and on five points
along the series, and the lag patterns give the same figures at the base and on the result. Out
of context the sorter reaches 116.2 MHz (``make ooc-sorter``, seed 1) against 117.6 MHz at the
base, and its packed netlist takes 2,768 logic cells and 1,778 flip-flops.

ECC log, collectors and flash block size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECC log, the lane collectors, the scrub schedule and the flash and boot block are measured
alone with ``make ooc-scrub-flash``, which synthesizes each block flattened and with its hierarchy
kept and places and routes the flattened netlist at a third above its clock. The kept figures are
those of the image netlist, where constants do not cross into submodules. The collector is
measured with the 19 inputs of a lane. Before is commit f83e4a3, after is commit 6fadc4c.

.. list-table::
   :header-rows: 1
   :widths: 22 17 17 16 8 20

   * - Block
     - LUTs before, kept (flat)
     - LUTs after, kept (flat)
     - FF before, after
     - EBR
     - Alone, before, after
   * - ECC log
     - 1,823 (1,842)
     - 948 (910)
     - 1,301, 703
     - 1
     - 95.9, 98.4 MHz (107)
   * - ECC collectors, four
     - 2,096 (2,096)
     - 1,472 (1,472)
     - 1,940, 1,932
     - 0
     - 148.9, 167.1 MHz (107)
   * - Scrub schedule
     - 171 (169)
     - 168 (165)
     - 189, 190
     - 0
     - 237.5, 238.8 MHz (107)
   * - Flash and boot
     - 1,340 (1,153)
     - 1,001 (887)
     - 910, 795
     - 0
     - 83.3, 109.9 MHz (33.3)
   * - Total
     - 5,430 (5,260)
     - 3,589 (3,434)
     - 4,340, 3,620
     - 1
     -

The four blocks take 34 % fewer LUTs with the hierarchy kept (35 % flattened). The LUTs went as
follows:

- The log summed the lanes' 5-bit steps per class and kind, about 890 LUTs. It now counts each
  lane's forwarded event by the class in the event, and the collectors send no steps.
- A collector chose the lowest of its 19 inputs through a priority chain over 22 bits. The lowest
  valid input is now found ahead of the input register, and the choice after it is an AND-OR of
  the registered events, which brings a collector from 524 to 368 LUTs.
- The flash master judged every byte of a transfer against both opcode lists. It now judges the
  opcode and the first address byte only, the two places where a transfer can meet them, and keeps
  one flag for an open addressed command instead of its opcode.
- The flash check keeps its CRC inverted, takes the byte count of a transfer from two flags, and
  compares with constants in LUTs instead of carry chains. Its read address and count of status
  reads are single (section What triplication covers).
- The log's append and scrub write-back share one encoder, and the head register is cleared by the
  pop instead of gated at the output.

The ECC log runs on the core clock and misses the 107 MHz of a block alone, before and after. Its
longest path runs from the read register through the decoder, the choice of the log's own event
and the encoder into the RAM's write data. It keeps more than 2 ns of slack at 80 MHz.

Where the link LUTs go
----------------------

``make size-link`` synthesizes the receiver, the transmitter and the FIFO at both widths alone,
flattened with only the register copies kept, as the out-of-context runs do, and with the hierarchy
kept, as the image is built. LUT equivalents count a carry cell and a 16x4 LUT RAM as two LUTs each
(``flow/units.py`` counts the LUT RAM as four). Counted as ``flow/units.py`` counts, the
kept-hierarchy figures of commit f83e4a3 match the run 12 netlist to within 1 %. The table gives one
link and the sum over twelve.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Block
     - Kept, f83e4a3
     - Kept, 9d876fc
     - Flat, f83e4a3
     - Flat, 9d876fc
   * - Receiver
     - 933
     - 799
     - 828
     - 749
   * - Transmitter
     - 210
     - 145
     - 217
     - 139
   * - Receive FIFO (33 bits)
     - 178
     - 142
     - 158
     - 129
   * - Transmit FIFO (9 bits)
     - 163
     - 137
     - 148
     - 114
   * - Twelve links
     - 17,808
     - 14,676 (-17.6 %)
     - 16,212
     - 13,572 (-16.3 %)

The flip-flops went from 1,105 to 1,075 per link, and no block uses an EBR. The cuts are:

- Each FIFO side forms its next pointer once, with the increment as plain logic rather than a
  carry chain, and Gray codes it once. The three kept Gray copies only register it. The room and
  fill flags still compare both the pushed and the held pointer, which keeps the push out of the
  Gray coding. ``flow/ooc/fifo_ooc.sh`` on seeds 1 to 5 reaches 172.8 to 194.0 MHz on both clocks,
  against 154.6 to 183.1 MHz before, when two of the ten figures were below 160 MHz. A single
  compare of the next Gray pointer saves about ten LUTs more per side, but four of its ten figures
  were below 160 MHz (154.5 to 174.0 MHz).
- The receiver's guard probe distance is a constant. The triplicated field held it from the first
  eye found on, and no state that reads it comes earlier.
- The receiver reduces the whole packet window in one CRC-7 instance. In the kept hierarchy each
  of the two half-window instances reduced all 40 bits, 54 LUTs each.
- The decoder indexes its sub-block tables, which become multiplexer trees, and a 6-bit sub-block
  that is no code decodes to its bits as received. Its code error makes the value unused.
- The encoder forms the 5B/6B code in logic, from the balance of ABCD, and the 8b/10b unit test
  checks it against the code tables for every character. The comma count is cleared through the
  flip-flops' synchronous reset. The gearbox count is always even, so it is kept in bit pairs and a
  load shifts the code by zero or two bits.

No register lost its triplication, and the receiver's event counts are unchanged. A scratch
testbench, not kept in the repository, ran each changed receiver and transmitter cycle by cycle
beside those of commit f83e4a3 in ``test_link_loopback`` at line delays of 0, 1,000, 3,333, 5,555
and 7,000 ps, and each changed FIFO beside the old one in ``test_async_fifo`` on three seeds. No
output differed. The same comparison flagged a guard probe distance planted one tap too far, which
``test_link_loopback`` alone passes.

Most of the difference between the two forms is the enable multiplexer of ``kc_tmr_reg``. With the
hierarchy kept it stays in the netlist when the enable is tied high, one LUT per bit: 47 in each
receiver, 4 in each transmitter and 16 in each FIFO, about 1,000 LUTs over the twelve links.

Merge size
~~~~~~~~~~

The merges took 4,864 LUT equivalents in the image's netlist. One merge synthesized alone with the
flow's settings (``synth_ecp5 -nowidelut``, flattened with the triplicated copies kept) went from
1,070 to 891 LUT equivalents, and with its hierarchy kept, as in the image, from 1,217 to 975
(commit 1768602 against f83e4a3). The link state carried most of it:

- Each link keeps its origin, the last accept minus 489, in place of the arrival, so a loss
  copies it without a subtraction.
- The mark start and the origin move up to one shared ``now_lin`` - 1,600 in place of an
  incrementer each, and the reach and hold tests read the bits of their ranges.
- The age classes and the crossing offset are registered with the packet, and the crossing is
  one addition.
- The unread flag takes the sorter's readout pointer, where it formed the pointer from the lag.
- Mark start, mark end and origin are registers of their own that load only on a change. With
  the hierarchy kept, the hold then costs nothing beyond the triplicated register's own reload
  multiplexer.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - One merge
     - LUT4
     - CCU2C
     - LUTs
     - FF
   * - Flattened, f83e4a3
     - 628
     - 221
     - 1,070
     - 617
   * - Flattened, 1768602
     - 599
     - 146
     - 891
     - 627
   * - Hierarchy kept, own logic, f83e4a3
     - 525
     - 217
     - 959
     - 230
   * - Hierarchy kept, own logic, 1768602
     - 410
     - 146
     - 702
     - 231
   * - Hierarchy kept, triplicated registers, f83e4a3
     - 258
     - 0
     - 258
     - 387
   * - Hierarchy kept, triplicated registers, 1768602
     - 273
     - 0
     - 273
     - 396

Tagger size
~~~~~~~~~~~

We cut one tagger from 3,327 to 2,646 LUT equivalents out of context, 20.5 % fewer. A LUT
equivalent here is a LUT4, and a carry cell or a 16 x 4 distributed RAM counts as two. The runs
are ``make ooc-tagger`` (``read_slang --keep-hierarchy``, ``synth_ecp5 -nowidelut``, flattened
with the copies of the triplicated registers kept) on the RTL of commit f83e4a3 and of commit
bacb2d0, nextpnr seed 1.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - One tagger, flattened
     - LUT4
     - CCU2C
     - LUT eq.
     - FF
     - EBR
     - Reached
   * - f83e4a3
     - 2,915
     - 194
     - 3,327
     - 2,422
     - 16
     - 123.1 MHz
   * - bacb2d0
     - 2,432
     - 95
     - 2,646
     - 2,285
     - 16
     - 116.9 MHz

Both have 12 distributed RAM cells in the output queue. The split below is from the same RTL
synthesized with ``-noflatten``. There a register's enable stays in its voter module, so those
figures are higher than the flattened ones. Each ring holds its own decoder, encoder and
triplicated pointers.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - One tagger, kept hierarchy, f83e4a3 / bacb2d0
     - LUT4
     - CCU2C
     - LUT eq.
     - FF
     - EBR
   * - Own logic
     - 1,745 / 1,497
     - 130 / 65
     - 2,005 / 1,627
     - 888 / 889
     - 2 / 2
   * - Input FIFO ring
     - 344 / 287
     - 34 / 15
     - 412 / 317
     - 230 / 230
     - 1 / 1
   * - Probe buffer ring
     - 339 / 282
     - 34 / 15
     - 407 / 312
     - 234 / 234
     - 1 / 1
   * - Triplicated registers of the tagger
     - 390 / 298
     - 0 / 0
     - 390 / 298
     - 582 / 444
     - 0 / 0
   * - Probe, write and clear-list SECDED decoders and encoders
     - 302 / 275
     - 0 / 0
     - 302 / 275
     - 0 / 0
     - 0 / 0
   * - Output queue
     - 33 / 35
     - 0 / 0
     - 57 / 59
     - 24 / 24
     - 0 / 0
   * - Map banks
     - 36 / 0
     - 0 / 0
     - 36 / 0
     - 468 / 468
     - 12 / 12
   * - Total
     - 3,189 / 2,674
     - 198 / 95
     - 3,609 / 2,888
     - 2,426 / 2,289
     - 16 / 16

The cuts, each in its own commit with its figure:

- Each clear list keeps one count, read from the top down, in place of a length and a read
  position, and the clear step tests the counts in place of two registered flags per map. The
  lists lose their room flag, which the probe buffer's room implies.
- The rings share one encoder between the push and the scrub write-back, take their enables into
  the pointer adders and compare their room limits as constants. The map and clear-list writes
  share their encoders with their write-backs in the same way.
- The column is split into bank and group by a long division in small tables, not by a product
  with the reciprocal.
- The bank output registers take active-high clears, which removes an inverter per reader and
  bank in front of the kept hierarchy.
- The read stages carry the scrub's address and map on, so the ECC events and the map scrub's
  read result need no multiplexer.
- The sweep and the clear step share one zero-word address. A later sweep therefore gives way to
  clear writes, which only lengthens the sweep after a double error.

Nothing that the requirements ask for was removed: every block RAM keeps its code and scrub, and
no triplicated register was made single. The map bank address multiplexers remain the largest
item (about 290 LUTs), because each of the 24 bank ports needs its probe address against the
write step's or the zero words' address. The out-of-context clock fell from 123.1 to 116.9 MHz,
still above the 107 MHz target, and the worst path is now the input FIFO's write-back choice
into its encoder. Seeds other than 1 and the lane out of context were not run.

Test plan
=========

Every case below is a testbench case, a model run or a check, and each names the unit or rule that
it tests. T18 and T19 run as the unit tests ``test_sorter_scrub`` and ``test_scrub_sched`` and
as the top-level cases below. The loss monitor alone is tested by ``test_loss_monitor``. The
results of the cases that were run are recorded with their runs.

The top-level testbench (``make tb-top`` on commit 57e5940) gives 50 passes, no failures and 4
known failures:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Known failures
     - Reason
   * - ``tb_clock_stop``
     - the design does not set D on the first frame after a SYNC that moved the counter, and it
       starts its frames about 9 crossings after the model, more than the tolerance of 3 crossings
       around such a SYNC
   * - ``tb_clock_glitch``, ``tb_clock_glitch_sync_in_loss``
     - with a glitching clock ``now_lin`` comes out of the loss 29 or 34 crossings behind, which
       the specification allows. The harness moves the case time base by the measured slip, and
       the reference model, which can't know it, still ends the loss that much later
   * - ``tb_link_frequency_offset``
     - a frequency offset on a link, where the specification allows none

The full-length runs (``make tb-top-full``, outside CI) are T5 and the full-rate figures. Under the
default link wander all 14 passed bit-exact on commit 08af44e, through the first guard probe of the
receivers. ``clock_loss_full`` passed on the transmitter's EOF report from the gearbox (commit
f1dbcd2), with every link up again at crossings 9,597 to 9,784 after the loss at 1,500 (``make tb-top-full`` at commit a4e2d83). With
and without the wander, ``full_input``, ``largest_crossing`` and ``large_then_small`` are bit-exact at 9.6 M
packets/s on every link, with a store of at most 415 entries, a lag of at most 236 crossings, and
the records in 59.2 to 60.0 % of the output symbol slots. The testbench notes give the table and
the run.

Line coverage (``make tb-top-coverage``) is 92.5 %, 2,386 of 2,580 RTL lines over 54 runs, on
commit 08af44e. It was 97.8 % of 1,385 lines on the previous release.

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
     - packet discarded, link marked missing up to sync + 505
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
   * - T24
     - SPI transactions at 2.5 MHz and slower: writes, reads of every length after the header,
       short headers, reserved bits, writes of 47, 49 and 64 bits, a reset during a transaction
     - no write or read strobe for a malformed transaction, one error each, zeros on
       ``spi_miso``, the first transaction after a reset served
     - SPI slave (unit test ``test_spi_slave``)
   * - T25
     - Every configuration register at and beyond its limits, reset requests, core reads in and
       out of a core reset, counts past their wraps and across a link-rx reset, single and
       double upsets in the counter RAM
     - refused values flagged and kept, copies reloaded, the crossing counter's copy kept through
       a core reset, void_read only in reset, counters exact, a double error clears its pair and
       is counted
     - host port (unit test ``test_host``)
