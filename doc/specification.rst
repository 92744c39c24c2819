.. ---------------------------------------------------------------------------
.. specification.rst : nvmc block specification
.. ---------------------------------------------------------------------------

==================
nvmc specification
==================

.. sectnum::

Design
======

nvmc is the controller of four external RRAM banks in the industrial
microcontroller. A host reads the array through an AXI4 slave with 128-bit data
and programs it a page at a time. Every line it reads is corrected by four BCH
decoders, and pages are programmed by four write engines that run the smart
write algorithm (read before write, reset and set pulses, verify and retry).
The block also tests the banks and its own ten SRAMs behind an IEEE 1149.1 TAP.
Settings, status and the program command are reached through an AXI4-Lite
register file that runs at half the core clock.

The block is built in IHP SG13G2 as one flat level named ``nvmc`` with about
31,000 placed standard cells and ten SRAM macros. The core clock is 115 MHz at
the slow corner (1.08 V, 125 °C). The ports, registers and protocols are
specified in the interface document, and this document describes how the
block meets them.

Units
-----

The block contains the units listed below. Each is one module in its own file
under ``rtl/``, named as in the table.

==================  ===================  ===========  ==============================================
Unit                Module               Count        Function
==================  ===================  ===========  ==============================================
AXI4 slave          nvmc_axi_slave       1            read bursts, page loads, responses
Page buffer         nvmc_page_buffer     1            two 8 KB halves, ownership, PROGRAM judge,
                                                      engine port with four codeword encoders
Encoder             nvmc_bch_encoder     4            one (44,32) codeword each
Write engine        nvmc_write_engine    4            read before write, pulses, verify, retry queue
Bank port           nvmc_bank_port       4            pin registers, arbitration, busy timing
Read path           nvmc_read_path       1            bank select, transport, line mux, decoders
Decoder             nvmc_bch_decoder     4            two-error correction in two stages
Register file       nvmc_regfile         1            AXI4-Lite, settings, status, interrupt
Test engine         nvmc_test_engine     1            march and forming over the banks, failure log
Memory BIST         nvmc_mbist_ctrl      1            March C- of every SRAM through its BIST port
BIST collar         nvmc_mbist_collar    10           pattern, compare and first fail at each SRAM
SRAM wrapper        nvmc_sram            10           macro, DOUT register, A_DLY tied high
TAP                 nvmc_tap             1            IEEE 1149.1 controller and data registers
Clock gate          nvmc_clock_gate      6            one per engine, decoders, test logic
Clock mux           nvmc_clock_mux       2            tck onto the clk and lite_clk roots in scan
Synchronizer        nvmc_sync            3            two-stage bit synchronizer
Reset synchronizer  nvmc_reset_sync      3            one per clock domain
==================  ===================  ===========  ==============================================

The number of write engines is the parameter ``ENGINES``. It is 4, one engine
per bank, and may only be lowered to 2 after trial synthesis, because 3 would
leave one engine with two banks and give the page rate of 2. With 2 engines,
engine 0 serves banks 0 and 1 with retry queue RQ0, engine 1 serves banks 2 and
3 with RQ2, the block has eight SRAMs and the die is derived again. The rest of
this document assumes 4.

Data flow
---------

A read enters at the AXI4 slave, which breaks each burst into line requests.
The read path sends each line to its bank port, and the bank port drives the
bank pins and captures the 176-bit line that comes back. The four captured
lines are carried to the spine, selected by a four-to-one mux and corrected by
the four decoders, one codeword each. The corrected 128-bit line goes back to
the AXI4 slave as one R beat.

A page is loaded by AXI4 write bursts into a free half of the page buffer and
handed to the engines by a PROGRAM command written to the register file. Each
engine fetches its target lines from the page buffer through the engine port,
where the four codeword encoders turn 128 data bits into one 176-bit line. The
engine then drives its bank port with read, reset, set and verify steps until
the line holds its target or its failing codewords are queued for a later pass.

The TAP starts memory BIST and the RRAM test. Memory BIST reaches every SRAM
through its collar, and the test engine drives the bank ports in place of the
write engines and logs failures in two SRAMs.

Reading
=======

Read pipeline
-------------

Sequential lines rotate over the four banks (line n is in bank n[1:0] at bank
line n[13:2]). A bank is busy for three cycles for each read, so each bank can
take a new read every fourth cycle and an INCR burst streams one corrected line
per cycle. The cycle budget from the AR handshake to the first R beat is given
below. The first beat is valid in cycle 9 and the limit is 10, which leaves one
cycle of margin when there is no contention.

=====  ===========================================================================
Cycle  Stage
=====  ===========================================================================
0      AR handshake
1      address register in the AXI4 slave
2      request queue head at the spine, bank select, bank command register
3      bank busy, command on the pins
4      bank busy
5      bank busy, read data valid 4.4 ns into the cycle, captured at its end
6      transport register at the spine, four-to-one line mux
7      decoder stage 1 (syndromes and sigma2)
8      decoder stage 2 (error location and correction)
9      R channel register, first beat valid
=====  ===========================================================================

Line requests enter a two-entry queue at the spine. Its head raises the bank or
page-buffer read, and a grant removes it from the queue. The AXI4 slave sees
only whether the queue has a free entry, which is a register, so the bank
arbitration at the die edges is never in the same cycle path as the AXI4 burst
logic. The R channel holds nine beats behind the R register, because a beat is
handed over eight cycles after its issue. The slave issues a line only while at
most eight beats are unanswered, so one line per cycle continues with
``rready`` held high and no beat is lost under backpressure.

The capture register of each bank port sits within 100 µm of the bank's pins,
and the transport register carries the line to the spine in a full cycle. The
decoders are clocked through their own clock gate, which is open while reads are
in the pipeline.

A read of a line of a page in flight (from the acceptance of its PROGRAM until
its half is freed) is answered from the page-buffer half that holds it. The
data are the raw 128 bits that the host wrote, and they are not decoded. This
keeps a read correct while the line is part-programmed or while one of its
codewords waits in a retry queue, when the array could hold three new codewords
and one old one.

Error correction
----------------

Each line holds four (44,32) binary BCH codewords that correct two errors. The
code and the bit layout are given in the interface document. Decoder stage 1
computes the syndromes S1 and S3, and stage 2 finds up to two error positions
and flips them. A codeword whose syndromes are not those of at most two errors
inside positions 0 to 43 is uncorrectable. Its data are passed on as read, and
the beat is answered SLVERR. Corrected and uncorrectable codewords are counted
in the register file.

Programming
===========

Page-half ownership and PROGRAM
-------------------------------

The page buffer has two halves, A and B, of 512 lines each, which is one page.
Each half is free or owned. The host fills a free half with AXI4 write bursts
and then writes PROGRAM with the half and the target page. The register file
sends the command to the core, which judges it in one cycle. The command is
refused, with no effect, in each of these cases:

* the half is owned,
* memory BIST or the RRAM test is active,
* the half is marked invalid, which it is after memory BIST until a write burst
  into it completes with OKAY,
* the page is the target of the other half's PROGRAM in flight.

An accepted PROGRAM makes the half owned and queues its page. If a write burst
to that half was accepted earlier and has not yet been answered, the page waits
for that burst's B response before it starts. A write burst accepted after the
PROGRAM finds the half owned and is answered SLVERR. Ownership is judged once
per burst, when its address is accepted, so a burst into a free half always
completes in full.

Pages are programmed in PROGRAM order. Each engine programs its bank's 128 lines
of the page and then drains its retry queue. When every engine has finished, the
half is freed, the page-done event is raised, and the other queued page, if
any, starts. Each engine copies the settings of the register file at the start
of its share of a page, so a change or a reset of the settings never alters a
page in flight.

Write sequence
--------------

An engine programs one line with the steps below. Cycle counts are at the
nominal profile (the reset values of the PULSE register) with no retries, and
the total is exactly 40 cycles.

======================================================  ===========  ======
Step                                                    Setting      Cycles
======================================================  ===========  ======
read before write (grant cycle and three busy cycles)                4
reset and set masks from the target and the read line                1
reset pulse on bits that must become 0                  PULSE[7:0]   15
set pulse on bits that must become 1                    PULSE[15:8]  15
verify read                                                          4
compare, retry decision and next mask                                1
Total                                                                40
======================================================  ===========  ======

A pulse whose mask is empty keeps the command IDLE for its width, so the timing
is unchanged. When both masks are empty after the read before write (the line
already holds its target), the line ends after the mask cycle. A retry repeats
the two pulses with the masks from the compare cycle, then the verify read and
the compare, which is 35 cycles at the nominal profile. Pulses of a first pass
and its retries use the slice codes of level 0.

The next target is fetched from the page buffer while the current line is
programmed, so lines follow each other with no gap. Four engines therefore
program a 512-line page in 128 × 40 = 5,120 cycles (44.5 µs at 115 MHz),
counted from the first engine bank command of the page to the last verify
capture and its compare cycle. That is one 128-bit line every 10 cycles.

The compare, retry decision and next mask are completed in one cycle from the
captured verify line, and the decision fans out to the 176 mask flip-flops at
the bank port. Each engine is bit-sliced along its bank's pins, so the decision
net is the only long net of this path.

Retry queue and escalation
--------------------------

Failing bits are pulsed again up to RETRY[3:0] times (default 2). A codeword
that still fails is pushed into the engine's retry queue at level 1, one entry
per codeword, so one line can push four entries. Each engine has its own
256 × 64 SRAM as its queue, and an entry holds the fields below.

=======  ==============================================================
Bits     Field
=======  ==============================================================
11:0     bank line
13:12    codeword index
57:14    residual mask (the 44 bits of the codeword still wrong)
60:58    escalation level, 1 to 7
63:61    zero
=======  ==============================================================

An engine with fewer than four free entries drains its queue before it takes
the next line, and it drains the queue when its share of the page is done. To
drain, it pops an entry, fetches the line's target again from the page buffer
(the half is still owned), reads before write and pulses only the residual bits
at the entry's level. It then verifies and retries up to the retry count as in
a first pass. A codeword that still fails is pushed again at the next level. If
that level is above RETRY[6:4] (default 3), the codeword is a hard failure
instead: its bank, line and codeword are recorded in HARDFAIL, the hard-failure
event is raised and the entry is dropped. The queue therefore always drains.

At level L the codes of slice j (0 to 10) are these, with ILIM, WTERM and STEP
from the register file:

* ilim = min(15, ILIM[j] + L × STEP[3:0])
* wterm = min(15, WTERM[j] + L × STEP[7:4])

Reads against programming
-------------------------

A read and an engine step that want the same bank meet at the bank port. At a
step boundary the read wins, but an engine step that has lost two arbitrations
in a row wins the next one. A pulse in progress is never cut by a read. A read
of a page in flight and an engine fetch meet at the page buffer's engine port
under the same rule, and a read that loses there waits one cycle. A read that loses is
stalled, with no data lost, and only then does the AXI read latency rise. A
continuous read stream can therefore slow programming but never stop it.

Tests
=====

Memory BIST runs March C- over all ten SRAMs at core speed through their BIST
ports. The controller sends a narrow broadcast bus to the ten collars, and each
collar generates addresses and data, compares the read data and keeps its first
failing address. Each collar holds both enables of its macro low for one cycle
on each side of every change of A_BIST_EN, as the macro datasheet requires, and
this also holds when the test is aborted by ``trst_n``. After memory BIST both
halves of the page buffer are marked invalid.

The RRAM test runs March C- or a forming pattern (all-zero or all-one) over
the selected banks through the bank ports, with the default pulse widths and
codes, and logs each failing line in the two 512 × 32 log SRAMs. The patterns,
the log format and the TAP registers are given in the interface document.

A test starts only when the block is idle, which means that all of the
following hold in the same cycle:

* no AXI4 burst is open, counting a read or write address handshake in that
  cycle,
* both halves are free,
* no PROGRAM request is in the crossing from the register file,
* every retry queue is empty.

The page buffer grants the start in one cycle, and from that clock edge the
test is active until it ends. While a test is active, every new AXI4 burst is
answered SLVERR and every PROGRAM is refused. A handshake in the same cycle as
the start wins, and the test waits for the next idle cycle.

Clocks, resets and modes
========================

Clocks
------

The block has the three clocks listed below.

========  ========  ===================  ===========================================
Clock     Port      Period               Registers
========  ========  ===================  ===========================================
clk       clk       8.695 ns (115 MHz)   all but the register file and the TAP
lite_clk  lite_clk  17.39 ns             register file
tck       tck       40 ns (25 MHz)       TAP, and every register in scan shift
========  ========  ===================  ===========================================

lite_clk is clk divided by two outside the block. Its rising edges coincide
with every other rising edge of clk, so paths between the two are timed as
synchronous, and the lite_clk tree is balanced to the clk tree. The core does
not know which clk edges carry a lite_clk edge, so every command and event
between the two domains uses the crossings described below. tck is
asynchronous to both.

Resets
------

Each clock domain has its own reset, which acts as follows when it is asserted
alone.

==========  ========  =====================================================================
Reset       Domain    Effect
==========  ========  =====================================================================
rst_n       clk       Core logic is cleared and a bank pulse ends at once. Both halves are
                      free and every queue is empty after the reset. The page that was being
                      programmed is left undefined and its number is kept in UNDEF.
lite_rst_n  lite_clk  The register file returns to its reset values (settings at their
                      defaults, irq low). A page in flight continues with the settings it
                      copied at its start. A PROGRAM answer still outstanding is lost.
trst_n      tck       The TAP enters Test-Logic-Reset. A running memory BIST or RRAM test
                      is aborted and the test is no longer active.
==========  ========  =====================================================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock (``nvmc_reset_sync``). No port accepts a transfer
while the logic behind it is in reset. Each synchronizer gives two outputs:

* ``rst_a_n`` is asserted asynchronously and released synchronously. It clears
  every ordinary register, and in particular the bank command pin registers, so
  that a pulse ends at once on ``rst_n``.
* ``rst_s_n`` is asserted and released synchronously, by two flip-flops with
  no asynchronous clear that sample the reset pin. It is the synchronous reset of
  every register whose value is read by the other of the two synchronous domains
  (core status read by the register file, settings read by the core, and the
  request and event registers of the crossings).

The second form is needed because clk and lite_clk paths are timed as
synchronous. An asynchronous clear changes a register at a time that is not
related to the capturing clock, so a multi-bit setting could be captured with
some bits old and some cleared (a width going from 0111 to 1000 could be seen as
1111). With a synchronous reset every change happens at a clock edge and is
timed like any other path, so the other domain sees either the old value or the
reset value.

With ``scan_mode`` high each synchronizer passes its reset pin straight
through, and its stages are not scan flip-flops, so a shifted value never
resets a domain.

Modes
-----

Three modes are timed. They are named as follows in the SDC and the limits.

=======  =========  =======  ================  ================================
Mode     scan_mode  scan_en  SRAM BIST enable  Clocks
=======  =========  =======  ================  ================================
func     0          0        0                 clk, lite_clk, tck
mbist    0          0        1                 clk, lite_clk, tck
shift    1          1        0                 tck on every register
=======  =========  =======  ================  ================================

In scan mode two clock muxes (``nvmc_clock_mux``) at the roots put tck on the
clk tree and on the lite_clk tree. Every bank command is forced IDLE with an
empty mask, and every SRAM enable (functional and BIST) is forced low, so
shifting never pulses an RRAM cell or writes an SRAM.

Crossings
=========

Commands from the register file to the core are return-to-zero requests. A
request is launched by a lite_clk register and is high for exactly one lite_clk
period, which spans two clk edges. The core registers it and takes the command
on the cycle where the request is high and its registered copy is low, so it is
taken exactly once whichever clk edge sees it first. The operands (page and
half) are held stable in register-file registers from the request until the
answer.

Events from the core to the register file (the PROGRAM answer, page done and
hard failure) are pulses high for exactly two clk cycles, launched by a clk
register. One lite_clk edge falls inside every such pulse, so the register file
sees each event at exactly one edge. The operands of an event are held in core
registers at least until the pulse ends.

No reset creates a command. The register file never raises a request while the
core is in reset (it reads ``core_in_reset``, the inverted ``rst_s_n`` of the
clk domain), and a reset of either side only clears a request, which is never
taken as a new one. A PROGRAM that is waiting for its answer when the core
enters reset is answered SLVERR by the register file.

Levels (settings and status) are sampled directly by the other domain. Both
sides keep them in registers with the synchronous reset, as described above.

The TAP and the core exchange levels only. The run and log-read requests of the
TAP are taken into clk by two-stage synchronizers (``nvmc_sync``), and the
core's answers are held stable until the TAP has captured them.

Memories
========

All ten SRAMs are IHP single-port macros with BIST ports. They are listed
below with their sizes from the macro abstracts.

====================================  ==================================  =====  ================
Use                                   Macro                               Count  Size (µm)
====================================  ==================================  =====  ================
Page buffer, half A (PB0, PB1) and    RM_IHPSG13_1P_512x64_c2_bm_bist     4      784.48 × 191.34
half B (PB2, PB3)
Retry queue of engine e (RQ0 to RQ3)  RM_IHPSG13_1P_256x64_c2_bm_bist     4      784.48 × 118.78
Test failure log (TL0, TL1)           RM_IHPSG13_1P_512x32_c2_bm_bist     2      416.64 × 191.34
====================================  ==================================  =====  ================

Each macro sits in a wrapper (``nvmc_sram``) inside its BIST collar. The wrapper
registers DOUT next to the macro pins with no logic in between, because the
macro's read data arrive 6.42 ns after the clock at the slow corner. It ties
A_DLY high and forces every enable low in scan mode. The collar holds both enables low around every change of
A_BIST_EN, as described under Tests.

Floorplan
=========

Die size
--------

The die is a rectangle of 1.2:1 sized at 52 % utilization. Utilization here is
the area of the placed standard cells (spares in, fill and decap out) and the
macros, over the core less the fuse keep-out. The keep-out is 20 % of the width
by 25 % of the height, which is 5 % of the area. The derivation is shown below.
The standard-cell area is the planned estimate of 31,000 cells at an average of
26 µm², and it is replaced by the trial synthesis figure in the run records.

===========================================  ========================================  ============
Quantity                                     Arithmetic                                Value
===========================================  ========================================  ============
Page buffer macros                           4 × 784.48 × 191.34 µm²                   0.600 mm²
Retry queue macros                           4 × 784.48 × 118.78 µm²                   0.373 mm²
Log macros                                   2 × 416.64 × 191.34 µm²                   0.159 mm²
Macros                                       sum of the above                          1.133 mm²
Standard cells (planned)                     31,000 × 26 µm²                           0.806 mm²
Core less keep-out                           (0.806 + 1.133) / 0.52                    3.728 mm²
Core                                         3.728 / (1 − 0.20 × 0.25)                 3.924 mm²
Width                                        √(1.2 × 3.924 mm²)                        2.170 mm
Height                                       2.170 / 1.2                               1.808 mm
Die (planned)                                                                          2,170 × 1,810 µm
Keep-out                                     0.20 × 2,170 by 0.25 × 1,810              434 × 452.5 µm
===========================================  ========================================  ============

The core margin inside the die is small and is set by the floorplan script,
which reports the exact utilization. Sign-off reports ``utilisation_pct`` with
the keep-out counted in the core, which reads 52 % × 0.95 = 49.4 % for the same
placement. The floorplan check script reports both figures.

Columns, spine and channels
---------------------------

Signals use Metal1 to Metal5, and the SRAMs block Metal1 to Metal4. Metal5 is
horizontal, so no signal can cross an SRAM from south to north. Every SRAM is
therefore placed in a west or an east column, and a central spine free of macros
on every layer carries the four read buses and the encoded lines. The planned
placement is given below, with the origin at the south-west corner of the die
and y at the lower edge of each macro.

======  ============  ===========  ===========  =======================
Macro   Column        x (µm)       y (µm)       Orientation, pin edge
======  ============  ===========  ===========  =======================
RQ0     west          40           350          R0, pins down
PB0     west          40           539.66       MX, pins up
PB1     west          40           831          R0, pins down
TL0     west          40           1,092.34     R0, pins down
TL1     west          beside TL0   1,092.34     R0, pins down
RQ2     west          40           1,330        MX, pins up
RQ1     east          1,345.52     350          R0, pins down
PB2     east          1,345.52     539.66       MX, pins up
PB3     east          1,345.52     831          R0, pins down
RQ3     east          1,345.52     1,150        MX, pins up
======  ============  ===========  ===========  =======================

The west column spans x 40 to 875 and the east column x 1,331 to 2,130, and the
spine between them is 456 µm wide over the full height. A channel under a single
pin edge is at least 70 µm high, and a channel between two facing pin edges at
least 100 µm. The facing edges of PB0 and PB1 (and of PB2 and PB3) set PB0 and
PB2 at y 539.66, so that their channel is 831 − 539.66 − 191.34 = 100 µm. The
channel from PB1 up to the pin edge of TL0 and TL1 is 1,092.34 − 1,022.34 = 70 µm.

The south engine band (engines 0 and 1 with their bank ports) is 330 µm deep and
the north band (engines 2 and 3) is 360 µm deep. Each engine lies within its
bank's pin span, and each retry queue faces its pin edge to its engine's band.
The line mux, the decoders and the encoders are placed in the spine.

Pin edges
---------

The port groups are placed on the edges given below, with the pin counts taken
from the port list.

====================  ==============================  ====  ===================================
Group                 Ports                           Pins  Edge
====================  ==============================  ====  ===================================
Banks 0 and 1         ``bank0_*``, ``bank1_*``        910   south, bank 0 in the west half
Banks 2 and 3         ``bank2_*``, ``bank3_*``        910   north, west of the keep-out
AXI4 data slave       ``s_axi_*``                     394   west
AXI4-Lite registers   ``s_axil_*``, ``irq``           107   east
TAP                   ``tck``, ``trst_n``, ``tap_*``  5     east
Control and test      clocks, resets, ``scan_*``      38    east
====================  ==============================  ====  ===================================

Each bank port has 455 pins (176 read data, 12 address, 3 command, 176 mask,
44 current-limit and 44 write-termination). The north edge leaves
2,170 − 434 = 1,736 µm beside the keep-out for 910 pins, which is 1.9 µm a pin.
Pins on the west and east edges stand at the mouths of channels, never behind a
macro. The clocks enter on the east.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps that also cross the SRAM
supply pins, vertical TopMetal1 straps and horizontal TopMetal2 straps. Each
rail (VDD and VSS) is fed at five TopMetal2 taps spread over the die outside the
keep-out, and sign-off uses those five points as its only sources. Nothing is
drawn over the keep-out, on any layer.

Clock tree and gating
---------------------

The clk tree drives every core register and the SRAM clock pins. Clock gates
(``nvmc_clock_gate``, with the test enable on ``scan_en``) stop each write
engine while no page is programmed, the decoder pipeline while no read is in it,
and the test logic while no test runs. The lite_clk tree is balanced to the clk
tree because their paths are timed as synchronous. In shift mode the TAP's tck
tree is balanced to the insertion delay of the core tree behind the clock mux,
so that every port register of tck arrives near the mean.

Scan
----

Sixteen scan chains are stitched after placement. They take every register but
the TAP and the stages of the synchronizers. A chain does not pass between the
clk and lite_clk trees without a lockup latch. The reset synchronizers are
bypassed in scan mode, as described under Resets.

Decap, spares and fill
----------------------

Decap is placed before detailed routing. It is at least 8 % of the standard-cell
area (0.065 mm² at the planned cell area) and is present in every 100 µm square
of rows. Spare groups of gates and a flip-flop, with tied inputs, are placed
after global placement. They are at least 1.5 % of the netlist's instances (465
at the planned count), and every row location has a group within 100 µm, which a
grid of groups at a 141 µm pitch gives. Metal fill is added in the GDS and must
pass every density window, including the 800 µm windows that hold the
keep-out, where the remaining area is filled more densely.

Budgets
=======

Port budgets
------------

The port delays of the requirements leave the internal budgets below, after the
setup uncertainty of 0.26 ns.

===================  ==========  ==============  ====================================
Port group           Clock       Outside         Inside
===================  ==========  ==============  ====================================
Bank outputs         clk         3.5 ns          8.695 − 3.5 − 0.26 = 4.935 ns
Bank read data       clk         4.4 ns          8.695 − 4.4 − 0.26 = 4.035 ns
AXI4                 clk         4.0 ns          8.695 − 4.0 − 0.26 = 4.435 ns
AXI4-Lite, irq       lite_clk    7.8 ns          17.39 − 7.8 − 0.26 = 9.33 ns
TAP inputs           tck         45 % (18 ns)    40 − 18 − 0.26 = 21.74 ns
tap_tdo              tck         45 % (18 ns)    20 − 18 − 0.26 = 1.74 ns from the falling edge
Scan ports in shift  tck         45 % (18 ns)    40 − 18 − 0.26 = 21.74 ns
===================  ==========  ==============  ====================================

Every output is driven from a register, so each output budget holds a
clock-to-output delay and the wire to the pin. The bank read data are captured
within 100 µm of the pins for the same reason.

Internal paths
--------------

The SRAM read is the longest internal arc. The macro gives DOUT 6.42 ns after
its clock at the slow corner, which leaves 8.695 − 6.42 − 0.26 = 2.015 ns for
the wire to the DOUT register, its setup time and the derate. The planned placed
timing of the trial run, at the slow corner with scan flip-flops, clock gates,
5 % OCV and the uncertainty in, is within 5 % of the period. These are the
planned figures until the run records replace them.

IR drop and current density
---------------------------

Static IR drop must stay within 2 % per rail at 1.25 times the current of the
peak workload, which is a full-rate read stream through all four decoders.
Static drop scales with current, so the limit at the workload is
2 % / 1.25 = 1.6 %, and that is the figure sign-off is held to. The limit
applies to the block's own drop, from its five taps to the cell rails. The drop
of the chip grid up to the taps adds to it, so the chip must hold its own share
to the chip budget less the block's. Grid current density must stay under 70 %
of the technology's DC limit at 1.25 times the workload current, which is 56 %
at the workload.

Size
----

The planned size is about 31,000 placed cells, and the limit is 62,000.

Verification
============

Reference model
---------------

A Python reference model (``model/``) comes before the RTL. It covers the code
(encoding, syndromes, correction and the uncorrectable cases), the engine
sequence with its cycle counts and retry queue, and the behaviour at the ports.

Model checking
--------------

The protocol of page-half ownership, PROGRAM against open write bursts, reads of
the page in flight and the replay of retry-queue entries is model-checked in
Murphi with ``make model``, at the smallest size at which requests collide. The
ownership model sends the messages between host, register file, page buffer and
engines, and any message that a state does not expect is an error. The
engine-pipeline model follows the engine and the page-buffer engine port cycle
by cycle, with their tables and only the stalls and bypasses given here. Both
check ownership, data, order and freedom from deadlock. The rules of the
collision section of the interface document are the decisions these models
rest on, and each counterexample becomes a testbench case. What each model
leaves out is recorded with its run.

Testbench
---------

The self-checking testbench (``tb/``) is written from this specification by
another author than the RTL. It uses the bank model of ``views/bank/`` with weak
and stuck bits. Its runs are listed below.

==================  ==========================================================================
Run                 Covers
==================  ==========================================================================
test=workload       sustained read stream through all four decoders, one line per cycle
                    (FIGURE read_lines, read_cycles), and the activity for power
test=program        page programming at the nominal profile, 40 cycles per line per engine
                    (FIGURE write_lines, write_cycles, write_engines)
test=latency_ecc    first beat in cycle 9, one and two errors corrected, uncorrectable
                    codewords, counters, WRAP bursts, DECERR and SLVERR cases
test=retry          weak bits, retries, queue escalation, hard failure, and a queue holding
                    253 entries when a line fails in all four codewords
test=inflight       reads of a page in flight before, during and after its sequence and with
                    a queued codeword, a continuous read stream against programming (bound
                    of 2 at both ports), PROGRAM of the page in flight in the other half
test=ownership      PROGRAM against open write bursts, a second PROGRAM to an owned half,
                    write bursts into an owned half, halves invalid after BIST
test=crossing       commands and events on both lite_clk phases taken exactly once, each
                    of ``rst_n`` and ``lite_rst_n`` alone with requests pending, settings
                    seen old or reset
test=reset_core     ``rst_n`` in mid-pulse and in mid-traffic, UNDEF, and an access in the
                    first cycle after the release
test=reset_lite     ``lite_rst_n`` in mid-traffic, settings back to defaults, the page in
                    flight continuing, and an access in the first cycle after the release
test=tap            every instruction, BIST and RRAM test with the idle rule during traffic,
                    PROGRAM refused while a test runs, abort by ``trst_n`` and an access in the
                    first cycle after it, the collar enable rule
test=regs           reset value and access of every register, write strobes, unmapped and
                    read-only addresses, interrupt enable and clear
==================  ==========================================================================

The collar's enable rule is also checked by an assertion in every run. The two
throughput figures are held to the goals of the limits, at least 1.0 read line
per cycle and at most 40 write cycles per line per engine.

Sign-off
--------

The installed ``signoff`` command, configured in ``signoff/nvmc.toml`` with the
locked limits, is the sign-off of the block. It checks the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
every mode at the slow and fast corners with extracted parasitics and 5 % OCV,
port budgets and skew at port registers, electrical rules, placement, routing,
antennas, the power grid and static IR drop, DRC and LVS. In CI every landing
runs ``signoff run --only lock,design,bench``, the flow through global
placement and ``signoff run --early`` on the placed database. ``make signoff``
runs the whole flow and every check outside CI.

The project's own scripts cover what the command does not measure. They are
listed below.

=========================================  ==================================================
Script                                     Checks
=========================================  ==================================================
Scan shift simulation                      a flush pattern through every one of the 16
                                           chains on the final netlist
Four-state reset simulation (Icarus)       no control output unknown after each reset
Floorplan and scan check (in CI)           utilization (both figures), keep-out, pin sides,
                                           macro legality, channels and orientation, chains,
                                           routing layers
Spares                                     at least 1.5 % of instances, a group within 100 µm
Decap                                      at least 8 % of cell area, in every 100 µm square
Current density                            under 70 % of the DC limit at 1.25 times the
                                           workload, from the IR reports
Supply taps                                five TopMetal2 taps per rail, none over the
                                           keep-out
=========================================  ==================================================

Figures that rest on an abstract or typical-only SRAM model are marked as
estimates in the run records, and a check that cannot run counts as failed.
