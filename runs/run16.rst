Run 16: open clock trunk nets traced in the ECO rounds' router
===============================================================

Run 16 restarts run 15's build folder from its filled first route
(``6_3_fill.odb``), on the same machine and with every stage on 12
threads. Synthesis, floorplan, placement, the clock tree, the global-route
stage and the first detailed route are run 15's, unchanged (their stamps
match). The ECO stage is run with the changes below, and the rest of the
flow after it.

Why run 15's second ECO round stopped
-------------------------------------

Run 15's second ECO round stopped in the router with DRT-0206 after
listing 87 clock nets with pins that it had not reached. Every one of the
87 is under the ``clock_trunk`` rule (double width and spacing on Metal3
to Metal5), which 307 of the 2,049 clock nets carry. The DEF of the first
round's database shows why. ``delaynet_31_clk`` (two ``buf_16`` pins),
as the first detailed route wrote it and as the first ECO round wrote it
back:

.. code-block:: text

   first route:  + ROUTED Metal3 ( 186720 1294860 200 ) ( 237600 * 200 )
                 NEW Metal3 ( 237600 1294440 200 ) ( * 1294860 200 )
                 ...
                 NEW Metal3 ( 237600 1294440 200 ) ( 325440 * 200 )
   ECO round 1:  NEW Metal3 ( 252000 1294440 200 )
                 NEW Metal3 ( 219840 1294020 200 ) ( * 1294860 200 )
                 NEW Metal3 ( 219840 1294020 200 ) ( 252000 * 200 )
                 NEW Metal3 ( 252000 1294020 200 ) ( * 1294440 200 )
                 NEW Metal3 ( 186720 1294860 200 ) ( 219840 * 200 )

The round's search and repair tore up the west part of the net and
rerouted it, although the round had not put the net on its list; the east
part, from x 252.0 to 325.4 um, stayed in the router as a cut piece of the
old wire and was written back as a single point. The net is open.

A check of the project's own, ``scripts/check_route_connectivity.py``,
reads a routed DEF with the LEFs that the flow reads and joins each net's
wires, vias, patches and pins by their shapes. On run 15's DEFs:

.. code-block:: text

   6_2_drt.def    (first route)     nets in more than one piece: 0 of 62,398     PASS
   6_4_eco_1.def  (ECO round 1)     nets in more than one piece: 120 of 62,446   FAIL

All 120 open nets are trunk nets; no net without the rule was open,
although the router reroutes those in the same way. The ECO rounds of runs
13 to 15 therefore wrote open clock nets, which neither the router nor the
extraction reported. The check now runs after the first route, after each
ECO round (``mk/backend.mk``) and on the final DEF beside sign-off
(``make checks``), and its failing case is committed
(``tests/cases/connectivity``, in CI).

First attempt: every trunk net routed afresh
--------------------------------------------

The first change (92e898f) destroyed the wires of all 305 trunk nets before
the round's detailed route, so that the router would route them from their
kept guides as in the first route. The round's repair was as in run 15
with 9c02a0c's bar on the delay cells (8 fanout buffers, 40 hold buffers,
no setup miss, hold repaired from -0.024 to +0.052 ns on the estimate).
Its router passes ran 14,212, 1,102, 815 and 91 markers; in the fifth pass,
after 2 min 46 s at 68 markers, one router worker kept searching
(``FlexGridGraph::search`` under ``FlexDRWorker::routeNet``, read with
gdb) on one thread for over 45 minutes. The attempt was stopped at 06:50
UTC.

Second attempt: the open nets routed again
------------------------------------------

The round now routes with every trunk net's wires kept, as in run 15,
writes a DEF, runs the connectivity check, and routes only the open nets
again from their guides (``repair_open_nets`` in
``flow/routed_repair.tcl``, up to three times; a net still open stops the
round). The stage ran one round (``ECO_ROUNDS=1``), since a second round
and sign-off would not both have fitted the session.

Its first try ran the same repair (8 fanout buffers, 40 hold buffers, no
setup miss) and router passes of 12,378, 1,312, 1,125, 128 and 87
markers; in the sixth pass, after 8 min 35 s at 87 markers, one router
worker again searched on one thread, for over 23 minutes, and the try was
stopped at 07:58 UTC. Run 15's round, without this change, had taken 39
minutes over its fifth to ninth passes (99 markers to 6). The ECO round
now stops the router after the pass with index 4, the fifth
(``-droute_end_iter 4``, d4d0917, whose message says four passes), which
avoids the second try's stall but not a stall like the first try's, which
came with every trunk net routed afresh; each route of the open nets stops
at the same pass.

The ECO round
-------------

``make NUM_THREADS=12 ECO_ROUNDS=1 eco`` from 07:59 to 09:19 UTC (4,824
s), from ``flow/build/nvmc/logs/6_4_eco_1.log``:

.. code-block:: text

   eco round 1: 444 antenna violations, 0 signal ports without a buffer
   eco round 1: 488 antenna diodes placed
   [INFO RSZ-0035] Found 8 fanout violations.
   [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco round 1: 96 nets to route again, 0 of them clock nets; 436 nets keep their wires and gain a diode, 9 of them clock nets

   route 1 (31 min)   passes 12,378  1,312  1,125  128  87
   eco round 1: connectivity check 1: 118 nets open        (all under the trunk rule)
   route 2 (21 min)   passes 1,517  220  199  167  167
   eco round 1: connectivity check 2: 2 nets open          (clknet_1_0_0_core_clock_root_net, clknet_2_1_0_core_clock_root_net_regs)
   route 3 (19 min)   passes 257  247  247  247  247
   eco round 1: connectivity check 3: 0 nets open

   eco_1       slow wns   0.024 tns     0.000 hold   0.137  fast wns   1.552 tns     0.000 hold   0.025

The first route of the round again opened trunk nets that it had not been
asked to route (118 of 305); routed again from their guides, they came out
whole after two more routes. On the round's extraction setup is +0.024 ns
and hold +0.137 ns (slow) and +0.025 ns (fast) in func mode; the bar on
the delay cells kept the fanout buffers from the setup loss of run 15
(-2.074 ns). The antenna check after the round found 38 nets (41 pins)
over the ratio, against 444 before it. The router ended at 247 markers
(199 shorts, 48 spacing), against 41 after the first route: 177 of them
lie in one 100 um square (x 800 to 900 um, y 700 to 800 um), at the east
end of the west SRAM column between ``g_pb[0]`` and ``g_pb[1]``, on the
nets of the round's new cells (``net33045`` of the fanout buffer
``fanout33045``, 36 markers; ``net32295`` of a hold buffer, 24) and the
SRAMs' output and BIST address nets. The third route's passes did not
lower them.

Final stage and GDS
-------------------

The final stage (104 s) reported, per mode (``make final``, its
``flow/report.tcl`` sessions):

.. code-block:: text

   func        slow wns   0.024 tns     0.000 hold   0.137  fast wns   1.552 tns     0.000 hold   0.025
   mbist       slow wns   0.024 tns     0.000 hold   0.137  fast wns   1.552 tns     0.000 hold   0.025
   shift       slow wns   1.094 tns     0.000 hold   0.008  fast wns   1.497 tns     0.000 hold  -0.017
   port registers clk      slow   2339  mean 2.470 ns  worst +0.610 ns (s_axi_rdata[24]$_DFF_PN0_)  window 0.500 ns  OUTSIDE

Shift mode's hold misses by 0.017 ns at the fast corner, and one AXI4 port
register clocks 0.610 ns after the mean of the clk port registers at the
slow corner (window 0.5 ns).

The GDS stage's fill, designed on run 9's layout, fell short here:

.. code-block:: text

   gap 0.5 um, 0.45 um from metal, 1.0 um from SRAMs:    Metal2 global 34.3 %, Metal3 lowest window 24.6 %
   gap 0.43 um on Metal2 and Metal3:                      Metal2 global 34.9 %, Metal3 lowest window 25.0 %

(35 % and 25 % needed). The fill now keeps 0.43 um between its squares on
Metal2 and Metal3, against the kit's filler space of 0.42 um (M2Fil.b,
M3Fil.b), 0.43 um from drawn metal (was 0.45 um) and 0.5 um from an SRAM's
outline (was 1.0 um). The stage then passed its density report (276 s on
8 workers):

.. code-block:: text

   layer       global   min   max  lowest highest   min   max
   Metal1        39.9  35.0  60.0    28.9    42.8  25.0  75.0
   Metal2        35.2  35.0  60.0    27.8    45.4  25.0  75.0
   Metal3        36.9  35.0  60.0    26.4    45.0  25.0  75.0
   Metal4        44.2  35.0  60.0    33.6    51.6  25.0  75.0
   Metal5        36.7  35.0  60.0    26.2    42.3  25.0  75.0

Metal2's global density has 0.2 points to spare.

Sign-off
--------

``make NUM_THREADS=12 ECO_ROUNDS=1 signoff`` (from 09:43 UTC; the whole
``signoff run signoff/nvmc.toml -j 12 --record`` took 5,010 s, drc the
longest at 4,998 s). Its lines:

.. code-block:: text

   PASS lock, design, size, bench, structure, placement, coverage, crossings, equiv,
        parasitics, grid, corners, macros, gatesim, power, exceptions, constrained,
        mutants, sdc, ir, goals
   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   19 of 28 items passed
   OPEN  slack        54 of 57 items passed
   OPEN  clocks       22 of 27 items passed
   FAIL  rtl          4 of 6 items passed
   OPEN  lvs          11 of 12 items passed
   OPEN  routing      4 of 12 items passed
   OPEN  drc          3 of 6 items passed
   FAIL  record       0 of 1 items passed
   SIGNOFF FAIL nvmc (not signed off): 21 passed; failed: rtl, record; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults

The failed and open items:

.. code-block:: text

   hold/func/fast_1p32V_m40C: -0.011721 ns, bank0_rdata[129] to cap_data[129]; 24 of 17013 endpoints (mbist the same; shift -0.010149 ns, 19 of 15696)
   slew/*/slow_1p08V_125C: 3 pins over; worst g_pb[2]...u_macro/A_DIN[31] 0.7529 ns (at most 0.5952)
   port_skew/func/slow_1p08V_125C/clk: 0.60965 ns (at most 0.5), s_axi_rdata[24]; 3 of 2337 port registers over
   nets: 38 nets break an antenna rule: net23208 on Metal3 at _83358_/B1 (ratio 282.48, at most 200.00), ...
   outputs: 1 of 1305 outputs differ from the RTL: s_axi_rresp[1]
   registers: 1353 of 7838 registers' next states differ from the RTL
   shorts (lvs): 7 shorts: VDD [place26424/VDD] with net21872 ..., VSS [place26424/VSS] with net27906 ...
   routing: 42 shorts, 14 spacing items (Metal2 to Metal5), at x 813 to 826 um, y 725 to 744 um
   rule/M2.b 2, rule/M3.b 2, rule/M4.b 4, at the same place
   pending/*: nothing fails under the pending row nvmc:record: remove the row

Setup is met in every mode and corner (+0.0238 ns). Every density and fill
item of drc passes. The rtl item is new in this run and was not traced;
equiv and gatesim pass on the same netlist, and the layout's shorts are a
possible cause, not confirmed. ``signoff/pending`` now holds run 16's
figures, a row for rtl, and no row for record (``runs/signoff.csv`` is
this run's, written by ``--record``). Sign-off's figures: cell area
1,126,410 um2, 6.79 m of wire, 79.0 mW at the workload.

The project's checks beside and after sign-off:

.. code-block:: text

   scan_shift: PASS 0011 flush through 16 chains, lengths 250..503, 7783 flops, 19 synchronizer stages outside, 7524 cleared by the reset pins
   reset_xcheck: FAIL the front end could not elaborate the RTL
   check_spares: PASS 229 groups, 1603 spares = 2.55 % of 62788 instances, farthest row point 79.2 um from a group (26401 points)
   check_decap: PASS spread decap 7940 cells, 100844 um2 = 8.95 % of 1126407 um2, 266 of 266 squares of 100.0 um hold spread decap
   check_taps: PASS 5 TopMetal2 taps on each of 2 supply nets, 10 sources in signoff/nvmc.toml, nearest 436.3 um from the fuse keep-out
   gated_resets: PASS 4 gates, 2000 registers behind them, every synchronous reset sees an open gate
   check_route_connectivity: PASS
   check_current_density: PASS worst 58.6 % of the DC limit at 1.25 x the current (VSS Metal1 0.28 um wide at (417.775, 117.537)), 2409569 segments of 2 nets
   check_abstract: PASS 2364 ports, 2181.6 x 1818.18 um, keep-out on 14 layers, 10 supply taps
   check_timing_model: FAIL 273 faults at slow, worst +53.1 ps (bank2_mask[163] fall), tolerance 20 ps
   check_timing_model: FAIL 23 faults at typ, worst +27.6 ps (bank2_mask[163] fall)
   check_timing_model: PASS at fast, worst -14.6 ps

The reset X check on the RTL failed in its front end, and failed the same
way when run again by hand; its cause was not traced. The timing model's
misses at the slow and typical corners were not traced either.

Stage times
-----------

.. code-block:: text

   6_4_eco_1     4824 s   (third try; the two before were stopped after 76 and 59 min)
   6_final        104 s
   6_final_gds    276 s   (the last of three GDS runs; the first two failed their density report)
   signoff       5010 s

What this run decided
---------------------

- The ECO rounds' router opens clock trunk nets it reroutes in part; the
  project's connectivity check finds them and the round now routes them
  again until none is open. The second-round crash of runs 13 to 15 has
  that cause.
- With the delay cells barred, the ECO round keeps timing: sign-off's setup
  is met everywhere and hold misses by 0.012 ns at the fast corner.
- The ECO round's route is what blocks routing, drc and lvs now: its 247
  markers gather in one square beside the west SRAM column, where its new
  buffers' nets run. Placing the round's new cells away from that square,
  or a second round, is the next step; neither was run.
- Not a release run: it restarted run 15's build folder and ran one ECO
  round; no whole ``make signoff`` from a clean checkout has been run since
  run 9.

.. image:: nvmc_run16.png
   :width: 450
   :alt: run 16 final layout

The final layout (``flow/picture.py`` on ``6_final.def``).

Traced after the run
--------------------

The failures that this record left untraced were followed up on run 16's
build folder, after the run:

- **rtl.** The failing points start at the state registers of the SRAM
  collars, the test engine and the TAP, which Yosys had recoded to one-hot
  (14 state machines, ``fsm`` in ``synth``). The same RTL synthesised with
  ``synth -nofsm`` and every other step of ``flow/synth.tcl`` unchanged,
  linked without layout and judged by ``signoff run signoff/nvmc.toml
  -D stage=... --only rtl``, passed the rtl check: every item passed, 2 of
  27,018 compare points on 20,000 random cycles, in 571 s (run 16's netlist:
  1,964 s). The flow now synthesises with ``-nofsm`` (c9cd194). Whether
  the recoded netlist differs from the RTL in a reachable state was not
  decided; the layout's shorts were not the cause, since rtl reads the
  database's netlist.
- **reset_xcheck.** The synthesis front end has no ``$onehot``, which an
  assertion of the AXI4 slave uses; the check now elaborates the RTL
  without assertions, as synthesis does (05523b3). By hand on the RTL:
  ``reset_xcheck: PASS no X or Z on RTL, 40 control output bits, 20 clk
  cycles after all three resets``; on run 16's final database: ``PASS no X
  or Z on build/nvmc/6_final.odb`` (the netlist half had not run, since the
  recipe stopped at the RTL half).
- **check_timing_model.** The check read an output's table at the outside
  load alone, where the timer adds the model pin's own capacitance
  (1813fec). Run again on run 16's views: slow FAIL 36 faults (+61.0 ps,
  ``bank2_mask[160]`` fall), typ FAIL 15 (+31.7 ps), fast PASS (+16.0 ps).
  Every remaining fault is an early clock-to-output figure: the model holds
  one table per edge, from the late path, and the early path carries a
  smaller slew through the same cells.
- **hold at the bank read-data ports.** The port budgets take their
  reference register from the clock arrivals (``at_mean_arrival``), and the
  flow and sign-off pick different registers: the flow's views name
  ``g_bank[2].u_bank_port.pin_mask[155]`` (1.096 ns at fast in the flow's
  report), sign-off names ``u_axi_slave.fifo_q[747]`` (1.051 ns, derated
  early). The flow's hold slack of ``bank0_rdata[129]`` to
  ``cap_data[129]`` (+0.034 ns) is sign-off's (-0.012 ns) plus that
  difference.
- **router markers.** The first route (before any ECO cell) had already left
  37 of its 41 markers in the same square, at the north-east corner of PB0,
  where the last data pins of its north edge (x 811.6 um) meet the channel
  mouth; the ECO round's route left 177 of its 247 there. The square is a
  placement cause, not one of the ECO cells alone.
