.. ---------------------------------------------------------------------------
.. design_review.rst : faults found in the nvmc design and their cover
.. ---------------------------------------------------------------------------

==================
nvmc design review
==================

.. sectnum::

Review of the design
====================

The design was reviewed against the requirements before any design work, by
working concrete cases through it: ordinary operation, limits, errors and mode
changes, and budgets. Only faults that could be shown with a failing case were
reported. Each is listed below with its severity, the fix now in the
specification, and the test or run that covers it. The status gives the result
of the covering run on the design at commit ddf7be3. Passed (bench) means that
the testbench runs named pass with the block built with two engines and with
four, and that the design and bench checks of ``signoff`` pass. Open means
that the covering run cannot be made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - DR-1
     - A PROGRAM strobe one lite_clk cycle long is seen at two clk edges and
       taken twice. A one-cycle hard-failure pulse can fall between two
       lite_clk edges, so status and ``irq`` never show it.
     - high
     - Commands cross as return-to-zero requests taken once on their first
       high cycle, and events as two-cycle pulses seen at exactly one lite_clk
       edge. This replaces the toggle crossing first chosen (see R2-1).
     - test=crossing
     - passed (bench)
   * - DR-2
     - A codeword left in the retry queue waits about 5,000 cycles. A read of
       its line meanwhile finds three new codewords and one that is three or
       more bits from its new value, which the decoder flags or miscorrects.
     - high
     - A read of any line of a page in flight is answered from the page-buffer
       half that holds it.
     - test=inflight, ownership Murphi model
     - passed (bench), ownership model passed (2.5 million states)
   * - DR-3
     - A queue holding 253 of 256 entries counts as not full. A line that then
       fails in all four codewords loses its fourth entry or overwrites the
       head, and the half is freed as if the page were settled.
     - medium
     - An engine with fewer than four free entries drains its queue before it
       takes the next line.
     - test=retry
     - passed (bench)
   * - DR-4
     - Memory BIST requested during a write burst and a PROGRAM overwrites the
       page buffer and the retry queues, and the engines then program pattern
       data and pulse lines outside the page. A_BIST_EN also changes while an
       enable is active, which the macro datasheet forbids, and an abort by
       ``trst_n`` does the same.
     - high
     - Tests start only when the block is idle, AXI4 requests get SLVERR while
       a test owns the block, and every collar holds both enables low for one
       cycle on each side of a change of A_BIST_EN.
     - test=tap, and the collar's enable assertion in every run
     - passed (bench)
   * - DR-5
     - In scan shift the second stage of the ``rst_n`` synchronizer is a scan
       flip-flop. The first 0 shifted into it clears the clk domain, and the
       shift simulation fails.
     - high
     - With ``scan_mode`` high the reset synchronizers pass their pin through,
       and their stages are left out of the chains.
     - scan shift simulation on the final netlist, a project script that needs
       the routed netlist
     - open (final netlist not yet made). The shift simulation passed through
       all sixteen chains of a stitched placement netlist, which is not yet the
       final netlist.
   * - DR-6
     - PROGRAM of half A is accepted twice, or overtakes a 16-beat write burst
       into half A. Part of the page is then programmed from old or later data
       with no error reported.
     - medium
     - Ownership is judged once per burst at its AW handshake. A PROGRAM waits
       for the bursts to its half accepted before it, and a PROGRAM to an owned
       half is refused.
     - test=ownership
     - passed (bench)
   * - DR-7
     - ``rst_n`` ten cycles into a set pulse returns the command to IDLE at
       once and leaves the line part-switched, while the design promised that a
       pulse is never cut short.
     - medium
     - The specification states that ``rst_n`` ends a pulse and leaves the
       page undefined. The page is recorded in UNDEF, which only
       ``lite_rst_n`` clears.
     - test=reset_core
     - passed (bench)
   * - DR-8
     - In scan shift the chain ends sit on the core tree (about 2 ns) and the
       TAP registers on a small tck tree (about 0.5 ns). The port registers of
       tck then spread beyond 2 % of 40 ns and the sign-off clock check fails.
     - medium
     - The TAP's tck tree is balanced to the insertion delay of the core tree
       behind the clock mux.
     - ``signoff`` clocks check in mode shift, after clock tree synthesis
     - open: sign-off's clocks check on run 9's final database found 44 of
       2,921 tck port registers in shift outside the 1.2 ns window (up to
       1.595 ns), all behind the two clock nets that run 9's ECO stage
       routed again. The reworked tree puts every tck port register within
       0.517 ns of the mean after the tree (``scripts/clock_report.tcl`` on
       run 9's placement)
   * - DR-9
     - The east column was 784.00 µm wide for macros 784.48 µm wide, and the
       channel under TL0 and TL1 was 67.7 µm against the 70 µm rule.
     - medium
     - The columns are placed from the macro widths with a 30 µm margin, and
       macro rows are rounded up so that no channel shrinks. In the die of run
       5 the east macros stand at x 1,367.46, and the channel under TL0 and TL1
       is 73.26 µm.
     - floorplan check script in CI, ``signoff run --early``
     - passed. The floorplan check passes in CI (0 failed), and ``signoff run
       --early`` passes its sdc, constrained and exceptions checks.
   * - DR-10
     - With two or three engines one engine serves two banks, and RQ1 or RQ3
       lies 1,000 µm from its engine across the SRAM columns. Three engines give
       only the page rate of two.
     - medium
     - ENGINES is 4 or 2. With 2 the engines use the RQ0 and RQ2 places, the
       die is derived again, and the two-bank verify path is timed before 2 is
       chosen.
     - trial synthesis cell count and placed timing in ``runs/``
     - done. Runs 4 and 5 in ``runs/engines.rst`` (62,730 and 51,181 placed
       cells, verify path +0.714 ns with two engines), ENGINES = 2 chosen.
   * - DR-11
     - The encoders were read as four line encoders, which is sixteen codeword
       encoders (about 2,160 more XOR2) and four 176-bit buses in the spine.
     - low
     - Four codeword encoders behind the page buffer's engine port drive one
       encoded line for all engines.
     - cell count by unit at trial synthesis
     - done. Cell count by unit in ``runs/engines.rst``, 540 cells for the
       four encoders.
   * - DR-12
     - Utilization was taken over the core less the keep-out with spares left
       out. That differs from sign-off's ``utilisation_pct`` by about 2.5
       points, so two checks could disagree.
     - low
     - One definition is used (spares in, fill and decap out, core less the
       keep-out), and sign-off's figure is stated beside it.
     - floorplan check script, reporting both figures
     - passed. The floorplan check reports 50.0 % and 47.6 % for run 5.

The review also recomputed the following and found that they hold: the read
latency (first beat in cycle 8 against 10), one line per cycle for sequential
bursts, the 40-cycle line sequence, the load on the page buffer's engine port
(four reads in 40 cycles), the SRAM read path (about 1.2 ns of slack at the slow
corner with OCV), the one-cycle verify path (about 5.3 ns with 1.1 mm of wire),
the die size at 52 %, the bank pin count and port budgets, the fill density of
the 800 µm window that holds the keep-out (36 % needed in the rest of it), and
the IR and current-density margins at five taps.

Three of these points have since changed in the design. The first beat now
comes in cycle 9, because line requests queue at the spine, which still meets
the limit of 10. With two engines the engine port serves two fetches in 40
cycles. The compare of the verify path keeps over 5 ns of slack at placement,
and its critical part is now the step request into the pin masks, with
0.714 ns of slack (run 5 in ``runs/``).

Second review
=============

A second review of the plan and the requirements, again by working concrete
cases through them and running nothing, found the cases below. Each case held
for the plan as it then stood, and each is now fixed in the specification and
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 27 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R2-1
     - A reset of one clock domain alone made a toggle crossing send a false
       PROGRAM, after an odd number of commands with ``lite_rst_n``, or by
       repeating the last PROGRAM with ``rst_n``.
     - high
     - Commands cross as return-to-zero requests, and no request is raised
       while the receiving side is in reset.
     - test=crossing
     - passed (bench)
   * - R2-2
     - PROGRAM was not refused during memory BIST or the RRAM test, so test
       data could be programmed into the array.
     - high
     - PROGRAM is refused while a test is active, and for a half marked invalid
       after memory BIST until a write burst into it completes. A test starts
       only when no PROGRAM is pending or in the crossing.
     - test=ownership, test=tap
     - passed (bench)
   * - R2-3
     - A continuous read stream could stop page programming without limit,
       because a read won at every step boundary and in-flight reads took the
       page buffer's engine port in every cycle.
     - medium
     - After two lost arbitrations in a row an engine wins the next one, at the
       bank port and at the page buffer's engine port.
     - test=inflight, engine-pipeline Murphi model
     - passed (bench), engine-pipeline model passed (140,000 states)
   * - R2-4
     - Two halves could hold the same page in flight, which left the source of
       a read of that page undefined.
     - high
     - A PROGRAM whose page is in flight in the other half is refused.
     - test=inflight, ownership Murphi model
     - passed (bench), ownership model passed (2.5 million states)
   * - R2-5
     - An asynchronous reset assertion could corrupt a setting captured by the
       other clock domain (a width going from 0111 to 1000 captured as 1111).
     - medium
     - Registers read across clk and lite_clk are reset with synchronous
       assertion and release. The bank command pin registers keep the
       asynchronous clear, so a pulse still ends at once.
     - test=crossing (each setting seen old or reset), ``signoff`` crossings
       check
     - passed (bench). The ``signoff`` crossings check passes on the
       database of run 7 after its clock tree, but it times clk and
       lite_clk as related and does not judge reset-domain crossings, so
       the synchronous reset of these registers rests on the RTL and the
       bench.

Review of the R channel change
==============================

The change of the AXI4 slave's R channel for timing (a one-hot head pointer in
registered copies, one per 27-bit slice, and the returned line written into
the FIFO without gating) was reviewed against the requirements, the
specification and the interface description, by working concrete cases
through it and by simulation. The fault found is listed below.


.. list-table::
   :header-rows: 1
   :widths: 6 27 7 24 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
     - Status
   * - R3-1
     - ID 1 reads line 5 and its beat (0xc0de0103c0de0102c0de0101c0de0100)
       is taken in cycle 13. ID 2 then reads 0x0004_0000, and its DECERR
       beat in cycle 21 carries the same 128 bits. A FIXED burst from ID 3
       gets the same data on both SLVERR beats. Before the change these
       beats read zero. Every error beat that is not an uncorrectable line
       carries the decoder output of the last line returned, which was read
       for another ID in 1,013,383 of 1,079,023 such beats of the random
       run. The AXI4 protocol allows undefined data here, but the block has
       no ``arprot`` and relies on address filtering ahead of it. Any master
       that may reach the block can therefore read the line last returned to
       another master with a malformed or out-of-window burst, without its
       address. The error data also depends on history, so the testbench
       cannot check it. Software or a safety monitor that logs the faulting
       beat will see plausible array data, where zero is the usual answer
       of a default slave.
     - high
     - Error beats read zero again, at no cost on the returned line. The
       data bits of each slice take the arriving beat under ``take_arrive``
       and ``tag_head.real_line``, which are both register-derived. Each
       FIFO entry keeps a real-line bit that is written with the entry and
       ANDed into the head select of its data bits. The FIFO write stays
       ungated. The interface description then states that error beats
       other than uncorrectable ones read zero, and the specification drops
       the undefined-data reason.
     - test=latency_ecc, with the read monitor checking zero data on every
       DECERR beat and on every beat of a refused burst, and one DECERR and
       one FIXED read directly after a line read for another ID
     - passed (bench)

Apart from the data of error beats, the change behaves as the design before
it, cycle by cycle. The R channel before and after the change was simulated
side by side, each behind its own read path and decoders, with the same
stimulus. The bursts were INCR, WRAP and FIXED of 1 to 256 beats and 1 to 32
bytes, with out-of-window addresses, test ownership switched at random,
``rready`` held high, high in 95, 50 or 10 % of cycles at random, or low for
37 cycles in turn, and ``rst_a_n`` asserted in mid-burst. The results are listed below.

==========================================================  ====================================
Case                                                        Result
==========================================================  ====================================
``arready``, line issue, ``rvalid``, ``rid``, ``rresp``,    identical in 4,000,000 cycles
``rlast`` and ``rdata`` of every other beat                 (8 seeds, 2,247,737 beats)
FIFO full (9 entries)                                       15 % of cycles, no overflow
Reset in mid-burst and a read in the first cycle after it   1,313 resets, identical
Copy agreement and overflow assertions                      no failure
Slice 3 made to ignore its own ``rvalid`` copy              found after 5,144 cycles
``signoff`` design and bench                                pass, 16 of 16 bench items
First beat after the AR handshake, sequential stream        cycle 9, 2,048 lines in 2,047 cycles
Copies after synthesis of the slave with the flow's steps   kept (45 head, 5 empty, 5 valid)
==========================================================  ====================================

Runs not yet made
=================

The runs below are still to be made. The scan shift simulation of DR-5 needs
the final netlist, and the clocks check of DR-8 in mode shift needs the clock
tree. The ``signoff`` crossings check of R2-5 and the timing of the two-bank
verify path after the clock tree and parasitic extraction are also still to
be run.
