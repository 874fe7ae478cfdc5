=============================
Kallichore readout: interface
=============================

This note gives what the main image shows at its pins and host registers, fully enough to verify
from. The reasons and the arithmetic behind the rules are in the specification. The pins below are
those of the committed constraint file (``constr/kc_top.lpf``), and ``flow/pins.py`` checks that
file against the Trellis database for the CABGA381 package.

This release builds the links, the lanes, the timing commands, the reset sequencer, the scrubber,
the ECC log, the host port with its registers and event counters, the flash access and the golden
image.

Ports
=====

Every LVDS port is placed by its true pin, and the complement pin follows it. The 100 ohm
termination of every LVDS input is on the board (board assumption). Banks 2, 3, 6 and 7 run at
2.5 V and banks 0, 1 and 8 at 3.3 V.

.. list-table::
   :header-rows: 1
   :widths: 14 6 11 6 7 12 14 30

   * - Port
     - Dir
     - Pin (P/N)
     - Bank
     - Side
     - Standard
     - Clock
     - Use
   * - ``link_in[0]``
     - in
     - E4/D5
     - 7
     - left
     - LVDS
     - lrx (IDDRX2F)
     - front-end link 0, lane 0
   * - ``link_in[1]``
     - in
     - F4/E3
     - 7
     - left
     - LVDS
     - lrx
     - link 1, lane 0
   * - ``link_in[2]``
     - in
     - A2/B1
     - 7
     - left
     - LVDS
     - lrx
     - link 2, lane 0
   * - ``link_in[3]``
     - in
     - C1/D1
     - 7
     - left
     - LVDS
     - lrx
     - link 3, lane 1
   * - ``link_in[4]``
     - in
     - H4/G5
     - 7
     - left
     - LVDS
     - lrx
     - link 4, lane 1
   * - ``link_in[5]``
     - in
     - G3/F3
     - 7
     - left
     - LVDS
     - lrx
     - link 5, lane 1
   * - ``link_in[6]``
     - in
     - G2/F1
     - 6
     - left
     - LVDS
     - lrx
     - link 6, lane 2
   * - ``link_in[7]``
     - in
     - J4/J5
     - 6
     - left
     - LVDS
     - lrx
     - link 7, lane 2
   * - ``link_in[8]``
     - in
     - K2/J1
     - 6
     - left
     - LVDS
     - lrx
     - link 8, lane 2
   * - ``link_in[9]``
     - in
     - M4/N5
     - 6
     - left
     - LVDS
     - lrx
     - link 9, lane 3
   * - ``link_in[10]``
     - in
     - N3/M3
     - 6
     - left
     - LVDS
     - lrx
     - link 10, lane 3
   * - ``link_in[11]``
     - in
     - N2/M1
     - 6
     - left
     - LVDS
     - lrx
     - link 11, lane 3
   * - ``xing_clk``
     - in
     - A4/A5
     - 7
     - left
     - LVDS
     - 40 MHz, ULC_GPLL0T_IN
     - crossing clock, reference of both PLLs and of the loss monitor's divider
   * - ``cmd_in``
     - in
     - C4/B4
     - 7
     - left
     - LVDS
     - core (IDDRX1F)
     - timing commands, 80 Mb/s
   * - ``link_out[0]``
     - out
     - D18/E17
     - 2
     - right
     - LVDS
     - ltx (ODDRX2F)
     - output link 0, lane 0
   * - ``link_out[1]``
     - out
     - F17/G18
     - 2
     - right
     - LVDS
     - ltx
     - output link 1, lane 0
   * - ``link_out[2]``
     - out
     - H18/H17
     - 2
     - right
     - LVDS
     - ltx
     - output link 2, lane 0
   * - ``link_out[3]``
     - out
     - K16/K17
     - 2
     - right
     - LVDS
     - ltx
     - output link 3, lane 1
   * - ``link_out[4]``
     - out
     - C20/D19
     - 2
     - right
     - LVDS
     - ltx
     - output link 4, lane 1
   * - ``link_out[5]``
     - out
     - E20/F19
     - 2
     - right
     - LVDS
     - ltx
     - output link 5, lane 1
   * - ``link_out[6]``
     - out
     - L16/L17
     - 3
     - right
     - LVDS
     - ltx
     - output link 6, lane 2
   * - ``link_out[7]``
     - out
     - N16/M17
     - 3
     - right
     - LVDS
     - ltx
     - output link 7, lane 2
   * - ``link_out[8]``
     - out
     - N19/N20
     - 3
     - right
     - LVDS
     - ltx
     - output link 8, lane 2
   * - ``link_out[9]``
     - out
     - P20/R20
     - 3
     - right
     - LVDS
     - ltx
     - output link 9, lane 3
   * - ``link_out[10]``
     - out
     - T19/R18
     - 3
     - right
     - LVDS
     - ltx
     - output link 10, lane 3
   * - ``link_out[11]``
     - out
     - U18/U17
     - 3
     - right
     - LVDS
     - ltx
     - output link 11, lane 3
   * - ``osc_clk``
     - in
     - B11
     - 0
     - top
     - LVCMOS33
     - 25 MHz, PCLKT0_0
     - local oscillator
   * - ``spi_sck``
     - in
     - A12
     - 1
     - top
     - LVCMOS33
     - osc (synchronized)
     - host SPI clock
   * - ``spi_cs_n``
     - in
     - A13
     - 1
     - top
     - LVCMOS33
     - osc (synchronized)
     - host SPI select, active low
   * - ``spi_mosi``
     - in
     - B13
     - 1
     - top
     - LVCMOS33
     - osc (synchronized)
     - host SPI data in
   * - ``spi_miso``
     - out
     - C13
     - 1
     - top
     - LVCMOS33
     - osc
     - host SPI data out
   * - ``alarm``
     - out
     - A14
     - 1
     - top
     - LVCMOS33
     - osc
     - high while a masked alarm condition holds
   * - ``reconfig_n``
     - out
     - C14
     - 1
     - top
     - LVCMOS33
     - osc
     - to PROGRAMN, low for 10 us to reconfigure

Output link k belongs to lane k div 3, like input link k. Lane L takes input links 3L to 3L + 2,
and input link 3L + k is ASIC k of the sensor, counted from the left.

The flash access has three ports on the configuration pins of bank 8 (3.3 V). The flash clock
leaves on the dedicated MCLK pin through the USRMCLK primitive and is not a port. The main image
holds ``flash_cs_n`` high until its host port reaches the flash registers.

.. list-table::
   :header-rows: 1
   :widths: 20 8 10 10 52

   * - Port
     - Dir
     - Pin
     - Bank
     - Function of the pin
   * - ``flash_cs_n``
     - out
     - R2
     - 8
     - CSSPIN
   * - ``flash_mosi``
     - out
     - W2
     - 8
     - D0/MOSI
   * - ``flash_miso``
     - in
     - V2
     - 8
     - D1/MISO

Input links
===========

Each input link carries 8b/10b symbols (IEEE 802.3 clause 36) at 480 Mb/s, each symbol sent bit
``a`` first. The data characters carry 40-bit packets, most significant byte first:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [39:28]
     - crossing number within the orbit, 12-bit Gray code
   * - [27:21]
     - super-pixel column, 0 .. 127
   * - [20:15]
     - super-pixel row, 0 .. 63
   * - [14:7]
     - hit map
   * - [6:0]
     - CRC-7, polynomial 0x09, initial 0, bit 39 first, no reflection, no final XOR

Packets may follow back to back with no idle character. K28.5 may appear anywhere, also inside a
packet, and is dropped. Any other K character, an invalid symbol or a running disparity error is a
code error. A packet with a code error, a CRC error or a crossing number of the orbit length in
force or more is dropped and counted on its link. The front end runs from the same machine clock as the
crossing clock, so the input links have a frequency tolerance of zero and the link phase is fixed
apart from slow drift. The receiver tracks a phase drift of at most about 23 ps per ms (0.011 UI
per ms), one DELAYF tap per guard probe every 1.09 ms. A phase wander that stays inside the eye
found at alignment needs no tracking. The receiver needs an eye of at least 8 DELAYF taps, about 200 ps with the assumed tap of 25 ps
(assumed figure), out of the 2,083 ps bit.

A link aligns without idle characters or commas. The link loopback unit test (``make test-unit``)
aligned at full rate in 21,252 to 22,230 link cycles (about 0.18 ms), and the bound is about
136,000 link cycles (1.13 ms). A dead line was declared lost in 15 to 82 link cycles, inside the
limit of 64 crossings (192 link cycles). One flipped bit or one corrupted comma never declares a
link lost. A corrupted comma takes a character position and shifts the packet phase, which the
receiver repairs after two failed packets. The packets lost on the way are counted. A link that drifts
by one DELAYF tap loses a few packets, counted as CRC errors.

Timing commands
===============

``cmd_in`` idles at 0 and carries 16-bit commands at 80 Mb/s, most significant bit first,
synchronous to the crossing clock:

.. code-block:: text

   bit 15     14..11     10..7      6..0
   1 (start)  code[3:0]  arg[3:0]   check[6:0] = CRC-7 over {code, arg}

A command starts on a rising edge of ``xing_clk``. At least four idle bits separate two commands,
and the decoder needs at least one bit time of idle line before a start bit. The argument is sent as zero and ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Code
     - Command
     - Seen at the ports
   * - 0x1
     - SYNC
     - ``now_bx`` is ``sync_offset`` in the crossing that starts two crossings after the crossing
       holding the last command bit. A SYNC moves the counter only at power-up and after a clock
       loss, when every link is marked. While links are up, every SYNC is in step
   * - 0x2
     - ORBIT_RESET
     - the orbit count is 0 from that same crossing
   * - 0x3
     - CORE_RESET
     - lanes restart as the specification's lane restart rule states: every crossing from K up to
       E + 15 is sent again empty with the bad mark, and the frame at K carries D. The crossing
       counter keeps running, and the input links stay up and unmarked
   * - 0x4
     - LINK_RX_RESET
     - every input link is lost and realigns, marks as for a lost link
   * - 0x5
     - LINK_TX_RESET
     - every output link sends K28.5 for a few crossings, and the frames queued at the reset are
       lost. As the specification's lane restart rule states, every crossing from K up to the last
       crossing taken is sent again empty with the bad mark, and the frame at K carries D
   * - 0x6
     - COUNTER_RESET
     - every event counter reads 0 afterwards

A bad check, or a good check with another code, is counted as a bad command and has no other
effect. The decoder takes two samples per bit and uses, for every bit of a command, the sample
position that first showed the start bit. That sample lies between 0 and 6.25 ns after the bit
edge, and the phase is fixed by the PLL, which is locked to the crossing clock. The timing budget
assumes at least 1.5 ns between the sample and either bit edge (assumed figure), which the board
phase must give.

Output links
============

Each output link carries 8b/10b symbols at 480 Mb/s, bit ``a`` first. A link sends K28.5 when it
has nothing queued and sends one K28.5 whenever ``comma_interval`` symbols have gone out since the
last one, also inside a frame. A receiver drops every K28.5. Between K28.5 characters a link
carries whole frames back to back. Output links start sending K28.5 as soon as the link-tx domain
leaves reset.

Frames
------

A lane sends one frame per group of 16 crossings whose linear count ``lin[3:0]`` runs 0 to 15,
also when the group is empty. Each frame goes whole to the lane's output link with the fewest
framer buffer words queued (ties to the lowest index), so the order of frames on one link is the
crossing order, and the frames of a lane interleave over its three links. A frame carries at most
459 records. Further records of its crossings are dropped and counted, and their crossing is
marked bad. Legal input gives at most 357 records in 16 crossings, so this is never seen then.
A double-bit error in a framer buffer word inverts the CRC of its frame, so the frame is rejected.
A frame being sent when the core or the link-tx domain resets is cut on the line, and frames from
K on come again after the restart. A frame can therefore arrive twice, first in full and then empty
with the bad mark, but a link never carries an earlier frame after a later one.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Order
     - Symbols
     - Content
   * - 1
     - 1
     - SOF, K27.7 (0xFB)
   * - 2
     - 4
     - H0 = ``{M, D, lane[1:0], bx[11:8]}``, H1 = ``bx[7:0]``, H2 = ``orbit[15:8]``,
       H3 = ``orbit[7:0]``, crossing number and orbit count of the first crossing
   * - 3
     - 3 each
     - records of the 16 crossings in crossing order, each big-endian
   * - 4
     - 8
     - record count of each crossing, one nibble per crossing, crossing 0 in the high nibble of
       the first byte, 15 meaning escape
   * - 5
     - 2 each
     - full record count of each escaped crossing in crossing order, big-endian
   * - 6
     - 8, only if M
     - marks of each crossing, one nibble ``{bad, miss2, miss1, miss0}`` per crossing, same order
   * - 7
     - 2
     - CRC-16/CCITT-FALSE (0x1021, initial 0xFFFF, MSB first, no final XOR) over H0 to the last
       byte of block 6
   * - 8
     - 1
     - EOF, K29.7 (0xFD)

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Record bits
     - Field
   * - [23:22]
     - ASIC within the sensor, 0 .. 2 (the link index within the lane)
   * - [21:15]
     - super-pixel column within the ASIC
   * - [14:9]
     - super-pixel row
   * - [8:1]
     - hit map
   * - [0]
     - isolated: no packet for any of the eight neighbors in the same crossing, whatever its hit
       map, across ASIC edges inside the sensor

The records of one crossing may come in any order, and a super-pixel can appear twice in one
crossing. M is set when any crossing of the frame has a mark. D is set on the first frame of a lane
after it restarts and on the first frame after a SYNC that moved the crossing counter. ``miss[k]``
says that the crossing may lack records of ASIC k, and ``bad`` that it may lack records or carry
wrong isolated flags. The orbit length is not a multiple of 16, so the crossing numbers of a frame
continue over the orbit boundary with the orbit length in force.

A frame for a crossing leaves at least 576 crossings (14.4 us) after the crossing, and later by the
readout lag and the queues. Frames of one lane never go out of crossing order on one link, but
frames on different links of the lane may arrive out of order with each other.

After power-up a lane starts with the first group whose ``lin[3:0]`` is 0 after its sweep, and
that frame carries D. After a core reset, a clock loss or a link-tx reset it starts again at K. After power-up or a loss of the crossing clock, the crossing
numbers follow the unsynchronized counter until the first SYNC, every crossing carries
``miss[2:0]`` (a crossing sent again after a clock loss only while it is at most 1,600 crossings
old, and ``bad`` alone after that), and crossings up to 505 after the SYNC still carry ``miss[2:0]``. A core reset alone
leaves the counter running and the links that are up unmarked. The first frame after a SYNC that moved the counter is to carry D,
which is not built yet.

Host port
=========

The host port is an SPI slave in the osc domain. It holds the registers below, copies the
configuration into the domains that use it, reads the core-domain registers through a handshake and
keeps the event counters in one block RAM pair.

Protocol
--------

The host port is an SPI slave in mode 0: ``spi_sck`` idles low, ``spi_mosi`` is sampled on the
rising edge and ``spi_miso`` changes after the falling edge, most significant bit first. The osc
domain samples ``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` through two-flop synchronizers, so
``spi_sck`` may run at up to 2.5 MHz. Each half period then lasts five osc cycles, and
``spi_miso`` is valid 120 ns after the falling edge, 80 ns before the next rising edge.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - SPI timing at 2.5 MHz
     - Figure
     - Source
   * - half period of ``spi_sck``
     - 200 ns
     - limit of this port
   * - falling edge to its first osc sample
     - 40 ns
     - one osc period at most
   * - second synchronizer flop and the ``spi_miso`` register
     - 80 ns
     - two osc periods
   * - ``spi_sck`` input buffer, ``spi_miso`` clock-to-out and output buffer
     - 10 ns
     - assumed (LVCMOS33, 8 mA)
   * - board traces, both ways
     - 2 ns
     - assumed
   * - host setup time of ``spi_miso``
     - 10 ns
     - assumed
   * - margin before the rising edge
     - 58 ns
     - remainder

``spi_mosi`` is sampled at the osc edge that first sees ``spi_sck`` high, up to 40 ns after its
rising edge, through a chain of the same depth. It must therefore stay steady for 50 ns after the
rising edge, which mode 0 gives with a whole half period. The chain is 200 - 58 = 142 ns deep at
the ``spi_miso`` side, so the port would still work at 3.5 MHz. The host must hold ``spi_cs_n``
low for at least a half period before the first rising edge and after the last falling edge, and
high for at least 200 ns between transactions.

A transaction starts when ``spi_cs_n`` falls and ends when it rises. It begins with a 16-bit
header:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Header bits
     - Meaning
   * - [15]
     - 1 write, 0 read
   * - [14:10]
     - reserved, must be 0
   * - [9:0]
     - register address (32-bit registers)

A write sends 32 data bits after the header and acts when ``spi_cs_n`` rises after exactly 48
bits. A read sends 8 turnaround bits after the header, during which ``spi_miso`` is 0, and then
shifts out the 32-bit register. The register value is taken when the last header bit is sampled.
Further clocks shift out zeros, and a read may end at any bit after its header. Reads have no side
effect. A transaction with a reserved bit set, a write with another bit count than 48, or any
transaction that ends within its header (1 to 15 bits) has no effect, returns zeros and sets the
host error flag. A chip select pulse without clocks does nothing. ``spi_miso`` is 0 outside a read.

We chose a 10-bit address because the map has about 200 registers, mostly event counters. A 7-bit
address in the command byte would need a page register, which is extra state that a lost
transaction or an upset can leave wrong. The turnaround byte gives 3.2 us at 2.5 MHz, which covers a
read through the handshake into the core domain and a read of the counter RAM with its check.

Register map
------------

All registers are 32 bits. Unused bits read 0 and writes to them have no effect. Configuration
registers are triplicated in the osc domain and copied into each domain that uses them. A value
outside the legal range is not written and sets the host error flag, and so does a write to a
read-only or unused address. A read of an unused address returns 0. Registers marked "core" are
read through the handshake into the core domain.

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - R
     - 0x4B430101
     - [31:16] 0x4B43, [15:8] image (0x01 main, 0x02 golden), [7:0] register map version 1
   * - 0x001
     - STATUS
     - R
     -
     - see the status bits below
   * - 0x002
     - STATUS_CLEAR
     - W
     -
     - a 1 clears the matching sticky bit of STATUS
   * - 0x003
     - RESET
     - W
     -
     - [31:16] must be 0x5253. [0] core, [1] link-rx, [2] link-tx, [3] host port, [4] event
       counters. Requests act when ``spi_cs_n`` rises. The domain resets go to the reset
       sequencer like the reset commands. The host port reset restarts the SPI slave and the
       flash block for 8 osc cycles, which end at most 480 ns after ``spi_cs_n`` rises. The
       host waits 1 us before its next transaction, so that transaction is always served
   * - 0x004
     - ALARM_MASK
     - RW
     - 0x00390100
     - [21:8] ``alarm`` is high while any bit of STATUS[21:8] with its mask bit set is 1. Bit 10
       is STATUS[10], the alarm itself, and has no effect
   * - 0x010
     - ORBIT_LEN
     - RW
     - 3,564
     - [12:0] orbit length, 2,048 .. 4,096 and above SYNC_OFFSET. The next SYNC puts the written
       value in force, and only a power-up returns the length in force to 3,564. A register
       write, a core reset or a clock loss never changes it. The crossing counter, the packet
       ages, the frame headers and the receivers' range check use the length in force
   * - 0x011
     - SYNC_OFFSET
     - RW
     - 0
     - [11:0] value loaded by SYNC, below ORBIT_LEN, taken at the next SYNC
   * - 0x012
     - COMMA_INTERVAL
     - RW
     - 256
     - [15:0] symbols between output commas, 0 (off) or 64 .. 65,535
   * - 0x013
     - LINK_ENABLE
     - RW
     - 0xFFF
     - [11:0] one bit per input link. A disabled link is discarded and marked missing, and after
       it is enabled it counts as a returning lost link
   * - 0x014
     - LINK_LOSS
     - RW
     - 0x00001030
     - [5:0] loss limit of the receiver score (default 48), [13:8] score step of one error
       (default 16), both 1 .. 63
   * - 0x015
     - CLOCK_LOSS
     - RW
     - 16
     - [7:0] osc cycles without a crossing-clock divider edge before clock loss, 8 .. 255
   * - 0x016
     - SCRUB_CONTROL
     - RW
     - 1
     - [0] scrubbing enabled
   * - 0x020
     - LINK_ALIGNED
     - R
     -
     - [11:0] receiver locked, per link
   * - 0x021
     - LINK_MARKED
     - R, core
     -
     - [11:0] link has a missing mark open or not yet read out (the merge's ``mark_on``)
   * - 0x022
     - LINK_LOST_SEEN
     - R, W1C
     - 0
     - [11:0] sticky, link declared lost since the last clear
   * - 0x028 + L
     - LANE_LAG
     - R, core
     -
     - lane L: [11:0] readout lag now, [27:16] largest since the last clear or core power-up.
       A lag of 2,048 or more means that the readout is ahead and is not taken as largest
   * - 0x02C + L
     - LANE_STORE
     - R, core
     -
     - lane L: [12:0] store entries in use now, [28:16] largest since the last clear
   * - 0x030 + L
     - LANE_QUEUES
     - R, core
     -
     - lane L: [9:0] largest tagger input FIFO fill, [25:16] largest framer buffer fill in words
       over the lane's three links, both since the last lane reset. LANE_MAX_CLEAR does not
       clear them, because the tagger and the framer keep them
   * - 0x034
     - LANE_MAX_CLEAR
     - W
     -
     - any write clears the largest values of LANE_LAG and LANE_STORE of every lane
   * - 0x035
     - CROSSING
     - R, core
     -
     - [11:0] ``now_bx``, [27:16] ``now_lin``
   * - 0x036
     - ORBIT
     - R, core
     -
     - [15:0] ``orbit_cnt``
   * - 0x040
     - LOG_COUNT
     - R, core
     -
     - [9:0] entries waiting in the ECC log, 0 .. 512
   * - 0x041
     - LOG_ENTRY
     - R, core
     -
     - [28:0] oldest entry, 0 when the log is empty
   * - 0x042
     - LOG_POP
     - W, core
     -
     - any write removes the oldest entry
   * - 0x048
     - SCRUB_PASSES
     - R, core
     -
     - full passes of the 4,096-word scrub address since power-up
   * - 0x049
     - SCRUB_PASS_TIME
     - R, core
     -
     - core cycles of the last full pass, 262,144 when every tick is served
   * - 0x04A
     - SCRUB_MISSES
     - R, core
     -
     - scrub ticks that an owner did not serve
   * - 0x050
     - FLASH_CONTROL
     - RW
     - 0
     - [2:0] bytes per transfer, 1 .. 4, [8] release chip select after the transfer
   * - 0x051
     - FLASH_DATA
     - RW
     -
     - write: bytes to send, first byte in [31:24], starts a transfer. Read: bytes received,
       last byte in [7:0]
   * - 0x052
     - FLASH_STATUS
     - R
     -
     - [0] transfer busy, [1] last request refused, [2] CRC check busy
   * - 0x053
     - FLASH_CHECK_BASE
     - RW
     - 0x400000
     - [23:0] first byte of the CRC-32 check
   * - 0x054
     - FLASH_CHECK_LENGTH
     - RW
     - 0
     - [23:0] bytes of the CRC-32 check
   * - 0x055
     - FLASH_CHECK_START
     - W
     -
     - any write starts the CRC-32 check
   * - 0x056
     - FLASH_CHECK_RESULT
     - R
     -
     - CRC-32 of the last check
   * - 0x058
     - BOOT_CONTROL
     - W
     -
     - [31:16] must be 0x4254. [0] start the main image (golden image), [1] cancel the hold-off
       (golden image), [2] return to the golden image (main image)
   * - 0x059
     - BOOT_STATUS
     - R
     -
     - [1:0] valid mark (0 not checked, 1 checking, 2 valid, 3 invalid), [2] hold-off running,
       [31:16] seconds of hold-off left
   * - 0x05A
     - BOOT_HOLDOFF
     - RW
     - 30
     - [15:0] seconds before the golden image starts the main image by itself, 0 never
   * - 0x100 .. 0x1AF
     - counters
     - R
     - 0
     - event counters, below

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - STATUS bit
     - Name
     - Meaning
   * - 0
     - left_lock
     - left PLL locked
   * - 1
     - right_lock
     - right PLL locked
   * - 2
     - crossing_clock
     - crossing clock present
   * - 3, 4, 5
     - core_reset, lrx_reset, ltx_reset
     - domain held in reset, or a FIFO side of the domain flushed by the sequencer
   * - 6
     - sweeping
     - a lane is sweeping its RAMs
   * - 7
     - synced
     - a SYNC has arrived since the crossing counter was last reset
   * - 8
     - link_marked
     - any bit of LINK_MARKED set
   * - 9
     - log_waiting
     - ECC log not empty
   * - 10
     - alarm
     - the ``alarm`` output
   * - 16
     - clock_lost_seen
     - sticky, STATUS[2:0] fell from all ones
   * - 17
     - void_read
     - sticky, a core register read returned 0 because the core was in reset, the crossing
       clock was lost or the core did not answer within 48 osc cycles
   * - 18
     - host_error
     - sticky, a transaction was malformed, a value was out of range, a write went to a
       read-only or unused address, or the flash block refused a value of FLASH_CONTROL or the
       BOOT_CONTROL key. A refused flash transfer sets only FLASH_STATUS[1]
   * - 19
     - dbe_seen
     - sticky, a double-bit error count of any RAM class moved (within 50 us of the error)
   * - 20
     - store_high_seen
     - sticky, a lane store held more than 2,048 entries
   * - 21
     - log_overflow_seen
     - sticky, the count of ECC errors not logged moved (within 50 us)

Until the core domain leaves its first reset, bits 6 to 9 are free.

Event counters
--------------

Every counter is 32 bits, counts from 0 after power-up or a counter reset, and wraps at 2^32.
Events are counted in their own domain by 16-bit counts that wrap. The host port visits the 88
counter pairs in turn, about one every 9 osc cycles. For each pair it asks the source domains for
their counts through a toggle handshake, takes the difference to the counts it kept from the last
visit and adds it to the counter RAM. A round takes about 31 us, so a counter shows an event within
50 us. Link counts are taken by their low 10 bits and lane counts by their low 12 bits, which
holds while they count below 1,024 and 4,096 events per visit. A link counts at most one event of
each kind per packet, 9.6 M/s or 480 in the 50 us between two visits, and a lane at most 28.8 M/s
or 1,440. Command counts are taken by their low 8 bits, because commands are at least 250 ns
apart (200 in 50 us). The host port keeps its own counts of counter RAM errors, domain resets and
host errors in 8 bits, because the RAM is read about 200 times in a round and resets and host
errors are at least 600 ns apart. The other counts are taken by all 16 bits.

The counter RAM holds 512 words of 64 data bits and 8 check bits in two block RAMs. Word n holds
counters 2n (bits [31:0]) and 2n + 1 (bits [63:32]) of the map below, and word 256 + n keeps the
last counts taken for them. The port scrubs one word every 64 osc cycles, the whole RAM every
1.3 ms, and writes back a corrected single error. A double error in a counter word sets that pair
of counters to 0, and one in a word of last counts loses the events of one visit. Both are counted
as class 9 and leave the word to be rewritten at the next visit. A read that finds a double error
returns 0.

A read returns one RAM word, so both halves of a pair are always from one visit. Counters of
different pairs are up to one round apart, and no read returns a set of counters taken at one
instant. To compare counters, read them twice at least 50 us apart.

A counter reset (COUNTER_RESET or RESET[4]) writes every counter word to 0 in 88 osc cycles, and
reads in that time return 0. Events since the last visit of a pair are added to it afterwards.
When a source domain is reset, its counts restart at 0. The host port sees the reset request and
takes the counts of the first visit after it whole, so events between the last visit and the reset
(at most 50 us) are lost and nothing is counted twice. A source domain without a clock costs one
time-out of 32 osc cycles and is skipped until it answers.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Address
     - Counter
   * - 0x100 + 8k + 0
     - link k: good packets
   * - 0x100 + 8k + 1
     - link k: CRC errors
   * - 0x100 + 8k + 2
     - link k: code errors
   * - 0x100 + 8k + 3
     - link k: range errors (crossing number of the orbit length in force or more)
   * - 0x100 + 8k + 4
     - link k: packets refused by the full receive FIFO. Packets that the merge discards for a
       mark, a disabled link or a sweep are not counted per link in this release
   * - 0x100 + 8k + 5
     - link k: times declared lost
   * - 0x100 + 8k + 6
     - link k: alignments completed
   * - 0x160 + 8L + 0
     - lane L: late packets, the merge's (more than 1,023 crossings old) and the sorter's
   * - 0x160 + 8L + 1
     - lane L: early packets
   * - 0x160 + 8L + 2
     - lane L: overrun packets
   * - 0x160 + 8L + 3
     - lane L: packets dropped for a full store
   * - 0x160 + 8L + 4
     - lane L: leaks (abandoned lists and dropped free entries)
   * - 0x160 + 8L + 5
     - lane L: list walks stopped at 4,096 steps. The sorter has no count of them in this
       release, and the counter stays 0
   * - 0x160 + 8L + 6
     - lane L: records taken by the framer
   * - 0x160 + 8L + 7
     - lane L: frames sent
   * - 0x180 + 2c
     - RAM class c: single-bit errors corrected
   * - 0x181 + 2c
     - RAM class c: double-bit errors found
   * - 0x1A0
     - SYNC commands
   * - 0x1A1
     - SYNC commands that moved the counter
   * - 0x1A2
     - bad commands
   * - 0x1A3
     - crossing clock or PLL lock losses
   * - 0x1A4
     - ORBIT_RESET commands
   * - 0x1A5, 0x1A6, 0x1A7
     - core, link-rx and link-tx resets
   * - 0x1A8
     - ECC errors not logged
   * - 0x1A9
     - host errors
   * - 0x1AA
     - symbols lost at a full transmit FIFO. The lane holds a symbol until its transmit FIFO
       takes it, so no symbol is lost and the counter stays 0

A receiver counts every packet that it drops once, by the first of its faults in this order:
code error, CRC error, range error. A packet with a code error is therefore not counted as a CRC
error however many of its characters are bad, and the range is checked only on packets that pass
their CRC. A code error outside a packet, such as one in a corrupted K28.5, is counted with the
packet whose position it takes. A corrupted comma that shifts the packet phase gives two counts,
one for each failed window, for the one packet it costs.

The RAM classes c are 0 store payload, 1 store next pointer, 2 free list, 3 bucket table, 4 tagger
input FIFO, 5 tagger maps, 6 probe buffer and clear lists, 7 framer buffers, 8 ECC log and 9 event
counter RAM. Classes 0 to 8 and the errors not logged come from the ECC log. A second error of
one lane in the same cycle is counted as not logged and not in its class (ECC log, Where requests
meet).

Every source count is a 16-bit value that wraps. In this release the counts of the merge and the
framer saturate at 65,535 instead of wrapping, so their counters stop after 65,535 events since
the lane's last reset, and so does the count of SYNC commands that moved the counter.

ECC log entry
-------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [28]
     - 1 double-bit error, 0 corrected single-bit error
   * - [27]
     - 1 found by the scrubber, 0 by a functional read
   * - [26:25]
     - lane (0 for the ECC log itself)
   * - [24:21]
     - RAM class, as for the counters
   * - [20:17]
     - instance within the class (map banks 3 x map + bank, probe buffer 0 or clear lists 1,
       framer buffer link)
   * - [16:5]
     - word address
   * - [4:0]
     - 0

Flash access and boot
---------------------

The flash master drives the configuration flash in SPI mode 0 at 12.5 MHz, half the osc rate.
Each bit on ``flash_mosi`` lasts two osc cycles, with MCLK rising in its middle, and the first bit
of a command comes with the fall of ``flash_cs_n``. A flash transfer shifts FLASH_CONTROL[2:0] bytes out of FLASH_DATA and captures as many bytes in. The
chip select stays low between transfers until a transfer with FLASH_CONTROL[8] set ends, so a
flash command of any length is a series of transfers. The clock rests low between transfers, and
the chip select stays high for at least four osc cycles (160 ns) between commands. A write to
FLASH_DATA while a transfer or a CRC check is busy is ignored and sets FLASH_STATUS[1], and so is
FLASH_CHECK_START while a transfer, a check or an open command is in progress. An accepted
transfer clears FLASH_STATUS[1].

The master judges each transfer before its first bit and refuses the commands that could write
below 0x400000, so the golden image can't be overwritten from the host. A refused transfer is never
sent, its chip select is released and FLASH_STATUS[1] is set. The flash then drops the command,
because it has seen at most the opcode.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Opcode
     - Rule
   * - 0x02, 0x32 (page program), 0x20, 0x52, 0xD8 (erase)
     - refused when the first address byte is below 0x40
   * - 0xC7, 0x60 (chip erase), 0xB7 (4-byte addresses), 0x12, 0x34, 0x21, 0x5C, 0xDC
     - always refused
   * - any other
     - sent

The CRC-32 check reads FLASH_CHECK_LENGTH bytes from FLASH_CHECK_BASE with the read command 0x03
and gives their CRC-32 in FLASH_CHECK_RESULT (IEEE 802.3 polynomial, reflected, initial value and
final inversion 0xFFFFFFFF, as zlib computes it). A check first reads the status register (0x05)
until its bit 0 is clear, so it never reads a flash that is still writing. After 2^22 status reads
(about 7 s) it gives up and leaves FLASH_CHECK_RESULT unchanged. A check of length 0 gives 0.

``reconfig_n`` goes low for 250 osc cycles (10 us) to start another image, and the device then
loads the image at the running image's boot address. In the main image a BOOT_CONTROL write with
bit 2 does this at once. In the golden image a start, by BOOT_CONTROL[0] or when the hold-off
ends, first checks the valid mark of the main slot and then the CRC-32 of the slot over the length
that the mark gives, and drives ``reconfig_n`` only if both pass. Otherwise BOOT_STATUS shows the
mark invalid and the golden image keeps running. The check waits until no transfer is busy and no
command is open, and host transfers are refused while it runs.

The valid mark is the first 12 bytes of the sector at 0x7F0000, each word most significant byte
first:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Address
     - Content
   * - 0x7F0000
     - magic word 0x4B43564D
   * - 0x7F0004
     - length of the main slot content in bytes, from 0x400000, 1 .. 0x3F0000
   * - 0x7F0008
     - CRC-32 of that content

The hold-off starts at power-up from BOOT_HOLDOFF (30 s) and counts whole seconds of the osc clock.
BOOT_CONTROL[1] stops it. A write to BOOT_HOLDOFF starts it again from the new value, or stops it
for 0. A start request while a check runs is ignored. Once a check has failed, the golden image
starts nothing by itself until the next power-up or BOOT_HOLDOFF write.

Golden image
------------

The golden image has the pins and I/O standards of the main image. The input links run the same
receivers as the main image, with the range check at the default orbit length of 3,564, and every
output link sends K28.5 characters of alternating disparity. ``alarm`` is held low, ``cmd_in`` is not used, and the host port speaks the protocol
above. Its registers are those below, and every other address reads 0 and ignores writes, and a write there sets no ``host_error``.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - R
     - 0x4B430201
   * - 0x001
     - STATUS
     - R
     - [0] left PLL ready, [1] right PLL ready, [4] link-rx domain in reset, [17] void_read,
       [18] host_error, as in the main image
   * - 0x002
     - STATUS_CLEAR
     - W
     - a 1 in bit 17 or 18 clears that sticky bit
   * - 0x020
     - LINK_ALIGNED
     - R
     - [11:0] receiver locked, per link
   * - 0x022
     - LINK_LOST_SEEN
     - R, W1C
     - [11:0] sticky, link declared lost since the last clear
   * - 0x050 .. 0x05A
     - flash and boot
     - R, W
     - as in the main image
   * - 0x060 + k
     - LINK_EYE
     - R, link-rx
     - link k: [6:0] chosen sampling tap, [15:8] width of the eye found by the last scan in
       taps, [16] receiver locked
   * - 0x100 + 8k + n
     - link counters
     - R, link-rx
     - link k, n as in the main image: 0 good packets, 1 CRC errors, 2 code errors, 3 range
       errors, 5 times declared lost, 6 alignments completed. 16 bits, wrapping, cleared by a
       link-rx reset. 4 and 7 read 0

Registers marked "link-rx" are read through a handshake with the link-rx domain, which answers
within a few osc cycles. A read that gets no answer within 48 osc cycles, because the domain is
in reset or has no clock, returns 0 and sets void_read.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - Bucket of crossing R
     - insert (port A) and readout (port B)
     - The readout waits until every slot issued for that bucket has written. A packet issued in
       the cycle that R equals its crossing is late, except while the readout holds R after a
       restart, when it is accepted. Every accepted packet leaves with its crossing.
   * - Bucket word
     - two inserts one slot apart
     - the second takes the first's word from the write-back register, both records are kept
   * - Bucket of crossing R
     - readout and a full list queue or output more than 1,023 crossings behind
     - the readout waits and inserts go on, judged by the late rule against the R that has not
       moved
   * - Bucket word
     - scrub slot and readout
     - the readout waits for the scrub slot as for an insert, and the scrub writes back only if
       no insert wrote the word since its read
   * - Any RAM word
     - scrub write-back and functional write
     - the functional write wins, and the scrub write-back is dropped
   * - Map bank
     - scrub and probe
     - the probe goes first. From the 23rd cycle after the tick a scrub takes the probe's slot,
       which delays the probe by one cycle for each of the four maps and their write-backs. The
       write step waits for the read of the map it writes and for a write-back
   * - Store entry
     - insert and list walk
     - never the same entry, because a list is walked only after its bucket is read and no insert
       reaches it afterwards
   * - Host register in the core
     - host access during a core reset or clock loss
     - reads return 0 and set ``void_read``, LANE_MAX_CLEAR and LOG_POP are dropped, writes to
       configuration go to the osc copy and reach the core when it leaves reset. ORBIT_LEN and
       SYNC_OFFSET reach the crossing counter's copy whenever the core clock runs
   * - Host register in the core
     - read and a core reset that starts before the answer
     - the read returns 0 and sets ``void_read``, and a write action in flight is either done
       before the reset or dropped, never done twice
   * - Configuration copy
     - host write and a reset of the domain that holds the copy
     - the copy takes its reset value in reset and reloads the osc value in the first four cycles
       after the release, and a write during that time reaches it three cycles later. The
       crossing counter's copy of ORBIT_LEN and SYNC_OFFSET is reset at power-up only
   * - Host port
     - access during the host port soft reset
     - ignored, and ``spi_miso`` is 0. A transaction whose ``spi_cs_n`` falls after the last osc
       edge of the reset is served, also in the first cycle after it. One whose ``spi_cs_n``
       fell at or before that edge is ignored until ``spi_cs_n`` rises
   * - Configuration register
     - host write and the SYNC that takes it
     - a write that reaches the core copy before the SYNC's execution point is used by it,
       otherwise by the next SYNC. Within 1 us of the point the order is free
   * - Event counter
     - read during an increment
     - the value before or after the increment, never a mix, because the 32 bits come from one
       RAM word
   * - Event counter
     - COUNTER_RESET and events
     - events up to 50 us before the reset may still be counted after it, the order is free.
       Reads while the counter words are cleared return 0
   * - Event counter
     - reset of the source domain and events
     - events up to 50 us before the reset may be lost, events after it are counted once
   * - Counter RAM word
     - scrub write-back and a counter update
     - never at once, because one sequencer does both and the scrub waits for the update
   * - ECC log
     - LOG_ENTRY read and a new error
     - the oldest entry stays until it is popped, and new entries never change it
   * - ECC log
     - LOG_ENTRY read within 4 core cycles of a pop or of the first entry
     - reads 0 while the next entry is fetched, LOG_COUNT already counts it
   * - ECC log
     - errors of several RAMs in one cycle
     - one is logged: the log's own first, then the lowest lane and within a lane the
       collector's lowest input. The first error of each lane is counted in its class,
       and every error that is not logged counts as not logged
   * - ECC log
     - LOG_POP on an empty log
     - no effect
   * - Store entry or FIFO word
     - scrub read and a functional write in one cycle
     - the read is void, nothing is logged, and the write-back is dropped
   * - Store entry or FIFO word
     - scrub write-back and a functional read of the word
     - never in one cycle, the write-back waits for a cycle without that read
   * - Output links of a lane
     - two frames choosing links
     - frames of a lane choose one at a time in crossing order, and lanes have their own links,
       so frames never meet. Equal queues go to the lowest link index
   * - Asynchronous FIFO
     - push or pop and a flush of either side
     - the flushed side drops ready or valid in the cycle it sees the flush, and the other side
       stops within a few cycles of seeing it. Both clear their own pointers only after both
       have stopped, so no word is read twice or left stale, and words in the FIFO are lost
   * - Asynchronous FIFO
     - release of the two sides in either order
     - each side runs again only after it sees the other cleared, so the order is free
   * - Tagger clear port
     - clears of two maps
     - the maps take turns one word per cycle, and each map is free when its own last word is read
   * - Reset sequencer
     - two reset requests
     - requests present when a sequence starts are merged into it, a later one runs in the next
       sequence, and a request for a domain already in the sequence is absorbed
   * - Reset sequencer
     - reset command and an upset in one of its three copies
     - the command fires only when two copies agree
   * - Crossing counter
     - SYNC and CORE_RESET together
     - the counter is outside the core reset, so the SYNC acts and takes the written ORBIT_LEN
       and SYNC_OFFSET
   * - Receiver range check
     - SYNC that changes the orbit length and a packet
     - a packet whose last bit comes within 3 crossings of the crossing in which the SYNC loads
       ``now_bx`` may be checked against either length
   * - Flash master
     - host transfer and a CRC check
     - the transfer is refused while the check runs
   * - Flash master
     - golden-image start check and a host command left open
     - the check waits until the chip select is released, and a host request in the cycle the
       check starts is refused
   * - Boot control
     - hold-off end and a host start, cancel or BOOT_HOLDOFF write
     - the host request decides: a start checks once, a cancel starts nothing and a
       BOOT_HOLDOFF write starts the hold-off again
