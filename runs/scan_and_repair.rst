Scan chains, repair order and scan pin budgets
==============================================

The second placement stitched the sixteen chains right after global
placement and then ran ``repair_design``. The repair stayed in its first
iteration for over 15 minutes. A stack sample showed each net repair
recomputing delays through most of the design:

.. code-block:: text

   #12 sta::GraphDelayCalc::findDelays(int)
   #13 rsz::RepairDesign::repairNet(...)

On the same database without the chains, and with ``scan_en`` and
``scan_mode`` held out, the repair took 27 s. With their own buffer trees
(eight loads a buffer, built by the placement script) and no chains it took
15 s. The chains are now stitched after ``repair_design`` and detailed
placement, followed by one more legalization for the sixteen scan-out
buffers.

The same run showed a slack of -12.2 ns from the last chain register to
``scan_out[8]`` in the functional mode. The scan pins were timed on tck there,
with 18 ns outside, and the clk to tck bound of one core period left
8.695 - 18 ns for the path. Outside scan shift the chains sit on the core
registers and the scan pins carry no function, so their budget in the
functional and memory BIST modes is 45 % of the core period on clk. In the
shift mode they keep 45 % of tck.

The flow's own constraint check also stopped on two endpoints,
``u_core_reset_sync.sync_stage1_q/D`` and ``u_lite_reset_sync.sync_stage1_q/D``.
They sample the raw reset pin and are bounded only by the reset pins'
``set_max_delay``, which ``check_setup`` does not count. The check now passes
an endpoint that a bounded path reaches, as sign-off does.

The third run ordered each chain by location, but the sort applied the band
key first and the position second, so the final order followed x alone. The
chains then zigzagged over the full height of the die, and the half-
perimeter wire length rose from 7.6 m to 13.5 m at stitching. The worst
placed path started on such a register, with 0.265 pF on its output. The
sort order was corrected.

The table below gives the placed timing at the slow corner, with ideal
clocks, 5 % OCV and 0.26 ns setup uncertainty.

=============================  ============  ============  ============
Figure                         Run 2         Run 3         Run 4
=============================  ============  ============  ============
Worst setup slack, ns          -19.209       -1.556        see table
Total negative slack, ns       -773.3        -636.5        see table
Worst hold slack, ns           -0.589        -0.599        see table
Chain order                    x only        x only        serpentine
Scan pins in func mode         tck, 18 ns    clk, 3.91 ns  clk, 3.91 ns
=============================  ============  ============  ============

The worst path of run 3 runs from decoder stage 1 (``s1_q``) through the
location and correction logic to the R channel register
(``s_axi_rdata[101]``): 22 levels and 8.3 ns of logic before any timing
repair. It is reported to the read path design, since timing repair alone is
unlikely to recover 1.5 ns there.
