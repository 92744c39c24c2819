Run 11: routability-driven placement and the SRAM clock lead
============================================================

Run 11 takes the RTL of run 10 (3184beb) through the flow changes made after
run 10's global route stopped: routability-driven global placement, the SRAM
clocks led ahead of the register mean in the tree stage, the trunk rule on
long trunk nets only, and a second global route after the antenna repair.
It was built with make in a build folder of its own, starting from run 10's
synthesis, floorplan and grid, whose inputs had not changed (make judged
them up to date by their content). The stages ran on 8 threads beside other
jobs of up to 6 threads.

Stage times
-----------

From ``build/nvmc/logs/times.txt`` (flow at a76b2a0 for placement):

.. code-block:: text

   4_1_global_place    585 s     (run 10: 373 s)
   4_place             295 s
   4_2_spares_decap     42 s
   5_1_cts             389 s     (first attempt, a76b2a0)
   6_1_grt             stopped in its first repair round (GRT-0183; a0690b7)
   5_1_cts             about 6 min (second attempt, db4df58; not logged to times.txt
                                  since the stage after it stopped in the same make call)
   6_1_grt             stopped after 68 min in its antenna repair (GRT-0183)

Placement
---------

.. code-block:: text

   worst setup slack ns  0.212      (run 10: 0.260)
   total negative ns     0.000
   worst hold slack ns   -0.567
   s_axi_rresp[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.094    7.731    0.363 (MET)
   s_axi_rdata[6]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)    8.071    7.689    0.382 (MET)

Every path into the AXI4 port registers now holds +0.363 ns or more at
placement (run 10: +0.260 ns at ``s_axi_rresp[1]``). The global placement
inflated the cells by 22.85 % for routability and stopped short of its
congestion target (weighted congestion 1.395, GPL-0089). The picture shows
the cells spread further east than in run 10, where the band between the
SRAM columns had held most of them; the trial behind this change is in
``routing_trials.rst``.

.. image:: nvmc_run11_place.png
   :width: 400

Clock tree and SRAM clocks
--------------------------

The tree builder had balanced each SRAM clock buffer to the register mean
with chains of 11 to 15 delay buffers, and the SRAM clocks stood +0.20 to
+0.28 ns after the register mean at the slow corner. The first attempt moved
each SRAM clock buffer once up the buffers that drive it; two SRAMs then
went late again (+0.16 and +0.27 ns) behind the slew buffers that their long
new nets brought. The second attempt repeats moves and splits up to three
times:

.. code-block:: text

   sram clock: round 1, 8 buffers moved, offset -0.417..+0.104 ns
   sram clock: round 2, 2 buffers moved, offset -0.417..+0.039 ns
   sram clock: round 3, 3 buffers moved, offset -0.417..-0.103 ns
   sram clock offset final     -0.409 to -0.087 ns   (report after the tree stage)
   clock nets on the trunk rule 305 (short trunk nets 338, leaves 1402)
   cts         slow wns   0.073 tns     0.000 hold   0.093  fast wns   1.577 tns     0.000 hold   0.069

On run 10's placement the same change (one pass) had taken the hold miss
before repair at global route from -0.501 to -0.180 ns at the slow corner,
and the stage's first repair round then reached hold +0.098 ns (slow) and
+0.029 ns (fast), where run 10 had stopped in GRT-0232 three times. That
test went on into the antenna repair and stopped there with EST-0104
(inconsistent parasitics state) at the next parasitics estimate, which the
stage now avoids by routing the die again after the antenna repair.

Global route
------------

The first attempt (all 634 non-leaf clock nets on the trunk rule) stopped
in its first repair round:

.. code-block:: text

   grt         slow wns  -2.982 tns   -58.609 hold  -0.334  fast wns   1.572 tns     0.000 hold  -0.195
   final |       3 |     108 |       41 |      0 |    29 |    +0.1% |   -0.334 |      -13.7 |       -0.3 |      3 | g_pb\[1\].u_collar.dout\[15\]$_DFF_PN0_/D
   [INFO RSZ-0046] Found 332 endpoints with hold violations.
   [ERROR GRT-0183] Net clknet_8_56__leaf_core_clock_root_net_regs: heap underflow during 3D maze routing.

Its first global route cleared its overflow after 16 extra iterations, as
did the second's:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          565059        249130           44.09%             0 /  0 /  0
   Metal3          859880        418599           48.68%             0 /  0 /  0
   Metal4          710753        129500           18.22%             0 /  0 /  0
   Metal5          904528        123802           13.69%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7835796 um

The trunk rule now goes only on trunk nets that span 150 um or more (305
nets). The second attempt:

.. code-block:: text

   grt         slow wns  -4.296 tns   -70.410 hold  -0.163  fast wns   1.570 tns     0.000 hold  -0.177
   grt_repair  slow wns  -0.206 tns    -0.401 hold   0.164  fast wns   1.580 tns     0.000 hold  -0.028
   [INFO GRT-0012] Found 602 antenna violations.
   [INFO GRT-0302] Inserted 516 jumpers for 414 nets.
   [INFO GRT-0012] Found 196 antenna violations.
   [INFO GRT-0015] Inserted 359 diodes.
   [ERROR GRT-0183] Net clknet_1_0_0_core_clock_root_net: heap underflow during 3D maze routing.

The first repair round now ends (repair_design, setup to -0.206 ns, hold at
170 endpoints, the worst at an SRAM's BIST address), where run 10 and the
first attempt had stopped. Its hold repair and incremental route took about
35 minutes. The antenna repair then found 602 nets over the ratio (with the
30 % margin), put jumpers on 414 and diodes on 196, and its own incremental
route stopped in the maze route of ``clknet_1_0_0_core_clock_root_net``, a
top trunk net on the trunk rule. Both GRT-0183 stops were in incremental
routes, on a clock net, with the trunk rule on the clock trunk; ``signoff help
closing`` reports the same error on a clock net during repair, gone once
the tree's non-default rules were taken off.

Before repair, the worst setup paths run from the AXI4 read FIFO's
real-line bits to the ``s_axi_rdata`` registers (read on the tree database
with a global route of its own, same adjustments):

.. code-block:: text

   u_axi_slave.fifo_line_q[6]/Q (sg13g2_sdfrbpq_2)   0.342 pF  slew 0.896  4.011
   _57542_/Y (sg13g2_inv_1)                          0.228 pF  slew 1.168  5.963
   _58110_/Y (sg13g2_a221oi_1)                       0.331 pF  slew 6.356 12.557
   s_axi_rdata[20]/D                                                      14.036   slack -3.030

The routability spread moved the FIFO's select logic away from the west
read-data mouth, and single-strength cells drive the long nets that the
global route gives them; the stage's repair_design round buffers these
nets first.

Antenna repair ahead of the repair round
---------------------------------------

The antenna repair was then tried on its own on run 11's tree database,
straight after a global route with the stage's adjustments and no repair
round (4 threads each):

.. code-block:: text

   variant                      antenna repair                               estimate, incremental route after it
   plain                        635 nets; 734 jumpers, 377 diodes in 6 steps  both pass; setup -3.186 ns
   check_antennas after it      same                                         both pass
   -diode_only                  1,644 diodes, 1 net left                      both pass; setup -3.332 ns
   trunk rule taken off first   604 nets; 684 jumpers, 450 diodes             both pass; setup -2.369 ns

None stopped, with or without the trunk rule. The stage was changed to
repair antennas straight after the first global route and to run one repair
round after it (088a076). Its third attempt on run 11's tree database, and
a copy with the trunk rule taken off every clock net (trial x), both
repaired every antenna and then stopped at the start of the repair round:

.. code-block:: text

                  grt (before repair)          grt_antennas                 then
   attempt 3      wns -4.296 hold -0.163       wns -4.191 hold -0.156       EST-0104 in the repair round
   trial x        wns -2.650 hold -0.200       wns -2.999 hold -0.186       EST-0104 in the repair round

Short tests on run 11's tree database then ran a global route, the antenna
repair and ``repair_design`` inside an incremental route after it (4 to 8
threads each):

.. code-block:: text

   after repair_antennas                          repair_design in an incremental route
   estimate only                                  EST-0104
   a full global route, then the estimate         EST-0104
   a placement estimate, then the global one      GRT-0183 at the end of the incremental route
   a new session: read the database, route again  passes (setup -2.806 ns after the route,
                                                  -1.514 ns after repair_design); the new route has 472 nets
                                                  over the antenna ratio again (the jumpers
                                                  live in the routes, not the database)
   a new session: read the database and the       the estimate reads -0.557 ns on routes that
   guides written after the repair                the guides restore only in part, and the
                                                  repair stops with RSZ-0074 (a route to 4 of
                                                  6 pins of a net); 8 nets over the ratio

So EST-0104 follows any resizer step after repair_antennas in one session,
on run 10's tree and on run 11's, with or without jumpers and with or
without the trunk rule; the variant tests above had run only an estimate
and an empty incremental route after the repair. Taking the trunk rule off
every clock net left setup before repair at -2.650 ns against -4.296 ns
with the rule; which paths changed was not traced.

Not reached in this run: the detailed route, the ECO stage, the GDS and
sign-off. The first pass's markers on a routability-driven placement are
therefore not measured yet.
