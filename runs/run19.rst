Run 19
======

Run 19 is ``make NUM_THREADS=12 ECO_ROUNDS=1 signoff`` from an empty build
folder, in a git worktree of commit 359dbbe, started at 04:09 UTC on
2026-12-25 on a replaced machine (no build folder survived from run 18). It
is the layout of the RTL after the four mends of 60b1387 and 359dbbe (the
write burst's half, the page dispatch, the test request handshake and the
test log), with the flow of run 18 plus the removal of the core grid's via
stacks beside the SRAM pin edges (85764b9), which no earlier run had taken
to routing. Its sign-off configuration judges power, IR drop and current
density over the workload's read stream (72c0267). One ECO round was asked
for, as in run 18, so that the run could end inside the working day; it is
not a release run.

An earlier start at 60b1387 was stopped in its global-route stage when the
new bench run ``tap_handshake`` showed that the run levels' synchronizers,
cleared by the core reset, let a level still high after ``rst_n`` start
the test again (mended in 359dbbe).

Stages
------

.. code-block:: text

   1_synth               59 s   54,213 cells, 802,006 um2
   2_floorplan           43 s
   3_pdn                 10 s   corner stacks: 9 windows, 480 via and landing shapes removed
   4_1_global_place     336 s
   4_place              155 s
   4_2_spares_decap      14 s
   5_1_cts              270 s   setup +0.084 ns, hold +0.041 ns (slow), +0.058 ns (fast)
   6_1_grt_repair_1     709 s   grt_1 setup -3.347 ns (TNS -277.8) before repair; after: -0.083 ns, hold -0.171 ns fast
   6_1_grt_repair_2     156 s   setup +0.150 ns, hold +0.172 / +0.048 ns: every slack met, the rounds end
   6_1_grt_mbist        149 s   setup +0.151 ns, hold +0.167 / +0.050 ns after repair
   6_1_grt_shift        133 s   hold -0.175 / -0.095 ns before repair, +0.184 / +0.051 ns after
   6_1_grt_antennas     128 s
   6_1_grt              196 s   setup +0.106 ns, hold +0.178 / +0.045 ns, 0 pins over a limit
   6_2_route           3422 s   27 markers after 13 passes
   6_2_drt               84 s   extraction: setup +0.117 ns, hold +0.071 ns (slow), -0.001 ns (fast);
                                445 nets over the antenna ratio; connectivity PASS, 61,200 nets in one piece
   6_3_fill              80 s

Synthesis to the end of the global-route stage took 39 minutes (run 18:
1 h 40 min on the earlier machine, 11 threads). The first repair round,
which took 45 minutes in run 18, took 12 (repair_design 258 s, setup
51 s, hold 279 s).

First detailed route
--------------------

The router's counts after each pass (``6_2_route.log``):

.. code-block:: text

   pass         0       1       2      3     4     5     6     7     8     9    10    11    12
   run 19  58,754  24,973  23,384  1,614   388   180   169   169   155    91    32    29    27
   minutes    8.6     7.4     6.9    5.9   1.8   0.8   2.1   1.1   1.6   2.2  11.6   3.0   3.1
   run 18  59,627  25,418  22,947  1,639   398   279   170   108   108   108    76    76     1

Passes 10 to 12 were the router's guides-tiles passes, which it takes once
a pass after the third ends under 100 markers. Here they took 3 to 12
minutes, where run 18's first one ran 84 minutes on one thread. The
stage took 57 minutes (run 18: 3 h 29 min).

Of the 27 markers left, 26 lie in the square x 1,337 to 1,382 um, y 1,012
to 1,043 um, at PB3's north-west corner (21 shorts and 6 spacing items,
mostly Metal2). PB0's channel mouth, which held 97 markers in run 18's
route trial, holds none. The VDD strap of the core grid at x 1,350.58 to
1,355.58 um runs 12 um west of PB3's west edge (1,367.46 um), and its via
stacks close Metal2 to Metal5 every 7.56 um up that corridor. Run 18's
cluster at PB2's pin-edge corner sat against the same strap; 85764b9
removed the stacks there, but PB3's north corner carries no pins and kept
them.

ECO round and final stage
-------------------------

.. code-block:: text

   eco_1_before  setup +0.117 ns, hold +0.071 ns (slow), +0.009 ns (fast); 445 antenna nets
   repair        477 diodes; 13 buffers on 13 nets (12 fanout, 1 capacitance); 236 hold buffers
                 on 256 endpoints (margin 0.1 ns)
   reroute       497 nets routed again, none of them a clock net; 430 nets keep their wires and
                 gain a diode
   route 1       passes 0 to 4: 12,591, 1,708, 1,503, 227, 140 markers (16 min)
   open nets     67 nets open after route 1, all but one of them clock nets, routed again:
                 1,033, 289, 282, 274, 274 markers (13 min); then none open
   eco_1         setup -0.161 ns (TNS -0.196), hold +0.265 ns (slow), +0.007 ns (fast);
                 29 antenna nets; 274 markers
   6_4_eco_1     1858 s
   6_final         72 s
   6_final_gds    133 s

The round met hold at the fast corner only by 7 ps and broke setup, from
+0.117 ns on its input's extraction to -0.161 ns on its own. The worst path
runs from ``s_axi_rready`` to ``s_axi_rdata[45]`` through a delay cell
(``hold30594``, ``sg13g2_dlygate4sd3_1``, 0.731 ns at the slow corner)
that the global-route stage's hold repair had put there; it is already in
the filled first route. Which of the round's changes (diodes, hold
buffers, rerouted nets) took the slack on that path was not traced: a
timing session on the two databases did not finish in the time left. One
round was asked for, so no later round repaired it.

The route of the round ended with ten times the first route's markers.
As in runs 16 and 18, the router opened clock nets that it had not been
asked to route (67 here), and the route that joins them again (from 1,033
markers to 274) leaves its markers where the first route's stood: of the
130 items of sign-off's routing check, 85 lie at PB3's north-west corner
(x 1,320 to 1,400 um, y 990 to 1,060 um) and 40 at PB2's south-west corner
(y 490 to 560 um). Both corners face the VDD strap whose stacks stand
12 um west of the east SRAM column, and neither carries the SRAM's pins,
so 85764b9 kept the stacks there.

Sign-off
--------

``signoff run signoff/nvmc.toml --record`` on the final database took
2,473 s on 12 threads: **SIGNOFF FAIL**, 22 checks passed.

.. code-block:: text

   FAIL  slack        55 of 57   setup -0.16082 ns func and mbist, slow: s_axi_rready to s_axi_rdata[45]
   OPEN  routing       4 of 12   112 shorts, 18 spacing items
   OPEN  antenna       0 of 1    29 nets (worst net26209, Metal4, ratio 326.67)
   OPEN  drc           3 of 7    M2.b 8, M3.b 1, M4.b 3, M5.a 1 at the two corners
   OPEN  lvs          11 of 12   9 shorts, among them VDD to net25346 and VSS to net27188
   OPEN  clocks       22 of 27   clk port skew 0.623 ns (22 of 2,336 registers over 0.5 ns, slow);
                                 2 clock pins at 339.7 ps against 150 ps (typical)
   OPEN  electrical   19 of 28   g_rq[2] A_DIN[52] slew 0.963 ns against 0.5952 ns (slow)
   PASS  bench, equiv, rtl, gatesim, coverage, mutants, crossings, structure, power, ir, grid, ...

``rtl`` passes on the ``-nofsm`` netlist, ``equiv`` 6 of 6 and ``gatesim``
24 of 24 (the twelve bench runs on both netlists). Hold is met in every mode
and corner (+0.007 ns, func, fast). The power check judged the workload's
read stream only, from 591.3 to 18,389.9 ns of the run's 55,776.1 ns
(72c0267): 82.69 mW at the typical corner. Static IR drop at that power
was 3.62 mV (0.302 %) on VDD and 2.55 mV (0.213 %) on VSS, 0.377 % and
0.266 % at 1.25 times; ``scripts/check_current_density.py`` found 46.5 % of
the DC limit at 1.25 times (VDD Metal1, 0.26 um wide, at (654.43, 294.17)
um). Run 18 read 83.07 mW over the whole run and 40.5 %, on its own layout
and its own pre-mend RTL, so the two figures do not separate the window's
effect from the layout's.

The project's checks passed (spares 2.60 % of 61,552 instances, spread
decap 8.92 %, taps, connectivity, current density), and the views were
built: ``check_abstract`` passed and the timing models agreed with flat
timing within 1.6 ps at every corner.

Mean clock arrivals at the port registers (sign-off's reference registers,
func mode):

.. code-block:: text

   clock      slow    typical  fast   (ns)
   clk        2.433   1.565    1.082
   lite_clk   2.763   1.727    1.174
   tck        2.734   1.714    1.169

Not checked, and open
---------------------

- The run ended with one ECO round. A second round was not run, so the
  setup miss it made is not known to be repairable by the flow as it is.
- Why the router opens clock nets in an ECO route was not traced in this
  run either; the round's open-net route repaired connectivity but not
  the markers.
- The third SRAM slew pin and the cause of RQ2's data-pin slew were not
  traced.

Route trial: the stacks out at every SRAM corner
------------------------------------------------

Both of run 19's marker clusters stand at SRAM corners that carry no pins,
where 85764b9 had kept the core grid's stacks. 0357989 removes them at
every corner of an SRAM's east and west edges (18 windows, 936 via and
landing shapes; ``check_power_grid`` found both rails connected, and the
supply taps are unchanged). A trial build from run 19's floorplan ran the
flow with it through the global-route stage (4 threads beside the run), and
its ``6_1_grt.odb`` was then routed by ``flow/detail_route.tcl`` on 10
threads in a scratch folder:

.. code-block:: text

   pass          0       1       2      3     4    5    6    7    8
   trial    56,683  25,084  22,235  1,412   279   80    2    2    0
   run 19   58,754  24,973  23,384  1,614   388  180  169  169  155

The route ended with **no marker** after nine passes in 48 minutes (pass
6, the first guides-tiles pass, took 12.5 minutes; pass 8 was a
stubborn-tiles pass). After pass 5 the 80 markers stood at x 1,288 to
1,376 um, y 501 to 539 um, below PB2's south-west corner, and the
guides-tiles pass took them to 2. 466 nets were over the antenna ratio
after the route (run 19: 445). The trial's global-route stage ended with
setup at -0.154 ns after three repair rounds (run 19: +0.106 ns after two),
and its ECO round, sign-off, IR drop and current density were not run, so
the removal's cost to the grid is not measured. The change is on the main
line for the next run.
