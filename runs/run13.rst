Run 13: run 12 again from a clean build folder, the first route's end and the ECO stage
=======================================================================================

Run 13 repeats run 12 (``run12.rst``) from synthesis in an empty build
folder, with every stage on 12 threads: ``make NUM_THREADS=12 route``, then
``make NUM_THREADS=12 final gds``. The RTL, constraints and flow up to the
first detailed route are those of run 12 (41545ab). The ECO stage changed
during the run (31bbc61, below).

Stage times
-----------

From ``build/nvmc/logs/times.txt``:

.. code-block:: text

   1_synth                40 s
   2_floorplan            38 s
   3_pdn                   8 s
   4_1_global_place      365 s
   4_place               155 s
   4_2_spares_decap       16 s
   5_1_cts               326 s
   6_1_grt_repair_1     2169 s
   6_1_grt_repair_2      249 s
   6_1_grt_mbist         185 s
   6_1_grt_shift         156 s
   6_1_grt               145 s
   6_2_route            3257 s     (13 passes)
   6_2_drt                68 s
   6_3_fill               73 s
   synthesis to the first route's end: 1 h 59 min

Run 9 had taken about 4 h 10 min to the same point (1 h 15 min to global
route, 2 h 55 min of detailed route).

Every figure up to the first detailed route equals run 12's
(``reports/backend_summary.rpt``): placed setup +0.212 ns, after the tree
+0.073 ns, global route before repair -4.296 ns, after the stage -0.375 ns
(TNS -1.753 ns) with hold +0.204 ns (slow) and +0.050 ns (fast), 587
antenna nets repaired, 7.97 m of wire without overflow, and the same marker
counts per pass. With the thread count pinned the flow repeats.

First detailed route
--------------------

The router's counts per pass (log) and the markers in each pass's report
(the router writes none for its first pass; the report numbered N is pass
N + 1):

.. code-block:: text

   pass      1       2       3       4      5     6     7     8     9    10    11    12    13
   log   66,747  28,121  26,059   1,935    401   297   269   233   233   221   198   131    76
   report   -    16,572  16,477   1,935    401   297   269   233   233   221   198   131    76

The route ended with 76 markers after 13 passes in 54 minutes, where run 9
ended with 31 after 13 passes in 2 h 55 min. On its extraction
(``6_2_drt``): setup -0.182 ns (TNS -0.182 ns) at the slow corner, hold
+0.100 ns (slow) and +0.007 ns (fast); 413 nets (454 gate pins) over the
antenna ratio, although the global-route stage had left none with a 30 %
margin. Their worst cumulative ratio was 1,005 against 200; 314 of the 551
violated ratios lay between 200 and 300.

Where the early markers lie
---------------------------

.. image:: nvmc_run13_pass1_markers.png
   :width: 400

The picture shows the second pass's 16,572 markers (red) over the
global-route database: the band between the SRAM columns and the rows north
and south of it, fewer to the west. ``runs/marker_causes.py`` bins them
(20 um bins, 7,210 bins outside the macros) against what lies under them:

.. code-block:: text

   markers within 3 um of a TopMetal1 strap: 4495 (27.2 %), against 29.1 % of the core's width
   correlation of markers with signal pins        +0.271
     markers per bin by decile: ... 27-31:2.2  31-35:2.8  35-39:2.7  39-43:3.4  43-48:3.6  48-86:4.4
   correlation of markers with cell area share    +0.137
     markers per bin by decile: ... 0.26-0.34:3.4  0.34-0.41:3.2 ... 0.60-0.69:2.5  0.69-1.10:2.6
   correlation of markers with Metal2 track use   +0.281
     markers per bin by decile: ... 0.59-0.68:2.6  0.68-0.78:2.4  0.78-0.90:3.2  0.90-1.09:3.8  1.09-4.76:5.0
   correlation of markers with Metal3 track use   +0.164

So the power grid's via stacks are not where the markers gather: the
markers near the TopMetal1 straps (whose via stacks reach down to the
Metal1 rails) are no more than the straps' share of the width. Cell area
does not raise them past a share of 0.26 either. The markers rise with the
signal pins in a bin (4.4 per bin in the densest tenth against 2.2 in the
middle) and with the global route's Metal2 demand (5.0 per bin where the
guides ask for more than the bin's tracks, 2.3 at half). That points at pin
access on Metal2 in the band, where the global route's 0.15 reserve on
Metal2 leaves too few tracks for the pins' own access; the correlations are
weak (below 0.3), so this is a lead, not a proof. Larger Metal2 reserves
had overflowed around an SRAM of the west column before (``grt_layers.tcl``);
padding the cells with the most pins in the band is the fix that this
points to, and it was not tried in this run.

The ECO stage
-------------

Its first round (``flow/eco.tcl`` of 41545ab) stopped in
``repair_antennas`` on the routed database: after inserting 696 diodes its
own incremental global route stopped with

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_13_clk
   [ERROR GRT-0183] Net clknet_8_88__leaf_core_clock_root_net_regs: heap underflow during 3D maze routing.

the same error as run 11's stops, here on a leaf clock net. The stage now
places one ``sg13g2_antennanp`` beside each gate pin that check_antennas
reports (31bbc61): its 2.02 um2 of diffusion lifts the kit's cumulative
ratio limit from 200 to about 40,000, above every ratio of this route, and
the diodes are legalized and routed with the repair's other new cells. The
next round's check judges them.

Round 1 with the new diodes (3,293 s): 454 diodes, 23 buffers of the
electrical repair, one resized cell for setup and 29 hold buffers; 508 nets
routed again, 9 of them clock nets. The router's counts per pass:

.. code-block:: text

   11,710  1,726  1,456  144  94  86  86  10  10

On the round's own extraction (``reports/backend_summary.rpt``):

.. code-block:: text

   eco_1_before  slow wns  -0.182 tns  -0.182 hold  0.100  fast hold  0.007
   eco_1         slow wns  -1.237 tns  -6.072 hold -0.154  fast hold -0.263
   eco_1         cells  logic 60968  tie 1389  antennanp 757

The antenna nets fell from 413 to 26 (31 pins) and the route ended at 10
markers, but the round made timing worse: setup from -0.182 to -1.237 ns
and hold from +0.007 to -0.263 ns at the fast corner. Which paths changed
was not read before this record was written; the rerouted nets (the
antenna nets are long by nature, and rerouting them whole changes their
wire) and the 9 clock nets that the round routed again are the first
suspects, since the round itself resized only one cell for setup. This is
the issue that run 9's ECO trace named (an ECO stage that makes timing
worse), and it stays open.

Round 2 started at 16:26 UTC (26 antenna nets, 31 diodes, 383 nets to route
again, 2 of them clock nets); it had not ended when this record was
written, and rounds 2 and 3, the final views, the GDS and sign-off are not
part of this record.

What this run decided
---------------------

- The flow to the first route's end repeats exactly with the thread count
  pinned, and takes 1 h 59 min on 12 threads.
- The first route ends at 76 markers in 54 minutes.
- The early markers follow pin count and Metal2 demand, not the power
  grid's straps.
- Antenna repair on the routed database by diodes placed from the check's
  report works (413 to 26 nets in one round) where repair_antennas stopped
  with GRT-0183, but rerouting the whole nets of the diodes and the round's
  other changes cost 1.06 ns of setup and 0.27 ns of hold.
