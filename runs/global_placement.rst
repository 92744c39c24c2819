Global placement without routability mode
=========================================

The first placement of the complete RTL ran global placement in timing-driven
and routability-driven mode. The routability loop ran global routing 2,331
times and took 17 minutes, which alone is most of the 20 minute budget of the
continuous integration run.

.. code-block:: text

   [INFO GPL-1003] Routability mode iteration count: 2331
   [INFO GPL-1005] Routability final weighted congestion: 1.4208
   [INFO GPL-1012] Total routability artificial inflation: 189928.82 (+14.65%)

The placement density is low (minimum feasible density 0.43 against a target
of 0.60), so cell inflation buys little here. Routability mode was turned off
and the density target and one site of padding on each side of every cell
were kept. Global routing congestion is judged again at the routing stage.

The table below compares the two runs on the same netlist and floorplan.

=========================  ==============  =============
Figure                     Routability on  Routability off
=========================  ==============  =============
Nesterov iterations        2,647           385
Final overflow             0.194           0.193
Placement area, um2        1,523,479       1,365,238
Wall time, global place    17 min          4 min
=========================  ==============  =============

The same run failed in the next stage with ``scan flops on clock root tck``.
Synthesis names a register after its output net, so the second stage of each
synchronizer carried the name of the net it drives (``mbist_run_sync``) and
escaped the name pattern that was meant to keep synchronizers out of the
chains. The floorplan now finds the unscanned registers by structure: every
register whose clock root is tck (the TAP), every first stage by name and
every register fed by a first stage.

The first power grid check of the full design also failed
(``PSM-0069 Check connectivity failed on VDD``) on 14 um row strips between
the east SRAM column and the core edge, which no TopMetal1 strap crossed.
Rows narrower than 80 um are now dropped when the rows are cut around the
SRAMs.
