Run 9's ECO stage traced
========================

Run 9's ECO stage (``flow/eco.tcl`` at b4af6ca) made timing worse: setup went
from -1.332 ns after the first route to -3.212 ns in the flow's extraction,
and sign-off then read -4.190 ns at the slow corner, with hold misses of up to
0.934 ns, port registers clocked 1.45 ns late and 946 routing markers. This
record traces three causes on run 9's databases, read without change, and
the change of the stage that followed.

Clock nets routed again
-----------------------

The nets under ``clkbuf_7_32_0_core_clk_regs`` and ``clkbuf_7_33_0_core_clk_regs``
were not on the stage's reroute list. A comparison of 6_3_fill.odb and
6_4_eco.odb shows that no cell on either net changed (the same eight pins,
masters and locations), so the stage left their wires. The incremental
global route changed their guides instead, where the 1,334 port buffers and
the other new cells crowded the channel mouths. ``clknet_7_32_0`` went from
43 guides to 137, with a detour through x 1,108 to 1,159 um, and the router
followed the new guides:

.. code-block:: text

   net                          6_3_fill.spef   6_4_eco.spef
   clknet_7_32_0_core_clk_regs  0.275 pF        0.723 pF
   clknet_7_33_0_core_clk_regs  0.338 pF        0.311 pF

The tree itself also drives these leaves from far away: ``clkbuf_7_32_0``
stands at (401, 525) um and its seven leaf buffers at x 50 to 190 um,
y 1,300 to 1,520 um, so even before the ECO each net was about a millimetre
long.

Parasitics lost by the repair
-----------------------------

The stage read the fill stage's SPEF and repaired. A net that the repair
changes or creates loses its annotation and is judged without wire
(EST-0027). ``buffer_ports`` had buffered every one of the 1,304 outputs
again (the placement's port buffers already stood there), and
``repair_design`` and ``repair_timing`` added buffers on high-fanout and
critical nets, so the worst paths were repaired on nets with no wire. A trial
of the same procedure on 6_3_fill.odb shows it: after ``repair_design`` had
buffered 42 nets, ``repair_timing`` began at -0.465 ns where the extraction
read -1.332 ns. Estimating every net from the global route instead is no
remedy here, since on the routed database the estimate read setup 0.83 ns
better and hold 0.41 ns worse than the extraction, and it stops with
RSZ-0074 on every net that a diode joined after the route.

The VDD to VSS short in LVS
---------------------------

Sign-off's LVS named ``spare_64_mux2`` for the VDD to VSS short only because
that cell holds the first VDD pin of the merged group. The group is VDD, VSS
and the signal net ``_06435_`` together. The ECO route left that net shorted
to VSS on Metal4 at (937.92, 1054.62) um. Where VDD joins the group was not
found: the routing check lists no VDD marker on ``_06435_``, and it leaves
spacing between supply shapes to the DRC. The first route had one marker
against a supply net and the ECO route 58, all among its 975 markers at the
east ends of the west column's channels (x 800 to 940 um) and the west edge
of the east column (x 1,360 um), so the short is taken to go with the
markers; it is to be traced again if it outlives them.

Change
------

The ECO stage now runs in up to three rounds, each routed and extracted, and
stops when a round finds nothing to repair (bfb77bb):

- no port buffering; the placement stage buffers the scan ports, which were
  the only signal ports without a buffer (``unbuffered_ports`` on the placed
  database after the change lists none but the constant s_axil_rresp[0] and
  the two static trees, which it now leaves out);
- setup repair by sizing and pin swapping only, which keeps every net and its
  extraction; hold repair with delay cells beside their loads;
- the guides of every clock net that no repair touched are saved before the
  incremental global route and put back after it.

One round of the new stage on run 9's 6_3_fill.odb (3 threads) touched 633
nets (run 9: 3,301), 5 of them clock nets on resized or new cells, and put
back the guides of 5 clock nets that the incremental route had changed:

.. code-block:: text

   eco round 1: 343 antenna violations
   [INFO RSZ-0038] Inserted 19 buffers in 42 nets.
   [INFO RSZ-0051] Resized 81 instances: 81 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 196 hold buffers.
   eco round 1: 633 nets to route again, 5 of them clock nets
   eco round 1: guides of 5 untouched clock nets put back _00175_ sram_clock_2 sram_clock_0 tap_clock_delay_5_net25588 delaynet_36_clk

The round's detailed route (eight passes at most) started from 12,362
markers, where run 9's had started from 33,631, and fell to 69 in six
passes; the trial was stopped by its own time limit of 2.5 hours during the
seventh, since it ran on 3 threads beside other jobs:

.. code-block:: text

   pass      0       1      2     3     4     5
   markers   12,362  1,629  1,349 243   139   69
   minutes   58      37     12    13    7     3

Not measured in this trial: timing and antennas after the round's route,
and the second and third rounds.
