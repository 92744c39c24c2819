Run 14: diodes only at global route, and an ECO stage that keeps clock nets and diode nets
==========================================================================================

Run 14 builds from an empty build folder, on a new machine, with every stage
on 12 threads: ``make NUM_THREADS=12 route``, then ``make NUM_THREADS=12
final``. The RTL, constraints and flow are run 13's up to the global-route
stage's antenna session. Two changes (c9e97ee) were made before the run
reached them:

- the antenna session repairs with diodes only (``repair_antennas
  -diode_only``). Run 13's session had put in 521 jumpers and 303 diodes
  for 587 nets and left none, yet the first detailed route left 413 nets
  over the ratio. A jumper lives in the global route alone, and the detailed
  router need not keep its layer change; a diode beside the gate lifts the
  kit's cumulative limit from 200 to about 40,000 whatever layers the
  router takes.
- the ECO rounds (``flow/routed_repair.tcl``) keep the wires and guides of
  every net whose only new cell is an antenna diode, adding the global
  route's guides to the diode, and let the detailed router join the diode
  to the kept wire; they hold every cell on a clock net (tree buffers and
  gates, registers, SRAMs) against resizing during the repair, so that no
  clock net is routed again for the repair's sake; and they count a cell
  whose pins were swapped as changed, since its old wires end at the other
  pin. Run 13's first round had destroyed the wires of all 508 nets it
  touched, 9 of them clock nets, and setup went from -0.182 to -1.237 ns.

Before the run, the first change to the ECO stage was tried on the kit's
small example design routed by the installed flow: five diodes joined to
nets whose wires were kept were each reached by their net's route after one
detailed route. The same harness with the timing repair stopped at
DRT-1010 (a non-orthogonal wire on a port net that no step had touched),
with the stage before and after the change alike, so it judged nothing
more.

This machine is slower than run 13's: the same stages took 1.7 to 2.5
times as long.

Stage times
-----------

From ``build/nvmc/logs/times.txt`` (run 13's in brackets):

.. code-block:: text

   1_synth               101 s    (40)
   2_floorplan           118 s    (38)
   3_pdn                  16 s    (8)
   4_1_global_place      751 s    (365)
   4_place               239 s    (155)
   4_2_spares_decap       30 s    (16)
   5_1_cts               623 s    (326)
   6_1_grt_repair_1     3644 s    (2169)
   6_1_grt_repair_2      458 s    (249)
   6_1_grt_mbist         385 s    (185)
   6_1_grt_shift         328 s    (156)
   6_1_grt               398 s    (145)
   6_2_route            7134 s    (3257, 13 passes each)
   6_2_drt               144 s    (68)
   6_3_fill              135 s    (73)
   synthesis to the first route's end: 3 h 55 min (1 h 59 min)

Three routing trials ran beside the global-route stage (``routing_trials.rst``)
and CI beside the detailed route, on the three threads left over.

Up to the antenna session every figure equals run 13's
(``reports/backend_summary.rpt``): after the tree setup +0.073 ns, after the
second repair round +0.152 ns with hold +0.217 / +0.051 ns, and -0.375 ns
(TNS -1.756 ns) on the session's fresh route.

The antenna session with diodes only
------------------------------------

.. code-block:: text

   [INFO GRT-0012] Found 587 antenna violations.
   [INFO GRT-0015] Inserted 1245 diodes.
   [INFO GRT-0012] Found 25 antenna violations.
   [INFO GRT-0015] Inserted 54 diodes.
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO GRT-0012] Found 0 antenna violations.

   grt_antennas  slow wns  -0.419 tns    -0.419 hold   0.173  fast wns   1.560 tns     0.000 hold  -0.034

The same 587 nets took 1,300 diodes (run 13: 521 jumpers and 303 diodes).
Setup lost 0.044 ns and fast-corner hold 0.085 ns against run 13's session
(-0.375 ns, +0.050 ns); the worst hold path runs between the write engines'
registers (``g_engine[0].u_write_engine.tgt_data[134]`` to
``g_engine[1].u_write_engine.next_target[165]``, -0.034 ns). The session
runs no resizer after the repair, so the ECO stage repairs it.

First detailed route
--------------------

.. code-block:: text

   pass     1       2       3      4     5     6     7     8     9    10    11    12    13
   run 14 64,012  23,885  23,138  1,320  318   177   169   169   152   145   131   127   106
   run 13 66,747  28,121  26,059  1,935  401   297   269   233   233   221   198   131    76

On its extraction (``6_2_drt``): setup -0.260 ns (TNS -0.260 ns) at the slow
corner, hold +0.098 ns (slow) and -0.021 ns (fast). 384 nets (422 gate
pins) were over the antenna ratio, against run 13's 413 (454): the diodes in
place of jumpers removed 29 of them. The violated ratios lie on Metal3
(302) and Metal4 (198), with 13 on Metal2, on nets that the global route had
not judged over the ratio even with its 30 % margin, so the detailed router
lays more of these nets on Metal3 and Metal4 than the global route's
estimate held. Diodes only at global route removed 29 of the nets at a
cost of 0.044 ns of setup and 0.085 ns of fast-corner hold before the ECO
stage; they are not the cure for the antennas after detailed routing. The
change stays in for now, and the choice between it and jumpers is open.

The ECO stage
-------------

The first round (``flow/eco.tcl``, ``flow/routed_repair.tcl``) was started
three times on the same filled database:

1. c9e97ee, which held every cell on a clock net with dont_touch, stopped
   in the electrical repair:

   .. code-block:: text

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'g_pb\[0\].u_collar.u_sram.g_512x64.u_macro/A_ADDR[6]' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net net32034

   A held cell's data pins are held too. dd67b2c holds only the tree's
   buffers and inverters (2,040 cells) and keeps the registers, clock gates
   and clock multiplexers on their masters by barring their families
   (``sg13g2_dfrbpq``, ``sg13g2_sdfrbpq``, ``sg13g2_mux2``,
   ``sg13g2_slgcp``) for the session.
2. dd67b2c repaired (86 buffers in 63 nets for 7 slew, 48 fanout and 11
   capacitance misses; one resized cell; 49 hold buffers) and then counted
   1,341 nets to route again, 20 of them clock nets. A load that a new
   buffer takes over keeps its place and master but has a pin on another
   net, and the stage counted every net of such a cell, the register's
   clock net among them. The attempt was stopped before its route.
   8be857a routes only the moved pin's old and new nets of such a cell.
3. 8be857a, the same repair: 241 nets to route again, none of them a clock
   net; 379 nets kept their wires and gained a diode (13 of them clock
   nets); the guides of one untouched clock net that the incremental route
   had moved were put back.

The 48 fanout misses were there before the round: the global-route stage's
last session runs no resizer after its 1,300 diodes, and its electrical
report already listed 46 pins over the fanout limit of 8 (worst
``place22747/X``, fanout 27).

Result of the third start (3,589 s). The router's counts per pass:

.. code-block:: text

   14,313  1,767  1,486  162  129  117  78  78

On the round's own extraction (``reports/backend_summary.rpt``):

.. code-block:: text

   eco_1_before  slow wns  -0.260 tns    -0.260 hold   0.098  fast wns   1.572 tns     0.000 hold  -0.021
   eco_1         slow wns  -6.214 tns  -851.977 hold  -0.072  fast wns   1.580 tns     0.000 hold  -0.039
   eco_1         cells  logic 61051  tie 1389  macro 8  decap 113135  antennanp 1722  fill 58952

The antenna nets fell from 384 to 61 (66 pins), the route ended at 78
markers, no clock net was routed again, and setup became far worse. The
worst path, read on the round's database with its extraction
(``report_checks -corner slow``):

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time
        1  0.009  0.037  0.200   5.415 ^ place22701/X (sg13g2_buf_16)
        5  0.886  5.600  3.486   8.901 ^ fanout32850/X (sg13g2_buf_1)
        8  0.525  3.308  3.742  12.644 ^ fanout32849/X (sg13g2_buf_1)
        8  0.484  1.531  2.360  15.004 ^ place22673/X (sg13g2_buf_2)
   u_axi_slave.tag_rd[0] to u_axi_slave.fifo_q[711]: slack -6.214 ns

The electrical repair's fanout fix took the loads of a ``buf_16`` behind
two new ``buf_1`` fanout buffers. In the session their new nets have no
extraction and are judged without wire (EST-0027), so a single-strength
buffer looked enough; routed, the first drives 0.886 pF with 5.6 ns of
slew. This is the failure of run 9's ECO stage (buffers judged without
wire) reached by another step: the fanout misses that it repaired were
left by the global-route stage's last session, whose 1,300 diodes count as
loads and which runs no resizer after them. Run 13's first round had the
same kind of repair (23 buffers) and its -1.237 ns is probably of the same
cause; its paths were not read.

Round 2 started at 23:04 UTC (61 antenna nets, 66 diodes, 291 nets to route
again, none of them a clock net; 56 nets kept their wires); it had not
ended when this record was written, and it repairs from a database whose
worst paths run through the new fanout buffers.

What this run decided
---------------------

- Diodes in place of jumpers at global route leave nearly as many antenna
  nets after detailed routing (384 against 413): the detailed router puts
  more wire on Metal3 and Metal4 than the global route's estimate.
- The ECO stage no longer routes clock nets again for the repair's sake
  (0 of 241 nets, against 9 of 508 in run 13), and nets that only gain a
  diode keep their wires (379 nets; the antenna nets fell from 384 to 61).
- The electrical repair on the routed database must not buffer for fanout
  with cells judged without wire. The next change is to repair the fanout
  that the diodes add before detailed routing, in the global-route stage
  where nets have estimates, and to keep the ECO's electrical repair to
  sizing or to judge its new nets by an estimate; it was not made in this
  run.
