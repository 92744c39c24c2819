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
ran one round. It is not a release run: the ECO stage is cut to one round,
and the run was resumed at that stage after the session that started it
ended.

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

The ECO round started at 02:06 UTC and was stopped with the session at
02:20 UTC; it was resumed as described below.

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

ECO round, resumed
------------------

The session that started the run ended during the ECO round, and every
run stopped with it. The build folder survived, so the same worktree
resumed at 02:50 UTC on 2026-12-24 with ``make NUM_THREADS=7 ECO_ROUNDS=1
signoff``: the content stamps found every stage up to ``6_3_fill``
unchanged, and the ECO round started again from the filled first route.
Seven threads instead of eleven were used, since a route trial ran beside
it (below).

.. code-block:: text

   eco_1_before  setup -0.032 ns, hold +0.144 ns (slow), -0.017 ns (fast); 433 antenna nets (465 pins)
   repair        465 diodes; 8 buffers on 11 nets (2 slew, 7 fanout, 2 capacitance); 1 resize for setup;
                 184 hold buffers on 264 endpoints
   reroute       388 nets routed again, none of them a clock net; 425 nets keep their wires and gain a diode
   route 1       passes 0 to 4: 10,716, 1,446, 1,176, 54, 41 markers (72 min; the last pass 33 min)
   open nets     70 nets open after route 1, all but one of them clock nets, routed again:
                 759, 85, 87, 81, 81 markers (70 min); then none open
   eco_1         setup +0.099 ns, hold +0.192 ns (slow), +0.077 ns (fast); 33 antenna nets (37 pins); 81 markers
   6_4_eco_1     9148 s
   6_final        144 s   setup +0.099 ns, hold +0.043 ns (fast)

The round met timing on its extraction and took the antenna nets from 433
to 33, but it took 2 h 32 min and left 81 router markers: 62 at PB2's
north-west corner (x 1,350 to 1,400 um, y 700 to 750 um) and 13 at PB0's
north-east corner. In run 18 the core grid's via stacks still stand beside
both corners (the power grid of 85764b9 came after the run's start). The
router opened 70 nets that the round had not asked it to route, 69 of them
clock nets, and the round routed them again, as in run 16.

Sign-off and views
------------------

The GDS stage took 320 s, and ``signoff run signoff/nvmc.toml --out
build/signoff/nvmc -j 7 --record`` took 5,662 s (drc the longest, 5,643 s).
It ended **SIGNOFF FAIL**, with 20 checks passed:

.. code-block:: text

   SIGNOFF FAIL nvmc (not signed off): 20 passed; failed: rtl, slack; open: routing, antenna, drc,
     lvs, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  rtl          7 of 8 items passed   nothing fails under the pending row nvmc:rtl: remove the row
   FAIL  slack        57 of 58 items passed nothing fails under the pending row nvmc:slack: remove the row
   OPEN  routing      4 of 10 items passed  21 shorts, 1 spacing item, 36 router markers
   OPEN  antenna      0 of 1 items passed   33 nets (worst net20931, Metal3, ratio 281.70 against 200)
   OPEN  drc          3 of 4 items passed   M2.b 2, at (1375.84, 738.97) and (1375.52, 738.97)
   OPEN  lvs          11 of 12 items passed 10 shorts, one of them VDD to _25901_
   OPEN  clocks       25 of 27 items passed clk port skew 0.601 ns (u_axi_slave.fifo_q[671]), window 0.5 ns
   OPEN  electrical   16 of 28 items passed slew: g_pb[3] A_DIN[28] 0.6003 ns, g_pb[2] A_DIN[24] 0.5955 ns
                                            against 0.5952 (slow); capacitance: _76405_/Y 305.1 fF against 300,
                                            g_tl[1] A_DOUT[6] 66.85 fF against 64

rtl and slack failed only because ``signoff/pending`` still held rows for
them. The netlist synthesised without state recoding matches the RTL on
every compare point (2 of 27,018 rest on 20,000 random cycles, and the
scan outputs are compared with ``scan_en`` low), and timing is met in
every mode and corner: setup +0.099 ns at the slow corner, hold +0.041 ns
in shift mode and +0.086 ns in func at the fast corner. Both rows are now
removed. Equivalence, gate simulation, structure, crossings, the bench,
coverage, mutants, power (83.07 mW), IR drop, the grid, placement and the
outline goals passed. The lock check had nothing to compare, since the
worktree stands outside the checkout's folder.

The routing, drc and lvs items stand at the ECO round's markers at PB2's
north-west corner, where the core grid's via stacks still stood in this
run. The two pins over the slew limit are the write-beat register's long
nets described below, and the port register over its window is one
AXI4 read FIFO entry. The project's checks all passed on the final
database (scan flush through 16 chains, reset X check on the RTL and the
netlist, spares 2.56 %, spread decap 8.82 % in 266 of 266 squares, taps,
gated resets, routed connectivity).

The views followed (``make views``, 405e48d): the abstract check passed
(``check_abstract: PASS 2364 ports, 2181.6 x 1818.18 um, keep-out on 14
layers, 10 supply taps``), the spare map found 229 groups with 1,603
spare cells, the IR views read 0.234 % (VDD) and 0.227 % (VSS) of drop,
and the current-density check passed at 40.5 % of the DC limit at 1.25
times the current. The timing model check of 405e48d, with one model per
corner, failed at slow (17 faults, +49.3 ps at ``bank0_mask[49]``, all
early clock-to-output figures) and typical (4, +27.4 ps), and passed at
fast (+13.2 ps); the make target therefore ended with an error after the
views. With the early models of a1654c1, built and checked again at
c0b746c on the same final database (``make check-timing-model``, 90 s a
corner), every corner passed:

.. code-block:: text

   check_timing_model: PASS 2321 ports at slow, 9280 figures compared, 1 constant ports,
     worst difference -1.7 ps (bank1_mask[107] rising_edge rise late), tolerance 20 ps
   check_timing_model: PASS 2321 ports at typ, ... worst difference -1.8 ps (s_axi_rdata[45] rising_edge rise early)
   check_timing_model: PASS 2321 ports at fast, ... worst difference -2.0 ps (s_axi_rdata[45] rising_edge rise early)

The picture at the head of the README is this run's final layout
(``runs/nvmc_run18.png``, ``flow/picture.py`` on ``6_final.def``).

A full route without the stacks
-------------------------------

Run 18's ``6_1_grt_antennas.odb`` was copied to a scratch folder, the core
grid's via stacks near the SRAM pin-edge corners were removed from it with
the procedure of ``flow/pdn.tcl`` (480 shapes, as the power-grid stage now
removes), and ``flow/grt_final.tcl`` and ``flow/detail_route.tcl`` of
c0b746c ran on it with 8 threads, from 02:50 UTC. The fresh global route
met timing as the run's had (setup +0.137 ns, hold +0.051 ns at the fast
corner, 370 s). Markers after each pass, with the corner counts taken over
the same square of 40 x 40 um centred on each corner in both routes:

.. code-block:: text

   after pass                  1       2      3     4     5     6
   all markers   run 18    16,253  16,055  1,639   398   279   170
                 trial     16,381  16,135  1,250   156   110    99
   PB0 corner    run 18        61      34     65    65    65    65
                 trial         20      26     59    59    59    59
   PB2 corner    run 18        81      11     37    37    33    33
                 trial          0      17     13     0     0     0

Without the stacks and with a fresh global route, PB2's corner cleared
after the fourth pass and the die held 99 markers after the sixth pass
against 170. PB0's north-east channel mouth did not change: 97 of the 99
markers lie in the 50 x 70 um square at x 795 to 845 um and y 710 to
780 um. The seventh pass was the router's first guides-tiles pass, which
ran on one thread for 2 h 59 min and ended at 97. The eighth pass, again
a guides-tiles pass, was stopped 14 minutes in at 97 markers, at 07:42
UTC, since the session's time was running out.

What crowds PB0's mouth
~~~~~~~~~~~~~~~~~~~~~~~

The trial's global-route guides through the window x 805 to 845 um, y 718
to 768 um (about 39 tiles of 7.2 um) were counted per layer and compared
with the same window at PB1's south-east corner, the other side of the
same channel mouth:

.. code-block:: text

   guide tiles through the window   Metal2  Metal3  Metal4  Metal5   nets
   PB0 north-east corner              373     559     406     482    270
   PB1 south-east corner              329     281     220     139    190

With about 15 to 17 tracks per tile and layer, Metal3 is filled to about
85 % of its tracks at PB0's corner against 43 % at PB1's, and Metal5 to
about 73 % against 21 %. The global router counts that as no overflow,
and the detailed router cannot finish it. Of the 270 nets, 103 span more
than 300 um. 91 of those join cells in the channel between PB0 and PB1 to
the central area or the east column, 36 of them to the east column, and 21
end at PB2's data and mask pins.

Those are the page buffer's write data. The page buffer
gives both halves the AXI4 slave's one write-beat register (``pb_din[h] =
hw_data`` and the byte masks from ``hw_strb``), and half A is PB0 and PB1
in the west column while half B is PB2 and PB3 in the east. The register
sits in the channel beside PB0 and PB1, and each bit reaches its east SRAM
through the mouth: ``g_pb[2]`` ``A_DIN[24]`` is driven by a ``buf_16`` at
(537.6, 740.9) um over 1,171 um of wire, 1,043 um of it on Metal5 along
y 741 to 749 um. On the first route's extraction that pin reads 0.594 ns of
slew at the slow corner against the SRAM's 0.595 ns limit (0.284 ns on the
global route's estimate), which is where run 16's sign-off slew misses
stood (``g_pb[2]`` ``A_DIN[31]``, 0.753 ns). A write-beat register for each
half, kept apart in synthesis and placed at its own column, would take the
long wire off the SRAM pins. It would not empty the mouth: the write-data
pins stand at the channel's west end, so the 144 bits for half B cross the
channel once either way, as the inputs of the east copy. Run 18's sign-off
found exactly two of these pins over the limit (``g_pb[3]`` ``A_DIN[28]``
0.6003 ns and ``g_pb[2]`` ``A_DIN[24]`` 0.5955 ns against 0.5952 ns).

Such a register pair was written and reviewed beside this record, but is
not in the design. The review found that nothing yet places the east copy
at its column, and synthesis showed the extra area moving ABC's mapped
area across the library's wire-load step from the 50k to the 100k model at
317,520 um2, which took the synthesized netlist from 54,464 to 91,793 cells
(42,514 against 41,932 after the floorplan removes ABC's buffers, +2.4 %
area). The bench, coverage, mutants and 128 random-start runs passed on it.

A global-route region adjustment of 0.4 on Metal2 to Metal5 over the
window was tried on the same database. The router then reported every
layer's derated resources above the original ones (Metal3 1,056,233
against 914,676) and ran its overflow iterations for over ten minutes; it
was stopped, and the region adjustment is not used.

The router's guides-tiles passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every route of this run the router switched from its ordinary passes to
a guides-tiles pass once a pass after the third had ended under 100
markers, and to a stubborn-tiles pass after it:

.. code-block:: text

   route              switch after    guides-tiles pass         result
   run 18 first       pass 10 (76)    pass 11, 84 min, 1 thread  76, then 1 after pass 12
   ECO route 1        pass 3 (54)     pass 4, 33 min             41
   ECO open nets      pass 2 (87)     passes 3 and 4, 23 and 24 min   81, 81
   trial              pass 6 (99)     pass 7, 2 h 59 min         97 (stopped in pass 8)

Each such pass builds its work around the guides of the nets with markers,
and at the channel mouths these are the long nets above, so one worker
holds the pass. These passes are most of the time that the route and the
ECO stage lose, and they only end quickly where no long net crowds a
marker.

Not done in this record
-----------------------

- A route trial with a write-beat register for each half, placed at its
  column.
- The ECO round's router opened 70 nets that it had not been asked to
  route, 69 of them clock nets; why was not traced.
- The clock tree's wires after the ECO round were not compared with those
  that the tree stage judged.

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
