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
decoders, and pages are programmed by two write engines that run the smart
write algorithm (read before write, reset and set pulses, verify and retry).
The block also tests the banks and its own eight SRAMs behind an IEEE 1149.1 TAP.
Settings, status and the program command are reached through an AXI4-Lite
register file that runs at half the core clock.

The block is built in IHP SG13G2 as one flat level named ``nvmc`` on a die of
2,181.60 × 1,818.18 µm, with eight SRAM macros and 64,383 cells in run 16's final
database (``runs/``). The core clock is 115 MHz at the slow corner
(1.08 V, 125 °C). The ports, registers and protocols are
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
Write engine        nvmc_write_engine    2            read before write, pulses, verify, retry queue
Bank port           nvmc_bank_port       4            pin registers, arbitration, busy timing
Read path           nvmc_read_path       1            bank select, transport, line mux, decoders
Decoder             nvmc_bch_decoder     4            two-error correction in two stages
Register file       nvmc_regfile         1            AXI4-Lite, settings, status, interrupt
Test engine         nvmc_test_engine     1            march and forming over the banks, failure log
Memory BIST         nvmc_mbist_ctrl      1            March C- of every SRAM through its BIST port
BIST collar         nvmc_mbist_collar    8            pattern, compare and first fail at each SRAM
SRAM wrapper        nvmc_sram            8            macro, DOUT register, A_DLY tied high
TAP                 nvmc_tap             1            IEEE 1149.1 controller and data registers
Clock gate          nvmc_clock_gate      4            one per engine, decoders, test logic
Clock mux           nvmc_clock_mux       2            tck onto the clk and lite_clk roots in scan
Synchronizer        nvmc_sync            10           two-stage bit synchronizer, three into clk and
                                                      seven into tck
Reset synchronizer  nvmc_reset_sync      3            one per clock domain
==================  ===================  ===========  ==============================================

The number of write engines is the parameter ``ENGINES`` of the top level,
and it is 2. Engine 0 serves banks 0 and 1 with retry queue RQ0, and engine 1
serves banks 2 and 3 with RQ2. RQ1 and RQ3 are not fitted, so the block has
eight SRAMs. The count was set at trial synthesis (runs 4 and 5 in ``runs/``).
Four engines placed 62,730 cells, above the limit of 62,000, and two engines
placed 51,181, with the two-bank verify path meeting timing at placement with
0.71 ns of slack. The RTL keeps ``ENGINES`` = 4 as a build option, with one
engine and one retry queue per bank, ten SRAMs and a die derived again. Three
engines are not supported, because one engine would still serve two banks and
the page rate would be that of two. The CONFIG register gives the engine
count.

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
engine then drives the line's bank port with read, reset, set and verify steps
until the line holds its target or its failing codewords are queued for a later
pass.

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
logic.

The capture register of each bank port sits within 100 µm of the bank's pins,
and the transport register carries the line to the spine in a full cycle. The
decoders are clocked through their own clock gate, which is open while reads are
in the pipeline.

A read of a line of a page in flight (from the acceptance of its PROGRAM until
its half is freed) is answered from the page-buffer half that holds it. The
data are the raw 128 bits that the host wrote, and they are not decoded. This
keeps a read correct while the line is part-programmed or while one of its
codewords waits in a retry queue, when the array could hold three new codewords
and one old one. The read path judges the page of each line request when it
issues it. A request already directed to a half is answered from that half even
if the page finishes meanwhile, because the half is not freed until the read
has taken its data.

R channel
---------

Returned beats wait in a nine-entry FIFO behind the R register. A beat is
handed over eight cycles after its line is issued, and the slave issues a line
only while at most eight beats are unanswered, so one line per cycle continues
with ``rready`` held high and no beat is lost under backpressure. The R
register loads the arriving beat when the FIFO is empty, and the beat at the
head of the FIFO otherwise.

Every arriving beat is written at the tail, whether it is pushed or goes
straight to the R register, and only the tail pointer and the count follow
``rready``. The returned line reaches the FIFO and the R register without a
gate, because decoder stage 2 ends late in its cycle.

An error beat arrives with the decoder's last output on the data lines, which
is the line last returned and may belong to another ID. Its data are therefore
cleared on the read side. Each FIFO entry keeps a real-line bit, written with
the entry from the beat's tag, which is set for a line read and clear for an
error beat. The bit is ANDed into the head select of the 128 data bits of its
entry, and the tag's real-line flag is ANDed into the load of the arriving beat
into the data bits of the R register. Both terms come from registers, so the
returned line still passes one gate. Beats answered DECERR, or SLVERR for a
refused burst, read zero. A line with an uncorrectable codeword is a line read,
and its SLVERR beat carries the data as read.

The read side is built so that no register drives more than about 30 loads. The
head pointer is one-hot and is kept in five copies, one for each 27-bit slice
of the 135-bit beat (128 data bits, the response, ``rlast`` and the ID). Each
slice also keeps its own copy of the empty flag and of ``rvalid``, so
``rready`` drives one gate in each slice rather than a tree over the whole
beat. The next value of the R register is a single AND-OR of the arriving beat,
the nine-way AND-OR of the FIFO entries at the head, and the held value, so the
returned line meets no enable multiplexer on its way in. Each copy is updated
from its own value, so synthesis cannot merge the copies, and an assertion
checks that they agree. The registers of the R channel are listed below.

=================  ========  ===================================================
Register           Bits      Content
=================  ========  ===================================================
``fifo_q``         9 × 135   beats waiting behind the R register
``fifo_tail``      9         one-hot write pointer
``fifo_count``     4         beats held in the FIFO
``fifo_line_q``    9         real-line bit, one for each entry
``slice_head_q``   5 × 9     one-hot read pointer, one copy for each slice
``slice_empty_q``  5         FIFO empty, one copy for each slice
``slice_valid_q``  5         ``rvalid``, one copy for each slice
``r_beat_q``       135       R register (``rdata``, ``rresp``, ``rlast``, ``rid``)
``r_valid_q``      1         ``rvalid``
=================  ========  ===================================================

Error correction
----------------

Each line holds four (44,32) binary BCH codewords. The code and the bit layout
are given in the interface document. The minimum distance of the code is 5, so
every error of one or two bits in a codeword is corrected. Decoder stage 1
computes the syndromes S1 and S3 and the error-locator coefficient sigma2, and
stage 2 finds up to two error positions and flips them. A codeword whose
syndromes are not those of at most two errors inside positions 0 to 43 is
uncorrectable. Its data are passed on as read, and the beat is answered SLVERR.
Corrected and uncorrectable codewords are counted in the register file.

Three-bit errors are detected only in part. Of the 13,244 three-bit patterns
of a codeword, the reference model finds 81.0 % flagged uncorrectable and
19.0 % miscorrected into another codeword, which is returned with OKAY and
counted as corrected.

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
  into it completes with OKAY or ``rst_n`` clears the mark,
* the page is the target of the other half's PROGRAM in flight.

An accepted PROGRAM makes the half owned and queues its page. If a write burst
to that half was accepted earlier and has not yet been answered, the page waits
for that burst's B response before it starts. A write burst accepted after the
PROGRAM finds the half owned and is answered SLVERR. Ownership is judged once
per burst, when its address is accepted, so a burst into a free half always
completes in full.

Pages are programmed in PROGRAM order. Each engine programs the 256 lines of
the page that lie in its two banks, one line at a time and in ascending order,
starting with its lower bank and then alternating between the two. It then
drains its retry queue. When both engines have finished, the half is freed,
the page-done event is raised, and the other queued page, if any, starts. Each
engine copies the settings of the register file at the start of its share of a
page, so a change or a reset of the settings never alters a page in flight.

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

With the grant of the read before write in cycle 0 and pulse widths Wr and Ws,
the read line and the masks are ready in cycle 4, the reset pulse is granted in
cycle 5, the set pulse in cycle 5 + Wr and the verify read in cycle
5 + Wr + Ws. The compare is made in cycle 9 + Wr + Ws, and the next line's read
before write is granted in cycle 10 + Wr + Ws. Each codeword that still fails
takes one cycle after the compare cycle, whether it is written into the retry
queue or recorded as a hard failure, and the next step follows the last of
them. With no retries (RETRY = 0x30 or 0x00) and a line that fails in n
codewords, the next read before write is therefore granted in cycle
10 + Wr + Ws + n (1 to 4 cycles late).

A pulse whose mask is empty keeps the command IDLE for its width, so the timing
is unchanged. When both masks are empty after the read before write (the line
already holds its target), the line ends after the mask cycle. The next read
before write is then granted once its target has been fetched, at the earliest
in the cycle after the mask cycle. A retry repeats the two pulses with the
masks from the compare cycle, then the verify read and the compare, which adds
Wr + Ws + 5 cycles (35 at the nominal profile). Pulses of a first pass and its
retries use the slice codes of level 0.

The next target is fetched from the page buffer while the current line is
programmed, so lines follow each other with no gap. Each engine programs one
line at a time, so two engines program a 512-line page in 256 × 40 = 10,240
cycles (89.0 µs at 115 MHz), counted from the first engine bank command of the
page to the last verify capture and its compare cycle. That is one 128-bit line
every 20 cycles.

The verify line is captured at the bank port. In the compare cycle the engine
compares it with the target, registers the difference and decides the next
step. In the following cycle the new mask passes the step request and the bank
port's grant into the 176 mask pin registers. Each engine selects the captured
line of either of its banks and drives the masks of both, so it spans the full
width of its die edge. At placement the worst such path, from engine 0 to the
mask pins of bank 0, has 0.714 ns of slack over 2,370 µm of wire (run 5 in
``runs/``).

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
61       bank within the engine (0 for the lower bank), zero with four
         engines
63:62    zero
=======  ==============================================================

A line's failing codewords are taken in codeword order, one per cycle from the
cycle after the compare cycle. Each is written into the queue or, where its
level is above RETRY[6:4], recorded as a hard failure, and the engine takes its
next step only after the last of them. The queue is drained first in, first
out.

An engine with fewer than four free entries drains its queue until it is empty
before it takes the next line, and it drains the queue when its share of the
page is done. A drain drops the target already fetched for the next line and
fetches it again afterwards, and the mask cycle always waits until the target
is valid. To drain, it pops an entry, fetches the line's target again from the
page buffer (the half is still owned), reads before write and pulses only the
residual bits at the entry's level. It then verifies and retries up to the
retry count as in a first pass. A codeword that still fails is pushed again at
the next level. If that level is above RETRY[6:4] (default 3), the codeword is
a hard failure instead. Its bank, line and codeword are recorded in HARDFAIL,
the hard-failure event is raised and the entry is dropped. The queue therefore
always drains. The same rule applies to the first push, so with RETRY[6:4] = 0
a codeword that still fails after its retries is a hard failure at once and
nothing is queued.

At level L the codes of slice j (0 to 10) are these, with ILIM, WTERM and STEP
from the register file:

* ilim = min(15, ILIM[j] + L × STEP[3:0])
* wterm = min(15, WTERM[j] + L × STEP[7:4])

Reads against programming
-------------------------

A read and an engine step that want the same bank meet at the bank port. At a
step boundary the read wins, but an engine step that has lost two arbitrations
in a row wins the next one. A step loses an arbitration only in a cycle in
which the port is free, the step is requested and a read is granted. A pulse in
progress is never cut by a read. The port may grant a read three cycles after
an engine's READ grant, one cycle before that step's data, because the bank is
free from then on. A read of a page in flight and an engine fetch meet at the
page buffer's engine port under the same rule, and a read that loses there
waits one cycle. A read that loses is stalled, with no data lost, and only then
does the AXI read latency rise. A continuous read stream can therefore slow
programming but never stop it.

The engine-pipeline model proves the longest waits below at the nominal pulse
widths of 15 cycles. Each bound fails when it is lowered by one. The read bound
is the pulse width plus two, because a read waits for one engine step at most.

=========================================  ===============
Wait                                       Bound (cycles)
=========================================  ===============
read request at the bank port              17
engine step at the bank port               8
target fetch at the page buffer            2
in-flight read at the page buffer          1
=========================================  ===============

Tests
=====

Memory BIST runs March C- over all eight SRAMs at core speed through their BIST
ports. The controller sends a narrow broadcast bus to the eight collars, and each
collar generates addresses and data, compares the read data and keeps its first
failing address. Each collar holds both enables of its macro low for one cycle
on each side of every change of A_BIST_EN, as the macro datasheet requires, and
this also holds when the test is aborted by ``trst_n``. Both halves of the page
buffer are marked invalid when memory BIST is granted, so an aborted BIST
leaves them invalid too.

The RRAM test runs March C- or a forming pattern (all-zero or all-one) over
the selected banks through the bank ports, with the default pulse widths and
codes, and logs each failing line in the two 512 × 32 log SRAMs. The patterns,
the log format and the TAP registers are given in the interface document.
Forming all-one leaves every cell at 1, and the all-one word is not a codeword,
so an AXI4 read of such a line is answered SLVERR until the line is
programmed.

Each test is requested by a run bit in the TAP, and the TAP and the test
controller use a complete handshake. The run bit is a level taken into clk by a
synchronizer without reset, and the controller takes it as a new request only
if it has seen it low since its last request. The controller samples the level
through a core reset (the test clock gate is open then) and keeps this mark in
a register without reset. When the test ends,
because it finished or was ended by ``rst_n``, the controller raises an answer,
which is taken into tck, and holds it until it sees the run level low. The TAP
clears the run bit when it sees the answer, and it accepts the next request
only after the answer has fallen. Every test therefore ends with its run bit
clear, however short it is, and a run bit left at 1 cannot start a test again
after a core reset. A core reset aborts a running test and ends a request that
waits for the block. The controller answers the request after the release, and
the test does not restart. The rules seen at the TAP, aborts included, are
given in the interface document.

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

Clock gates in reset
~~~~~~~~~~~~~~~~~~~~

Four clock gates (``nvmc_clock_gate``) stop parts of the core while they are
idle. They are listed below with the enable that opens each one in operation.

=====================  ================  ========================================  ====================================
Gate                   Enable            Open in operation while                   Registers behind it
=====================  ================  ========================================  ====================================
g_engine_gate[0], [1]  ``engines_run``   a half is owned or an engine is busy      write engine 0, write engine 1
u_dec_clock_gate       ``dec_clk_en``    a line is in the decoder stages           the four decoders of the read path
u_test_clock_gate      ``test_clk_en``   a test is requested or busy, a            memory BIST controller, RRAM test
                                         controller has not seen its run level     engine
                                         low since its reset or last request, or
                                         a log entry is read
=====================  ================  ========================================  ====================================

While ``rst_s_n`` of the clk domain is asserted every gate is held open, because
its enable is ORed with the inverted ``rst_s_n`` in the top level. Each register
behind a gate is therefore clocked from the second clk edge of a core reset
until the release. The gates are opened by ``rst_s_n`` and not by ``rst_a_n``
because ``rst_s_n`` changes only after a clock edge, so the enable never changes
while the gate latch closes.

Every register behind a gate is cleared asynchronously by ``rst_a_n``, which
needs no clock edge in silicon. The open gate matters in two cases. A register
with a synchronous reset behind a gate that stays closed would keep its old
value through the reset, in silicon as well as in simulation. A two-state
simulation started from random state sees no falling edge on a reset that is
already low, so it clears even an asynchronously reset register only at a clock
edge. ``scripts/gated_resets.py`` reads the synthesized netlist and lists every
register behind a gate, with its reset and the state of its gate during that
reset. It fails when a synchronously reset register can see a closed gate, and
``make check-gated-resets`` also fails while the committed table
(``doc/gated_resets.rst``, written by ``make gated-resets-table``) differs from
the current netlist.

A core reset must hold ``rst_n`` low for at least two lite_clk periods, as
given under Crossings. That also covers the gates, which open at the second clk
edge of the reset. The assertions in the RTL are judged only at a clock edge at
which ``rst_a_n`` was released at that edge and at the one before, so that none
of them judges state that a reset has not yet cleared, including the first edge
of a simulation.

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
clk tree and on the lite_clk tree. The bank command and mask outputs pass an AND
with the inverted ``scan_mode`` after their pin registers, so every bank command
is IDLE with an empty mask as soon as ``scan_mode`` rises. Every SRAM enable
(functional and BIST) is forced low as well, so shifting never pulses an RRAM
cell or writes an SRAM. Each ``scan_out`` is the last register of its chain
ANDed with ``scan_mode``, so it is 0 in the func and mbist modes and starts no
timed path there.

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
enters reset is answered SLVERR by the register file. This includes a PROGRAM
written in the cycles before ``core_in_reset`` reaches the register file, whose
request the core drops while it is in reset. ``rst_n`` must therefore be held
for at least two lite_clk periods, so that the register file sees
``core_in_reset``.

Levels (settings and status) are sampled directly by the other domain. Both
sides keep them in registers with the synchronous reset, as described above.

The TAP and the core exchange levels only. The run and log-read requests of the
TAP are taken into clk by two-stage synchronizers (``nvmc_sync``), and the
core's answers are taken into tck in the same way. Each answer is held until
the core sees its request low, which completes the handshake (described under
Tests for the run bits). The results and the log data are held stable until the
TAP has captured them.

Memories
========

The eight SRAMs are IHP single-port macros with BIST ports. They are listed
below with their sizes from the macro abstracts. RQ1 and RQ3 are fitted only
when the block is built with four engines.

====================================  ==================================  =====  ================
Use                                   Macro                               Count  Size (µm)
====================================  ==================================  =====  ================
Page buffer, half A (PB0, PB1) and    RM_IHPSG13_1P_512x64_c2_bm_bist     4      784.48 × 191.34
half B (PB2, PB3)
Retry queues of engines 0 and 1       RM_IHPSG13_1P_256x64_c2_bm_bist     2      784.48 × 118.78
(RQ0, RQ2)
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
by 25 % of the height, which is 5 % of the area. The synthesized cell area is
grown by the allowances of the floorplan script for scan flip-flops (1.12),
sizing and buffering in placement (1.13), the clock tree and timing repair
(1.08) and the spare groups (1.015). The derivation is shown below with the
synthesized netlist of run 5 in ``runs/``.

===========================  =================================================  ======================
Quantity                     Arithmetic                                         Value
===========================  =================================================  ======================
Page buffer macros           4 × 784.48 × 191.34 µm²                            600,410 µm²
Retry queue macros           2 × 784.48 × 118.78 µm²                            186,361 µm²
Log macros                   2 × 416.64 × 191.34 µm²                            159,440 µm²
Macros                       sum of the above                                   946,210 µm²
Synthesized cells            42,358 cells                                       701,238 µm²
Growth                       1.12 × 1.13 × 1.08 × 1.015                         1.387
Projected cells              701,238 × 1.387                                    972,863 µm²
Core less keep-out           (972,863 + 946,210) / 0.52                         3,690,525 µm²
Height                       solved with core margins of 10.08 µm (x) and       1,817.75 µm
                             11.34 µm (y) and the keep-out cut from the core
Width                        1.2 × 1,817.75 µm                                  2,181.29 µm
Die                          rounded up to the 0.48 µm site and 3.78 µm row     2,181.60 × 1,818.18 µm
Keep-out                     0.20 × 2,181.60 by 0.25 × 1,818.18 µm              436.32 × 454.55 µm
===========================  =================================================  ======================

The die of run 5 is fixed in the flow settings, so that the pins and the supply
taps named in the sign-off settings stay in place while the netlist changes.
The placement of run 5 fills 50.0 % of the core less the keep-out. Sign-off's
``utilisation_pct`` counts the keep-out in the core and reads 47.6 % for the
same placement. The floorplan check script reports both figures and projects
54.8 % after the clock tree, repair and spares. It fails when that projection
is more than 3 points away from 52 %, which flags a netlist that has outgrown
the fixed die.

Columns, spine and channels
---------------------------

Signals may use Metal1 to Metal5, and the SRAMs block Metal1 to Metal4. The
flow routes signals on Metal2 to Metal5 and leaves Metal1 to the cell pins,
the rails and the row decap. Metal5 is horizontal, so no signal can cross an
SRAM from south to north. Every SRAM is
therefore placed in a west or an east column, and a central spine free of macros
on every layer carries the four read buses and the encoded lines. The placement
of run 5 is given below, with the origin at the south-west corner of the die
and x and y at the lower left corner of each macro.

======  ============  ===========  ===========  =======================
Macro   Column        x (µm)       y (µm)       Orientation, pin edge
======  ============  ===========  ===========  =======================
RQ0     west          30.66        347.76       R0, pins down
PB0     west          30.66        536.76       MX, pins up
PB1     west          30.66        831.60       R0, pins down
TL0     west          30.66        1,096.20     R0, pins down
TL1     west          453.06       1,096.20     R0, pins down
RQ2     west          30.66        1,334.34     MX, pins up
PB2     east          1,367.46     536.76       MX, pins up
PB3     east          1,367.46     831.60       R0, pins down
======  ============  ===========  ===========  =======================

The west column spans x 30.66 to 869.70 and the east column x 1,367.46 to
2,151.94, and the spine between them is 497.76 µm wide over the full height. A
channel under a single pin edge is at least 70 µm high, and a channel between
two facing pin edges at least 100 µm. Macro rows are rounded up to the 3.78 µm
row grid in stack order, so no channel falls below its rule. The facing edges of
PB0 and PB1 (and of PB2 and PB3) leave 831.60 − 536.76 − 191.34 = 103.50 µm,
and the channel from PB1 up to the pin edge of TL0 and TL1 is
1,096.20 − 1,022.94 = 73.26 µm.

The south band (engine 0 with the bank ports of banks 0 and 1) is 347.76 µm
deep below RQ0, and the north band (engine 1 with banks 2 and 3) is 365.06 µm
deep above RQ2. Each engine lies along the pins of its two banks, and each
retry queue faces its pin edge to its engine's band. The east slots that RQ1
and RQ3 take with four engines are left to logic. The slot below PB2 holds
engine 0's logic for bank 1, and the slot under the keep-out holds the register
file, the TAP and the test logic. The line mux, the decoders and the encoders
are placed in the spine.

Pin edges
---------

The port groups are placed on the edges given below, with the pin counts taken
from the port list.

====================  ==============================  ====  ======================================
Group                 Ports                           Pins  Edge
====================  ==============================  ====  ======================================
Banks 0 and 1         ``bank0_*``, ``bank1_*``        910   south, bank 0 in the west half
Banks 2 and 3         ``bank2_*``, ``bank3_*``        910   north, west of the keep-out
AXI4 data slave       ``s_axi_*``                     394   west, at the channel mouths
AXI4-Lite registers   ``s_axil_*``, ``irq``           107   east, from PB3 up to the keep-out
TAP                   ``tck``, ``trst_n``, ``tap_*``  5     east, at the half B channel
Control and test      clocks, resets, ``scan_*``      38    east, at the half B channel and below
                                                            PB2
====================  ==============================  ====  ======================================

Each bank port has 455 pins (176 read data, 12 address, 3 command, 176 mask,
44 current-limit and 44 write-termination). The north edge leaves 1,745.28 µm
beside the keep-out for 910 pins, which is 1.9 µm a pin. Pins on the west and
east edges stand at the mouths of channels, never behind a macro. The clocks
enter on the east.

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
and the test logic while no test runs.

Each clock port drives an sg13g2_buf_16 beside its pin. The clk and lite_clk
trees hang on an sg13g2_buf_16 beside their clock mux, and the TAP registers
on an sg13g2_buf_8 at their centre, fed from the tck port buffer. The stages
from the port to the registers are listed below.

==========  ==============  ======================================================
Stage       Cell            Placement and load
==========  ==============  ======================================================
Port        sg13g2_buf_16   beside the clock port
Root        sg13g2_buf_16   beside the clock mux
Trunk       sg13g2_buf_16   binary H-tree, stages at most 250 µm apart
Gate        sg13g2_slgcp_1  at the centre of the registers it drives
Leaf        sg13g2_buf_8    at most eight sinks within 60 µm
Branch      sg13g2_buf_16   from the root to late port leaves, 250 µm stages
SRAM clock  sg13g2_buf_4    beside each A_CLK pin, fed from a leaf
==========  ==============  ======================================================

Liberty limits every net to a fanout of eight, clock nets included, and this
sets the size of the leaf clusters. The kit has a clock gate of a single
strength only, so each gate is placed where the tree builder puts the root of
its gated tree and drives a short wire. A register that lies far from the
other sinks can be wired straight to a trunk stage. Where a clock net reaches
a register or macro pin with more than 100 ps of slew at the slow corner, or a
tree cell with more than 250 ps, an sg13g2_buf_16 is placed halfway between the
driver and those loads.

A leaf hung far from its trunk stage, with splits on the way, reaches its
registers well after the mean. After the splits, every leaf that drives a
register on a port path more than 0.25 ns after the clk mean at the slow
corner, and that reaches the root through buffers alone, is moved to a
branch of its own. The branch leaves the core root in sg13g2_buf_16 stages at
most 250 µm apart, and at the centre of the moved leaves it fans out to them
in clusters of at most eight. Tree buffers left without loads are removed.
The base of the branch is then delayed by sg13g2_buf_4 cells until the
midpoint of its port registers' offsets meets the clk mean. A leaf behind a
clock gate is never moved, because the branch would bypass the gate.

Trunk nets, which reach no register or macro pin, are routed with a non-default
rule of double width (0.40 µm) and double spacing (0.42 µm) on Metal3 to
Metal5. Leaf nets keep the default rule. Clock nets are routed on Metal3 to
Metal5 only.

The tree builder balances the gated trees against the free one. The lite_clk
tree is then delayed at its root by sg13g2_buf_4 cells until its mean register
arrival meets that of clk at the slow corner, because paths between the two are
timed as synchronous. The TAP tree is delayed in the same way. The tck inputs of
the clock muxes are joined only after the tree is built, so in shift mode tck
reaches the core registers through the clk and lite_clk trees unchanged, and
the TAP registers arrive with the chain ends.

Sign-off holds every clock pin to 150 ps of slew at the typical corner, and the
registers on port paths to 500 ps of their clock's mean arrival at every corner
(1.2 ns for tck, which is 3 % of its period).

Clock tree figures
------------------

The tree is compared below with and without the port branch, both built on
the placement of run 10 and judged after the clock-tree stage on placement
parasitics. Offsets of port registers are taken with the flow's wire
estimates, which follow sign-off's extraction corners. Insertion, skew, depth
and slew come from the clock report, which uses the kit's nominal wire values.
Figures are for clk at the slow corner unless stated, and arrival is the
midpoint of early and late arrival at the register clock pins.

============================================  ===================  ===================
Quantity                                      Without branch       With branch
============================================  ===================  ===================
Cells from the clk port to a register         14 to 20             14 to 20
Tree cells on the register paths              1,594                1,612
Insertion min / mean / max (ns)               2.30 / 2.62 / 3.21   2.31 / 2.59 / 3.20
Insertion mean, typical corner (ns)           1.81                 1.78
Skew, max − min (ns)                          0.91                 0.89
Worst clock pin slew, typical corner (ps)     84                   84
Worst clk port register, slow (ns)            +0.670               −0.242
Worst clk port register, fast (ns)            +0.375               +0.141
lite_clk mean arrival against clk (ns)        +0.121               +0.165
Worst tck port register in shift, slow (ns)   +0.664               −0.247
Hold buffers inserted by the stage            1,921                1,839
Logic cells after the stage                   59,457               59,392
Setup slack, slow / hold slack, fast (ns)     +0.035 / +0.020      +0.035 / +0.053
Hold slack in shift, slow / fast (ns)         −0.214 / −0.152      −0.059 / −0.087
============================================  ===================  ===================

On run 10 the branch took 119 leaves, which drive 603 registers on port
paths. They are the AXI4 read data registers along the west edge and the
bank 2 and bank 3 registers along the north edge, which the tree reached
through the slew splits of long leaf nets. The branch is nine trunk stages
and two cluster levels long from the core root and needed two delay cells at
its base. Its port registers then lie within 0.13 ns of each other, and the
worst clk port register is the early ``u_axi_slave.pend_addr[11]`` at
−0.242 ns, which leaves 0.26 ns of the 0.5 ns window for routing. The lite_clk
balance still overshoots the clk mean by up to 0.17 ns because each delay
cell adds about 0.1 ns. Hold in shift is not repaired at this stage.

On a global route of this tree, before any repair, the worst clk port
register (``u_axi_slave.slice_head_q[18]``) lies +0.452 ns from the mean at
the slow corner and +0.263 ns at the fast one. The branch's own port
registers lie between +0.075 and +0.232 ns there, and the latest are AXI4
read registers inside the die whose leaves stayed on the tree. Only 48 ps of
the window are then left for detailed routing. The tree has not yet been routed in detail or
extracted.

Scan
----

Sixteen scan chains are stitched after placement. They take every register but
the TAP and the stages of the synchronizers, and each ends in an AND with
``scan_mode`` before its ``scan_out`` pin. A chain does not pass between the
clk and lite_clk trees without a lockup latch. The reset synchronizers are
bypassed in scan mode, as described under Resets.

Decap, spares and fill
----------------------

Decap is placed before detailed routing. It is at least 8 % of the
standard-cell area (0.072 mm² at the placed cell area of run 5) and is present
in every 100 µm square of rows. Spare groups of gates and a flip-flop, with
tied inputs, are placed after global placement. They are at least 1.5 % of the
netlist's instances (768 at the placed count of run 5), and every row location
has a group within 100 µm, which a grid of groups at a 141 µm pitch gives.
The sites that remain free in the rows after global routing are filled with
decap, and fill cells take only the gaps narrower than the smallest decap.
The rows then carry enough Activ, GatPoly and Metal1 for the kit's global
densities (35 %, 15 % and 35 %), which plain fill cells did not give.

Fill is added to the top cell of the GDS as it is streamed, on the fill
datatype of each layer, and the fuse keep-out and a 1 µm band inside the die
edge get none. The SRAMs draw their own Metal1 to Metal4 at 38 to 48 %, so
those layers are filled only 1 µm clear of the macro outlines, and Metal5 is
also filled over them. Metal fill is cut from the area that lies at least
0.45 µm from drawn metal and 1 µm from TRANS. A grid of 5 µm squares divides
that area, so no fill shape is wider than the kit allows. Each piece is a
rectangle at least 1 µm wide, and a piece that would form a staircase is cut
into slabs that stay 0.45 µm apart. Metal1 is filled only over fill cells and
outside the rows. Activ, GatPoly, TopMetal1 and TopMetal2 take fixed shapes
(3.4 µm, 5 × 1.4 µm and 5 × 10 µm) outside the cells and macros. The gap
between grid squares sets the density of open areas, as listed below.

======  ======  ======  ===========  ============
Layer   Square  Gap     Open area    Over SRAMs
======  ======  ======  ===========  ============
Metal1  5 µm    0.5 µm  83 %         no
Metal2  5 µm    0.5 µm  83 %         no
Metal3  5 µm    0.5 µm  83 %         no
Metal4  5 µm    1.2 µm  65 %         no
Metal5  5 µm    2.6 µm  43 %         yes
======  ======  ======  ===========  ============

The GDS stage measures every layer as the kit's rules count it, over the die
and over 800 µm windows at a 400 µm step, with a last row and column on the
top and right edges. It prints the global density and the lowest and highest
window, and it fails when a layer misses a limit. The limits are read from the
kit. On the final DEF of run 9 it gave the densities below.

=========  ======  ==============  ==============  ===============
Layer      Global  Lowest window   Highest window  Limits (global)
=========  ======  ==============  ==============  ===============
Activ      37.0 %  28.1 %          40.3 %          35 to 55 %
GatPoly    24.0 %  19.7 %          30.5 %          at least 15 %
Metal1     39.7 %  29.7 %          43.6 %          35 to 60 %
Metal2     37.3 %  28.5 %          54.1 %          35 to 60 %
Metal3     38.8 %  31.1 %          53.9 %          35 to 60 %
Metal4     44.4 %  36.9 %          54.2 %          35 to 60 %
Metal5     36.9 %  26.2 %          42.9 %          35 to 60 %
TopMetal1  37.9 %  27.1 %          40.4 %          25 to 70 %
TopMetal2  39.5 %  28.2 %          42.2 %          25 to 70 %
=========  ======  ==============  ==============  ===============

Windows of Activ and Metal1 to Metal5 must hold 25 % to 65 % (Activ) or 25 %
to 75 % (metals), including the windows that hold the keep-out.

Every signal port is driven by, or drives, one buffer placed beside its pin.
The buffers are inserted before global placement, and those of the scan ports,
which are connected only when the chains are stitched, at stitching. The ECO
stage after routing adds no port buffer and reports any port that lacks one.

The ECO stage repairs the routed and extracted design in up to three rounds.
Each round adds antenna diodes, resizes cells for setup, adds hold delay cells
beside their loads, legalizes only the new and resized cells, and routes again
only the nets on them. Clock nets that no repair touched keep their global
route, and the next round starts from the extraction of the last. A round that
finds no antenna, timing, slew or capacitance miss ends the stage.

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
the wire to the DOUT register, its setup time and the derate. At placement,
with ideal clocks, 5 % OCV and the uncertainties, the worst setup slack is
−0.261 ns, on a path from decoder stage 1 into the AXI4 read FIFO, and 36
endpoints fail (run 5 in ``runs/``). Timing after the clock tree, repair and extraction
is not yet known.

Wire estimates
--------------

Timing repair before detailed routing judges each wire by its global route,
and the estimates from placement judge it by its Steiner length. The values
per unit length below are fitted to the extraction of run 9's first detailed
route, which uses the rules and via resistances of sign-off's typical corner.
The layer values are fitted over the 7,594 signal nets whose global route is
longer than 200 µm, since the long nets carry the wire delay of the critical
paths. The vias keep the technology's 20 Ω, except Via1 at half of that,
because the estimate counts two Via1 cuts at each pin where the router places
one. Metal1 carries no signal route and takes the technology's sheet
resistance and the Metal2 capacitance. For the placement values, capacitance is
fitted over every net and resistance over nets longer than 100 µm, because the
resistance of a short net is mostly its vias and adds little delay.

=======================  ============  ============
Layer or wires           R (Ω/µm)      C (fF/µm)
=======================  ============  ============
Metal1                   0.84          0.170
Metal2                   0.92          0.168
Metal3                   0.46          0.192
Metal4                   0.46          0.199
Metal5                   0.59          0.208
Signal, from placement   1.38          0.206
Clock, from placement    1.89          0.214
=======================  ============  ============

Sign-off extracts the slow corner with 12 % more capacitance and the fast
corner with 12 % less, and the global-route stage scales its estimates in the
same way. On the 300 worst setup endpoints of run 9, the fitted estimate gave a
slack 0.06 ns below the extraction on average, and four in five of them lay
between 0.22 ns below and 0.19 ns above it. Repair at global route therefore
aims at 0.15 ns of setup slack at the slow corner and 0.05 ns of hold slack at
both corners, so that the routed design has little left to repair.

IR drop and current density
---------------------------

Static IR drop must stay within 2 % per rail at 1.25 times the current of the
peak workload, which is a full-rate read stream through all four decoders.
The power and the current are taken from the activity of test=workload
between its figures stream_start_ns and stream_end_ns, the stream alone.
Static drop scales with current, so the limit at the workload is
2 % / 1.25 = 1.6 %, and that is the figure sign-off is held to. The limit
applies to the block's own drop, from its five taps to the cell rails. The drop
of the chip grid up to the taps adds to it, so the chip must hold its own share
to the chip budget less the block's. Grid current density must stay under 70 %
of the technology's DC limit at 1.25 times the workload current, which is 56 %
at the workload.

Size
----

The block is built with two write engines, so it holds eight SRAM macros
(946,210 µm²) on a die of 2,181.60 × 1,818.18 µm (3.97 mm²). The locked limits
plan 62,000 cells, and sign-off holds the synthesized netlist, buffers and ties
aside, to 1.5 times that figure. Run 9 synthesized 54,816 cells, of which
42,356 count against the limit of 93,000.

The cells of run 9 after each stage are given below. The counts leave out fill
and decap and take in spares, ties and antenna diodes, and the utilization is
the one defined for the die size (over the core less the keep-out).

===================================  ======  ===============  ===========
Stage                                Cells   Area (µm²)       Utilization
===================================  ======  ===============  ===========
Placement, port buffers included     53,303  927,870          50.8 %
Spares and decap                     56,293  966,190          51.8 %
Clock tree and its repair            60,610  1,052,719        54.1 %
Global route                         61,828  1,068,998        54.6 %
Final, after the ECO stage           63,893  1,094,980        55.3 %
===================================  ======  ===============  ===========

The final database holds the kinds of cells listed below. The table is run
16's, the last run that reached a final database (``make utilization
CHECK_DB=build/nvmc/6_final.odb`` on its build folder); the stage table above
is run 9's.

==================================  ======  ==========
Kind                                Cells   Area (µm²)
==================================  ======  ==========
Logic, scan flip-flops included     42,026  815,346
Buffers and delay cells             15,494  199,568
Clock tree, clock gates and muxes   2,046   63,225
Tie cells                           931     6,757
Spare groups (229)                  2,061   31,578
Antenna diodes                      1,825   9,934
Total                               64,383  1,126,407
==================================  ======  ==========

Sign-off's placement check counts the same 64,383 cells and reads 53.4 %,
because it divides by the whole core; over the core less the keep-out, as
the die size is defined, the cells and the eight SRAMs take 56.1 %. The
final cell area is 15.8 % above the 972,863 µm² projected for the die size,
mainly because of the port buffers and the buffers and hold cells of timing
repair. ``make utilization`` prints both figures and the kinds of cells for
any database (``CHECK_DB``). Run 9's final database held 63,893 cells
(1,094,980 µm², 55.3 %).

Verification
============

Reference model
---------------

A Python reference model (``model/``) comes before the RTL. It covers the code
(encoding, syndromes, correction and the uncorrectable cases), the engine
sequence with its cycle counts and retry queue, and the behaviour at the ports.
It finds the minimum distance and the outcome of every three-bit error given
under Error correction, and it generates the decoder vectors of
``tests/cases/``.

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
collision section of the interface document, the line timing, the queue and
drain rules and the wait bounds given under Programming are the decisions
these models rest on. Each counterexample becomes a testbench case, and what
each model leaves out is recorded with the models.

Testbench
---------

The self-checking testbench (``tb/``) is written from this specification by
another author than the RTL. It uses the bank model of ``views/bank/`` with weak
and stuck bits. Its runs are listed below.

==================  ==========================================================================
Run                 Covers
==================  ==========================================================================
test=workload       sustained read stream through all four decoders, one line per cycle
                    (FIGURE read_lines, read_cycles), and the activity for power over
                    the stream (FIGURE stream_start_ns, stream_end_ns)
test=program        page programming at the nominal profile, 40 cycles per line per engine
                    (FIGURE write_lines, write_cycles, and write_engines read from CONFIG)
test=latency_ecc    first beat in cycle 9, one and two errors corrected, uncorrectable
                    codewords, counters, WRAP bursts, DECERR and SLVERR cases, zero data
                    on error beats right behind a line read for another ID
test=retry          weak bits, retries, queue escalation, hard failure, a queue holding
                    253 entries when a line fails in all four codewords, drained to empty
                    before the next line is read, and a queued page held back until a
                    draining engine has finished the page before it
test=inflight       reads of a page in flight before, during and after its sequence and with
                    a queued codeword, a continuous read stream against programming (bound
                    of 2 at both ports), PROGRAM of the page in flight in the other half
test=ownership      PROGRAM against open write bursts, a second PROGRAM to an owned half,
                    write bursts into an owned half, halves invalid after BIST, and a burst
                    ending on line 511 of a half clearing the mark of that half alone
test=crossing       commands and events on both lite_clk phases taken exactly once, each
                    of ``rst_n`` and ``lite_rst_n`` alone with requests pending, settings
                    seen old or reset
test=reset_core     ``rst_n`` in mid-pulse and in mid-traffic, UNDEF, an access in the
                    first cycle after the release, and a queued page dropped with its lines
                    unchanged
test=reset_lite     ``lite_rst_n`` in mid-traffic, settings back to defaults, the page in
                    flight continuing, and an access in the first cycle after the release
test=tap            every instruction, BIST and RRAM test with the idle rule during traffic,
                    the run rules and BISTADDR, PROGRAM refused while a test runs, abort by
                    ``trst_n`` and an access in the first cycle after it, the collar enable
                    rule, the log reading 0 once memory BIST has been granted, and the
                    log of an RRAM test that waited behind memory BIST or a page
test=regs           reset value and access of every register, write strobes, unmapped and
                    read-only addresses, interrupt enable and clear
test=tap_handshake  ``rst_n`` during a test and while a request waits, over tck phases,
                    tck rates and reset widths, with no restart at the release, and tests
                    that end within one tck period at tck rates of 1 to 10 MHz
==================  ==========================================================================

The collar's enable rule is also checked by an assertion in every run. The two
throughput figures are held to the goals of the limits. The read figure
(read_lines / read_cycles) must be at least 1.0. The write figure
(write_cycles × write_engines / write_lines) must stay within 40, and with two
engines it is 10,240 × 2 / 512 = 40 at the nominal profile. The testbench runs
on the block built with either engine count.

At power-up the testbench drives every reset high at time 0 and asserts it in
the same time step. A simulated flip-flop takes its asynchronous clear only at
the falling edge of the reset, and a register behind a clock gate that stays
closed in reset would otherwise keep whatever value the simulator started it
with. The resets are held for six clk cycles and three rising edges of tck and
are released together. No port is judged before that release.

Random-start runs
-----------------

A simulator that starts every register at 0 hides a register that no reset
reaches. ``make random-start`` therefore builds the testbench once under
Verilator with ``--x-assign unique --x-initial unique`` and runs it with
``+verilator+rand+reset+2 +verilator+seed+N``, so every register, variable and
SRAM word that no reset or initializer sets starts from a value of its own. The
seed also changes the random data of the testbench. The runs and seeds are
listed below.

=====================================================  ========
Runs                                                   Seeds
=====================================================  ========
test=workload, reset_core, reset_lite, crossing, tap   1 to 16
every other run of the testbench                       1 to 8
=====================================================  ========

Up to NUM_THREADS runs go at a time. A run passes when the simulator exits with
0 and the last line of the testbench is BENCH PASS. The target prints one line
for each run with its test, seed and verdict, then the count of runs passed. It
fails when any run fails or leaves no result, and when the testbench cannot be
built. Its work folder is ``build/random_start``. The 136 runs and the build
take about three minutes with two threads, of which the build is two. CI runs
the target on every landing.

The SRAMs are simulated by the models of the kit. The clock gate and clock
multiplexer cells are modelled from their Liberty functions in
``tb/nvmc_kit_cells.sv``, because the kit's Verilog models take their inputs
through the delayed nets of timing checks, which Verilator leaves undriven.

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
Registers behind clock gates               no synchronously reset register behind a gate
                                           that can be closed during its reset, on the
                                           synthesized netlist
=========================================  ==================================================

Figures that rest on an abstract or typical-only SRAM model are marked as
estimates in the run records, and a check that cannot run counts as failed.
