Run 10: the changes after run 9, to global route
=================================================

Run 10 is the first run of the RTL and flow changes made after run 9. It was
built with make in a build folder of its own: the RTL at 3184beb (the AXI4
read FIFO with its one-hot head copies and zero data on error beats, the
clock gates held open during reset), the flow at b5ad5ac from synthesis to the
clock tree (port buffers at their pins, setup repair at placement, wire
estimates fitted to run 9's extraction, the reworked tree), and the
global-route stage at the commits named below. Placement was made three
times while the placement script changed, the last with b5ad5ac's script,
and make redid only the stages whose inputs changed. It ran on 4 to 10 threads beside other jobs, so its times are upper bounds.

Stage times
-----------

From ``build/nvmc/logs/times.txt``:

.. code-block:: text

   1_synth             143 s
   2_floorplan         148 s
   3_pdn                20 s
   4_1_global_place    373 s
   4_place             270 s
   4_2_spares_decap     35 s
   5_1_cts             534 s     (25 minutes from synthesis to the tree)
   6_1_grt             stopped after 696 to 939 s in each of three attempts

Placement
---------

.. code-block:: text

   worst setup slack ns  0.260
   total negative ns     0.000
   worst hold slack ns   -0.555
   s_axi_rresp[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.059    7.799    0.260 (MET)
   s_axi_rdata[105]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.059    7.510    0.549 (MET)

Run 9 placed at -1.603 ns (TNS -82.3 ns), with its worst path from the FIFO's
decoder input to the FIFO. Every path into the AXI4 port registers now has
0.3 ns or more but one: ``s_axi_rresp[1]`` at +0.260 ns, whose path runs from
decoder 2's first stage through the uncorrectable-line decision (a chain of
seven xnor2 cells) to the response bit. The setup repair after stitching
(margin 0.4 ns, 1,215 endpoints, 216 cells resized and 247 buffers) ended at
+0.346 ns with six endpoints short of its margin, and legalization took the
rest.

.. image:: nvmc_run10_place.png
   :width: 400

The placement picture shows where the band's crowding comes from: the
cells fill the band between the SRAM columns and the west half to the
density target of 0.60, while the east third below the keep-out holds
little but the AXI4-Lite logic and the row ends stay empty.

Clock tree
----------

.. code-block:: text

   func   slow wns 0.035  hold 0.076   fast wns 1.506  hold 0.020
   port registers clk   slow 2338 mean 2.873 ns worst +0.670 ns (s_axi_rdata[108]) window 0.500 ns OUTSIDE
   port registers clk   fast 2338 mean 1.362 ns worst +0.375 ns (s_axi_rdata[108]) inside
   port registers tck   slow   24 mean 3.052 ns worst -0.024 ns                    window 1.200 ns inside
   shift  slow wns 1.139  hold -0.214  fast wns 1.485  hold -0.152
   port registers tck (shift) slow 2477 mean 2.945 ns worst +0.664 ns             window 1.200 ns inside

Insertion fell from run 9's 3.48 ns to 2.87 ns at the slow corner (with the
fitted wire values, which read more than run 9's), but the west-edge AXI4
read registers stand 0.670 ns after the mean, outside the 0.5 ns window, and
shift mode keeps hold misses of 0.214 ns after the tree. The tree stage
placed 53 slew buffers and 13 and 12 delay buffers for the lite_clk and tck
balance.

Global route
------------

The first global route (run 9's adjustments) needed 17 extra iterations to
clear its overflow, last at the channel mouth of the west column at
(777.6, 820.8) um, and ended with no overflow, 7.36 m of wire and setup
-2.009 ns (TNS -47.0 ns), hold -0.501 ns (slow) and -0.236 ns (fast) on the
fitted estimates. Three attempts of the stage followed:

- 93be5ba, with a Metal2 reserve of 0.30 between the SRAM columns: the
  region adjustment wrapped the capacity of 96 blocked gcells (GRT-0114)
  and the route went into long overflow iterations; stopped and the reserve
  taken out (``runs/routing_trials.rst``).
- 42e8e08, d491715 and c571471: the first repair round (139 buffers for
  slew and capacitance, 208 cells resized and 7 buffers for setup, to
  -0.204 ns) went on to repair hold at 534 endpoints, the worst at the
  retry queues' SRAM data inputs (``g_rq[2]...u_macro/A_DIN[3]``,
  -0.501 ns at the slow corner), and the stage stopped there each time:

  .. code-block:: text

     [INFO RSZ-0046] Found 534 endpoints with hold violations.
             0 |       0 |       0 |            0 |    +0.0% |  -0.501 | -17.661 | g_rq[2]...u_macro/A_DIN[3]
     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_1_core_clock_root_net_regs
     [WARNING GRT-0704] Try reduce the layer adjustment from 5% to 0%
     [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

  Neither -allow_congestion on the round's incremental route (d491715) nor
  a full route after a failed incremental one (c571471) changed it, since the
  error comes out of the repair's own incremental routing before either is
  reached. Both were taken out again (8cc70ca). After the tree, with
  placement parasitics, hold was +0.076 ns (slow) and +0.020 ns (fast); on
  the global route's estimates it reads -0.501 and -0.236 ns, so the global
  route's view of the clock nets adds about half a nanosecond of skew at the
  retry queues' SRAMs. The worst path, read on run 10's tree database with
  a global route of its own (run 9's adjustments, the fitted estimates):

  .. code-block:: text

     2.297    2.297   clock network delay (propagated)      launch: g_engine[1]...job_addr[3]
     0.670    3.278 ^ hold29867/X (sg13g2_dlygate4sd3_1)
     3.249    3.249   clock network delay (propagated)      capture: g_rq[2]...u_macro/A_CLK
     0.846    4.043   library hold time
                     -0.501   slack (VIOLATED)

  The SRAM's clock arrives 0.95 ns after the engine register's, against a
  hold time of 0.846 ns at the slow corner, and the SRAM's data pins face
  the channel, so every delay cell that the repair adds lands in the
  channel mouths that the route had only just cleared. The clock paths,
  expanded on the same database, show where the SRAM's clock goes late:

  .. code-block:: text

                                        placement estimate   global route
     launch, engine 1 register CLK      2.549                2.297
     capture, delaybuf_50 ... 60        11 x sg13g2_buf_16, about 1.2 ns on both
     delaybuf_60 load                   0.158 pF             0.351 pF
     clkbuf_leaf_1 load (SRAM buffers)  0.124 pF, 0.210 ns   0.366 pF, 0.365 ns
     capture, SRAM A_CLK                2.996                3.249

  The tree builder balances the SRAM clock buffers against the gated engine
  branches with a chain of eleven delay buffers, and one leaf drives the
  clock buffers of several SRAMs over a net that the global route makes
  three times as long as the placement estimate, around the SRAM columns.
  The next step is in the tree: a leaf of its own beside each SRAM clock
  buffer, and the balance taken before the long net, rather than delaying
  534 data pins.

Not reached in this run: the detailed route, the ECO stage, the GDS and
sign-off.
