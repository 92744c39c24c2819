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
specification. The block is built with two write engines, each serving two
banks, and programs a page in 10,240 cycles at the nominal pulse profile.
Software reads the engine count from the CONFIG register (0x048).

Every figure in these notes names the run it comes from. Run 20 is the
latest complete sign-off run, and it is not signed off. Its sign-off run
ended with setup at −0.144 ns at the slow corner on two endpoints, hold met
in every mode and corner, routing markers at the north-west corners of PB3 and PB2, and
open antenna, DRC, LVS, clock and capacitance items. The views of run 20 therefore
serve floorplanning, grid planning and trial timing at the chip level, but
not tape-out. The timing figures, the clock latencies and the cell counts
change with each run. The outline, the pins, the keep-out and the supply
taps are fixed with the die and will not change.

Pins
====

Every signal pin lies on the edge of its group, with the pins spread evenly
over the span given below. The pins on the north and south edges are
0.20 × 0.72 µm on Metal2, and those on the west and east edges are
0.72 × 0.20 µm on Metal3. The spans are from run 9's final database, in µm
from the south-west corner of the block, along the edge.

=====  =================================================  =====  ====================
Edge   Group                                              Pins   Span (µm)
=====  =================================================  =====  ====================
south  ``bank0_*``                                        455    x 13.44 to 1,087.68
south  ``bank1_*``                                        455    x 1,093.92 to 2,168.16
north  ``bank2_*``                                        455    x 12.96 to 869.76
north  ``bank3_*``                                        455    x 875.52 to 1,737.12
west   ``s_axi_aw*``, ``s_axi_ar*``, ``s_axi_b*``         110    y 468.72 to 534.66
west   ``s_axi_w*``                                       147    y 730.38 to 829.08
west   ``s_axi_r*``                                       137    y 1,025.22 to 1,094.10
east   ``scan_in[15:0]``                                  16     y 469.56 to 500.64
east   ``scan_out[15:0]``                                 16     y 502.74 to 533.82
east   clocks, resets, ``scan_mode``, ``scan_en``, TAP    11     y 734.58 to 824.88
east   ``s_axil_*``, ``irq``                              107    y 1,026.48 to 1,354.92
=====  =================================================  =====  ====================

Each bank's pins run slice by slice from west to east. A slice holds its 16
mask and 16 read data bits alternately, then its four current-limit and four
write-termination bits alternately. Address and command stand between slices
5 and 6. The AXI4 and AXI4-Lite groups are in the dictionary order of their
names, with the lowest name at the south end. The eleven clock, reset and
test pins on the east edge are placed as follows.

===============  ========
Pin              y (µm)
===============  ========
``clk``          734.58
``lite_clk``     743.82
``lite_rst_n``   752.64
``rst_n``        761.88
``scan_en``      770.70
``scan_mode``    779.94
``tap_tdi``      788.76
``tap_tdo``      798.00
``tap_tms``      806.82
``tck``          816.06
``trst_n``       824.88
===============  ========

Every output leaves a register of the block, and every signal pin is
buffered inside the block. The exception in run 9 is the sixteen ``scan_out``
pins, which are driven by their AND gate directly (an open sign-off item).

Clocks
======

The block takes the three clocks below. Each is a port, and the block has no
clock generator of its own.

============  ========  =========================================================
Clock         Period    Source and relation
============  ========  =========================================================
``clk``       8.695 ns  core clock, 115 MHz
``lite_clk``  17.39 ns  ``clk`` divided by two, rising edges on every other
                        rising edge of ``clk`` at the block pins
``tck``       40 ns     test and scan clock, asynchronous to both
============  ========  =========================================================

The paths between clk and lite_clk are timed as synchronous, with both
clocks ideal and aligned at the block pins, and the block balances its
lite_clk tree to its clk tree. The chip must therefore derive lite_clk from
clk by a divide-by-two register on the chip's clk tree, and balance the two
so that every lite_clk rising edge reaches the ``lite_clk`` pin together with
a clk rising edge at the ``clk`` pin. Which clk edge carries the lite_clk edge
is free, because the block does not need to know the phase. Only the rising
edge of lite_clk is used, and the constraints give it a 50 % duty cycle. Skew
between the two pins is not covered by the block's margins. It takes slack
from the paths between the two domains, which do not appear in the Liberty
model, so it must be held within the chip's clock uncertainty.

clk and lite_clk may be stopped together, both low, while the block is idle
(no AXI4 burst open, both halves free, no PROGRAM pending and every retry queue
empty) and no test is requested. They may be restarted with no reset.

The port budgets count from the mean clock arrival at the block's port
registers, not from the clock pin. The mean arrivals of run 20 are listed
below (sign-off, func mode).

=========  =========  ============  =========
Clock      Slow (ns)  Typical (ns)  Fast (ns)
=========  =========  ============  =========
clk        2.556      1.642         1.135
lite_clk   2.906      1.817         1.235
tck        2.750      1.722         1.171
=========  =========  ============  =========

The chip must clock the banks, the AXI4 and AXI4-Lite masters and the test
controller with these insertion delays, or time the connections with the
block's Liberty model, whose arcs include them. In run 20, 13 of the 2,337 clk port
registers are clocked more than 0.5 ns (sign-off's window) after the clk
mean at the slow corner, up to 0.650 ns (``s_axi_rdata[44]``), so the
Liberty arcs of those pins differ from the rest of their ports.

With ``scan_mode`` high, two clock muxes at the roots put tck on the clk and
lite_clk trees. ``scan_mode`` is static and may change only while no clock
runs.

Resets
======

Each clock has its own active-low reset: ``rst_n`` for clk, ``lite_rst_n`` for
lite_clk and ``trst_n`` for tck. Each is asserted asynchronously and released
through a two-stage synchronizer of its own clock, so the chip needs no
timing relation between a reset pin and its clock. A reset is released at the
second rising edge of its clock after the pin rises. The ready outputs of the
AXI4 and AXI4-Lite ports are registers cleared by the reset and rise one cycle
after the release, so a transfer presented from the first cycle after the
release is taken at the second rising edge of its clock after the release.

Registers that are read across clk and lite_clk are reset synchronously, so
a reset acts on them only while its clock runs. Each reset must stay asserted
for at least three rising edges of its own clock with that clock running.
``rst_n`` must also stay asserted for at least two lite_clk periods with both
clocks running, so that the register file sees the core in reset.

At power-up the three resets are asserted together while the clocks start.
``rst_n`` and ``lite_rst_n`` may then be released in either order. ``trst_n``
must be asserted at power-up, or the TAP must be reset by five tck cycles with
``tap_tms`` high, so that no test starts by chance. Each reset may later be
asserted alone, with the effects below. The interface document gives the
full effect and the first access after each.

================  ============================================================
Reset             Effect when asserted alone
================  ============================================================
``rst_n``         Core cleared, bank outputs IDLE at once (a pulse ends), AXI4
                  ready and valid low, open bursts dropped. The page being
                  programmed is left undefined and recorded in UNDEF, a running
                  test is aborted, and a pending PROGRAM is answered SLVERR.
``lite_rst_n``    Register file to its reset values (settings at defaults,
                  UNDEF and IRQ_STATUS cleared, ``irq`` low). The core keeps
                  running, and a page in flight keeps the settings it copied.
``trst_n``        TAP to Test-Logic-Reset, a running memory BIST or RRAM test
                  aborted. The core and the register file are not affected.
================  ============================================================

In scan mode the reset pins reach the registers without synchronization, so
the chip holds all three high during shift.

Test access
===========

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register and IDCODE
0x1A5E_C0DB. It is a complete TAP controller, so the chip can chain it behind
its own TAP or select it through a TAP linking module. ``tap_tms`` and
``tap_tdi`` are sampled on the rising edge of tck and ``tap_tdo`` changes on
the falling edge. The constraints leave the chip 45 % of the tck period
(18 ns at 25 MHz) outside the block for each TAP input and for ``tap_tdo``.
The TAP starts memory BIST and the RRAM test and reads their results, as the
interface document describes. Both tests run on clk, so clk must run while a
test is requested.

Scan
----

Scan uses 16 chains from ``scan_in`` to ``scan_out``, stitched by placement.
They hold every register but the TAP and the synchronizer stages. In run 9 the
chains hold 7,718 flip-flops, between 250 and 498 each, so one load takes 498
shift cycles (19.92 µs at 25 MHz). The chain order is given by the scan
connections of the final netlist. Chain lengths and order change with every
run.

Shift uses these settings:

* ``scan_mode`` high and static, which puts tck on every register,
* ``scan_en`` high,
* ``rst_n``, ``lite_rst_n`` and ``trst_n`` high,
* tck at 25 MHz at most, with ``scan_in`` and ``scan_out`` timed to tck with
  45 % of its period outside the block.

With ``scan_mode`` high every bank command is IDLE with an empty mask and no
SRAM is enabled, so shifting never disturbs the banks or the memories.
Outside scan mode every ``scan_out`` is held at 0. The shift mode is timed by
sign-off. Capture cycles (``scan_en`` low with ``scan_mode`` high) are not a
timed mode.

Fuse keep-out
=============

The north-east corner of the block, x 1,745.28 to 2,181.60 µm and
y 1,363.635 to 1,818.18 µm (20 % of the width by 25 % of the height), is a
full-stack keep-out for the array-trim laser-fuse bank. The block draws
nothing there on any layer, metal fill included, and its TopMetal2 straps in
the north rows end at x 1,743.28 µm. The abstract marks the area as an
obstruction on every layer. The chip must draw no straps, routes or fill over
it, and its density fill must account for the empty area in every window that
holds it.

Power
=====

Supply taps
-----------

The block has two supply nets, VDD and VSS, which also supply the SRAM
macros. Its grid uses Metal1 rails, Metal5, TopMetal1 and TopMetal2, and each
net is fed at five TopMetal2 taps. In the abstract each tap is a pin of
10 × 10 µm on a TopMetal2 strap, and the rest of the grid is obstruction. The
chip grid must connect to all five taps of each net and nowhere else, because
the block's IR analysis feeds exactly these points. The tap centres are given
below.

=====  ===================  ====================
Tap    VDD (µm)             VSS (µm)
=====  ===================  ====================
1      327.24, 295.94       327.24, 258.14
2      1,527.12, 295.94     1,527.12, 258.14
3      981.72, 900.74       981.72, 938.54
4      327.24, 1,581.14     327.24, 1,543.34
5      1,308.96, 1,581.14   1,308.96, 1,543.34
=====  ===================  ====================

IR drop budget
--------------

Static drop may reach 2 % of the supply on each rail at 1.25 times the current
of the peak workload, a full-rate read stream through all four decoders. The
block's drop and the chip grid's drop up to the taps add, so the budget is
shared between them. The block's share of run 20 is given below, measured by
sign-off at the typical corner (1.20 V) with the five taps as ideal sources,
at the power of the workload's read stream, and scaled to 1.25 times that
current.

=====  ======================  ======================  ====================
Rail   Block at the workload   Block at 1.25 times     Left to the chip
=====  ======================  ======================  ====================
VDD    3.94 mV (0.33 %)        4.93 mV (0.41 %)        19.07 mV (1.59 %)
VSS    2.45 mV (0.20 %)        3.06 mV (0.26 %)        20.94 mV (1.74 %)
=====  ======================  ======================  ====================

The block draws 76.56 mW over the workload's read stream (run 20), which is
about 63.8 mA on each rail at 1.20 V and 79.7 mA at 1.25 times the workload. The chip grid must hold
its own drop to the figures in the last column at that current. The IR report
(``ir_drop.rpt``) gives the block's figures, and ``current_density.rpt`` the
grid's worst segments against the DC limit (run 20: 43.6 % at 1.25 times the
workload, against 70 %).

Bank connection
===============

Each bank port connects straight to its bank with no logic between. Banks 0
and 1 connect on the south edge and banks 2 and 3 on the north edge, west of
the keep-out. The bank read data are captured within 100 µm of the pins. The
budgets outside the block, which the chip wiring and the bank must meet, are
these:

* 3.5 ns from the clock edge to the bank's sampling edge for address, command,
  mask and codes,
* read data at the block pins 4.4 ns after the clock edge at the latest.

Both count from the mean clock arrival at the block's port registers given
under Clocks, so the bank clock must carry the same insertion delay.

The bank views are kept in ``views/bank/``. The model ``nvmc_rram_bank.sv``
(SystemVerilog, with weak and stuck cells and the busy rules of the bank
protocol) serves chip simulation, as it serves the block's testbench. The
Liberty files ``nvmc_rram_bank_slow_1p08V_125C.lib``,
``nvmc_rram_bank_typ_1p20V_25C.lib`` and ``nvmc_rram_bank_fast_1p32V_m40C.lib``
describe the bank as a black box with setup and hold on its inputs and clock
to ``rdata`` over load. The chip's timing reads them with the block's Liberty
model of the same corner and the extracted chip wiring, and so checks both
budgets at the bank and at the block pins. At the slow corner, with 0.80 ns of
wire, the bank's setup plus the wire is 2.10 ns against 3.5 ns, and its clock
to ``rdata`` plus the wire is 3.14 ns against 4.4 ns. The figures are design
targets for the bank, not characterized silicon. They are generated by
``python3 views/bank/gen_bank_lib.py``, which writes no file when either sum
exceeds its budget.

Spare cells
===========

Spare groups are spread over the rows so that every row location has a group
within 100 µm. Run 9 has 229 groups with 1,603 spare gates and flip-flops
(2.57 % of 62,298 instances), and the farthest row location is 80.3 µm from a
group. Each group holds the cells below, and every input is tied to the
group's own tie cells.

=============  ===================  ===============================
Cell           Master               Inputs tied to
=============  ===================  ===============================
``nand2``      sg13g2_nand2_2       high
``nor2``       sg13g2_nor2_2        low
``inv``        sg13g2_inv_4         low
``buf``        sg13g2_buf_4         low
``aoi21``      sg13g2_a21oi_1       high
``mux2``       sg13g2_mux2_1        A0 and S low, A1 high
``flop``       sg13g2_dfrbpq_1      D and CLK low, RESET_B high
``tie_high``   sg13g2_tiehi         drives net ``spare_N_high``
``tie_low``    sg13g2_tielo         drives net ``spare_N_low``
=============  ===================  ===============================

Group N's cells are named ``spare_N_KIND`` in the netlist, and
``spare_map.rpt`` lists every group with its position, cells and tie nets. A
metal-only change picks the nearest group with free cells, takes the chosen
cell's inputs off the tie nets, connects them and the output to the logic,
and routes the changed nets on Metal1 to Metal5. No layer below Metal1
changes. A spare flip-flop joins the clk tree at the nearest leaf, whose
latency then grows by the flip-flop's clock pin load. The change is a script
on the final database of the frozen design, with its own sign-off
configuration, and it gives a new GDS, netlists, parasitics and timing model.
The abstract does not change.

Views
=====

``make views`` builds the views below into ``build/nvmc/views/`` from the
final database of the same run. They are build outputs and are not kept in
the repository, and each belongs to the run that made it. The bank views are
kept in the repository.

==========================================  ===================================================
File                                        Content
==========================================  ===================================================
``nvmc.gds``                                the filled layout that sign-off judges
``nvmc.lef``                                abstract: outline, pins, supply taps, obstructions
                                            on Metal1 to Metal5, the keep-out on every layer
``nvmc_slow.lib``, ``nvmc_typ.lib``,        boundary timing of the routed block in func mode,
``nvmc_fast.lib``                           one corner each, with late clock-to-output
``nvmc_slow_early.lib``,                    the same models with early clock-to-output, read
``nvmc_typ_early.lib``,                     as the minimum library of each corner
``nvmc_fast_early.lib``
``nvmc.v``                                  final netlist with scan chains and spare cells,
                                            without fill, decap and diodes
``nvmc_phys.v``                             final netlist with every physical cell and the
                                            supply connections
``nvmc_slow_1p08V_125C.spef``,              parasitics of the final layout at each sign-off
``nvmc_typ_1p20V_25C.spef``,                corner
``nvmc_fast_1p32V_m40C.spef``
``nvmc_func.sdc``, ``nvmc_mbist.sdc``,      constraints of each mode, with propagated clocks
``nvmc_shift.sdc``
``spare_map.rpt``                           every spare group with its position, cells and
                                            tie nets
``ir_drop.rpt``                             static drop on VDD and VSS at the workload
``current_density.rpt``                     worst grid segments against the DC limit at 1.25
                                            times the workload current
``views/bank/``                             bank model and Liberty views at three corners
==========================================  ===================================================

Each corner has two models. ``nvmc_CORNER.lib`` holds the late
clock-to-output of every output as the model writer gives it, and
``nvmc_CORNER_early.lib`` holds the early clock-to-output, read from flat
timing at each load point of the table. Their other arcs are the same. The
chip reads the first as the maximum library of the corner and the second as
its minimum library (``read_liberty -max`` and ``read_liberty -min`` in
OpenSTA). The two tables cannot share one file as two arcs between the same
pins, because OpenSTA keeps the first such arc and drops the other for late
and early paths alike. ``tap_tdo`` is launched on the falling edge of tck
and keeps its late table in both models.

The Liberty models cover the func mode only. The mbist and shift modes are
timed inside the block by sign-off, and the chip times them from the SDC of
each mode with the netlist and parasitics. The models carry no OCV derate,
so the chip applies its own 5 % to their arcs as to its other cells.
``make views`` checks each model against flat timing of the same corner
(20 ps tolerance). On run 9 the input arcs agreed within 0.1 ps, and 577
output arcs at the slow corner missed by up to 99 ps, because their port
buffers stood up to 244 µm from the pins and the model leaves out that
wire. The placement stage now puts every port buffer at its pin.

On run 16's views (``make signoff`` on run 15's first route with run 16's
ECO round), with one model per corner, the early arrival of 36 outputs at the
slow corner and 15 at the typical corner was more than 20 ps sooner than the
model, up to 61 ps (``bank2_mask[160]``, 31.7 ps typical), because the timer
carries a smaller slew on the early path through the same cells. On views of
run 18's filled database the model pair agrees with flat timing within 2.0 ps
in every figure at all three corners.
