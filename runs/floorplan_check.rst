Floorplan of run 4 and the floorplan check
==========================================

Run 4 placed the complete RTL (ENGINES = 4) on a die of 2,397.12 x 1,999.62 um,
derived by the floorplan script from the synthesized area. The synthesized
netlist holds 52,810 cells without the ABC buffers (9,522 registers), and
856,907 um2 of standard cells once those buffers are removed. The hierarchical
count gives 45,650 cells by unit, against about 31,000 in the plan, so the die
is 10 % wider and taller than the first floorplan of the plan (2,170 x 1,810 um).

The growth allowances of the floorplan were first 1.12 for scan, 1.15 for the
clock tree and repair, and 1.015 for spares. Run 3 showed that placement alone
added 26 % to the synthesized area (scan flops, timing-driven sizing in global
placement, ``repair_design`` buffers), and the check projected 58.8 % after
the tree and repair. A placement allowance of 1.13 was added and the later
repair allowance lowered to 1.08.

The same check found the half A and half B channels 99.7 um high, because
each macro was rounded to the nearest row. Macro rows are now rounded up in
stack order, so no channel shrinks. Five AXI4 and scan pins stood on the edge
of a channel mouth beside a macro, and the pin windows now keep 2 um clear of
the macro edges.

The table below gives the figures of ``scripts/check_floorplan.tcl`` before
and after those changes.

=======================================  ===========  ===========
Figure                                   Run 3        Run 4
=======================================  ===========  ===========
Utilization, plan definition             51.1 %       49.6 %
Utilization, sign-off figure             48.6 %       47.2 %
Projected with tree, repair and spares   58.8 %       54.4 %
PB channel height                        99.7 um      100.0 um or more
Faults                                   11           0
=======================================  ===========  ===========

The check was then run on a scratch copy of the run 4 database in which RQ0
was moved up by 40 um and turned to R180. It failed as intended:

.. code-block:: text

   check_floorplan: 2 faults
     g_rq\[0\].g_fitted.u_collar.u_sram.g_256x64.u_macro is oriented R180
     g_rq\[0\].g_fitted.u_collar.u_sram.g_256x64.u_macro lies outside the core
   158419 passed, 2 failed

``signoff run --early`` on the run 4 database passed sdc, constrained and
exceptions in all three modes (91,004 timed endpoints, 12 exceptions). Not yet
checked: routing congestion, the clock tree, and timing after repair. The
worst placed path runs from the bank 0 read address register through the read
arbitration to the AXI4 line address register (23 levels, -0.936 ns).
