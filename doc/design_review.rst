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
specification, and the test or run that covers it. A status of open means that
the covering run has not yet passed on the design and been recorded in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 7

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
     - open
   * - DR-2
     - A codeword left in the retry queue waits about 5,000 cycles. A read of
       its line meanwhile finds three new codewords and one that is three or
       more bits from its new value, which the decoder flags or miscorrects.
     - high
     - A read of any line of a page in flight is answered from the page-buffer
       half that holds it.
     - test=inflight, ownership Murphi model
     - open
   * - DR-3
     - A queue holding 253 of 256 entries counts as not full. A line that then
       fails in all four codewords loses its fourth entry or overwrites the
       head, and the half is freed as if the page were settled.
     - medium
     - An engine with fewer than four free entries drains its queue before it
       takes the next line.
     - test=retry
     - open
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
     - open
   * - DR-5
     - In scan shift the second stage of the ``rst_n`` synchronizer is a scan
       flip-flop. The first 0 shifted into it clears the clk domain, and the
       shift simulation fails.
     - high
     - With ``scan_mode`` high the reset synchronizers pass their pin through,
       and their stages are left out of the chains.
     - scan shift simulation on the final netlist, a project script that needs
       the routed netlist
     - open
   * - DR-6
     - PROGRAM of half A is accepted twice, or overtakes a 16-beat write burst
       into half A. Part of the page is then programmed from old or later data
       with no error reported.
     - medium
     - Ownership is judged once per burst at its AW handshake. A PROGRAM waits
       for the bursts to its half accepted before it, and a PROGRAM to an owned
       half is refused.
     - test=ownership
     - open
   * - DR-7
     - ``rst_n`` ten cycles into a set pulse returns the command to IDLE at
       once and leaves the line part-switched, while the design promised that a
       pulse is never cut short.
     - medium
     - The specification states that ``rst_n`` ends a pulse and leaves the
       page undefined. The page is recorded in UNDEF, which only
       ``lite_rst_n`` clears.
     - test=reset_core
     - open
   * - DR-8
     - In scan shift the chain ends sit on the core tree (about 2 ns) and the
       TAP registers on a small tck tree (about 0.5 ns). The port registers of
       tck then spread beyond 2 % of 40 ns and the sign-off clock check fails.
     - medium
     - The TAP's tck tree is balanced to the insertion delay of the core tree
       behind the clock mux.
     - ``signoff`` clocks check in mode shift, after clock tree synthesis
     - open
   * - DR-9
     - The east column was 784.00 µm wide for macros 784.48 µm wide, and the
       channel under TL0 and TL1 was 67.7 µm against the 70 µm rule.
     - medium
     - The columns span x 40 to 875 and 1,331 to 2,130 with the east macros at
       x 1,345.52, and TL0 and TL1 are raised to y 1,092.34.
     - floorplan check script in CI, ``signoff run --early``
     - open
   * - DR-10
     - With two or three engines one engine serves two banks, and RQ1 or RQ3
       lies 1,000 µm from its engine across the SRAM columns. Three engines give
       only the page rate of two.
     - medium
     - ENGINES is 4 or 2. With 2 the engines use the RQ0 and RQ2 places, the
       die is derived again, and the two-bank verify path is timed before 2 is
       chosen.
     - trial synthesis cell count and placed timing in ``runs/``
     - open
   * - DR-11
     - The encoders were read as four line encoders, which is sixteen codeword
       encoders (about 2,160 more XOR2) and four 176-bit buses in the spine.
     - low
     - Four codeword encoders behind the page buffer's engine port drive one
       encoded line for all engines.
     - cell count by unit at trial synthesis
     - open
   * - DR-12
     - Utilization was taken over the core less the keep-out with spares left
       out. That differs from sign-off's ``utilisation_pct`` by about 2.5
       points, so two checks could disagree.
     - low
     - One definition is used (spares in, fill and decap out, core less the
       keep-out), and sign-off's figure is stated beside it.
     - floorplan check script, reporting both figures
     - open

The review also recomputed the following and found that they hold: the read
latency (first beat in cycle 8 against 10), one line per cycle for sequential
bursts, the 40-cycle line sequence, the load on the page buffer's engine port
(four reads in 40 cycles), the SRAM read path (about 1.2 ns of slack at the slow
corner with OCV), the one-cycle verify path (about 5.3 ns with 1.1 mm of wire),
the die size at 52 %, the bank pin count and port budgets, the fill density of
the 800 µm window that holds the keep-out (36 % needed in the rest of it), and
the IR and current-density margins at five taps.

Second review
=============

A second review of the plan and the requirements, again by working concrete
cases through them and running nothing, found the cases below. Each case held
for the plan as it then stood, and each is now fixed in the specification and
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 7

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
     - open
   * - R2-2
     - PROGRAM was not refused during memory BIST or the RRAM test, so test
       data could be programmed into the array.
     - high
     - PROGRAM is refused while a test is active, and for a half marked invalid
       after memory BIST until a write burst into it completes. A test starts
       only when no PROGRAM is pending or in the crossing.
     - test=ownership, test=tap
     - open
   * - R2-3
     - A continuous read stream could stop page programming without limit,
       because a read won at every step boundary and in-flight reads took the
       page buffer's engine port in every cycle.
     - medium
     - After two lost arbitrations in a row an engine wins the next one, at the
       bank port and at the page buffer's engine port.
     - test=inflight, engine-pipeline Murphi model
     - open
   * - R2-4
     - Two halves could hold the same page in flight, which left the source of
       a read of that page undefined.
     - high
     - A PROGRAM whose page is in flight in the other half is refused.
     - test=inflight, ownership Murphi model
     - open
   * - R2-5
     - An asynchronous reset assertion could corrupt a setting captured by the
       other clock domain (a width going from 0111 to 1000 captured as 1111).
     - medium
     - Registers read across clk and lite_clk are reset with synchronous
       assertion and release. The bank command pin registers keep the
       asynchronous clear, so a pulse still ends at once.
     - test=crossing (each setting seen old or reset), ``signoff`` crossings
       check
     - open

Runs not yet made
=================

None of the covering runs above has been made on the design yet. The bench runs
and the Murphi models need the RTL and the models, the scan shift simulation
needs the routed netlist, the clocks check in mode shift needs the clock tree,
and the floorplan check and the cell counts need trial synthesis and the
floorplan. Each status is changed when its run is recorded in ``runs/``.
