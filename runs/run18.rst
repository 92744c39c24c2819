Run 18
======

Run 18 is ``make NUM_THREADS=11 ECO_ROUNDS=1 signoff`` from an empty build
folder, in a git worktree of commit 405e48d outside the main checkout (its
own ``build/`` link), started at 20:52 UTC on 2026-12-23. The machine had
been replaced since run 17, so no build folder was left, and this run
starts again from synthesis. It carries every change since run 16:
synthesis without state recoding (``-nofsm``), the corner blockages at the
SRAM pin edges, the trunk rule kept off clock nets across an SRAM
(d6ccb3c), the ECO rounds and routed reports reading the extraction ahead
of the constraints, and the ECO hold margin of 0.1 ns.

One ECO round was asked for (``ECO_ROUNDS=1``), so that the whole run,
sign-off and views included, could end inside the working day; run 16 also
ran one round. It is not a release run: the ECO stage is cut to one round
and the record below was written while the run went on.

Stages
------

.. code-block:: text

   1_synth               88 s
   2_floorplan           78 s
   3_pdn                 15 s
   4_1_global_place     497 s
   4_place              258 s
   4_2_spares_decap      28 s   check_spares PASS 229 groups, 1,603 spares; check_decap PASS 9.98 %
   5_1_cts              770 s   setup +0.053 ns, hold +0.054 ns (slow), +0.069 ns (fast)
   6_1_grt_repair_1    2689 s   grt_1 setup -4.675 ns (TNS -65.0) before repair; after: -0.446 ns, hold +0.102 / -0.039 ns
   6_1_grt_repair_2     322 s   setup +0.011 ns, hold +0.206 / +0.049 ns: every slack met, the rounds end
   6_1_grt_mbist        294 s   setup +0.152 ns, hold +0.202 / +0.052 ns after repair
   6_1_grt_shift        228 s   hold -1.523 / -0.717 ns before repair, +0.217 / +0.050 ns after
   6_1_grt_antennas     308 s   461 nets over the ratio (30 % margin), 928 diodes in four iterations, none left
   6_1_grt              421 s   setup +0.153 ns, hold +0.216 / +0.052 ns, 0 pins over a limit; 168 nets over the ratio again

Up to the tree the run repeats run 17 to the cell (54,464 cells after
synthesis, the same slacks after the tree). The global-route stage, which
run 17 did not finish, ended with every slack met at both corners in two
repair rounds, and no pin over the slew, capacitance or fanout limits,
with 61,181 logic cells, 928 antenna diodes and 1,389 ties.

First detailed route
--------------------

``6_2_route`` started at 22:33 UTC. The router's counts per pass (from the
log; the report files written after each pass carry their time):

.. code-block:: text

   pass       0       1       2      3     4     5     6     7     8     9    10
   run 18  59,627  25,418  22,947  1,639   398   279   170   108   108   108    76
   run 15  64,130  24,526  22,849  1,033   235   176   134   131   131   130    88

Pass 10 ended at 00:23 UTC, 1 h 50 min into the stage. Pass 11, the
router's guide-tile pass, reached 80 % within four minutes and then ran on
one thread (one router worker at 100 % of a core, the rest idle) until
01:47 UTC, 84 minutes for no change (76 markers before and after). Pass
12, the last, took the route to **1 marker** by 02:01 UTC: a Metal5 short
between ``net27347`` and ``net28431`` at (813.04, 728.18) um, at PB0's
north-east corner. The stage took 12,522 s (run 15's first route: 41
markers after 6,352 s).

.. code-block:: text

   6_2_route   12522 s   1 marker after 13 passes
   6_2_drt       132 s   extraction: setup -0.032 ns (TNS -0.032), hold +0.060 ns (slow), -0.073 ns (fast)
                         433 nets (465 pins) over the antenna ratio; connectivity PASS, 62,458 nets in one piece
   6_3_fill      134 s

The ECO round started at 02:06 UTC and was running when this record was
written; its figures, the final stage, sign-off and the views are not in
this record.

Where the markers are
~~~~~~~~~~~~~~~~~~~~~

From the third pass on, most of the markers sit in two squares, the
channel mouths at the north-east corner of PB0 (x 815 um, y 728 um) and the
north-west corner of PB2 (x 1,367 um, y 728 um), inside the corner
blockages that this run brought in (markers within about 20 um of each
corner, from the report after each pass):

.. code-block:: text

   after pass        2      3     4     5     6     7     8     9    10
   all markers   16,055  1,639   398   279   170   108   108   108    76
   PB0 corner        34     74    74    74    74    65    65    65    57
   PB2 corner        11     59    46    37    37    33    33    33    15
   PB1 corner        22      0     0     0     0     0     0     0     0

The corner blockages kept cells out of these squares, and the markers
stayed: 57 of the 76 are at PB0's corner, against 37 of 41 in run 15's
first route without blockages. The cells were not the cause.

The power grid is. A TopMetal1 strap of the core grid (VDD, x 821.38 to
826.38 um) runs 6.2 um east of PB0's east edge (815.14 um), and the core
grid feeds every VDD rail from it through a stack of vias from Metal1 to
TopMetal1 (``via1_2`` to ``via5_6``, 4.8 um wide, one every 7.56 um up the
strap). Beside PB0's north-east corner these stacks stand at y 725.6,
733.1, 740.7 and 748.2 um, so the nets that leave the channel between PB0
and PB1 eastward at its mouth pass through a corridor of 6.2 um between
the macro edge and a column of stacks that closes Metal2 to Metal5 every
7.56 um. The markers lie in that corridor and against the stacks: of the
54 in the square x 800 to 825 um, y 725 to 750 um after pass 10, shorts
against VDD on Metal2 and Metal4 at y 733.2 um (x 821.4 and 825.0 to
826.2 um), and shorts between signal nets at x 815.4 to 826.4 um on Metal2
to Metal5. At PB2's corner the VDD strap at x 1,350.58 to 1,355.58 um
stands 11.9 um west of the macro edge (1,367.46 um), with its stacks in the
same place. PB1's south-east corner, beside the same strap as PB0's,
holds no marker after pass 2; why it differs was not traced.

A bounded route with the stacks removed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 18's globally routed database (``6_1_grt.odb``) was routed again for
four passes (``detailed_route -droute_end_iter 3``, 10 threads, seed 7) in a
scratch session after the via stacks and their Metal5 landings were removed
within 30 um outside each SRAM's east or west edge and 40 um of its pin
edge's height (489 shapes in nine windows; ``check_power_grid`` found both
rails connected). Markers, from the report after each pass, against run
18's own route (11 threads):

.. code-block:: text

   after pass               1       2      3
   all markers    run 18  16,253  16,055  1,639
                  bounded 16,197  15,982  1,166
   PB0 corner     run 18      61      34     74
                  bounded     14      23     50
   PB2 corner     run 18      81      11     59
                  bounded     65       9     36

The router's own counts after passes 0 to 3 were 59,198, 24,910, 22,363
and 1,166 (run 18: 59,627, 25,418, 22,947, 1,639). Without the stacks the
corners held a third fewer markers after pass 3, and the die 29 % fewer,
but PB0's corner still held 50, now only one of them against a supply net:
shorts between signal nets at x 815 to 823 um, y 728 to 749 um. The test
kept the global route's guides, which were made with the stacks in place,
so the nets still enter the corner as before; a fresh global route without
the stacks was not run. The thread counts differ, so the two routes are
not pass for pass the same computation. The stacks are a cause, not the
whole cause: the rest is the crowding of the channel's nets at its mouth,
which the next run judges with a new global route.

``flow/pdn.tcl`` now removes those stacks (85764b9: 480 shapes, the SRAM
grid's own vias over the macros and their halo kept, both rails connected,
the supply taps unchanged).

Antennas: the global route's prediction against the route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``check_antennas -verbose`` on a fresh global route of ``6_1_grt.odb`` (a
probe session with the stage's layer adjustments; 202 nets over the limit,
168 in the stage itself) and on ``6_2_drt.odb`` gave each net's worst
cumulative ratio as a fraction of its limit. Of the 433 nets over the
limit after the detailed route, by their fraction on the global route:

.. code-block:: text

   fraction on the global route   0-0.1  0.1-0.3  0.3-0.5  0.5-0.7  0.7-1.0  over 1.0
   nets over the limit after DRT    194       65       29       33       40        72

   margin   DRT violators flagged at global route   nets flagged at global route
   30 %                      112 of 433                           573
   50 %                      145 of 433                         1,061
   60 %                      160 of 433                         1,476
   70 %                      174 of 433                         2,174

Nearly half of the nets that the detailed route puts over the limit read
under a tenth of it on the global route, so no diode margin at global
route catches them: at 70 % it would flag four times the nets for 174 of
the 433. The margin stays at 30 %, and the repair after the route (the ECO
round's diodes) remains the cure. The 72 nets already over on the global
route are those that the stage's last fresh route leaves unrepaired.

Not done in this record
-----------------------

- Run 18's ECO round (running), final stage, GDS, sign-off and views.
- A picture of this run: its placement repeats run 17's to the cell
  (``runs/nvmc_run17_place.png``).

Also measured
-------------

- The clock report (``scripts/clock_report.tcl``) on ``5_1_cts.odb``: clk
  port registers from -0.283 ns to +0.244 ns of the mean (window 0.5 ns),
  lite_clk and tck inside; the worst clock pin slew at the typical corner
  is 160 ps at ``g_rq[2]`` ``A_BIST_CLK`` (clk) and 168 ps at
  ``u_tap_reset_sync.async_stage2_q`` (tck), over the 150 ps that the
  tree's design aims at (placement estimates with the kit's nominal wire
  values).
- SRAM input slews on ``6_1_grt.odb`` with the global route's estimate at
  the slow corner: worst 0.538 ns (``g_rq[2]`` ``A_REN``) against the
  0.595 ns limit; ``g_pb[2]`` ``A_DIN[31]``, which was 0.753 ns at run 16's
  sign-off, reads 0.245 ns here, so run 16's miss arose after global route;
  where was not traced.
