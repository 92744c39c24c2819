Run 12: the global-route stage in sessions, and the first detailed route on a routability-driven placement
========================================================================================================

Run 12 takes run 11's tree database (RTL 3184beb, placement a76b2a0, tree
db4df58) through the global-route stage as it now stands (4c48290, 0efa1a8
and 41545ab) and into the first detailed route. It was built with make in a
build folder of its own that started as a copy of run 11's, so make judged
synthesis, floorplan, grid, placement and tree up to date by their content.
The global-route stage ran on 8 threads, the detailed route on 12.

The machine that held run 12's build folder was replaced while its detailed
route was running, so its databases, logs and pictures are lost. The
figures below were read off its reports and logs while it ran; the layout
picture of the second pass's markers was not committed before the loss and
is not in this record. Run 13 repeats the same commits from a clean build
folder.

The global-route stage
----------------------

The stage now runs in sessions (``flow/global_route.tcl``,
``flow/grt_mode_hold.tcl``, ``flow/grt_antennas.tcl``):

- up to three rounds, each in a session of its own: read the database,
  route globally, estimate; if every slack is met, write it and stop;
  otherwise repair design, setup (margin 0.15 ns) and hold (0.05 ns) inside
  an incremental route and write the result;
- one session for each test mode (mbist, shift) with that mode's
  constraints: route, and repair hold only where it is missed;
- last, a session that routes again, repairs antennas, places the row
  decap and writes the guides, with no resizer step after the antenna
  repair (run 11's EST-0104 came from a resizer step after it in the same
  session, ``run11.rst``).

Stage times (from ``build/nvmc/logs/times.txt``):

.. code-block:: text

   6_1_grt_repair_1    3201 s
   6_1_grt_repair_2     502 s
   6_1_grt_mbist        435 s
   6_1_grt_shift        356 s
   6_1_grt              385 s     (antennas and row decap)
                       ~81 min in all

Figures per session (``reports/backend_summary.rpt``, slow corner, hold
slow / fast):

.. code-block:: text

   session           setup ns   TNS ns    hold ns          what the session did
   grt_1             -4.296               -0.163 / -0.177  fresh route of the tree database
   grt_repair_1      -0.206     -0.401    +0.164 / -0.028  197 buffers by repair_design, 65 hold buffers
   grt_2             -0.073               +0.096 / -0.099  fresh route
   grt_repair_2      +0.152      0.000    +0.217 / +0.051  17 setup buffers, 126 hold buffers; clean
   grt_mbist         -0.305               +0.219 / +0.032  mbist constraints; hold met, no repair
   grt_shift                              -0.029 / -0.050  shift constraints
     after repair                         +0.234 / +0.047  203 hold buffers
   grt (antennas)    -0.375     -1.756    +0.213 / +0.051  fresh route before the antenna repair
   grt_final         -0.375     -1.753    +0.204 / +0.050  after 587 antenna nets were repaired

For the first time since run 9 the stage finished. No GRT-0183 and no
EST-0104 stopped it. The shift-mode hold miss of the tree stage (-0.084 ns
at the fast corner in run 11) was repaired in the shift session, and the
mbist constraints needed no hold buffers.

The antenna session found 587 nets over the ratio (with the 30 % margin),
put in 513, 7 and 1 jumpers and 295 and 8 diodes in its steps, and left
none (check_antennas: 0 nets, 0 pins). After it the database held 60,916
logic cells, 1,389 ties and 303 antenna diodes. The global route had no
overflow: 7.97 m of wire, Metal2 44.2 %, Metal3 49.4 %, Metal4 18.3 %,
Metal5 14.5 %.

Each fresh global route of the same placement reads the slack differently
from the incremental route that the repair before it left: the repaired
-0.206 ns became -0.073 ns in round 2's fresh route, and the clean +0.152 ns
became -0.375 ns in the antenna session's fresh route. The two worst paths
after the antenna session run over long nets of weak cells:

.. code-block:: text

   u_axi_slave.tag_rd[0] -> u_axi_slave.fifo_q[694]   -0.375 ns   buf_2 and buf_1, 1.9 ns each on long nets
   u_axi_slave.fifo_line_q[8] -> s_axi_rdata[3]         -0.337 ns   nand2_1 2.09 ns, inv_1 2.14 ns

So the figure at the end of the stage depends by 0.3 to 0.5 ns on how the
router lays these long nets, and the stage's last session, which may not
run the resizer after the antenna repair, cannot recover it. This is left
to the ECO stage after the detailed route, whose timing uses the
extraction.

First detailed route
--------------------

The detailed route (``flow/detail_route.tcl``, passes 0 to 12, 12 threads)
now writes each pass's markers to a report of its own. The router writes no
report for its first pass; the report numbered N holds the markers after
pass N + 1, with overlapping markers merged (28,121 became 16,572 in the
first report). The router's counts per pass, from its log:

.. code-block:: text

   pass   router's count   report
   1      66,747           none        (24 min; Metal2 short 21,521, Metal2 spacing 7,165, Metal3 short 13,346)
   2      28,121           16,572
   3      26,059           16,477
   4       1,935            1,935
   5         401              401
   6         297              297
   7         269              269
   8         233              233
   9         233              233
   10        221              221
   11        198              198

Run 9's first pass had 54,748 markers (22,130 Metal2 shorts) on the
placement before the routability change, and its route needed 13 passes
and 2 h 55 min to reach 31. Run 12's first pass started from more markers,
so the routability-driven placement did not cut them, but the route came
down to 401 in five passes. The last report read was that of the eleventh
pass; the route's end and the ECO stage after it were lost with the
machine.

Where the second pass's markers lie
-----------------------------------

``runs/marker_map.py`` binned the second pass's report (the first the
router writes) over the global-route
database in 10 um bins. Markers per 100 um column of x:

.. code-block:: text

   x um    0    ...  800   900   1000  1100  1200  1300  1400  1500  1600
   count   607  ...  1408  1484  1629  1658  1847  2418  1211  997   551

The densest 100 um squares were at x 1,300, y 700 (384 markers) and x 1,300,
y 900 (312). The markers spread over the band between the SRAM columns (x
800 to 1,500) and the rows north and south of it, with fewer to the west,
as in run 9 (``run9.rst``). The routability spread moved the cells east but
did not take them out of the band, and Metal2 and Metal3 shorts there are
where the router cannot use the tracks that the global route counted. The
pin access points and the power grid's via stacks in those squares were
not compared with the markers in this run.

What this run decided
---------------------

- The global-route stage in sessions finishes on this design: every
  session ended, antennas were repaired before the detailed route, and
  shift-mode hold was met at global route.
- The routability-driven placement did not lower the first passes' markers;
  their cause stays in the inter-SRAM band. The route converges within 12
  passes to a few hundred markers, which leaves the rest to the router's
  passes in the ECO stage.
- The slack at the end of the stage (-0.375 ns) is set by the antenna
  session's fresh route of a few long nets, not by the repair rounds.
