.. ---------------------------------------------------------------------------
.. integration.rst : notes for chip integration of nvmc
.. ---------------------------------------------------------------------------

======================
nvmc integration notes
======================

.. sectnum::

Block
=====

nvmc is delivered as one hardened block of 2,181.60 × 1,818.18 µm with eight
SRAM macros inside. It connects to four RRAM banks, an AXI4 interconnect, an
AXI4-Lite interconnect and the chip's test controller. Its ports, registers
and protocols are given in the interface document, and its design in the
specification.

The block is built with two write engines, each serving two banks, and
programs a page in 10,240 cycles at the nominal pulse profile. The RTL can also
be built with four engines, which halves the page time but needs ten SRAMs and
a larger die. Software reads the engine count from the CONFIG register
(0x048), so the same driver serves both builds.

Clocks
======

The block takes the three clocks below. Each is a port, and the block has no
clock generator of its own.

========  ========  =================================================================
Clock     Period    Source and relation
========  ========  =================================================================
clk       8.695 ns  core clock
lite_clk  17.39 ns  clk divided by two, rising edges aligned with every other clk edge
tck       40 ns     test clock, asynchronous to both
========  ========  =================================================================

The paths between clk and lite_clk are timed as synchronous inside the block,
and the block's lite_clk tree is balanced to its clk tree. The chip must
therefore derive lite_clk from clk and deliver both with their rising edges
aligned at the block pins. Their skew at the pins is not covered by the
block's margins and must be taken into the chip's timing with the block's
Liberty model. The block does not need to know the lite_clk phase.

With ``scan_mode`` high the block puts tck on its clk and lite_clk trees. The
chip holds ``scan_mode`` static and changes it only while no clock runs.

Resets
======

Each clock has its own active-low reset: ``rst_n`` for clk, ``lite_rst_n`` for
lite_clk and ``trst_n`` for tck. Each is synchronized inside the block and may
be asserted and released alone, in any order. What each does alone is stated in
the interface document.

Registers read across clk and lite_clk are reset synchronously, so a reset acts
on them only while its clock runs. Each reset must therefore stay asserted for
at least three rising edges of its own clock with that clock running, and
``rst_n`` for at least two lite_clk periods with both clocks running, so that
the register file sees the core in reset. It is
released at the second rising edge after the pin rises, and the block accepts
a transfer from the following cycle.

At power-up all three resets are asserted together. ``rst_n`` and
``lite_rst_n`` may then be released in either order. ``trst_n`` must be
asserted at power-up, or the TAP must be reset by five tck cycles with
``tap_tms`` high, so that no test starts by chance. In scan mode the reset pins
reach the registers without synchronization, so the chip holds them high during
shift.

Bank connection
===============

Each bank port connects straight to its bank with no logic between. Banks 0 and
1 connect on the south edge (bank 0 in the west half) and banks 2 and 3 on the
north edge, west of the keep-out. Every bank output leaves a register of the
block, and the bank read data are captured within 100 µm of the pins. The
budgets outside the block, which the chip wiring and the bank must meet, are
these:

* 3.5 ns from clk at the block to the bank's sampling edge for address,
  command, mask and codes,
* read data at the block pins 4.4 ns after clk at the latest.

With 0.80 ns of wire between the block and the bank at the slow corner, the
bank's setup plus the wire is 2.10 ns against the 3.5 ns budget, and its clock
to ``rdata`` plus the wire is 3.14 ns against 4.4 ns.

The bank views are kept in ``views/bank/``. They contain the bank interface
model ``nvmc_rram_bank`` (SystemVerilog, with weak and stuck cells and the busy
rules of the bank protocol), which the testbench uses, and a black-box Liberty
timing view of the bank at three corners with the script that generates it. The
Liberty view is assembled from the arcs of the bank's sub-blocks, as the
reference on macro interface timing describes. Its figures are design targets
for the bank, not characterized silicon, and the generator writes no file when
either budget above is exceeded.

Power
=====

The block has two supply nets, VDD and VSS, which also supply the SRAM macros.
Each is fed at five TopMetal2 taps spread over the die outside the keep-out.
The taps are pins of the LEF abstract, and the chip grid must connect to all
five of each net. The block's grid uses Metal5, TopMetal1 and TopMetal2 above
the Metal1 rails.

The block is held to a static drop of 1.6 % at its workload (2 % at 1.25 times
the workload current), measured from its five taps. The chip grid's drop up to
the taps adds to it, so the chip must keep its own drop within the chip budget
less the block's share. The IR report of the block gives the current at each
tap.

Keep-out
========

The north-east corner of the block, 436.32 µm wide by 454.55 µm high (20 % of
the width by 25 % of the height), is a full-stack keep-out for the array-trim
laser-fuse bank. The block draws nothing there on any layer, not even metal
fill, and the chip must draw no straps, routes or fill over it. The abstract
marks the area as blocked on every layer.

Pin edges
=========

The port groups lie on the edges given below.

====================  ====================================  ===================
Edge                  Ports                                 Pins
====================  ====================================  ===================
south                 ``bank0_*`` (west half), ``bank1_*``  910
north, west of the    ``bank2_*``, ``bank3_*``              910
keep-out
west                  ``s_axi_*``                           394
east                  ``s_axil_*``, ``irq``, TAP, clocks,   150
                      resets, ``scan_*``
====================  ====================================  ===================

Hand-off views
==============

The Makefile builds every view below from a clean checkout with the installed
tools. The layout, netlist and parasitics are build outputs and are not kept in
the repository.

==========================  ===================================================================
View                        Content
==========================  ===================================================================
GDS                         the signed-off layout, with metal fill
LEF abstract                outline, pins, supply taps and obstructions, the keep-out included
Liberty timing model        port arcs of the routed block, one file for each corner
Netlist                     final gate-level Verilog with scan chains and spare cells
SPEF                        parasitics extracted from the final layout, one file for each corner
SDC                         constraints for the modes func, mbist and shift
Spare-cell map              position and cell type of every spare group
IR report                   static drop on VDD and VSS at the workload, and the current at each tap
Current-density report      current of each grid segment against the DC limit
Bank views                  model and Liberty view of the bank, from ``views/bank/``
==========================  ===================================================================

Until sign-off passes, the README of the repository states that the block is not
signed off, and the run records give the figures of the best routed database.
Figures that rest on an abstract or typical-only SRAM model are marked there as
estimates.

Test access
===========

The TAP follows IEEE 1149.1 and can be placed in the chip's TAP chain. It starts
memory BIST and the RRAM test and reads their results, as described in the
interface document. Scan uses 16 chains from ``scan_in`` to ``scan_out``,
shifted on tck at 25 MHz with ``scan_mode`` and ``scan_en`` high. In scan mode
the bank commands stay IDLE with an empty mask and no SRAM is enabled, so
shifting never disturbs the banks or the memories. Outside scan mode every
``scan_out`` is held at 0, so the pins carry no functional activity and need
no timing at the chip level in the functional modes.
