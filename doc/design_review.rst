=============
Design review
=============

The plan was checked by working concrete cases through it (rates, buffer depths, clock crossings,
resources and pins) and recomputing its budgets. Each row gives the failing case, its severity, the
fix now in the specification or the reason for none, and the test or run that exercises it. Test
numbers refer to the test plan of the specification. A test for a part that is not built yet is
listed there and waits for the part.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Two packets of one crossing in consecutive insert slots. The second reads the bucket before
       the first writes it, so the first entry is orphaned and its record lost without a mark.
     - serious
     - A write-back register holds the bucket index and word of the slot ahead, and the next slot
       takes its word from there.
     - cycle-level sorter model, T1
   * - R2
     - Crossing numbers wrap at the orbit length (3,564) while buckets and ages were modulo 4,096,
       so about 1,000 crossings per wrap are dropped, marked bad or renumbered.
     - serious
     - Orbit length register, default 3,564. The merge converts to a linear count by the age
       modulo the orbit, and everything after it uses the linear count.
     - T2
   * - R3
     - Three maps locked together. Hits every third crossing need about 9.5 cycles of every six,
       and even random full input needs 2.08 cycles per crossing of 2.
     - serious
     - Four maps, taken by non-empty crossings as they come free, each clearing itself with both
       ports.
     - T3
   * - R4
     - A crossing's records are needed to write, probe and clear, but the sorter delivers them once
       and the plan had no store for them. LUT RAM would exceed the tagger budget and carry no code.
     - serious
     - Two replay buffers of 512 records in block RAM with SECDED, scrubbed like every RAM. Built
       as the probe buffer and four per-map clear lists in two EBRs (S12).
     - T3, EBR count of the synthesis run
   * - R5
     - Read and invalidate took both port-B cycles of a crossing, and a three-cycle walk
       (26.7 M entries/s) is slower than 28.8 M/s. A 346-packet crossing gave 516 crossings of lag
       against 496 allowed.
     - serious
     - Read-before-write invalidate in one cycle, and a two-cycle walk with the corrected pointer
       fed straight back.
     - T5, lag bound of the reference model
   * - R6
     - With D = 512 a link lost at T and detected 400 crossings later leaves crossings T - 479 to
       T - 113 sent without their mark. Clock loss does the same while the PLL coasts.
     - serious
     - D = 576, loss known within 64 crossings, mark from the last accept minus 489.
     - T6
   * - R7
     - A core reset restarts the free list but leaves valid bucket words and set map bits, so lists
       are appended to, entries are handed out twice and walks can loop.
     - serious
     - The reset sweeps buckets to invalid and maps to zero with correct check bits, the lane takes
       nothing until the sweep ends, and every walk stops after 4,096 steps.
     - T7
   * - R8
     - A reset of one domain clears only its own FIFO pointer, so consumed packets are delivered
       again and a multi-bit Gray jump crosses the synchronizer.
     - serious
     - Every FIFO side is cleared around a domain reset and each side waits for the other. The way
       the running side is cleared was corrected later (L4).
     - T8
   * - R9
     - A packet stamped with an age of 511 at the merge is issued 513 crossings after its crossing,
       passes the check and lands in a bucket already read. It is never sent or counted.
     - serious
     - Lateness judged against the readout pointer at issue, with the bucket read and invalidate
       as one read-before-write access.
     - message and cycle-level sorter models, T9
   * - R10
     - A main image with a good CRC but a broken host port loads at every power-up, the device
       fallback never fires, and only JTAG could recover the board.
     - serious
     - The golden image at address 0 is the power-up image and starts the main image on command or
       after a hold-off, through a pin wired to PROGRAMN. Refined later (L2).
     - T10, T14 (``make tb-flash``), device fallback not run
   * - R11
     - The bucket word's 27 data bits need 7 check bits for SECDED, not 6, so some double errors
       would be miscorrected.
     - minor
     - Seven check bits (28 data bits with the bad flag, 35 bits in two EBRs).
     - T11
   * - R12
     - Frames sent in fixed rotation put every record on one link when hits follow a period of
       three frames, 180 % of that link.
     - serious
     - Each frame goes to the lane's link with the fewest framer buffer words queued.
     - T12

Later cases against the plan
============================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - Every 400 crossings, one crossing of 280 packets and eight of one. The large crossing holds
       its map through its probe, the next three take the other maps, and the fourth stops the walk
       for about 270 cycles, so each period needs more than its 800 cycles.
     - serious
     - A 512-word input FIFO with SECDED between the walk and the tagger, counted in the lag and
       store figures. It needs the runs of S1 as well.
     - T4, built with the tagger
   * - L2
     - Power fails while an update writes the main slot. The golden image starts the half-written
       image after its hold-off and the board goes dark.
     - serious
     - The valid mark is erased before each update and written, with length and CRC-32, only after
       the read-back matches. The golden image checks mark and CRC before any start, and otherwise
       stays running.
     - T14 (``make tb-flash``)
   * - L3
     - After a recovery sync an ASIC's old-numbered hit arrives with a legal latency, gets a small
       age and is stored in a good crossing of the new orbit.
     - serious
     - After a recovery sync (power-up, clock loss, link loss, link-rx reset) the link's packets
       are discarded until sync + 490 and it stays marked missing up to sync + 505.
     - T13
   * - L4
     - A link-rx reset clears the core-side FIFO pointer asynchronously while the merge pops, so a
       record can mix fields of two packets and triplicated copies can capture different values.
     - serious
     - The reset sequencer has the surviving side flush through a synchronizer and acknowledge
       first. That side clears its own pointer only synchronously to its own clock.
     - T8, T15
   * - L5
     - A link-tx reset at crossing 1,600 loses the frame of 1,000 to 1,015, but the lost-link rule
       marks from 1,120, and a core reset also deletes 1,025 to 1,119 outside the mark.
     - serious
     - The first crossing of the oldest frame not fully sent on each link is kept outside the reset
       domains, and the lost crossings from there are sent marked bad with a restart at a frame
       boundary. Each link takes no frame older than its kept one after the restart.
     - T16, ``test_framer_restart``, ``tb_core_reset``
   * - L6
     - A double-bit error in a replay word before the clear leaves a stale hit in the map, which
       clears the isolated flag of a later neighbor without any report.
     - serious
     - Every word of that map is swept to zero before the map is used again, while the other
       three maps go on, and the error is counted. The words that drive the clear sit in the map's
       own clear list. The crossing has already left with correct flags, so it is not marked.
     - T17, ``test_tagger_dbe`` in ``make test-unit``

Specification findings
======================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - One end item per crossing makes every in-order stage 86 % busy at full input. In the L1
       pattern the readout needs 967 cycles per 800 and the tagger 958, even with the input FIFO.
     - serious
     - An end item closes a run of up to 15 further empty crossings with equal marks in one group
       of 16. The readout then needs 610 cycles and the tagger 592. Built in the sorter, tagger and
       framer: 1.062 input items per crossing in this period, 1.720 without runs.
     - T4, T20, ``make test-tagger-runs`` (the case without runs must fail)
   * - S2
     - A framer buffer of one symbol per word needs 86.4 M symbol writes/s for the records alone,
       against 80 M core cycles.
     - serious
     - Three symbols per word, 512 x (27 + 7), still one EBR per link. The writes take 55 % of
       the port.
     - T5, T12
   * - S3
     - Marking exactly the overrun crossing needs a second bucket write after the read-before-write
       invalidate, which the readout budget does not have.
     - minor
     - One overrun range, lowest to highest overrun crossing, marked bad at readout. It only
       exists beyond the lag allowance.
     - T9
   * - S4
     - A scrub reads a valid bucket word, the readout invalidates it, and the scrub write-back
       brings the list back, so it is read twice.
     - serious
     - The bucket scrub rides an idle insert slot, so the interlock holds the readout and the
       bypass keeps its word fresh.
     - T18, message-level sorter model, unit test ``test_sorter_scrub`` (M1, M4, M6)
   * - S5
     - One scrub stream per RAM owner at one word per 64 cycles takes 11 ms for the tagger's
       13,824 words.
     - minor
     - Each tick scrubs one word in every RAM, so the largest RAM (4,096 words) sets the pass at
       3.28 ms.
     - T19, unit test ``test_scrub_sched``
   * - S6
     - If the core reset clears the crossing counter, every core reset needs a recovery sync and
       marks every link missing for up to an orbit.
     - minor
     - The counter and the command decoder are reset only at power-up, and with the core domain
       while the crossing clock is lost. Their reset request follows the core reset request until
       its first release and stays low afterwards, and the links that are up stay unmarked
       through a core reset.
     - T7, ``tb_core_reset``. ``reset_core`` and ``reset_counter`` are known failures, because
       frames cut at the restart have no expected entry and the model's K differs by a frame
   * - S7
     - With two samples per command bit, the sample that first shows the start bit can lie right
       at the bit edge, and then every bit of the command is sampled on its edge.
     - serious
     - Open. The interface budget assumes a board phase with 1.5 ns on both sides. A sample
       position chosen from more samples per bit would remove the assumption.
     - command phase sweep in the top-level testbench
   * - S8
     - The flash access of the golden image and of the main image has no pins in the port list.
     - minor
     - Three ports on the bank 8 configuration pins (R2, W2, V2), clock through USRMCLK.
     - ``make test-pins``, ``make test-pins-golden``
   * - S9
     - FIFO data words in distributed RAM carry no code, so an upset changes one packet or symbol.
     - minor
     - None this release. A word lives well under a microsecond, and output symbols are checked
       by the frame CRC. The sorter's list queue body is in LUT RAM too, as three voted copies
       that are not refreshed (S11).
     - none
   * - S10
     - Events at up to 80 M/s cannot be counted one by one in the 25 MHz host domain.
     - minor
     - 16-bit wrapping counts in each source domain, polled by the host port and their
       differences added to the counter RAM in rounds of about 31 us.
     - ``test_host`` (``make test-unit``): counts past 16-bit wraps, a link-rx reset, RAM upsets

Findings from the build
=======================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S11
     - The list queue between the bucket reader and the walk held three lists. In the period of
       280 packets and eight of one, the reader stalled behind the 560-cycle walk of the large
       crossing and the lag grew by about 83 crossings per 400-crossing period until overrun.
     - serious
     - A head register and 16 slots, three LUT-RAM copies read through a voter, pointers
       triplicated. Reader lag 1 and output lag 284 in every period, 325 and 350 after a
       346-packet crossing with the queue full at 17.
     - ``make test-sorter-lag``, ``make test-sorter-lag-planted`` (two slots, fails)
   * - S12
     - One clear buffer in crossing order made the clear of a map wait behind the clear of the
       map ahead. In the period of 272 packets and eight of two the lag grew to 915 crossings.
     - serious
     - A clear list per map, 512 words each in one shared 2,048 x 18 block RAM of two EBRs. The
       maps take turns at one word per cycle, and a map is free as soon as its own last word is
       read. The lag holds at 279.
     - ``make test-tagger-runs``
   * - S13
     - A flush of one FIFO side alone left the other side running on a stale peer pointer. The
       unit test read stale words after the flushed side cleared its pointer.
     - serious
     - Each side steps through RUN, STOP, CLEAR and WAIT, sent across as a voted Gray code one
       synchronizer stage behind the pointers. A running side that sees the other stop stops too,
       and each clears only after it sees the other stopped. The acknowledge means stopped and
       cleared.
     - ``test_async_fifo`` in ``make test-unit``, T8, T15, T21
   * - S14
     - One flipped bit scored three times: the code error, the disparity error after it and the
       failed CRC of the window, 48 in all, so a single error declared the link lost.
     - serious
     - A disparity error counts only while the score is 0, and a failed packet end only when its
       five characters decoded cleanly. One flipped bit now scores 16.
     - ``test_link_loopback`` in ``make test-unit``, T22
   * - S15
     - A corrupted comma is not dropped and takes a character position, so every later packet
       fails its CRC and the link is declared lost after four packets.
     - serious
     - After two failed packet ends the receiver tries the windows one character earlier and one
       character later, in the order that the first failed packet points to, and moves the packet
       phase to the one that passes. A corrupted comma scores at most 32.
     - ``test_link_loopback`` in ``make test-unit``, T22
   * - S16
     - A voter and an enable multiplexer in every copy cost about 6 LUT4 per triplicated bit. The
       next-state logic feeding ``d`` is single, so the extra voters covered no transient that it
       doesn't already expose.
     - minor
     - The copies hold flip-flops only, and one voter and one multiplexer per bit reload all
       three every cycle, about 2 LUT4 per bit. An upset is still corrected at the next edge.
     - ``test_tmr_reg`` in ``make test-unit`` (35,278 checks, 15,080 upsets), its planted
       fault in ``make test-unit-planted``
   * - S17
     - With region sets of horizontal stripes several tile rows tall, the placer's refinement
       never ended. A swap moves the displaced cell without a region check, and the search for a
       new site of a copy outside its stripe is clamped into a bounding box that covers the whole
       die, so it never finds one in its own set. The tile-by-tile sets used instead left the
       copies of 85 % of the bits in neighbouring tiles (run 11).
     - serious
     - Stripes of four logic rows, A, B and C in turn. A first placement without regions gives
       each copy the nearest stripe of its set, one rectangular region per stripe, so the search
       always starts inside it. Stragglers are moved back into their set before routing. Open:
       the voter and reload arcs of the FIFO pointers now cross stripes, and run 12 fails the core
       clock on two seeds and a link clock on three.
     - ``make pnr-seeds``, run 12: 0 copies outside their set, the nearest copies of a bit a
       median of two rows apart, 16 to 19 % of the bits with two copies in neighbouring tiles
   * - S18
     - ``read_slang`` flattens the design while it elaborates unless told to keep the hierarchy.
       In the flat netlist ``opt_merge`` folds the three copies of a register into one, silently.
     - serious
     - Every synthesis run passes ``--keep-hierarchy``. The voted lock and divider synchronizers,
       whose three copies share one input, are kept modules (``kc_sync_copy``). A check
       synthesizes a triplicated register, the FIFO, and the clock tree with the loss monitor, and
       asserts three kept copies of every flip-flop.
     - ``make check-tmr-link``, copy count in the report of ``make pnr``
   * - S19
     - The core clock reached 69.6 MHz of 80 in run 4. The synchronous reset of each lane fans
       out across the whole lane from one synchronizer.
     - serious
     - Each lane reset synchronizer feeds one local copy per lane unit, FIFO core side and flush
       synchronizer (three voted flops since S27). The merge pop came off the accept terms (run 6), the tagger ring got
       a spare output word (run 8) and the readout pointer's wait became an equality (run 9).
       Run 9 meets the core clock on all four seeds, 80.8 to 83.3 MHz, with no allow-fail option.
       Closed with the tile-interleaved sets. Run 12, with stripes (S17), fails it on seeds 2 and 3.
       Hold is met in run 12, 0.259 ns worst on every clock and seed.
     - ``make pnr-seeds``, runs 4 to 12, ``flow/hold.py``
   * - S20
     - The netlist of run 4 holds 55,287 LUT-equivalents, against 46,200 estimated for the units
       that are built and 50,600 for the whole image, before the scrubber and host port. The
       taggers (+53 %) and framers with transmitters (+74 %) carry most of it.
     - serious
     - Open. The target is missed. The specification, section Where the LUTs go, breaks the
       taggers and framers down by sub-block (``flow/units.py --blocks``).
     - ``make synth``, run 4, and run 9 at 56,463
   * - S21
     - An end word in the tagger with an uncorrectable error loses its run. It gets run 0 and is
       marked bad, the rest of its run is never sent, and the framer reuses stale count and mark
       nibbles for those crossings under a good CRC.
     - serious
     - A lost end word leaves as a bad end item of the next crossing in order with run 0. The next
       good end item is checked against the crossing expected, and a bad end item covering the
       missing crossings goes out ahead of it, which is marked bad too when records came between
       (specification, section Double-bit errors in the tagger). The test fails on the earlier
       RTL with the rest of each run never written.
     - ``test_tagger_end_dbe`` in ``make test-unit``
   * - S22
     - A SYNC whose last bit fell in the second half of a crossing loaded ``now_bx`` one crossing
       late. The IDDRX1F register can put the decoder's strobe in either cycle of the next
       crossing, and the counter waited one crossing too long when the strobe fell in the second
       cycle. The top-level testbench found it against the reference model.
     - serious
     - A pending SYNC or ORBIT_RESET loads at the crossing advance at the end of the crossing
       after the one holding the last bit, whichever half held it. The timing unit test feeds the
       decoder as the IDDRX1F does.
     - ``make tb-top`` (``reset_link_rx``), ``kc_timing_tb`` in ``make test-top-units``
   * - S23
     - A double-bit error in a probe buffer word dropped its record and marked the crossing bad,
       but the map was never swept, and the map bit of the lost record was left to the clear list
       alone. ``test_tagger_dbe`` found it.
     - serious
     - The tagger requests a sweep of the crossing's map and counts the error. An input FIFO
       word drops its record before the map is written and needs no sweep.
     - T17, ``test_tagger_dbe`` in ``make test-unit``
   * - S24
     - In a four-state run from power-up the command event copies sample the decoder's strobe at
       the first core edge, before the decoder's own reset has taken effect, and they have no
       reset. The unknown reaches the reset sequencer's requests and from there every domain. The
       device starts every flip-flop at zero, so the board is not affected, but the run cannot
       show that every control output is known after reset.
     - moderate
     - The decoder's strobe registers are given their configuration value of zero, as the device
       loads it. The four-state run then passes, and run 11 routes to the same configurations as
       run 9.
     - ``make tb-four-state`` (65 passed, 0 failed), ``make tb-four-state-planted``, run 11
   * - S25
     - The link-rx clock passes with little margin (run 9: 121.6 to 129.3 MHz against 120). A
       netlist 842 LUT equivalents larger (run 10) failed it on three seeds, on receiver paths
       that were not changed, because receivers and FIFO write sides were placed away from their
       pins.
     - moderate
     - Open. The run 10 changes were reverted. A region per link at the left edge is the next
       step.
     - runs 9 and 10
   * - S26
     - A link lost between 480 and 576 + lag crossings after its previous mark ended starts a new
       mark at or after that end, while the readout is still behind it. The unread crossings of
       the old mark are sent without any mark. At full lag a link lost 500 crossings after the
       end leaves up to 508 crossings unmarked.
     - serious
     - The merge keeps a flag per link, set while the old end lies ahead of the readout pointer
       (from the sorter's lag), and a loss with the flag set extends the old mark. The extension
       also marks up to 519 crossings that the link delivered in full. The reference model
       applies the same rule.
     - ``tb_mark_gap`` in ``make tb-top``, model self-test in ``make test-ref``
   * - S27
     - Each lane unit took its reset from one kept flop, and every domain reset came from one
       synchronizer chain. One upset in that flop reset the unit for a cycle and changed the
       output stream, and one in a chain reset every unit behind it. One upset in the lock
       synchronizer of an edge-clock start read as lost lock and reset two domains.
     - serious
     - Every synchronizer is three kept chains with a vote, every copy is three kept flops
       loading the voted root with a vote at the unit, and the lock synchronizers and the
       edge-clock start outputs are voted. The flush synchronizers remain single. The link
       synchronizer chains were placed far from their vote, and link-rx and core failed on seeds
       1 to 3, so each link's synchronizer now feeds a local voted copy, as a lane's does. That
       has not been placed and routed (run 13 did not fit the device).
     - ``test_reset_copy`` in ``make test-unit``, ``make pnr`` on seeds 1 to 3
   * - S28
     - With the triplicated copies in stripes of three region sets, the asynchronous FIFO pointer
       loops failed the link and core clocks on every seed. Each cycle a pointer's copies fed one
       voter and took the next value from one multiplexer, so the loop crossed stripes twice with
       the empty or full compare and the consumer's ready in between.
     - serious
     - Ready and valid come from triplicated flags registered one cycle ahead, so the consumer
       sees a voted flop and the compare is off its loop. A new word or new room shows one cycle
       later. Timed alone with its copies in three stripes at 160 MHz, the FIFO's worst clock over
       seeds 1 to 3 went from 151.2 to 158.4 MHz. Open until the image is placed and routed again
       with the stripes.
     - ``test_async_fifo`` in ``make test-unit`` (an upset in every bit of every copy),
       ``flow/ooc/fifo_ooc.sh``
   * - S29
     - In a four-state run from power-up the tagger's input FIFO reads word 0 at the first scrub
       tick after its reset, before anything has been written there. The unknown word gives an
       unknown single-error flag, so the pending write-back and the room flag go unknown, and
       the tagger's ``in_ready`` follows once the map sweep has ended. The block RAM loads zeros
       at configuration, a good codeword with a clear end flag, so the board is not affected,
       but the run cannot show the lane handshakes known after reset.
     - moderate
     - The ring's RAM is given its configuration value of zero, as the sorter RAMs are. The
       tagger's clear lists and the framer buffers are read by their scrubs in the same way, and
       their unknowns reached the tagger's write-step hold, the framer's room flags and the ECC
       log's pointer, which the run does not watch. Their RAMs get the same configuration value.
     - ``make tb-four-state`` (65 passed, 0 failed), ``make tb-four-state-planted``,
       ``test_tagger_ring`` in ``make test-unit``
   * - S30
     - nextpnr prints its hold (min-delay) line only when it finds a violation and never a slack,
       so the absence of the line in a log gave no hold figure, and for clocks derived through
       logic it takes the clock-to-clock delay with the sign of a launch delay.
     - moderate
     - ``flow/hold.py`` computes the worst hold slack of every clock from the routed delay file
       (min data paths, max clock paths, 0.10 ns assumed allowance) and ``flow/report.py`` fails
       a run on a violation from either tool (specification, section Hold). Run 12: 0.259 ns on
       every clock and seed. The image with every unit in (run 13) was not routed, so it has no
       hold figure.
     - ``make test-hold`` (planted pair that nextpnr misses), ``make test-report``, run 12
   * - S31
     - The directed top-level cases and their generator sat under ``tb/top``, apart from the other
       test inputs that the project writes.
     - minor
     - They moved to ``tests/cases/top`` and ``tests/gen/top_cases.py``, and the check that every
       case is what its generator writes follows them.
     - ``make tb-top-cases-check``
   * - S32
     - In every full-length run the receivers' first guard probe, about 1.09 ms after alignment,
       moved the one sampling point of a link a quarter of the eye out, about 20 taps, and a
       phase wander of 0.25 UI inside the specification then carried it past the eye edge. The
       link lost 4 to 6 packets. No short case reaches the first probe.
     - serious
     - The probe goes out a fixed two taps. A second sampling path is not possible, because
       nextpnr accepts one DELAYF per pad. Open: an eye scan that runs during a wander can find
       its two edges at different phases.
     - ``test_link_loopback`` wander and drift phases, ``make tb-top-full`` (full_input,
       largest_crossing and large_then_small bit-exact at 9.6 M packets/s)
   * - S33
     - The image with every unit in needs 92,638 LUT4 of the device's 83,640 (run 13, commit
       a2eee95). The ECC collectors took 14,716 LUT equivalents, because each summed every event
       of a cycle into a count per class and kind.
     - serious
     - A collector counts by class only the event it forwards and the other events of that cycle
       as not logged, 524 LUT equivalents per lane. The image is synthesized flattened with only
       the kept modules apart, which saved 10,100 LUT equivalents on the same RTL, and every unit
       was cut without a change of behaviour. The netlist of daa13f0 packs into 63,156 logic
       cells (75 %). Open: it is 15 % above the 50,600-LUT estimate, and it is not yet placed
       with its copies in stripes (S40).
     - ``test_ecc_log``, ``test_sorter_scrub`` in ``make test-unit``, run 13, ``make pack-ci``
   * - S34
     - Three host port rules differ from the interface document. A packet with a code error also
       counts as a CRC error. Counter 0x1AA counts transmit FIFO writes held by a full FIFO,
       where the lane holds the symbol and nothing is lost. A read whose chip select falls at the
       release of the host port soft reset returns 0, where the document has the first
       transaction after the release served.
     - moderate
     - Fixed. A receiver counts a dropped packet once, by its first fault in the order code, CRC,
       range (interface document, Event counters). Counter 0x1AA counts nothing, because the
       lane holds a symbol that the transmit FIFO refuses. The SPI slave samples its pins through
       the reset and stays in reset for the two cycles of its synchronizer, so a chip select that
       falls after the last reset edge starts a transaction and one that fell before it does not.
     - ``tb_host_counters``, ``tb_host_resets`` in ``make tb-top``, ``test_spi_slave`` in
       ``make test-unit``
   * - S35
     - Fault injection on the netlist flips a framer buffer's write address, a single flip-flop,
       and breaks frames on the output link (27 mismatches). The write pipeline registers of the
       framer buffers, the buffer's head and the framer's header fields are single control state
       and are not in the specification's list of what triplication covers.
     - serious
     - Open. The registers are listed as a weakness. The 13,218 triplicated flip-flops flipped
       once each left the output stream unchanged.
     - ``make fault-injection``, ``make fault-injection-planted``, run 1 of fault injection
   * - S36
     - A clock loss at crossing 1500 cut lane 2's frame 800 on the line after its EOF had entered
       the encoder. The transmitter had already reported the frame as sent, so the lane restarted
       after it and the frame never left whole.
     - serious
     - The transmitter reports the EOF when its last bits leave the gearbox. The flags that follow
       it are single flip-flops, as the EOF toggle is.
     - ``clock_loss`` and ``clock_loss_full`` in ``make tb-top`` and ``make tb-top-full``
   * - S37
     - The lane placed and routed alone misses its 107 MHz target with every unit in: 89.0 MHz
       on the merged tree, against 105.5 MHz on the last release.
     - serious
     - The framer's write pointers, regenerated crossing, link room and scrub pick, the tagger's
       map-state tests and a scrub copy per unit took it to 100.4 MHz (default seed) and 88.8 to
       99.3 MHz on seeds 1 to 4. The merge takes the accept into a link's arrival time a cycle
       late from a record and the readout pointer from a register, and neither path has been
       critical since (commits ce8914b and 0d1dcaa). With the tagger ring's equality test and
       the tagger's ready off its reset, the lane gives 100.7 MHz on the default seed and 94.3 to
       102.5 MHz on seeds 1 to 4 at d0723f5. With the tagger's clear list read address taken
       from the picked count less the issue (daa13f0), the lane reaches 109.2 MHz on the default
       seed and 96.0 to 104.3 MHz on seeds 1 to 4. Open: the target is met on no second seed,
       and the paths left are inside the framer and the tagger, each with 7.5 to 9.4 ns of
       routing.
     - ``make ooc-lane``, ``make ooc-lane-seeds``, the specification's table Units alone
   * - S38
     - Overruns that go on while the read pointer advances more than 3,072 crossings keep the
       sorter's overrun range open, because its last crossing stays at least 1,024 ahead of the
       pointer. Once the pointer is 2,048 or more past the range's first crossing, the sign test
       that places it in the range fails, and crossings that lost overrun packets are read out
       without the bad mark. The overrun count still counts the packets.
     - moderate
     - Open. Found by reasoning while the overrun logic was rewritten for size, which keeps its
       outcome, so the rewrite leaves the fault as it was.
     - Not run. The stalled phase of ``test_sorter`` does not reach it.
   * - S39
     - After a corrected single-bit error in a tagger RAM or a framer buffer the output line
       stream left that of the run without upsets, in 10 of 14 runs of fault injection run 2,
       while every frame still matched the model. The write-backs held functional traffic for
       a cycle or two: the framer's writes, the tagger's write step, a ring writer's room and,
       for a map, a probe cycle. The probe and the framer drain are busy in most cycles at full
       input, so a held cycle moved the frame on the line. The sorter's write-backs wait for
       free cycles and moved nothing.
     - serious
     - A write-back takes only a free cycle of its port. The framer forces one from the 33rd
       cycle after the tick, the rings and clear lists from the 49th. A map write-back uses
       port B of its bank without the probe's slot, in every map state, and is forced from the
       52nd cycle. Before that it waited for a cycle with no probe take and went only into maps
       that were free or before their clear, so a map under its clear or a busy probe left the
       word in error for good (three of five map words in ``make fault-stream`` at 4e19432). The
       input FIFO writes back also while the sorter offers nothing, where it used to force every
       write-back. Open: a forced write-back can still move a frame when its port stays busy that
       long, which no run has shown.
     - ``make fault-stream``, ``test_tagger_ring`` and ``test_framer_scrub`` (forced write-backs)
       in ``make test-unit``, fault injection runs 3 and 4
   * - S40
     - The image with every unit in, synthesized flattened, does not finish placement with its
       copies in stripes. The static placer's strict legalisation of the second placement did
       not end on any seed of runs 14 to 16, while the same netlist without regions passed it in
       minutes. Without stripes, seed 1 fails every fast clock (core 60.1 MHz of 80) on paths
       that are 85 to 90 % routing.
     - serious
     - Two carry chains held copies of two or three sets, a cluster that the legaliser can't
       place and searches for without end. The region script gives the copies of one chain one
       stripe and leaves a mixed chain's 21 copies without a region (commit 6af21c6). Held
       flip-flops came to their stripe after its tiles were taken by other control sets, so the
       region script binds every held cell to a site of its stripe before placement (run 17), and
       every seed now leaves the legalisation. No copy sits in a carry chain since S50. Open: in
       run 19 seed 7 alone of seeds 1 to 10 routes, and it fails core (51.9 MHz), link-rx
       (92.6 MHz) and link-tx (100.7 MHz). Routing without timing weights, one block RAM row per
       lane, the HeAP placer and the router's history-led weights did not make the other seeds
       route.
     - runs 14 to 19 (``runs/full-pnr-run-14.md``, ``-17.md``, ``-18.md``, ``-19.md``)
   * - S41
     - After a core reset the records of E + 16, and of the next crossings in a full receive
       FIFO, were lost without a mark. The insert took packets for the held read pointer as late,
       and the merge stalled rather than discarded during the sweep, so the receive FIFOs filled.
     - serious
     - The insert accepts packets for R while the readout holds it, and the merge discards and
       counts every packet while its lane sweeps.
     - ``tb_restart_late_packets``, ``tb_restart_fifo_full`` (``--expect-complete``)
   * - S42
     - The merge's mark and discard windows left out the 7 to 9 crossings from the pins to the
       merge and the 16 future crossings, so the first crossing cut by a loss, a packet stamped
       before a sync, and the crossings after a mark's end lost records without a mark.
     - serious
     - A loss marks from the last accept minus 489, a sync sets the mark's end to sync + 506, and
       the link's packets are discarded until ``now_lin`` + 16 reaches it (sync + 490). The
       reference model states the same windows.
     - ``tb_mark_start_cut``, ``tb_mark_end_stale_count``, ``tb_mark_end_future``, model
       self-tests
   * - S43
     - The crossing counter wrapped on the live ORBIT_LEN, which a write changed between syncs
       and a core reset returned to its default, so frame headers and packet ages jumped.
     - serious
     - The counter keeps the length in force, taken with the offset at a sync and reset only with
       the counter, and every unit that works with crossing numbers takes that length.
     - ``tb_orbit_len_between_syncs``, ``tb_orbit_len_core_reset``, ``kc_timing_tb``
   * - S44
     - A link-tx reset in the cycle that moved the last bits of an EOF toggled the EOF report, so
       the cut frame counted as sent and its group never came again.
     - serious
     - The toggle moves only out of reset.
     - ``test_link_tx_reset``
   * - S45
     - One corrupted K28.5 could declare a link lost. The phase repair moved early on a single
       chance CRC-7 pass of a shifted window, the wrong way for a comma hit by an error.
     - serious
     - The first failed packet picks the repair move tried first: the late move when its window
       held a bad character or the next window passes.
     - ``test_link_comma``
   * - S46
     - A guard probe that found the eye edge could declare the link lost, because failed packet
       ends after the walk back scored before the packet phase was found again.
     - serious
     - After a probe hit, a failed packet end starts a phase search whose failures are counted
       but not scored, and errors during the probe's step out score only from a zero score.
     - ``test_link_probe_edge``
   * - S47
     - Synthesis merged the three copies of each voted lock and divider synchronizer, so one
       upset in a lock flop reset every domain.
     - serious
     - Each copy is a kept ``kc_sync_copy``, counted by the synchronizer check and flipped by the
       fault injection.
     - ``make check-tmr-link``, fault injection runs 6 and 7
   * - S48
     - Writes to the read-only flash and boot addresses and to unused addresses in their range
       set no host error, commands with a good check and an unused code were not counted as bad,
       and the alignment count counted attempts instead of locks.
     - minor
     - Mended in the host port write decode, the command decoder and the receiver.
     - ``tb_host_write_decode``, ``tb_unused_commands``, ``tb_link_alignments``
   * - S49
     - The run report printed the worst synchronizer input without a bound and passed without
       ``crossings.csv``.
     - serious
     - The report fails a missing file, a group above the period of the clock that takes it, a
       Gray pointer bit above the period of the clock that launches it, and an unconstrained
       clock.
     - ``make test-report`` (planted cases), run 18 and golden run 4
   * - S50
     - The packer put one copy of each bit of a triplicated register fed straight by an adder
       into the adder's carry chain, taking whichever copy came first, so two chains of lane 2's
       tagger held copies of two sets and 13 copies sat outside every stripe (run 18).
     - serious
     - The 46 registers fed by an adder set ``SPLIT_CARRY``, which puts the reset term in a LUT
       in front of the copies, and the netlist grew by 592 LUT equivalents. ``make check-carry`` fails a netlist with a
       copy fed by a carry cell, and a copy paired with its LUT moves with it into its stripe
       before routing.
     - ``make check-carry`` (0 of 2,442 copies, 138 on the netlist of 7c503b2), run 19, fault
       injection run 8
