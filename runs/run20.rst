Run 20
======

Run 20 is ``make NUM_THREADS=12 signoff`` from an empty build folder, in a
git worktree of commit 98df047, started at 09:04 UTC on 2026-12-25. It is
the layout of the RTL after the test-log mend (98df047: the RRAM test log is
kept from the test's grant), with the flow of run 19 plus the removal of
the core grid's via stacks at every SRAM corner of the east and west edges
(0357989). It asked for the default three ECO rounds, where runs 18 and 19
asked for one.

The third ECO round was stopped as it began (12:33 UTC), so that the run
could end inside the working day. The stage's output was then taken from
round 2, as the recipe does for its last round (``6_4_eco_2`` copied to
``6_4_eco``), and ``make NUM_THREADS=12 signoff`` was started again in the
same build folder at 5eabaf5. That commit adds the bench's test-log cases
and documents only; no input of a layout stage changed, so every stage up
to the ECO stage was kept and the run went on at the final stage. Sign-off
therefore judged the RTL of 98df047 with the bench of 5eabaf5.

Stages
------

.. code-block:: text

   1_synth               52 s   54,486 cells, 803,162 um2
   2_floorplan           42 s
   3_pdn                 10 s   corner stacks: 18 windows, 936 via and landing shapes removed
   4_1_global_place     253 s
   4_place              129 s
   4_2_spares_decap      16 s
   5_1_cts              316 s   setup -0.669 ns, hold +0.104 ns (slow), +0.059 ns (fast)
   6_1_grt_repair_1     498 s   grt_1 setup -2.286 ns (TNS -276.6) before repair; after: -0.193 ns
   6_1_grt_repair_2     176 s   setup +0.153 ns, hold +0.207 / +0.051 ns: every slack met
   6_1_grt_mbist        164 s   setup +0.154 ns, hold +0.213 / +0.051 ns after repair
   6_1_grt_shift        136 s   hold -0.144 / -0.082 ns before repair, +0.221 / +0.050 ns after
   6_1_grt_antennas     138 s
   6_1_grt              245 s   setup +0.069 ns, hold +0.215 / +0.052 ns
   6_2_route           5064 s   36 markers after 13 passes
   6_2_drt               85 s   extraction: setup +0.037 ns, hold +0.142 ns (slow), -0.018 ns (fast);
                                444 nets over the antenna ratio; connectivity PASS
   6_3_fill              79 s
   6_4_eco_1           3144 s
   6_4_eco_2           1916 s
   6_final               85 s
   6_final_gds         163 s
   signoff            2485 s

Synthesis to the end of the global-route stage took 36 minutes (run 19:
39).

First detailed route
--------------------

The router's counts after each pass, and the minutes of each pass
(``6_2_route.log``):

.. code-block:: text

   pass          0       1       2      3    4    5    6    7    8    9   10   11   12
   run 20   58,797  26,155  24,817  1,603  566  309  306  258  255  156  126   74   36
   minutes    10.3     8.7     8.9    8.4  2.7  3.7  6.0  7.5  4.6  2.3  1.6  4.7 13.6
   run 19   58,754  24,973  23,384  1,614  388  180  169  169  155   91   32   29   27

The route took 84 minutes, 27 more than run 19's. Its passes ran beside a
CI run and then router trials on 3 threads each (15 threads in all), which
run 19's did not, so the minutes do not compare directly.

The via stacks at every SRAM corner are out, and the route trial of
0357989 on its own global route had ended with no marker. This route did
not: 33 of its 36 markers (29 shorts and 7 spacing items in all) lie in
the square x 1,348 to 1,370 um, y 1,020 to 1,034 um, at PB3's north-west
corner (PB3 spans x 1,367.5 to 2,151.9 um, y 831.6 to 1,022.9 um), on
Metal2 to Metal5 between signal nets; the other 3 are at x 1,368 um,
y 751 um, in the channel between PB2 and PB3 at their west edges. The logic cells there fill 30 % of the
40 um square around the cluster (16 % in the square 100 um south of it,
35 % in one about 140 um west of it), so the cells are not packed more densely
there than in the spine. What closes the corridor between the strap and
the SRAM's corner was not traced.

ECO rounds
----------

.. code-block:: text

   eco_1_before  setup +0.037 ns, hold +0.142 ns (slow), -0.018 ns (fast); 444 antenna nets
   repair 1      481 diodes; 5 buffers on 7 nets (5 fanout, 2 capacitance); 88 hold buffers on
                 265 endpoints (margin 0.1 ns); no setup repair needed
   reroute 1     512 nets routed again, none of them a clock net; 438 nets keep their wires and
                 gain a diode
   route 1       passes 0 to 4: 13,287, 1,815, 1,624, 242, 179 markers (20 min)
   open nets     85 nets open after the route, clock nets, routed again: 1,077, 384, 366, 348,
                 345 markers; then 2 open, routed again: 521, 511, 511, 483, 478 (30 min);
                 then none open
   eco_1         setup -0.014 ns, hold +0.267 ns (slow), +0.028 ns (fast); 38 antenna nets;
                 478 markers
   repair 2      41 diodes; 1 buffer on 3 nets (1 slew, 2 capacitance); 17 hold buffers on
                 18 endpoints
   reroute 2     38 nets routed again, none of them a clock net; 37 gain a diode
   route 2       passes 0 to 4: 1,411, 428, 410, 156, 111 markers (15 min)
   open nets     78 nets open after the route, clock nets, routed again: 958, 253, 229, 212,
                 200 markers; then none open
   eco_2         setup -0.141 ns (TNS -0.149), hold +0.264 ns (slow), +0.101 ns (fast);
                 8 antenna nets; 200 markers
   6_final       setup -0.067 ns, hold +0.064 ns (fast), in the final stage's own order of
                 constraints and extraction

In both rounds the router opened clock nets that it had not been asked to
route (85 and 78, against 67 in run 19), and the routes that join them
again end far above the round's own route (345 and 478 markers after round
1's, 200 after round 2's, where each round's own route had come down to
179 and 111). Round 2 repaired only 41 diodes, one buffer and 17 hold
buffers and rerouted 38 nets, yet setup fell from -0.014 to -0.141 ns, as
round 1 of run 19 had taken +0.117 to -0.161 ns. Since the round changed
no cell on the clock nets, the clock nets that the router opened and that
were routed again from their guides are the likely cause: their wires, and
so the clock arrivals, after the round are not those that the tree stage
and the round's own repair judged. This was not traced path by path.

Route trial: a full route after the ECO rounds
-----------------------------------------------

Each ECO round's router stops after its fifth pass, to avoid the
one-worker stalls of run 16's later passes, so the last round leaves its
markers. A stage that runs the first route's thirteen passes over the kept
wires of the last round was tried on run 19's ECO database (274 markers,
3 threads, beside this run). The markers went 247, 247, 247, 139, 135,
130, 129, 101 and 90 in passes 0 to 8 (about 40 minutes), and pass 9, the first
guides-tiles pass, had not finished its first fifth after 17 minutes on
one worker, when it was stopped. The stage was not taken into the flow:
it did not clear the corners, and at that rate it would have added an hour
to this run. Its script is kept as ``runs/route_clean_trial.tcl``, run from
the repository's root with the flow's environment and ``OUT_DIR`` holding
the ECO stage's ``6_4_eco.odb``; it is not part of the flow or of CI.

Sign-off
--------

``signoff run signoff/nvmc.toml --record`` on the final database took
2,485 s on 12 threads: **SIGNOFF OPEN** (not signed off), 22 checks
passed, every failure under a row of ``signoff/pending``.

.. code-block:: text

   OPEN  slack        55 of 57   setup -0.14376 ns func and mbist, slow: s_axi_araddr[20] to ln_valid
                                 (2 of 16,958 endpoints, 0.156 ns in all)
   OPEN  routing       4 of 13   81 checker items (64 shorts, 17 spacing), 40 shorts between nets;
                                 70 at PB3's north-west corner, 10 at PB2's north-west corner
   OPEN  antenna       0 of 1    8 nets (worst net26355, Metal3 at g_pb[2] A_DIN[47], ratio 546.77)
   OPEN  drc           3 of 7    M2.b 8, M4.b 5, M4.e 1, V4.b 1 at the same corners
   OPEN  lvs          11 of 12   12 shorts, among them VDD and VSS to net27207
   OPEN  clocks       25 of 27   clk port skew 0.650 ns (13 of 2,337 registers over 0.5 ns, slow)
   OPEN  electrical   25 of 28   place25516/X 301.7 fF against 300 fF (slow, each mode)
   PASS  bench, equiv, rtl, gatesim, coverage, mutants, crossings, structure, power, ir, grid, ...

The worst setup path starts at ``s_axi_araddr[20]`` (4.0 ns of input delay
after the port registers' mean) and reaches ``ln_valid`` through
``_90358_``, an ``sg13g2_nand4_1`` that drives 72 fF with 1.34 ns of slew
and takes 1.43 ns of the path:

.. code-block:: text

   Fanout  Cap (fF)  Slew   Delay   Time
        1   30.8675  0.8584  0.7824  7.6416 ^ _90356_/Y (sg13g2_nor4_1)
        2   72.0331  1.3369  1.4269  9.0685 v _90358_/Y (sg13g2_nand4_1)
        2   25.3226  0.4334  0.6160  9.6845 ^ _90360_/Y (sg13g2_nand2_1)
                                   -0.1438  slack (VIOLATED)

The kit has no larger NAND4, and the ECO rounds repair setup by sizing
only, with buffering barred (run 14's and 15's fanout buffers judged
without wire had broken timing), so no round could mend this gate's load.
The ECO rounds' path reports were not read for it, and which round's
route lengthened its net was not traced.

The bench (17 of 17 items, twelve runs, the new test-log cases in
``test=tap`` among them) passed on the RTL and ``gatesim`` ran the twelve
runs on both netlists (24 of 24). ``equiv`` passed 6 of 6 and ``rtl`` 6 of
6. Mutants scored as before, with survivors 4, 9, 16, 96 and 101. Hold is
met in every mode and corner (+0.034 ns). Against run 19, RQ2's data-pin
slew and the clock pins' slew at the typical corner pass, and the late clk
port registers fell from 22 to 13, while one port buffer's load is now
1.7 fF over its limit.

The power check judged the workload's read stream (591.3 to 18,389.9 ns):
76.56 mW at the typical corner (run 19: 82.69 mW). Static IR drop at that
power was 3.94 mV (0.329 %) on VDD and 2.45 mV (0.205 %) on VSS;
``scripts/check_current_density.py`` found 43.6 % of the DC limit at 1.25
times (VDD Metal1, 0.26 um wide, at (523.46, 135.41) um). These are the
first grid figures with the via stacks out at every SRAM corner.

The project's layout checks passed (spares 2.61 % of 61,486 instances,
spread decap 9.03 %, taps, gated resets, scan shift through 16 chains,
connectivity of all 61,525 nets, current density). The views were built
in one session a corner: ``check_abstract`` passed (2,364 ports), and the
timing models agreed with flat timing within 2.1 ps at every corner (2,321
ports, 9,280 figures a corner, tolerance 20 ps). ``make signoff`` ended at
13:32 UTC, 4 h 28 min after the run's start, the restart included.

Mean clock arrivals at the port registers (sign-off's reference registers,
func mode):

.. code-block:: text

   clock      slow    typical  fast   (ns)
   clk        2.556   1.642    1.135
   lite_clk   2.906   1.817    1.235
   tck        2.750   1.722    1.171

Not checked, and open
---------------------

- The third ECO round did not run, so whether the flow repairs round 2's
  setup miss and its 8 antenna nets is not known.
- Why the router opens clock nets in an ECO route, and which of them move
  the clock arrivals, was not traced.
- What blocks the routing at PB3's north-west corner with the stacks out
  was not traced.
