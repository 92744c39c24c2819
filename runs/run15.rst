Run 15: the test modes and the antenna diodes' nets repaired at global route
============================================================================

Run 15 restarts run 14's build folder from its second global-route repair
round (``6_1_grt_repair.odb``), on the same machine and with every stage on
12 threads: ``make NUM_THREADS=12 build/nvmc/6_1_grt.odb`` to judge the
global route, then ``make NUM_THREADS=12 route`` and ``make NUM_THREADS=12
final``. Synthesis, floorplan, placement, the clock tree and func mode's two
repair rounds are run 14's, unchanged (their stamps match). The changes, in
ac8b367, follow from what run 14 and a sign-off run on its first route
showed:

- each test mode's session (``flow/grt_mode_hold.tcl``) repairs slew,
  capacitance and fanout, and setup to the 0.15 ns margin of func mode's
  rounds, besides hold. Run 14's route read -0.305 ns in mbist where func
  mode had +0.152 ns, and func mode's electrical repair skips the nets that
  its case analysis holds constant, such as the scan-out gates, which drive
  long wires only in shift;
- the antenna session (``flow/grt_antennas.tcl``) keeps its diodes only and
  writes ``6_1_grt_antennas.odb``; a new session (``flow/grt_final.tcl``)
  routes that netlist afresh, repairs slew, capacitance and fanout (once
  with ``scan_mode`` and ``scan_en`` free of their case analysis, then with
  it), setup and hold, and places the row decap. Its route is the one that
  detailed routing follows. In run 14 no resizer ran after the 1,300
  diodes, which count as loads, and the ECO stage's fanout repair then
  split those nets with buffers judged without wire;
- the ECO stage's electrical repair (``flow/routed_repair.tcl``) bars
  ``sg13g2_buf_1`` and ``sg13g2_buf_2`` while it runs.

A sign-off run of the timing group on run 14's first route
-------------------------------------------------------------

``signoff run signoff/nvmc.toml --only timing -D stage=6_2_drt`` on run 14's
``6_2_drt.odb`` (3 threads, 471 s) gave, besides the items that pass:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 35 pins over; worst _60223_/B 4.216 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst _76180_/Y 424.1 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 3 pins over; worst g_pb[0]...u_macro/A_ADDR[8] 0.5401 ns (at most 0.476)
   fail setup/func/slow_1p08V_125C: -0.25977 ns, u_axi_slave.fifo_line_q[2] to s_axi_rdata[3]; 1 of 17026 endpoints
   fail hold/func/fast_1p32V_m40C: -0.020741 ns, g_engine[0]...job_addr[6] to g_rq[0]...u_macro/A_DIN[6]; 2 of 17013
   fail hold/shift/fast_1p32V_m40C: -0.008829 ns; 1 of 15696 endpoints

(mbist repeats func's items). Sign-off's setup and hold agree with the
flow's own extraction of that database (-0.260 ns, -0.021 ns). The worst
slew pins are the ten loads of ``_49081_``, an ``inv_1`` of ``scan_mode``:
case analysis holds that net constant in every mode, so no mode's
electrical repair touched it, yet sign-off judges its slew.

Global route
------------

From ``build/nvmc/logs/times.txt`` and ``reports/backend_summary.rpt``:

.. code-block:: text

   6_1_grt_mbist     549 s   grt_mbist          slow wns  -0.305  hold 0.219  fast hold  0.032
                             grt_mbist_repair   slow wns   0.173  hold 0.253  fast hold  0.050
   6_1_grt_shift     373 s   grt_shift          slow wns   1.241  hold -0.006 fast hold -0.037
                             grt_shift_repair   slow wns   1.241  hold 0.173  fast hold  0.050
   6_1_grt_antennas  329 s   grt_antennas       slow wns  -0.377  hold 0.188  fast hold -0.003
   6_1_grt           482 s   grt_diodes         slow wns   0.082  hold 0.218  fast hold  0.000
                             grt_final          slow wns   0.113  hold 0.218  fast hold  0.051

- mbist: 31 pins over a slew, capacitance or fanout limit before the
  repair and 22 after it, all on nets that the mode's case analysis holds
  constant; 10 buffers and 3 resized cells for the electrical misses, 7
  buffers, 15 resized cells and 12 pin swaps for setup, 17 hold buffers.
- shift: 34 pins before and 10 after (the ten loads of ``_49081_``); the
  scan-out gates' nets were repaired. 208 hold buffers.
- antennas: 601 nets over the ratio on the fresh route; 1,337 diodes in
  five iterations, none left.
- the new session: 73 pins over a limit on the fresh route (64 of them
  fanout, the diodes' nets); the repair with ``scan_mode`` and ``scan_en``
  free put 145 buffers in 69 nets and resized 3 cells, setup repair resized
  12 cells (RSZ-0062: not every endpoint reached the 0.15 ns margin), and
  hold took 12 buffers. Two pins stayed over a limit: the SRAM pin
  ``g_rq[0]...u_macro/A_BIST_REN`` (0.65 ns against 0.60 ns) and the clock
  buffer ``clkbuf_5_29__f_tap_clock``, whose net carries three antenna
  diodes besides its eight registers (fanout 11 against 8); the repair does
  not touch clock nets.
- the new session's fresh route puts 192 nets (224 pins) over the antenna
  ratio again, on the nets that the repair split and on nets whose route
  moved. These are left to the ECO stage: in run 14 the global route's
  check found none after its repair and detailed routing left 384.

Against run 14's last global-route figures (setup -0.419 ns, hold +0.173 /
-0.034 ns, 94 pins over a limit) the route that detailed routing follows
now meets setup and hold at both corners with 2 pins over a limit. No
overflow on any layer.

First detailed route
--------------------

``6_2_route`` took 6,352 s (run 14: 7,134 s). The router's counts per pass:

.. code-block:: text

   pass     1       2       3      4     5     6     7     8     9    10    11    12    13
   run 15 64,130  24,526  22,849  1,033  235   176   134   131   131   130    88    41    41
   run 14 64,012  23,885  23,138  1,320  318   177   169   169   152   145   131   127   106

The 41 markers left are 32 shorts and 9 spacing markers (Metal2 21, Metal3
11, Metal4 7, Metal5 2). On the route's extraction (``6_2_drt``, 169 s):

.. code-block:: text

   drt         slow wns   0.042 tns     0.000 hold   0.093  fast wns   1.552 tns     0.000 hold  -0.024

444 nets (488 gate pins) are over the antenna ratio (run 14: 384 and 422),
on Metal3 (336 violated ratios), Metal4 (279), Metal2 (5) and Metal5 (2).

``signoff run signoff/nvmc.toml --only timing -D stage=6_2_drt`` on this
database (3 threads, 517 s): parasitics and corners pass; electrical 25 of
28 items and slack 54 of 57 pass. What fails:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst g_rq[0]...u_macro/A_BIST_REN 0.6237 ns (at most 0.5952)
        (the same pin in mbist and shift)
   fail hold/func/fast_1p32V_m40C: -0.024163 ns, g_rq[2].g_fitted.u_collar.addr1_q[1] to addr2_q[1]; 5 of 17013 endpoints
   fail hold/mbist/fast_1p32V_m40C: -0.024163 ns; 5 of 17013 endpoints
   fail hold/shift/fast_1p32V_m40C: -0.024174 ns; 3 of 15696 endpoints

Setup is met in every mode at every corner, and no pin is over the
capacitance or fanout limit (run 14's first route: setup -0.260 ns, 35 slew
and 12 capacitance pins at the slow corner). Sign-off's fanout check passed
with the clock net of ``clkbuf_5_29__f_tap_clock``, which the flow's own
report counts at 11 with its diodes.

The ECO stage
-------------

``make NUM_THREADS=12 final`` from the first route: fill (170 s), then the
ECO rounds with ac8b367's ``flow/routed_repair.tcl``.

Round 1 (4,681 s):

.. code-block:: text

   eco round 1: 444 antenna violations, 0 signal ports without a buffer
   eco round 1: 488 antenna diodes placed
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0035] Found 8 fanout violations.
   [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
   [INFO RSZ-0046] Found 41 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco round 1: 96 nets to route again, 0 of them clock nets; 436 nets keep their wires and gain a diode, 9 of them clock nets

   router passes: 11,698  1,406  1,195  99  53  52  52  6  6

   eco_1       slow wns  -2.074 tns   -83.598 hold  -0.130  fast wns   1.520 tns     0.000 hold  -0.106
   eco_1       cells  logic 61169  tie 1389  macro 8  decap 112924  antennanp 1825  fill 58873

The antenna nets fell from 444 to 41 (43 pins) and the route from 41 to 6
markers (5 shorts, 1 spacing), with no clock net routed again. The fanout
misses were 8 (run 14: 48), from the round's own diodes. Setup still fell,
from +0.042 to -2.074 ns. The worst path, read on the round's database with
its extraction (``report_checks -corner slow``):

.. code-block:: text

   Fanout  Cap    Slew   Delay   Time
        5  0.020  0.119  0.285   4.753 v place23123/X (sg13g2_buf_1)
        8  0.555  3.495  2.942   8.612 ^ fanout33039/X (sg13g2_dlygate4sd3_1)
        2  0.093  0.589  0.619  10.471 ^ fanout32888/X (sg13g2_buf_1)
                                        -2.053 slack (VIOLATED)

With ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, the electrical repair
took the delay cell ``dlygate4sd3_1`` as its fanout buffer, the weakest
cell of the buffer function left, again sized without wire: routed, it
drives 0.555 pF with 3.5 ns of slew. The commit after ac8b367 bars the
three delay cells with the two small buffers while the electrical repair
runs. The worst hold path at the fast corner (-0.106 ns) runs from
``g_pb[0].u_collar.bist_addr_q[7]`` to its SRAM's ``A_BIST_ADDR[7]``, whose
clock arrives 0.54 ns after the register's and whose hold time is 0.484 ns;
it was not traced further in this run.

.. image:: nvmc_run15.png
   :width: 450
   :alt: run 15 after the first ECO round

The layout after the first ECO round (``flow/picture.py`` on
``6_4_eco_1.def``, supply straps and cells, signal wires left out).

Round 2 started at 03:29 UTC from round 1's database:

.. code-block:: text

   eco round 2: 41 antenna violations, 0 signal ports without a buffer
   eco round 2: 43 antenna diodes placed
   [INFO RSZ-0034] Found 8 slew violations.
   [INFO RSZ-0035] Found 3 fanout violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 6 buffers in 9 nets.
   [INFO RSZ-0094] Found 4 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 84 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 75 hold buffers.
   eco round 2: 166 nets to route again, 0 of them clock nets; 35 nets keep their wires and gain a diode, 3 of them clock nets

   router passes: 2,568  618  587  20
   [ERROR DRT-0206] checkConnectivity error.

After its electrical repair only 4 endpoints missed setup by the 0.02 ns
margin, so the slew repair on round 1's extraction resized or buffered the
delay cell's net. The round then stopped in the router at 03:51 UTC, after
four passes (20 markers), with DRT-0206: before it, the router listed 87
clock nets with pins that it had not reached ("pin not visited"), among
them ``clknet_0_lite_clock_root_net``, ``core_clock_root_net`` and leaf
nets of the register tree. The round had routed no clock net again and had
joined a diode to the kept wires of 3; round 1, which kept the wires of
every clock net as well, and the first route showed no such line. The
cause was not traced in this run; the clock nets' guides are the same in
round 1's database as in the filled first route (2,049 clock nets, 38,066
guides against 37,899, none without guides; the root net of lite_clk has
43 in both). No second ECO round finished in runs 13
to 15, and run 15's stage ends at round 1's
database. The fixed bar (9c02a0c) has not run.

Stage times
-----------

From ``build/nvmc/logs/times.txt``:

.. code-block:: text

   6_1_grt_mbist       549 s
   6_1_grt_shift       373 s
   6_1_grt_antennas    329 s
   6_1_grt             482 s    (new session)
   6_2_route          6352 s    (run 14: 7134 s)
   6_2_drt             169 s
   6_3_fill            170 s
   6_4_eco_1          4681 s    (run 14: 3589 s)

The global-route stage's sessions after func mode's rounds took 29 minutes.
Together with run 14's times for the stages before them (1 h 40 min), a
whole run to the end of the first ECO round would take about 5 h 20 min on
this machine, and the ECO round's router spent most of its 78 minutes on
its last passes over a few dozen markers.

What this run decided
---------------------

- Repairing at global route after the diodes works: the route that
  detailed routing follows met setup and hold, the first route's
  extraction met setup (+0.042 ns), and sign-off's timing group on the
  first route failed only on hold by 0.024 ns at the fast corner and one
  SRAM pin's slew. The first route ended at 41 markers (run 14: 106).
- The test modes' sessions cleared the scan-out gates' slew and mbist's
  setup; the scan_mode inverter's net, constant in every mode, needed the
  repair with case analysis lifted.
- The ECO stage still makes timing worse, now through a delay cell taken as
  a fanout buffer. Its antenna repair and routing work in the first round:
  444 antenna nets to 41, 41 markers to 6, no clock net routed again. A
  second round on the first round's database stops in the router
  (DRT-0206, 87 clock nets with pins not reached); that is the next thing
  to trace.
- The fresh route after the diodes puts nets over the ratio again (192
  at global route, 444 after the first route), so the ECO stage's first
  round carries 488 diodes. The choice of repairing antennas after the
  fresh route too, or with a larger margin, is open.
