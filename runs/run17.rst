Run 17
======

Run 17 is ``make NUM_THREADS=11 signoff`` from an empty build folder, in a
git worktree of commit c9cd194 outside the main checkout (its own ``build/``
link), started at 15:44 UTC on 2026-12-23. It carries two changes that
run 16 pointed at:

- Synthesis keeps the RTL's state encodings (``synth -nofsm``). Run 16's
  netlist, with 14 state machines recoded to one-hot, failed sign-off's rtl
  check; the same RTL synthesised without recoding passed it (run16.rst,
  "Traced after the run").
- A placement blockage at each SRAM pin-edge corner that opens to the core,
  48 um along the edge and 24 um out from it (seven corners). Run 16's first
  route had left 37 of its 41 router markers at the north-east corner of
  PB0, where the last data pins of its north edge meet the channel mouth.

It is not a release run: it was started to judge these changes at global
route and at the first detailed route, and it stopped before either.

Stages
------

.. code-block:: text

   1_synth               90 s   54,464 cells, 801,006 um2 (run 16's synthesis: 54,342, 800,632 um2)
   2_floorplan          121 s   corner blockages: 7
   3_pdn                 22 s
   4_1_global_place     688 s
   4_place              236 s   setup +0.069 ns, TNS 0, hold -0.560 ns (slow, ideal clocks)
   4_2_spares_decap      40 s   check_decap PASS spread decap 7835 cells = 9.98 %
   5_1_cts              657 s   setup +0.053 ns (slow), hold +0.054 ns (slow), +0.069 ns (fast)
   6_1_grt_repair_1     stopped after about 9 min, twice (GRT-0183)

Run 16's placement, for comparison: setup +0.212 ns at placement, +0.073 ns
after the tree.

The first global route of the repair round had no overflow (Metal2 43.9 %,
Metal3 48.0 % of their derated resources, 7,825,557 um of wire, after 29
extra congestion iterations) and read setup -5.236 ns (TNS -156.1 ns) and hold
-0.530 ns (slow), -0.315 ns (fast) before repair; run 16's read -4.296 ns
(TNS -70.4 ns) at the same point, which its repair rounds closed.

Stop
----

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_8_98__leaf_core_clock_root_net_regs
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_7_45_0_core_clock_root_net_regs
   [ERROR GRT-0183] Net clknet_8_60__leaf_core_clock_root_net_regs: heap underflow during 3D maze routing.
   Error: global_route.tcl, 75 GRT-0183

The global router stopped in the incremental route that follows the
electrical repair of round 1 (``repair_design``, which repaired no net; the
legalizer then ran over all 66,985 cells). The same command, started again
at 18:21 on the same database, stopped at the same net with the same
message, so the fault repeats. The three clock nets lie across an SRAM:
the sinks of ``clknet_8_60`` are at x 577 to 675 um and y 809 to 1,074 um,
on both sides of PB1 (y 831.6 to 1,022.9 um), and those of the two nets
whose non-default rule the router dropped span RQ0 and PB0 (y 333 to
820 um). Clock nets are routed on Metal3 to Metal5, and the SRAMs block
Metal1 to Metal4, so such a net crosses the macro on Metal5 alone. The
fault was not traced further; it is the same message that stopped run 11's
antenna repair. Whether the corner blockages or the new netlist brought it
on was not decided.

Third start, after d6ccb3c
--------------------------

The clock-tree stage gave the trunk rule to 378 nets, 125 of them with pins
on both sides of an SRAM (run 16's tree: 301 and 88). Such a net crosses the
macro on Metal5, the only clock layer over the SRAMs, and the rule doubles
its width and spacing there. d6ccb3c keeps those nets on the default rule;
the run was resumed from the clock-tree stage on that commit at 18:37 UTC
(``make`` redid the tree, 654 s, and went on).

.. code-block:: text

   5_1_cts   654 s   clock nets: 270 on the trunk rule; 342 short trunk nets, 127 trunk nets across an SRAM and 1321 leaves on the default rule
                     setup +0.053 ns (slow), hold +0.054 ns (slow), +0.069 ns (fast), as before
   grt_1     first global route: no overflow, setup -4.675 ns (TNS -65.0 ns), hold -0.548 / -0.377 ns before repair

The first repair round then went past the point where the two earlier
starts had stopped, with no GRT-0273 and no GRT-0183, and finished in
2,078 s (run 16's: 3,644 s): setup -0.446 ns (TNS -1.83 ns), hold +0.102 ns
(slow) and -0.039 ns (fast), 60,750 logic cells. The recipe then stopped:
92e898f had put the routed connectivity check after each global-route round
and each test-mode session as well, which write no DEF
(``FileNotFoundError: build/nvmc/6_1_grt_repair_1.def``); run 16 had not run
those stages. The check is now only where a detailed route is written. The
later rounds and the detailed route were not reached.

What this run decided
---------------------

- The corner blockages and the ``-nofsm`` netlist place and build a clock
  tree with timing met (setup +0.053 ns, hold +0.069 ns fast after the
  tree) and a first global route without overflow.
- Their effect on the router's markers was not measured: the run did not
  reach detailed routing.
- Next: keep clock-tree leaf clusters from spanning an SRAM (or route the
  repair round's clock nets with their guides kept), then run the stage
  again from this run's build folder, which holds every stage up to the
  tree on this machine.

.. image:: nvmc_run17_place.png
   :width: 450
   :alt: run 17 placed layout

The placed layout (``flow/picture.py`` on ``4_place.def``).
