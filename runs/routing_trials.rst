Where the first route's markers are
===================================

Run 9's first detailed route began with 54,748 markers after its first pass
and needed 13 passes (2 h 55 min on 12 threads); the global route before it
had no overflow. The first pass was run again on run 9's globally routed
database (6_1_grt.odb, ``detailed_route -droute_end_iter 0``, 3 threads), which
gave the same 54,748 markers, and its report was drawn over the layout with
``runs/marker_map.py``. The global route's demand per layer and the pin count
per 100 um square came from ``runs/guide_map.tcl`` on the same database.

Markers
-------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54748.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   7590      0    237      0    198      0     44
   Recheck            113      0   7099      0   3345      0   1464      0    638
   Short                0     85  22130    132   8695     10   1218     16   1722

   markers per 100 um column in x (28,324 in the report):
     0:463 100:553 200:526 300:626 400:807 500:696 600:764 700:1138 800:2902
     900:4429 1000:3485 1100:3497 1200:3224 1300:2082 1400:965 1500:1121
     1600:546 1700:259 1800:119 1900:66 2000:25 2100:31

.. image:: run9_pass0_markers.png
   :width: 450

Of the markers in the report (red, grown to 10 um), 69 % lie in the band between the two SRAM
columns (x 800 to 1,300 um), over its whole height, and most of the rest in the
channels of the west column. In that band the global route's Metal2 guides
fill 80 to 110 % of the tracks' length in every 100 um square, against 20 to
50 % west of it, and the cells carry 1,000 to 1,400 signal pins a square.
Metal4 there is filled to 50 to 80 % and Metal5 to under 30 %. Over the whole
die the global route used Metal2 to 40 %, Metal3 to 41 %, Metal4 to 18 % and
Metal5 to 12 % of their derated capacity.

The power grid's via stacks are not the cause: the 9,365 stacks from Metal1
to TopMetal1 stand under the TopMetal1 straps, which cover 13.2 % of the
width, and only 9.6 % of the markers lie under them.

Global-route trials
-------------------

Each trial routed run 9's globally routed database again with other Metal2 to
Metal5 adjustments, one thread each (timing with the platform's wire values,
before the calibration of the wire estimates):

.. code-block:: text

   trial  adjustment M2/M3/M4/M5        overflow          GR time  wire (m)  M2 / M4 demand    setup / hold(fast)
   A      0.15/0.05/0/0 (run 9)          none              5:35     7.27      227,056 / 127,028  -0.418 / -0.093
   B      0.35/0.20/0.05/0.05            cleared after 30  17:49    7.52      196,720 / 161,226  -2.236 / -0.345
   C      0.55/0.40/0.10/0.10            stopped after 15 extra iterations
   D      0.65/0.50/0.15/0.15            stopped after 15 extra iterations
   E      A, band M2 0.40 and M3 0.15    stopped after 9 extra iterations
   F      A, band (x 800 to 1,400) M2 0.30 cleared in a few 6:23     7.37      191,770 / 161,326  -0.566 / -0.150

A reserve on the whole die overflows or detours (B's setup worsens by 1.8 ns).
A reserve of 0.30 on Metal2 in the band alone (F) cleared its overflow in a
few iterations, with 1.3 % more wire, 0.15 ns less setup and 15 % of the
Metal2 demand moved to Metal4 on the face of it. Its log shows why it looked
so easy:

.. code-block:: text

   [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65527
   Metal2     Vertical       704624      11498388          -1531.85%

The region adjustment subtracts its share of the tracks from gcells whose
Metal2 capacity is already 0, and the capacity wraps to 65,527 tracks (252
gcells in trial F and E). The router was then free to put any number of
Metal2 wires there, so F's figures are not a fair measure of the reserve.

First pass on trial F
---------------------

The first pass on trial F's database (same placement, 3 threads):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49587.   (run 9: 54,748)

The pass ended 9.4 % lower, although three quarters of the way through it had
been 18 to 29 % lower, and some of its guides ran through the gcells whose
capacity had wrapped.

Placement density
-----------------

Run 10's placement (``runs/run10.rst``) shows the cells packed to the
density target of 0.60 in the band and the west half, while the east third
below the keep-out stays almost empty: in run 10's first global route the
Metal2 guides fill under 10 % of the tracks in every 100 um square east of
x 1,700 um, and 80 to 107 % in the band. A trial placed run 10's netlist again
at a density target of 0.55 (synthesis, floorplan and grid of run 10,
8 threads) and routed it globally with run 9's adjustments:

.. code-block:: text

   density target                      0.60 (run 10)    0.55 (trial)
   placed setup, slow                  +0.260 ns        +0.157 ns
   extra global-route iterations       17               16
   Metal2 demand (whole die)           225,732          232,349
   fullest band square, Metal2 guides  107 %            102 %
   setup at global route (no repair)   -2.009 ns        -2.241 ns
   TNS at global route                 -47.0 ns         -486.7 ns
   hold at global route, slow          -0.501 ns        -0.289 ns

The lower target spread the band's cells only a little, added wire and cost
ten times the negative slack at global route, so it was not adopted. The
cells stay in the band because their nets run to the AXI4 pins on the west
edge and the bank pins on the north and south edges.

Change
------

The reserve in the band went into the global-route stage (93be5ba) for run 10,
whose global route showed the same underflow (96 gcells) and then ran into
overflow iterations. It was taken out again (42e8e08), and run 10 routes
with the stage as run 9 had it. The cause of the markers stands as found
above, and the fix remains open: a reserve that respects blocked gcells
(smaller regions, or one cut around the blocked gcells), cell padding where
pins crowd in the band, and keeping nets from crossing the SRAM columns were
not tried. No full route of a trial database was run.

Routability-driven placement
----------------------------

The placer's own congestion estimate was tried next, since the band's
crowding starts at placement. Run 10's netlist (synthesis, floorplan and
grid of run 10) was placed again with ``global_placement -routability_driven``
and the layer adjustments that the estimate is judged against set to what
the first route's markers showed the detailed router could use: Metal2 0.5,
Metal3 0.3, Metal4 and Metal5 0.1 (trial gA, 4 threads). Both placements were
then routed globally with run 9's adjustments (0.15, 0.05, 0, 0; no clock
tree, 4 and 3 threads) and measured with ``runs/guide_map.tcl``:

.. code-block:: text

                                            run 10 placement   trial gA
   global placement time                    373 s              565 s
   routability inflation                    none               +22.85 % (target not reached,
                                                                 weighted congestion 1.395)
   global-route wire (m)                    6.94               7.49
   Metal2 squares of 100 um at >= 90 %      24                 11
   Metal2 squares at >= 80 %                75                 52
   fullest Metal2 square                    106 %              103 %
   Metal3 squares at >= 80 %                25                 21
   AXI4 port registers, worst (placed)      +0.260 ns          +0.363 ns

The inflated cells of the band moved east: the columns east of x 1,400 um,
which held under 10 % of Metal2 before, now carry 60 to 95 %. The fullest
squares are fewer but not gone, and the wire grew by 8 %. With the global
router as the placer's congestion source instead (``-routability_use_grt``,
trial gB) the placer stopped with a floating-point exception (signal 8) in
its timing-driven repair after six routability iterations, so that source
was not used. The RUDY setting went into the placement stage for run 11
(``runs/run11.rst``).

A stronger setting was tried on the same netlist after it (trial gC): the
adjustments of 0.65, 0.5, 0.15 and 0.15 that ``signoff help closing`` gives
for this kit at size, and a routability inflation limit of 3:

.. code-block:: text

                                            trial gA           trial gC
   routability inflation                    +22.85 %           +17.11 % (target not reached,
                                                                 weighted congestion 1.391)
   global-route wire (m)                    7.49               7.36
   Metal2 squares at >= 90 % / >= 80 %      11 / 52            15 / 53
   Metal3 squares at >= 80 %                21                 16
   placed setup, slow                       +0.212 ns          -0.255 ns (TNS -10.5 ns)

It spread the band no further and missed setup at placement at the
``s_axi_rdata`` registers, so it was not adopted. In both trials the placer
reverted to its least congested snapshot without reaching its target; the
band's crowding is reduced, not removed.

Cell padding and layer adjustments on the tree's database (run 14)
------------------------------------------------------------------

Run 13's early markers rose with the signal pins in a bin and with the
global route's Metal2 demand (``runs/run13.rst``), which pointed at pin
access on Metal2. Three bounded trials tested that on run 14's clock-tree
database (``5_1_cts.odb``, the same netlist as run 13's), each a session of
its own on 4 threads: the global route with 30 congestion iterations, then
the detailed router's first pass only (``-droute_end_iter 1``, seed 7). The
trials have no timing repair, so their counts compare with one another, not
with a run's route.

.. code-block:: text

   trial   padding                                  adjustments M2-M5        wire (m)  overflow  first-pass markers
   base    none                                     0.15 0.05 0 0            7.84      0         61,629
   pad5    1 site left and right on the 19 masters  0.15 0.05 0 0            7.94      0         62,716
           with 5 or more signal pins (10,388 cells:
           the flops, a221oi, a22oi, mux4, 4-input gates)
   adj     none                                     0.65 0.5 0.15 0.15       -         not cleared after 24 extra
                                                                                        iterations (35 min); stopped

Padding the cells with the most pins raised the wire by 1.3 % and the first
pass's markers by 1.8 %: crowded pins of those cells are not what the
markers come from, and padding was not adopted. The adjustments that
``signoff help closing`` gives for this kit at size cut Metal2's resources
by 67 % and Metal3's by 52 % here; the global route could not clear its
overflow and the trial was stopped, as the larger reserves of earlier trials
had overflowed. The cause of the first pass's count stays open; run 13's
route still converged to 76 markers in 13 passes from a similar start.
