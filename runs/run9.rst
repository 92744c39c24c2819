Run 9: the flow from a clean checkout
=====================================

Run 9 is ``make signoff NUM_THREADS=8`` in a fresh clone with an empty build
folder, started at commit 216db06 (2026-12-21, 04:17). It was the first run
with signals on Metal2 to Metal5, the port buffers placed before global
placement and the router's passes bounded to twelve. It stopped once, in the
clock-tree stage, and was resumed from there after the fix (d7f003a). The
stages before it were not rebuilt, because their inputs were unchanged in
content, and commits after d7f003a touched only checks and documents.

1. Changes from run 8
---------------------

Run 8's first detailed-route pass had left 93,952 markers, of which 29,476
were on Metal1 among the row decap and 26,889 were Metal2 shorts. The global
route then had every Metal3 track and nine tenths of the Metal2 tracks to
use. Global-route trials on run 8's clock-tree database judged the reserves
before this run:

==========================================================  ========  ===========
Signal layers and reserves (Metal1, Metal2, Metal3, above)  Overflow  Time (min)
==========================================================  ========  ===========
Metal1 to Metal5: 0.5, 0.1, 0, 0 (run 8)                    0         11
Metal1 to Metal5: 0.4, 0.2, 0.05, 0                         0         4
Metal1 to Metal5: 0.5, 0.25, 0.1, 0                         stopped   over 15
Metal1 to Metal5: 0.5, 0.35, 0.2, 0.05 and 0                stopped   over 15
Metal2 to Metal5: none, 0.15, 0.05, 0                       0         5
==========================================================  ========  ===========

The two trials with more reserve on Metal2 were still removing overflow
when they were stopped, after 21 and 16 of their 30 extra rounds. The
congestion report of run 8's trial on Metal2 to Metal5 with larger reserves
(791 overflows) shows why: 599 of its 786 entries are tiles of zero capacity
over the west column's SRAMs, crossed by 22 nets (clock leaves, PB0's BIST
collar and buffered nets) whose pins lie on both sides of PB0 and which the
router no longer detoured once the channels beside the column were held
back.
Metal2 to Metal5 with 0.15 on Metal2 was chosen. It keeps the router off
Metal1, where the row decap sits.

The ECO stage had added 1,470 port buffers on a copy of run 8's routed
database, which would have rerouted every pin edge after routing. The port
buffers now go in ahead of global placement (``buffer_ports -inputs
-outputs``), and run 9 placed 1,022 input and 1,304 output buffers.

2. Placement, spares, decap and tree
------------------------------------

The placement is not run 5's: the port buffers and the new layer setting
changed it. Its timing on placement estimates was worse than run 5's:

.. code-block:: text

   worst setup slack ns  -1.603       (run 5: -0.261)
   total negative ns     -82.296      (run 5: -4.320)
   worst hold slack ns   -0.598       (run 5: -0.590)

The worst paths ran from the BCH decoders into the AXI4 read FIFO over a
1.36 ns single-strength gate. The floorplan check projected 55.6 % with the
tree and repair, against the band of 49 to 55 % around 52 %. It is listed as
a known miss of that check (``scripts/check_floorplan.known``).

The spare stage placed 229 groups (1,603 cells, 2.93 % of 54,698
instances, farthest row point 80.3 um from a group) and 7,589 decap cells
(9.98 % of the cell area, in 266 of 266 squares of 100 um), and both checks
passed. The clock-tree stage first stopped here:

.. code-block:: text

   [WARNING DPL-0011] Padding check failed (782).
    spare_0_inv
    ...
   [ERROR DPL-0033] detailed placement checks failed.

All 782 were spare cells, which the spare stage fixes in place after
legalizing them without padding, while the tree stage sets one site of
padding on every cell. With the spares' padding set to zero the stage
passed. After the tree and its repair, setup was +0.033 ns at the slow
corner and hold +0.060 ns at the fast corner (func, flow estimates), with
59,221 logic cells.

3. Global route
---------------

.. code-block:: text

   Metal2          565059        226988           40.17%             0 /  0 /  0
   Metal3          859880        351421           40.87%             0 /  0 /  0
   Metal4          710753        126172           17.75%             0 /  0 /  0
   Metal5          904528        109877           12.15%             0 /  0 /  0
   Total          3040220        814458           26.79%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:02:34

The routed estimates first read -3.760 ns. Electrical and bounded timing
repair took that to -0.586 ns (the AXI4 read FIFO's tag to s_axi_rdata,
with the capturing register clocked 0.76 ns before the launching one), and
hold repair inserted 693 buffers. After the antenna diodes (299) and the
row fill the stage ended at -0.580 ns setup (slow) and -0.232 ns hold
(fast), with 60,140 logic cells, 1,389 ties and 299 diodes.

4. Detailed route
-----------------

The router's thirteen passes (``-droute_end_iter 12``) took 3 h 3 min on
8 threads:

=====  =========  ==========  ==============
Pass   Markers    Time (min)  Run 8b markers
=====  =========  ==========  ==============
1      54,748     30          65,383
2      29,188     29          34,550
3      27,315     25          31,979
4      2,751      17          1,657
5      1,180      8           274
6      1,120      15
7      766        7
8      504        6
9      305        9
10     276        8
11     129        10
12     107        8
13     31         11
=====  =========  ==========  ==============

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54748.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0   7590      0    237      0    198      0     44
   Short                0     85  22130    132   8695     10   1218     16   1722
   ...
   [INFO DRT-0199]   Number of violations = 31.
   Viol/Layer      Metal2 Metal5
   Metal Spacing       13      0
   Short               16      2

Metal1 no longer carries markers. Metal2 shorts are still the bulk of the
first pass (22,130 against 25,693 in run 8b), so the reserve of 0.15 on
Metal2 did little for them, and the run converged more slowly than 8b from
its fourth pass on. The wire came to 6.10 m (Metal2 1.58 m, Metal3 2.59 m,
Metal4 1.07 m, Metal5 0.85 m) with 506,625 vias.

The antenna check after the route then found 343 violations, and one round
of ``repair_antennas`` cleared them:

.. code-block:: text

   [INFO GRT-0012] Found 343 antenna violations.
   [INFO GRT-0015] Inserted 504 diodes.
   [INFO GRT-0302] Inserted 9 jumpers for 4 nets.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

To make room for the diodes the stage removes every row decap cell and
fills the rows again afterwards. The second detailed route then worked
over the whole die again, and it took six passes and 55 minutes to come
back to 241 markers:

=====  =========  ==========
Pass   Markers    Time (min)
=====  =========  ==========
1      13,345     14
2      2,039      13
3      1,619      4
4      393        9
5      295        8
6      241        7
=====  =========  ==========

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 13345.
   Viol/Layer      Metal1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0    753      0     42      0    255      0      9
   Short                0   2240     10   4275      8   2272     21    845

Its first pass had no Metal1 markers, so the refilled decap is not what
the router had to clear. Each reroute of the whole die costs about an hour
here, and the ECO stage adds another.

5. Resumed: one repair and one route after the first route
----------------------------------------------------------

Run 9 was stopped in that second route, during its seventh pass, for time.
Two changes followed. The first route became a stage of its own
(``6_2_route.odb``, a8fa46e), so that it is kept once written. The antenna
stage now only checks, and the ECO stage puts in the diodes and repairs
timing together, locks every unchanged cell while the new and resized ones
are legalized, and routes once with nine passes (``-droute_end_iter 8``;
the first route's 12 gives 13) (b4af6ca). A trial of the
ECO procedure up to its detailed route, on a copy of run 8b's routed
database, inserted 599 diodes and 8 jumpers, took setup from -1.793 ns to
-0.045 ns with 226 hold buffers, moved 1,922 cells and left 3,778 nets to
route again; its incremental global route took 11 minutes.

The run was resumed in run 9's build folder from its global-route
database: ``make signoff NUM_THREADS=12`` at a8fa46e (10:25), which made
the first route again, and, once that had ended, ``make -j2 signoff
NUM_THREADS=12`` at b4af6ca (13:23) from the antenna stage on. No stage
before the first route was redone.

The first route came out as before: 31 markers after 13 passes, 6.10 m of
wire and 506,625 vias, now in 2 h 55 min on 12 threads against 3 h 3 min
on 8. Only the first four passes ran faster (28, 26, 16 and 15 minutes);
the later ones are held by a few regions and took 6 to 16 minutes each. The
antenna check again found 343 nets.

The extracted timing of the first route (flow, both corners loaded):

.. code-block:: text

   drt         slow wns  -1.332 tns   -35.953 hold  -0.053  fast wns   1.554 tns     0.000 hold  -0.087

The worst path runs from the AXI4 read FIFO's head pointer through a
single-strength NOR gate (``_69676_``, 2.525 ns into its buffer tree) to
``s_axi_rdata[39]``.

The ECO stage:

.. code-block:: text

   eco: 343 antenna violations, 31 signal ports without a buffer
   [INFO GRT-0015] Inserted 504 diodes.
   [INFO GRT-0302] Inserted 5 jumpers for 4 nets.
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO RSZ-0027] Inserted 30 sg13g2_buf_4 input buffers.
   [INFO RSZ-0028] Inserted 1304 sg13g2_buf_4 output buffers.
   [INFO RSZ-0094] Found 281 endpoints with setup violations.
       final |       0 |      81 |        0 |      0 |    52 |    +0.0% |    0.021 |      -14.6 |        0.0 |      0 | s_axi_rdata\[40\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 203 hold buffers.
   eco: 67786 unchanged cells locked for legalization
   eco: 3301 nets to route again

Thirty-one ports had lost their buffer, most of them inputs whose buffer
the repair after global route had removed (its move list begins with
UnbufferMove). ``buffer_ports`` then buffered those 30 inputs, but also all
1,304 outputs again, which already had one, so each output now passes two
buffers. The whole incremental step, from reading the database to the
router's start, took 8 minutes. The route:

=====  =========  ==========
Pass   Markers    Time (min)
=====  =========  ==========
1      33,631     15
2      6,884      11
3      5,688      5
4      2,043      19
5      1,428      12
6      1,221      11
7      1,148      12
8      1,032      9
9      975        23
=====  =========  ==========

The route took 1 h 58 min and left 975 markers (Metal2 358, Metal3 223,
Metal4 181, Metal5 213; shorts 821, spacing 154), with 6.34 m of wire
(6.10 m before) and 529,277 vias. The flow's antenna check after it found
79 nets over the ratio (343 before the repair). The stage ended with
61,696 logic cells, 1,389 ties and 808 diodes.

The repair made timing worse, not better:

.. code-block:: text

   eco_before  slow wns  -1.332 tns   -35.953 hold  -0.053  fast wns   1.554 tns     0.000 hold  -0.087
   eco         slow wns  -3.212 tns  -340.813 hold  -0.802  fast wns   1.502 tns     0.000 hold  -0.914

Two causes show in the final paths. First, the repair read the extracted
parasitics of the routed nets, but had no estimate for the nets it made
(``EST-0027: no estimated parasitics. Using wire load models``), so it
judged them without wire: the new single-strength buffer ``fanout30262``
on the FIFO head pointer drives 0.412 pF once routed and takes 2.06 ns,
and the worst path (``u_axi_slave.fifo_head[3]`` to ``s_axi_rdata[40]``)
is now -3.212 ns. Second, a clock net was routed again: the tree buffer
``clkbuf_7_32_0_core_clk_regs`` now drives 0.77 pF in the flow's
extraction and 0.86 pF in sign-off's (its neighbours about 0.05 to
0.12 pF; ``clkbuf_7_33_0_core_clk_regs`` beside it 0.41 pF), and the leaf
``clkbuf_leaf_205_core_clk_regs`` behind it takes 1.59 ns (1.92 ns in
sign-off's slow corner), so the ``s_axi_rdata`` registers on that leaf are clocked
1.45 ns after the mean at the slow corner (1.18 ns at the fast one), which
gives the hold and removal misses. The flow's port-register report after
the final stage:

.. code-block:: text

   port registers clk      slow   3495  mean 3.392 ns  worst +1.450 ns (s_axi_rdata[126]$_DFFE_PN0P_)  window 0.500 ns  OUTSIDE
   port registers clk      fast   3495  mean 1.508 ns  worst +1.179 ns (s_axi_rdata[126]$_DFFE_PN0P_)  window 0.500 ns  OUTSIDE

Which cell change put the clock net on the list of nets to route again was
not traced. For the next run the ECO stage needs parasitic estimates for
the nets it makes (a global-route estimate after ``-end_incremental``, then
a second, bounded repair), should leave clock nets off that list unless a
clock cell itself changed, and should buffer only the ports without one
(``insert_buffer``) instead of calling ``buffer_ports``.

6. Final views, GDS and sign-off
--------------------------------

The final stage wrote the database, DEF, netlist and SPEF, and the GDS
stage streamed the DEF and filled it (418 tiles) by 15:48. The layout
picture is ``nvmc_run9.png``.

The whole sign-off run (``signoff run signoff/nvmc.toml -j 12``) started at
15:48 with the layout checks beside it and ended at 17:38, most of it in
drc (6,502 s) and routing (3,640 s). Its lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 53 s
   OPEN  antenna      0 of 1 items passed, 198 s
   OPEN  electrical   12 of 28 items passed, 262 s
   OPEN  slack        46 of 57 items passed, 275 s
   PASS  gatesim      22 of 22 items passed, 714 s
   OPEN  clocks       16 of 27 items passed, 1200 s
   PASS  power        5 of 5 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1797 s
   PASS  ir           2 of 2 items passed, 2085 s
   OPEN  lvs          11 of 12 items passed, 2867 s
   OPEN  routing      4 of 13 items passed, 3640 s
   OPEN  drc          3 of 15 items passed, 6502 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF OPEN nvmc (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

Every failing check was under a row of ``signoff/pending`` at the time
(the rows then still gave run 8b's figures); the rows now give run 9's.
The open items:

.. code-block:: text

   setup/func/slow_1p08V_125C fail -4.1897 ns (at least 0), u_axi_slave.fifo_head[3]$_DFFE_PN0P_/Q to s_axi_rdata[40]$_DFFE_PN0P_/D; 1103 of 16897 endpoints miss, by 747.6 ns in all
   hold/func/fast_1p32V_m40C fail -0.80852 ns (at least 0), u_axi_slave.fifo_q[56]$_DFFE_PN0P_/Q to u_axi_slave.fifo_q[1132]$_DFFE_PN0P_/SCD; 186 of 16883 endpoints miss, by 39.12 ns in all
   port_skew/func/slow_1p08V_125C/clk fail 1.5972 ns (at most 0.5), s_axi_rdata[126]$_DFFE_PN0P_/CLK at 5.122, mean 3.525; 265 of 3495 port registers over
   slew/func/typ_1p20V_25C fail 2182 ps (at most 150), s_axi_rdata[58]$_DFFE_PN0P_/CLK; 9 of 7850 pins over
   slew/func/slow_1p08V_125C fail 129 pins over; worst _56543_/B 5.267 ns (at most 2.507), ANTENNA_5/A 5.248 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C fail 92 pins over; worst _69691_/Y 493.8 fF (at most 300), fanout30255/X 481.2 fF (at most 300)
   port_buffers fail 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more
   nets fail 79 nets break an antenna rule: scan_mode_tree_2_0 on Metal3 at scan_mode_buf_1_2/A (ratio 226.17, at most 200.00), ...
   shorts fail 56 shorts: VDD [spare_64_mux2/VDD (1289.76, 432.81)] with VSS [spare_64_mux2/VSS (1289.76, 432.81)] with _06435_ ...
   rule/M2.b fail 57 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'
   rule/M2.j fail 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
   rule/M2Fil.h fail 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'

The drc items besides these are M3.b (10), M3.j, M3Fil.h (4), M4.b (23),
M4.j, M4Fil.b (1), M5.a (2), M5.b (8) and M2Fil.b (1): the spacing items
lie at the router's markers, and the density items say that the fill in
the GDS stage leaves Metal2 to Metal4 too sparse, which the first full pass
had not yet measured. The worst path of every mode and corner is in
``run9_paths.rst``. Sign-off's figures: 63,893 placed cells, cell area
1,094,980 um2, utilization 52.6 %, 6.34 m of wire, 74.3 mW at the workload,
IR drop 0.24 % (VDD) and 0.26 % (VSS).

The project's checks on the final database, beside sign-off, all passed:

.. code-block:: text

   scan_shift: PASS 0011 flush through 16 chains, lengths 250..498, 7718 flops, 18 synchronizer stages outside, 7459 cleared by the reset pins
   reset_xcheck: PASS no X or Z on RTL, 40 control output bits, 20 clk cycles after all three resets
   reset_xcheck: PASS no X or Z on build/nvmc/6_final.odb, 40 control output bits, 20 clk cycles after all three resets
   check_spares: PASS 229 groups, 1603 spares = 2.57 % of 62298 instances, farthest row point 80.3 um from a group (26401 points)
   check_decap: PASS 114613 decap cells, 1363404 um2 = 124.51 % of 1094980 um2, 266 of 266 squares of 100.0 um hold decap (130 mostly macro or keep-out)
   check_taps: PASS 5 TopMetal2 taps on each of 2 supply nets, 10 sources in signoff/nvmc.toml, nearest 436.3 um from the fuse keep-out

The decap check as run here counted the row decap (filler_placement with
decap cells) with the spread decap, so its share exceeded 100 %. It has
since been changed to judge the spread decap alone: on this database it
reads 8.80 % of the standard-cell area in 266 of 266 squares, with the row
decap on a line of its own.

After sign-off, the current density check on its IR files:

.. code-block:: text

   check_current_density: PASS worst 55.3 % of the DC limit at 1.25 x the current (VSS Metal1 0.26 um wide at (539.59, 510.795)), 2370772 segments of 2 nets

``make signoff`` ended with status 0; from the restart at the antenna
stage it took 4 h 18 min (``make -j2``, 12 threads).
