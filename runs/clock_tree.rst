Clock tree rework on run 9's placement
======================================

Run 9's clk tree was up to 21 cells deep from the port, with 3.48 ns of mean
insertion at the slow corner. The depth costs 5 % OCV on every path, and the
port registers' spread (sign-off's window is 0.5 ns for clk and 1.2 ns for
tck in shift) had no room left. Seven clock pins also had over 150 ps of slew
at the typical corner. The weak clock mux and the single-strength clock gates
set much of the latency, and the tree builder padded the ungated branch with
about 0.9 ns of delay buffers to match them.

The tree stage (``flow/cts.tcl``, f686baa) now puts a sg13g2_buf_16 beside
each clock port and each clock mux as the root, builds the trunk from buf_16
stages up to 250 um apart and the leaves from buf_8 with at most eight sinks
within 60 um, and places each clock gate at the centre of its registers. The
mux's tck inputs are disconnected while the tree is built, so that the tck
balance puts no delay buffers inside the core tree. Up to three rounds split a
clock net whose register pins see over 100 ps of slew (tree-cell inputs
250 ps) at the slow corner with a buf_16 halfway to those loads. The trunk
nets take a rule of double width and spacing on Metal3 to Metal5, and the
leaves keep the default rule. ``scripts/clock_report.tcl`` reports insertion,
skew, depth and slew per clock, mode and corner.

Both trees were built on run 9's placement (4_2_spares_decap.odb) and judged
after the stage, with placement parasitics, at the slow corner unless stated:

.. code-block:: text

                                          run 9 tree         new tree
   cells from clk port to a register      16 to 21           13 to 19
   tree cells (clk)                       1,704              1,536
   insertion min / mean / max (ns)        3.12 / 3.48 / 3.98 2.26 / 2.57 / 3.09
   insertion mean, typical (ns)           2.37               1.80
   skew (ns)                              0.86               0.82
   worst clock-pin slew, typical          779 ps (7 over 150) 82 ps
   worst clk port register (window 0.5)   +0.503 ns          +0.520 ns (s_axi_rdata[108])
   shift: tck mean / worst port register  3.64 / +0.495 ns   2.61 / +0.517 ns
   hold buffers added by the stage        2,221              1,610
   setup (slow) / hold (fast) after repair +0.033 / +0.060 ns +0.073 / +0.064 ns

A global route of the new tree (no repair) had no overflow with the trunk
rule, setup -2.99 ns (TNS -134 ns) against run 9's -3.76 ns (TNS -851 ns), and
hold -0.708 ns at the slow corner against -0.499 ns. One leaf near engine 0's
retry queue reached 331 ps of clock-pin slew at the slow corner there, and
``u_axi_slave.fifo_q[739]`` stood +0.73 ns from the mean.

Trials that did not help: a buf_16 trunk alone (3.29 to 3.33 ns); a trunk
spacing of 500 um (2.51 ns, but 1,085 hold buffers); ``repair_clock_nets``
at 250 or 400 um (3.38 ns, 1,946 and 1,679 hold buffers); splitting every
tree load over 100 ps (84 splits, 1,598 hold buffers).

Open: the AXI4 read registers at the west edge are still 20 ps outside the
0.5 ns window after the tree, because the two slew splits on their branch
add about 0.5 ns. The tree builder still adds about 56 delay buffers to
balance clk, and the lite_clk balance overshoots by 0.06 to 0.14 ns. The tree
was not detail-routed, extracted or judged by sign-off in this trial.

Branch for the late port registers (run 10)
-------------------------------------------

On run 10's placement, with the fitted wire estimates, the west-edge AXI4
read registers stood +0.670 ns after the clk mean at the slow corner
(window 0.5 ns). The tree stage now moves every ungated leaf with a port
register more than 0.25 ns after the mean to a branch of its own from the
core clock root (buf_16 stages at most 250 um apart, clusters of eight, one
more round of slew splits), and delays the branch at its base until its port
registers are centred on the mean (6b79536). On a copy of run 10's
4_2_spares_decap.odb it took 119 leaves (603 port registers):

.. code-block:: text

                                          run 10             with branch
   clk port registers, slow / fast        +0.670 / +0.375    -0.242 / +0.141 ns
   tck port registers in shift, slow      +0.664             -0.247 ns
   insertion mean, slow                   2.62               2.59 ns
   worst clock-pin slew, typical          84 ps              84 ps
   hold buffers                           1,921              1,839
   setup slow / hold fast (func)          +0.035 / +0.020    +0.035 / +0.053 ns
   shift hold, slow / fast                -0.214 / -0.152    -0.059 / -0.087 ns

A global route of the new tree (no repair) put the worst clk port register
(``u_axi_slave.slice_head_q[18]``, an AXI4 read leaf inside the die that
stayed on the tree) at +0.452 ns, 48 ps inside the window, since such leaves
drift by about 0.35 ns between placement and global route. The branch was
not detail-routed, extracted or judged by sign-off.
