.. ---------------------------------------------------------------------------
.. interface.rst : nvmc ports, protocols and registers
.. ---------------------------------------------------------------------------

==============
nvmc interface
==============

.. sectnum::

Overview
========

nvmc is seen from outside through five interfaces: the AXI4 data slave on
``clk``, four RRAM bank ports on ``clk``, the AXI4-Lite register file on
``lite_clk``, the TAP on ``tck`` and the test controls. This document gives what
is seen at the ports and registers, with the rules for every case where two
requests meet. The design behind it is described in the specification.

Every output is driven from a register. The bank command and mask outputs and
``scan_out`` also pass an AND with ``scan_mode`` after their register, which
holds them still while ``scan_mode`` is static. Outputs on a clk or lite_clk
port change only after a rising edge of their clock, and ``tap_tdo`` changes on
the falling edge of ``tck``.

Ports
=====

Clocks, resets and test control
-------------------------------

The clock, reset and scan ports are listed below. The resets are active low.

==========  ===  =====  ========  ===========================================
Port        Dir  Width  Clock     Description
==========  ===  =====  ========  ===========================================
clk         in   1                core clock, 8.695 ns
rst_n       in   1      clk       core reset
lite_clk    in   1                register-file clock, clk divided by two
lite_rst_n  in   1      lite_clk  register-file reset
tck         in   1                TAP and scan clock, 40 ns, asynchronous
trst_n      in   1      tck       TAP reset
scan_mode   in   1      static    1 selects tck on every register
scan_en     in   1      tck       scan shift enable
scan_in     in   16     tck       scan chain inputs
scan_out    out  16     tck       scan chain outputs
==========  ===  =====  ========  ===========================================

``scan_out`` is tied to 0 in the RTL, and the chains are connected to it when
they are stitched after placement. Each ``scan_out`` is the last register of its
chain ANDed with ``scan_mode``, so it reads 0 in functional operation and during
memory BIST. With ``scan_mode`` high every ``bankN_cmd`` is IDLE and every
``bankN_mask`` is 0.

TAP
---

The TAP ports follow IEEE 1149.1.

========  ===  =====  =====  ========================================
Port      Dir  Width  Clock  Description
========  ===  =====  =====  ========================================
tap_tms   in   1      tck    test mode select, sampled on rising edge
tap_tdi   in   1      tck    test data in, sampled on rising edge
tap_tdo   out  1      tck    test data out, changes on falling edge
========  ===  =====  =====  ========================================

Bank ports
----------

Each of the four banks (N = 0 to 3) has the ports below. All are on clk.

=============  ===  =====  ======================================================
Port           Dir  Width  Description
=============  ===  =====  ======================================================
bankN_rdata    in   176    read line, valid only at the capture edge of a READ
bankN_addr     out  12     bank line
bankN_cmd      out  3      command (table in the bank protocol section)
bankN_mask     out  176    bits that take a SET, RESET or FORM pulse
bankN_ilim     out  44     current-limit code, 4 bits for each of 11 slices
bankN_wterm    out  44     write-termination code, 4 bits for each of 11 slices
=============  ===  =====  ======================================================

AXI4 data slave
---------------

The AXI4 slave ports are listed below by channel. All are on clk.

===============  ===  =====  =========================================
Port             Dir  Width  Description
===============  ===  =====  =========================================
s_axi_awid       in   4      write address channel
s_axi_awaddr     in   32
s_axi_awlen      in   8
s_axi_awsize     in   3
s_axi_awburst    in   2
s_axi_awvalid    in   1
s_axi_awready    out  1
s_axi_wdata      in   128    write data channel
s_axi_wstrb      in   16
s_axi_wlast      in   1
s_axi_wvalid     in   1
s_axi_wready     out  1
s_axi_bid        out  4      write response channel
s_axi_bresp      out  2
s_axi_bvalid     out  1
s_axi_bready     in   1
s_axi_arid       in   4      read address channel
s_axi_araddr     in   32
s_axi_arlen      in   8
s_axi_arsize     in   3
s_axi_arburst    in   2
s_axi_arvalid    in   1
s_axi_arready    out  1
s_axi_rid        out  4      read data channel
s_axi_rdata      out  128
s_axi_rresp      out  2
s_axi_rlast      out  1
s_axi_rvalid     out  1
s_axi_rready     in   1
===============  ===  =====  =========================================

AXI4-Lite register file and interrupt
-------------------------------------

The register-file ports are listed below. All are on lite_clk.

===============  ===  =====  =========================================
Port             Dir  Width  Description
===============  ===  =====  =========================================
s_axil_awaddr    in   12     write address channel, byte address
s_axil_awvalid   in   1
s_axil_awready   out  1
s_axil_wdata     in   32     write data channel
s_axil_wstrb     in   4
s_axil_wvalid    in   1
s_axil_wready    out  1
s_axil_bresp     out  2      write response channel
s_axil_bvalid    out  1
s_axil_bready    in   1
s_axil_araddr    in   12     read address channel, byte address
s_axil_arvalid   in   1
s_axil_arready   out  1
s_axil_rdata     out  32     read data channel
s_axil_rresp     out  2
s_axil_rvalid    out  1
s_axil_rready    in   1
irq              out  1      interrupt, active high level
===============  ===  =====  =========================================

Address map
===========

The AXI4 slave decodes all 32 address bits into the windows below. A line is 16
bytes.

==========================  ==========  =================================================
Byte address                Access      Content
==========================  ==========  =================================================
0x0000_0000 to 0x0003_FFFF  read only   RRAM array, line n = addr[17:4]
0x0004_0000 to 0x0004_3FFF  write only  page buffer, half = addr[13] (0 = A, 1 = B),
                                        line in page = addr[12:4]
any other address           none        DECERR
==========================  ==========  =================================================

The array holds 16,384 lines (256 KB) in 32 pages of 512 lines (8 KB). Page p
holds lines 512p to 512p + 511. Line n is stored in bank n[1:0] at bank line
n[13:2], so a page occupies bank lines 128p to 128p + 127 of every bank. Line
k of a page-buffer half is programmed into line 512p + k of the page p named by
PROGRAM.

Data bit j of a line (0 to 127) is bit j of ``s_axi_rdata`` and ``s_axi_wdata``,
and ``s_axi_wstrb[i]`` enables byte i (bits 8i + 7 to 8i).

AXI4 behaviour
==============

Bursts
------

INCR and WRAP bursts of 1 to 256 beats (WRAP of 2, 4, 8 or 16) with a size of
up to 16 bytes are served. The address of each beat follows the AXI4 rules. A
read beat returns the whole 128-bit line that holds its address, and a write
beat writes the bytes that its strobes enable in the line that holds its
address. The windows are aligned to 4 KB, so a legal burst never crosses from
one window to another.

Reads are answered in the order of their AR handshakes, with ``rid`` equal to
``arid``. The next AR may be accepted while the beats of the previous burst are
streaming. ``rready`` low stalls the R channel and no data is lost.

One write burst is served at a time. The next AW is accepted only after the B
response of the previous burst has been sent, and ``bid`` equals ``awid``.
Write data are accepted only for an accepted burst.

Responses
---------

The response of a burst is decided from the first row of the table below that
applies to it. A burst answered with an error has no effect, and all beats of a
write burst are still taken.

=============================================================  ======================================
Case                                                           Response
=============================================================  ======================================
memory BIST or RRAM test active at the address handshake       SLVERR for every read beat (rlast on
                                                               the last) or for the write
read outside the array window, write outside the page-buffer   DECERR
window
FIXED burst, WRAP burst of a length other than 2, 4, 8 or 16,  SLVERR for every read beat, or for the
or a size above 16 bytes                                       write with nothing written
write burst to a half that is owned at its AW handshake        SLVERR
write burst to a free half                                     OKAY, every beat written
read beat of a line of a page in flight                        OKAY, the raw line from the half
read beat of any other line                                    OKAY, or SLVERR when a codeword of the
                                                               line is uncorrectable (data as read)
=============================================================  ======================================

Every read beat with an error response other than an uncorrectable line
carries zero data (``rdata`` = 0).

Latency and throughput
----------------------

With the AR handshake in cycle 0 and no contention, the first R beat is valid
in cycle 9 for a line from the array or from a page in flight. The limit is
cycle 10. A beat with DECERR, or with SLVERR for a FIXED burst or while a test
owns the block, is sent only after every line read accepted before it has
returned, so the beats of consecutive bursts keep their order. Such a beat is
valid from cycle 3 at the earliest.
A sequential INCR burst then returns one line per cycle while ``rready`` is
high. Latency rises only when a read loses an arbitration (see Collisions).

Bank protocol
=============

Commands
--------

The bank command codes are listed below.

====  =======  =====================================================
Code  Command  Effect on the line at bankN_addr
====  =======  =====================================================
0     IDLE     none
1     READ     the line is driven on bankN_rdata
2     SET      masked bits are switched to 1
3     RESET    masked bits are switched to 0
4     FORM     masked bits are formed and read 1 afterwards
5-7            never driven
====  =======  =====================================================

Timing
------

The bank samples address, command, mask and codes at every rising edge of clk.
A command "in cycle k" is on the pins during cycle k and is sampled at the edge
that ends it. The rules are given below.

==================  ==================================================================
Item                Rule
==================  ==================================================================
READ                command in cycle k, IDLE in cycles k + 1 and k + 2
READ data           valid 4.4 ns into cycle k + 2, captured at the edge ending k + 2,
                    don't-care at every other edge
after a READ        the next command may be on the pins in cycle k + 3
pulse               SET, RESET or FORM with the same address, mask and codes held for
                    W consecutive cycles, W ≥ 1
end of a pulse      the cycle in which the command changes, the next command may follow
                    with no gap
empty mask          the command stays IDLE for the width of the pulse
cut pulse           only ``rst_n`` ends a pulse early
==================  ==================================================================

A cell in the mask switches when the pulse is long and strong enough. In the
bank model a normal cell switches on any pulse of two cycles or more, a weak
cell needs a set number of pulses or an ilim code of at least a set level, and a
stuck cell never switches. Cells outside the mask never change. The bank model
and its timing view are described in the integration notes.

Line format
-----------

A line of 176 bits holds four BCH codewords. Codeword i (0 to 3) holds data
bits 32i + 31 to 32i and occupies line bits 44i + 43 to 44i. The code has the
properties below.

======================  ===================================================
Property                Value
======================  ===================================================
Code                    binary BCH, (44,32), shortened from (63,51), t = 2
Field                   GF(2^6), p(x) = x^6 + x + 1, α a root
Minimal polynomials     m1(x) = x^6 + x + 1, m3(x) = x^6 + x^4 + x^2 + x + 1
Generator               g(x) = m1(x) m3(x) = x^12 + x^10 + x^8 + x^5 + x^4
                        + x^3 + 1 (0x1539)
Bit order               codeword bit k is the coefficient of x^k
Parity                  bits 11 to 0, parity(x) = d(x) x^12 mod g(x)
Data                    bits 43 to 12, data bit j at k = 12 + j
All-zero word           a codeword (erased lines read as zero data)
All-one word            not a codeword
======================  ===================================================

The decoder corrects every pattern of one or two bit errors in a codeword. It
flags a codeword as uncorrectable when its syndromes are not those of at most
two errors inside positions 0 to 43.

The codes of slice j (0 to 10) cover line bits 16j + 15 to 16j and are
``bankN_ilim[4j+3:4j]`` and ``bankN_wterm[4j+3:4j]``.

Register file
=============

Access
------

The register file has a 12-bit byte address and 32-bit data. The registers lie
at the word offsets given below, and every other address is unmapped. Each
channel serves one transaction at a time, and a write takes effect when both
its address and its data have been accepted. Write strobes apply to RW
registers and to IRQ_STATUS. The access rules are these:

* an unmapped address is answered SLVERR, and reads return 0,
* a write to an RO register is answered SLVERR and has no effect,
* a read of PROGRAM is answered SLVERR and returns 0,
* undefined bits read 0 and ignore writes.

Register map
------------

The registers are listed below. Registers marked core are kept in the clk domain
and are cleared by ``rst_n``, the others are kept in the register file and are
cleared by ``lite_rst_n``.

======  =================  ======  ===========  ====  =========================================
Offset  Name               Access  Reset        Kept  Content
======  =================  ======  ===========  ====  =========================================
0x000   ID                 RO      0x4E56_4D43        block identifier ("NVMC")
0x004   PROGRAM            WO      0                  program a page from a half
0x008   STATUS             RO      see below    core  ownership, tests, active page
0x00C   IRQ_STATUS         W1C     0                  interrupt events
0x010   IRQ_ENABLE         RW      0                  interrupt enables
0x014   PULSE              RW      0x0000_0F0F        pulse widths
0x018   RETRY              RW      0x0000_0032        retry count and maximum level
0x01C   ILIM_LO            RW      0x4444_4444        current-limit codes, slices 0 to 7
0x020   ILIM_HI            RW      0x0000_0444        current-limit codes, slices 8 to 10
0x024   WTERM_LO           RW      0x8888_8888        write-termination codes, slices 0 to 7
0x028   WTERM_HI           RW      0x0000_0888        write-termination codes, slices 8 to 10
0x02C   STEP               RW      0x0000_0022        code steps per escalation level
0x030   HARDFAIL           RO      0            core  last hard failure
0x034   HARDFAIL_COUNT     RO      0            core  hard failures, saturating
0x038   UNDEF              RO      0                  page left undefined by ``rst_n``
0x03C   ECC_CORRECTED      RO      0            core  corrected codewords, saturating
0x040   ECC_UNCORRECTABLE  RO      0            core  uncorrectable codewords, saturating
0x044   PAGES_DONE         RO      0            core  pages completed, saturating
0x048   CONFIG             RO      0x0000_0002        build configuration
======  =================  ======  ===========  ====  =========================================

Fields
------

The fields of the registers that hold more than one value are given below.

=================  =====  ===================================================================
Register           Bits   Field
=================  =====  ===================================================================
PROGRAM            4:0    target page
PROGRAM            8      half (0 = A, 1 = B)
STATUS             0      half A owned
STATUS             1      half B owned
STATUS             2      half A invalid
STATUS             3      half B invalid
STATUS             4      test active
STATUS             5      core in reset
STATUS             6      every retry queue empty (an entry counts as queued until its drain
                          ends)
STATUS             12:8   active page
STATUS             13     active page valid
STATUS             14     active half
IRQ_STATUS         0      page done
IRQ_STATUS         1      hard failure
IRQ_STATUS         2      PROGRAM refused
IRQ_ENABLE         2:0    enables of the IRQ_STATUS bits
PULSE              7:0    reset pulse width in cycles (0 is taken as 1)
PULSE              15:8   set pulse width in cycles (0 is taken as 1)
RETRY              3:0    re-pulses before a codeword is queued (default 2)
RETRY              6:4    maximum escalation level (default 3)
ILIM_LO, WTERM_LO  31:0   code of slice j at bits 4j + 3 to 4j, j = 0 to 7
ILIM_HI, WTERM_HI  11:0   code of slice j at bits 4(j − 8) + 3 to 4(j − 8), j = 8 to 10
STEP               3:0    ilim step per level
STEP               7:4    wterm step per level
HARDFAIL           11:0   bank line
HARDFAIL           13:12  bank
HARDFAIL           15:14  codeword
HARDFAIL           31     valid
HARDFAIL_COUNT     15:0   count
UNDEF              4:0    page
UNDEF              31     valid
PAGES_DONE         15:0   count
CONFIG             3:0    number of write engines (2, or 4 in the four-engine build)
=================  =====  ===================================================================

STATUS reads 0x20 while the core is in reset and 0x40 after the release. The
active page is the page being programmed, and it is not valid while no page is
programmed.

Writing PROGRAM sends the command to the core, and the B response is sent after
the core's answer: OKAY when the PROGRAM is accepted and SLVERR when it is
refused. A PROGRAM written while the core is in reset is answered SLVERR at once
and is not sent.

The settings (PULSE to STEP) are copied by each engine at the start of its share
of a page, so a write takes effect from the next page. The ECC counters count
codewords of lines read from the array. Every beat reads its line from the
bank and is counted, so a narrow burst counts one line once per beat. Lines of
a page in flight, which are answered from the page buffer, are not counted.

When ``rst_n`` is asserted while a page is being programmed, UNDEF records that
page with bit 31 set. UNDEF is cleared only by ``lite_rst_n``.

Interrupts
==========

``irq`` is high while any IRQ_STATUS bit is set whose IRQ_ENABLE bit is set.
It is registered on lite_clk, so it follows a change of either register by one
lite_clk cycle. The
events set their IRQ_STATUS bits whether or not they are enabled, and a bit
stays set until 1 is written to it.

==========  ====================================================================
Bit         Set when
==========  ====================================================================
0           a page is done (its half is freed) and PAGES_DONE is incremented
1           a codeword is dropped as a hard failure and HARDFAIL is written
2           the core refuses a PROGRAM (before the B response of that PROGRAM is
            sent)
==========  ====================================================================

Test access port
================

Instructions
------------

The instruction register is 4 bits long. Test-Logic-Reset loads IDCODE, and
Capture-IR loads 0001. The instructions are listed below. Every other code
selects BYPASS. Data registers shift least significant bit first.

====  ========  =======  ===============================================
IR    Name      DR bits  Function
====  ========  =======  ===============================================
0001  IDCODE    32       0x1A5E_C0DB
1111  BYPASS    1        bypass
0010  MBIST     4        run or abort memory BIST, read its result
0011  RTEST     12       run or abort the RRAM test, read its result
0100  LOGREAD   40       read one entry of the test log
0101  STATUS    32       both tests' status and the first failing SRAM
0110  BISTADDR  16       first failing address of one SRAM
====  ========  =======  ===============================================

Data registers
--------------

The fields of the data registers are given below. Update-DR writes the fields
marked update, and Capture-DR loads those marked capture.

========  ======  =======  ===========================================================
DR        Bits    Phase    Field
========  ======  =======  ===========================================================
MBIST     0       update   run (1 requests memory BIST of every fitted SRAM, 0 aborts)
MBIST     3:1     update   zero
MBIST     0       capture  busy
MBIST     1       capture  done
MBIST     2       capture  pass
MBIST     3       capture  fail
RTEST     0       update   run (1 requests the test, 0 aborts)
RTEST     2:1     update   pattern: 0 March C-, 1 form all-zero, 2 form all-one
RTEST     6:3     update   bank enable mask, bit b for bank b
RTEST     10:7    update   span: lines 0 to N − 1 of each bank, N = 4096 >> span
                           (a span above 12 is taken as 12)
RTEST     11      update   zero
RTEST     0       capture  busy
RTEST     1       capture  done
RTEST     2       capture  pass
RTEST     3       capture  fail
RTEST     11:4    capture  log entries written (saturating at 255)
LOGREAD   9:0     update   log index
LOGREAD   31:0    capture  log entry at the index of the previous update
LOGREAD   39:32   capture  zero
STATUS    0       capture  memory BIST busy
STATUS    1       capture  memory BIST done
STATUS    2       capture  memory BIST pass
STATUS    3       capture  RRAM test busy
STATUS    4       capture  RRAM test done
STATUS    5       capture  RRAM test pass
STATUS    15:6    capture  first failing SRAM, one-hot (bit 6 + i for SRAM i)
STATUS    31:16   capture  zero
BISTADDR  3:0     update   SRAM index, 0 to 9
BISTADDR  8:0     capture  first failing address of the selected SRAM
BISTADDR  14:9    capture  zero
BISTADDR  15      capture  fail flag of the selected SRAM
========  ======  =======  ===========================================================

The SRAMs are numbered 0 to 3 for PB0 to PB3, 4 to 7 for RQ0 to RQ3 and 8 and 9
for TL0 and TL1. With two engines RQ1 and RQ3 (5 and 7) are not fitted. They
never fail, and BISTADDR reads 0 for them and for an index above 9. Pattern
code 3 is reserved. Busy is 1 from the accepted request until the test ends,
including while the request waits for the block.

Running a test
--------------

Writing run = 1 requests the test. The write is accepted only while the test's
run bit is 0, the test is not busy and the core's answer to the previous
request has fallen, and it is ignored otherwise. The RTEST settings load only
with an accepted request. The run level is taken into clk, also during a core
reset, and the core takes it as a new request only if it has seen the level low
since its last request. A level that rises while ``rst_n`` is asserted is
therefore taken at the release. The test starts when the block is idle (see
Collisions). When the test ends, because it finished or was ended by
``rst_n``, the core raises an answer and holds it until it sees the run level
low. The TAP clears the run bit when it sees the answer. Every test, however
short and at any tck rate up to 25 MHz, therefore ends with its run bit clear,
and the next test needs only another write of run = 1. Writing run = 0 aborts
the test and clears the run bit at once, and an aborted test reports neither
done nor pass. The two tests run one at a time.

While a run bit is 1 the result fields of its test read 0. These are done,
pass, fail, the log count, the failing SRAM map and BISTADDR, and busy shows
the progress. Every Update-DR of MBIST or RTEST is a command, so the end of a
test is polled through STATUS. The result stays until the next accepted
request.

March C- writes and reads the selected lines with 176-bit patterns, as SET and
RESET pulses of the default widths and codes and as READs. Its elements 0 and 5
run upward. Forming takes one bank line at a time in every selected bank. It
pulses FORM on every bit of the line, pulses RESET on every bit for all-zero,
and then reads the line back and compares it.

Between the Update-DR of LOGREAD and the Capture-DR that reads the entry, at
least 8 tck cycles must pass (for example in Run-Test/Idle), counted from the
rising edge of tck that enters Update-DR to the one that enters Capture-DR.
The log is read after the test is done.

Test log
--------

The log holds up to 1,024 entries, 0 to 511 in TL0 and 512 to 1,023 in TL1, in
the order in which failures are found. An entry is written for each failing
read, so a line can be logged in several elements, and the failures of one
step are logged in bank order. Failures found after the log is full are not
logged, and an index that the last RRAM test did not write reads as 0. After
memory BIST has been granted, every index reads 0 until the next RRAM test,
while the RTEST result fields (done, pass, fail and log count) stay. An entry
has the format below.

=======  ===================================================
Bits     Field
=======  ===================================================
11:0     bank line
13:12    bank
21:14    lowest-numbered failing bit of the line (0 to 175)
24:22    March C- element in which the line failed (0 to 5), 0 for forming
30:25    zero
31       valid
=======  ===================================================

Collisions
==========

Requests on one resource
------------------------

The table below gives the outcome of every case where two requests can meet on
one address or resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - Read of a line of a page in flight and the programming of that line
     - The read is answered from the page-buffer half that holds the page, from
       the acceptance of the PROGRAM until the half is freed. It returns the raw
       new line with OKAY, whatever the state of the line in the array and of its
       retry-queue entries. After the half is freed the line is read from the
       array, where it holds the new data or has been reported as a hard
       failure.
   * - Read of a line of a page in flight and a write beat to the same line of
       a burst accepted before the PROGRAM
     - The order is free. The read returns the line before or after the beat,
       and every beat is written. The data are final when the burst's B response
       has been sent.
   * - PROGRAM and open write bursts to its half
     - A burst whose AW handshake came before the PROGRAM was judged, or in the
       same cycle, is written in full and answered OKAY, and the page starts only
       after that burst's B response. A burst whose AW handshake comes after the
       PROGRAM was accepted is taken, dropped and answered SLVERR.
   * - Host write and engine on a page-buffer half
     - They cannot meet. Ownership is judged once per burst at its AW
       handshake, the host writes only a free half and the engines read only an
       owned one. A burst into an owned half is dropped with SLVERR.
   * - Read of a page in flight and an engine fetch on the page buffer's engine
       port
     - The read wins and the fetch waits one cycle, but a fetch that has lost
       two arbitrations in a row wins the next one and the read waits one cycle.
   * - Read and an engine step on one bank
     - At a step boundary the read wins, but an engine step that has lost two
       arbitrations in a row wins the next one. A pulse or read in progress is
       never cut, so a read can wait for the rest of a pulse (up to its width)
       or of a READ. No data are lost, and only the latency rises.
   * - Test start and AXI4 traffic
     - A test starts only in a cycle when no burst is open, no AR or AW
       handshake happens, both halves are free, no PROGRAM request is in the
       crossing and every retry queue is empty. A handshake in the same cycle
       wins and the test waits. Continuous traffic delays the start without
       limit.
   * - PROGRAM and a test
     - A PROGRAM judged while a test is active is refused. A PROGRAM request in
       the crossing when the test would start wins, and the test waits until
       the block is idle again.
   * - PROGRAM to a half marked invalid after memory BIST
     - Refused until a write burst into that half has been answered OKAY.
   * - PROGRAM of the page that the other half has in flight
     - Refused, so two halves never hold the same page in flight.
   * - PROGRAM to an owned half
     - Refused.
   * - Memory BIST and RRAM test
     - One runs at a time. A request made while the other test is active waits
       until it ends and the block is idle. When both requests wait for the
       block, memory BIST starts first.
   * - Settings written while a page is programmed
     - The page in flight keeps the settings copied at its start. A write in
       the cycle of a page start gives the old or the new value of each
       register, never a mix of bits.
   * - Hard failures of two engines in the same cycle
     - HARDFAIL records one of them (the order is free) and HARDFAIL_COUNT
       counts both.
   * - An event and a write of 1 to clear its IRQ_STATUS bit in the same cycle
     - The bit stays set.
   * - AXI4-Lite read and write of one register in the same cycle
     - The order is free. The read returns the old or the new value.

Each reset alone
----------------

The table below gives what each reset does when it is asserted alone, and the
first access after it. Each reset is asserted asynchronously and is released at
the second rising edge of its own clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Reset
     - Effect
     - First access after
   * - ``rst_n``
     - Bank outputs go to 0 at once (IDLE, empty mask), so a pulse ends. AXI4
       ready and valid outputs are low, and open bursts are dropped without a
       response. Both halves are free and not invalid, every queue is empty,
       and the core registers are 0 with STATUS bit 5 set. The page being
       programmed is left undefined and recorded in UNDEF. A page accepted but
       not yet started is dropped with no UNDEF record, and its lines keep
       their old data. A page freed in the cycle in which ``rst_n`` arrives is
       counted done (with its event), recorded in UNDEF, or both. A running
       test is aborted, and a request that waits for the block is ended.
       Neither issues a bank command after the release or reports done or pass.
       The core answers the request after the release, so its TAP run bit
       clears, and the test does not restart. The register file answers PROGRAM
       with SLVERR at once, and a PROGRAM still waiting for its answer when the
       register file sees the core in reset is answered SLVERR, including one
       written in the cycles before. A PROGRAM that the core accepted before
       ``rst_n`` may still be answered OKAY, and its page is then dropped like
       any page not yet started.
     - The ready outputs rise one cycle after the release, so an AR or AW
       presented from the first cycle after the release is taken at the second
       rising edge of clk after the release. It is then served normally, and
       the first beat of a read follows in cycle 9 from that handshake. A
       PROGRAM sent after STATUS bit 5 reads 0 is judged normally.
   * - ``lite_rst_n``
     - AXI4-Lite ready and valid outputs are low, and a transaction in progress
       is dropped. Every register-file register returns to its reset value, so
       the settings return to their defaults, UNDEF and IRQ_STATUS are cleared
       and ``irq`` is low. Events raised during the reset are lost. The core
       keeps running, and a page in flight continues with the settings copied at
       its start. A PROGRAM answer still outstanding is lost, but the command
       takes effect if it had reached the core, which STATUS shows.
     - The ready outputs rise one cycle after the release, so an AW, W or AR
       transfer presented from the first cycle after the release is taken at
       the second rising edge of lite_clk after the release and served
       normally. The next page uses the default settings unless they are
       written first.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset with IDCODE in the instruction register.
       A running memory BIST or RRAM test is aborted and the test is no longer
       active, with the collar enable rule kept at every SRAM. Halves stay
       invalid after an aborted memory BIST. The core and the register file are
       not affected.
     - TMS is ignored at the first two rising edges of tck after the pin rises.
       From the third, the TAP follows TMS, and the first DR scan shifts out
       IDCODE. AXI4 requests are served normally once the test is no longer
       active.
