.. ---------------------------------------------------------------------------
.. backend_trial.rst : first back-end run on the two-engine placement
.. ---------------------------------------------------------------------------

Run 7: clock tree, spares, decap and global route
=================================================

Run 7 took the placement of run 5 through the new back-end stages (clock tree
with repair, spare groups and decap, global route). It was stopped during the
timing repair after global routing, which had not converged after 20 minutes.
No detailed route, fill, GDS or sign-off run was made.

Clock tree
----------

The clk, lite_clk and tck trees were built with a cluster size of 8 and the
SDC sourced again after the tree. lite_clk needed 17 root delay buffers and
tck 9 to reach the core tree's insertion delay. The port registers of every
clock lie inside the sign-off window in both modes, which is the check that
DR-8 asks for; the flow's own report is below.

.. code-block:: text

   port registers clk      slow   3496  mean 3.225 ns  worst +0.408 ns  window 0.500 ns  inside
   port registers lite_clk slow    105  mean 3.381 ns  worst -0.135 ns  window 0.522 ns  inside
   port registers tck      slow     24  mean 3.322 ns  worst +0.077 ns  window 1.200 ns  inside
   shift: port registers tck slow 3635  mean 3.380 ns  worst +0.400 ns  window 1.200 ns  inside

Figures
-------

The table below gives the figures after each stage, at the slow corner for
setup and the fast corner for hold, with 5 % OCV and the uncertainties in.

==========================  =========  =========  =========  ======================
Stage                       WNS (ns)   TNS (ns)   Hold (ns)  Cells
==========================  =========  =========  =========  ======================
clock tree, before repair   -0.392     -14.3      -0.424     55,089
clock tree, after repair    -0.674     -13.5      +0.067     55,089
spares and decap            -1.011     -40.1      -0.077     56,692 + 7,982 decap
global route (estimated)    -5.424     -863.9     -0.952     56,692
==========================  =========  =========  =========  ======================

Spares: 229 groups, 1,603 cells; decap: 7,982 cells, at most 87.3 um apart.
scripts/check_decap.tcl passed with 9.98 % of the cell area in decap and
decap in 266 of 266 squares of rows, and scripts/check_spares.tcl passed
with 2.84 % of 56,486 instances and every row point within 78.4 um of a
group.
Global route: 7.29 m of wire, 18 overflows (14 on Metal5), all at the east
edge of the west SRAM column (x 742 to 785 um, y 742 to 1,072 um), where the
horizontal Metal5 tracks over the macros meet the spine, and four at the AXI4
pin mouth (x 101 to 137 um).

Diagnosis
---------

Setup after the tree was worse than at placement (-0.674 against -0.261 ns)
and the spare groups, placed after the tree, cost another 0.34 ns because they
displaced cells on the tightest paths. At global route the slack fell to
-5.4 ns: the overflow at the west column's edge forces detours on the read
data and page-buffer nets that cross it, and the repair that followed did not
converge. These are the causes that the next run must address: room for the
Metal5 crossings at the spine edge of the west column (a wider spine channel
or a soft blockage along the column edge), spares placed before the final
legalization of the tree, and repair before global route.

Trials on the same database, each judged at global route, narrowed the
routing cause. Larger reserves on Metal2 to Metal5 (0.65, 0.5 and 0.15, then
0.3, 0.25 and 0.1) were slower and still overflowed (65 after 50 rounds).
With Metal1 also open to signals (reserve 0.5), which the specification
allows, global route reached zero overflow; that setting is the first change
for the next run. The tree builder had also put 21 delay buffers ahead of the
tck inputs of both clock muxes, 2.2 ns on every core register in shift, and
the clock tree stage now removes that chain. Synthesis left one tie cell on
914 reset pins, which the spare and decap stage now splits with
repair_tie_fanout. A fill trial on a placed copy left Activ (32.4 %) and
Metal1 (27.2 %) below the 35 % global minimum, with Metal1 windows down to
14 %, before any routing metal.

signoff's structure and crossings checks, run on this database with
``-D stage=5_2_spares_decap``, could not read the netlist that signoff wrote
from it: the scan-enable buffer tree named a buffer and its output net alike
(``scan_en_tree_0_0``), which Yosys rejects. The placement stage now gives the
buffers and the nets different names; the size check passed (54,816 cells).
With that change the placement was made again (same figures) and the clock
tree and spare stages repeated; on that database structure failed on one
constant output (``s_axil_rresp[0]``, which is always 0 because the register
file answers OKAY or SLVERR only) and crossings on 140 unlisted crossings of
the test results and the RTEST span between clk and tck. With the constant
output allowed with its reason and those signals added to the qualified
crossings, structure (7 of 7) and crossings (10 of 10, all three modes)
passed.

In shift mode the reset pins carry input delays, which leave removal misses
at the reset synchronizers after the tree (trst_n -0.373 ns slow and
-0.257 ns fast, rst_n -0.109 ns fast). The constraints of shift mode still
have to settle how the resets are held there. Mode mbist was not reported;
its constraints equal those of func.

Not run
-------

Detailed route, antenna repair, fill, GDS, the ECO stage and the full
sign-off run were not reached, so DRC, LVS, IR drop, current density,
density windows and the final timing in every mode are not measured.
