Write engine count, runs 4 and 5
================================

.. image:: nvmc_place.png

Run 4 placed the block with four write engines and reached 62,730 placed
cells, twice the size of the plan and above the specification's limit of
62,000. The number of engines is the one parameter that moves the size, and
it takes 4 or 2 only. The engine count is set to whichever of the two comes
nearer 31,000 placed cells, and two engines are taken only once the two-bank
verify path has been timed. Run 5 repeated the flow through placement with
``ENGINES=2``. Engine 0 then serves banks 0 and 1 on the south edge with RQ0,
and engine 1 serves banks 2 and 3 on the north edge with RQ2.

Cell count by unit
------------------

The table below gives the hierarchical cell count of both settings. Both
columns were synthesized from the same RTL, so the difference is the engine
count alone (run 4 itself counted 45,650 on the RTL of its day).

=====================  =====  ========  =====  ========  ========
Unit                   n (4)  Cells     n (2)  Cells     Change
=====================  =====  ========  =====  ========  ========
Write engines          4      16,617    2      9,895     -6,722
AXI4 slave             1      6,716     1      6,729     +13
Bank ports             4      4,824     4      4,824     0
Decoders               4      4,033     4      4,076     +43
Test engine            1      3,126     1      3,129     +3
BIST collars           10     3,040     8      2,470     -570
Read path              1      2,192     1      2,194     +2
Page buffer            1      1,192     1      1,061     -131
Top level              1      1,158     1      1,158     0
Register file          1      1,091     1      1,076     -15
SRAM wrappers          10     646       8      504       -142
TAP                    1      542       1      517       -25
Encoders               4      540       4      540       0
Others                 20     147       18     135       -12
Total                         45,864           38,308    -7,556
=====================  =====  ========  =====  ========  ========

An engine with two ports holds about 4,950 cells against 4,150 for one port,
because it selects the captured word and drives the step outputs of both of
its banks. Two engines therefore save 16 % of the logic, not the 18 % that
the two removed engines alone would suggest.

Floorplan
---------

The floorplan script derived the die again from the synthesized area and the
eight SRAMs. PB2 and PB3 stay on the page-buffer corridor in the east column,
facing across the half B channel as before. The RQ1 slot below PB2 is left to
engine 0, whose bank 1 half now lies under it, and the RQ3 slot under the
keep-out is left to the register file, TAP and test logic. The AXI4-Lite pins
are spread from PB3 up to the keep-out, which is the whole mouth of that
area. The floorplan check passed with no fault:

.. code-block:: text

   utilization, plan definition     50.0 %
   utilization, signoff figure      47.6 %
   projected with tree, repair, spares 54.8 %
   scan flops                       7718
   131124 passed, 0 failed

The taps of the supply grid and every pin position follow the die, and the
derived die moved by a few microns with each edit of the RTL, which made the
floorplan check fail on the taps copied into the sign-off settings. The die of
run 5 is therefore fixed in the flow settings (``DIE_SIZE``), and the check's
projected utilization still flags a netlist that outgrows it.

The table below compares the two runs through placement. Timing is at the
slow corner with ideal clocks, 5 % OCV, the 0.26 ns and 0.05 ns uncertainties
and wire estimates from placement.

=======================================  ====================  ====================
Figure                                   Run 4 (4 engines)     Run 5 (2 engines)
=======================================  ====================  ====================
SRAMs, macro area um2                    10, 1,132,572         8, 946,210
Synthesized cells, without ABC buffers   52,810                42,358
Die um                                   2,397.12 x 1,999.62   2,181.60 x 1,818.18
Placed cells                             62,730                51,181
Placed standard-cell area um2            1,084,884             899,687
Global placement final overflow          0.100                 0.099
Worst setup slack ns                     -0.936                -0.261
Total negative slack ns                  -16.8                 -4.32
Failing setup endpoints                  60                    36
Worst hold slack ns                      -0.609                -0.590
=======================================  ====================  ====================

Two-bank verify path
--------------------

The verify read of a line is captured at the bank port (``cap_data``), and in
the following cycle the engine compares it with the target, registers the
difference (``diff``) and decides the next step (``state``, ``cw_fail``,
``any_reset``, ``any_set``). The next cycle sends the new mask from ``diff``
through the step request and the port's grant to the 176 ``pin_mask``
registers. With two engines the captured word of either bank is selected by
the job's port, and the masks reach the pins of both banks, so each engine
spans the full width of its edge. The table below gives the worst path of
each segment for every engine and bank. The length is the sum of the
Manhattan distances between the pins of the path.

============  ====  ============================  =============================  ===========================  ============================
Engine        Bank  Capture to diff               Capture to decision            Diff to pin mask             Engine to pin mask
============  ====  ============================  =============================  ===========================  ============================
0 (run 4)     0     +5.350 ns, 5 levels, 306 um   +2.675 ns, 13 levels, 1106 um  +5.890 ns, 4 levels, 607 um  +0.502 ns, 25 levels, 2070 um
1 (run 4)     1     +4.849 ns, 6 levels, 643 um   +2.439 ns, 13 levels, 1081 um  +5.972 ns, 4 levels, 586 um  +0.128 ns, 21 levels, 1248 um
0 (run 5)     0     +5.182 ns, 6 levels, 521 um   +2.535 ns, 18 levels, 1410 um  +5.132 ns, 5 levels, 655 um  +0.714 ns, 25 levels, 2370 um
0 (run 5)     1     +5.235 ns, 5 levels, 507 um   +2.732 ns, 17 levels, 1499 um  +5.042 ns, 5 levels, 692 um  +1.268 ns, 22 levels, 2229 um
1 (run 5)     2     +5.448 ns, 5 levels, 747 um   +2.744 ns, 12 levels, 1572 um  +5.836 ns, 4 levels, 825 um  +1.260 ns, 22 levels, 1646 um
1 (run 5)     3     +5.788 ns, 5 levels, 465 um   +2.803 ns, 12 levels, 1222 um  +5.894 ns, 4 levels, 571 um  +1.513 ns, 22 levels, 1646 um
============  ====  ============================  =============================  ===========================  ============================

Engines 2 and 3 of run 4 lie between these figures. The compare itself keeps
over 5 ns of slack, and the decision into ``state`` about 2.5 ns, with either
engine count. The critical part is the step request into the pin masks, which
starts at the engine's queue and drain registers and passes the bank port's
arbitration:

.. code-block:: text

   E0 B0 engine -> pin mask   slack 0.714 ns  levels 25  length 2370 um
     g_engine[0].u_write_engine.draining/CLK -> g_bank[0].u_bank_port.pin_mask[22]/D
   E0 B1 engine -> pin mask   slack 1.268 ns  levels 22  length 2229 um
     g_engine[0].u_write_engine.draining/CLK -> g_bank[1].u_bank_port.pin_mask[151]/D

Its worst case is no worse with two engines (+0.714 ns) than with four
(+0.128 ns at engine 1). This margin must still hold after the clock tree and
parasitic extraction, which have not been run yet.

Worst paths by unit
-------------------

The table below groups the failing endpoints of run 5 by the unit of their
start and end registers. A register is named after the net that it drives,
so the read address registers appear under the name of the bank port input
``rd_addr``.

=================================================  =========  ==========  ==========
Path                                               Endpoints  Worst ns    Total ns
=================================================  =========  ==========  ==========
Decoder stage 1 to AXI4 read FIFO                  8          -0.261      -2.025
``s_axi_rready`` to AXI4 read FIFO                 2          -0.183      -0.321
Read address register to read path skid register   14         -0.120      -1.446
Read address register to read address register     9          -0.067      -0.452
Decoder stage 1 to ``s_axi_rdata`` register        2          -0.047      -0.067
Read address register to page-buffer read line     1          -0.010      -0.010
=================================================  =========  ==========  ==========

No failing path starts or ends in a write engine, a bank port's pin register
or the test logic. Most of the 60 failing endpoints of run 4 started at the
read address register and ended in the AXI4 slave or the line address
register (worst -0.936 ns). The read path and AXI4 slave RTL changed
between the two runs, so that part of the improvement is not due to the
engine count.

Scan outputs
------------

Run 4 also failed on ``scan_out[13]`` and ``scan_out[14]`` in the functional
mode (-0.601 ns), and the reset X check found ``scan_out`` unknown after
reset. Each chain now ends in an ``sg13g2_and2_1`` of its last register with
``scan_mode``, so the outputs are 0 outside scan and the case analysis of the
functional and memory BIST modes removes their paths. The floorplan check
follows each chain through that gate to ``scan_mode``, and failed as intended
on a copy of the run 5 database in which the gate of chain 3 was moved to
``scan_en`` (checked with four engines, which also showed the SRAM count):

.. code-block:: text

   check_floorplan: 2 faults
     8 SRAMs placed, 10 expected
     scan chain 3 does not run from scan_in to scan_out through a gate on scan_mode

Decision
--------

Two engines come nearer 31,000 placed cells (51,181 against 62,730) and stay
within the 62,000 limit, and the two-bank verify path meets timing at
placement with at least 0.71 ns of slack. ``ENGINES`` is set to 2 in the flow
settings. The page rate halves, to one 128-bit line every 20 cycles with the
nominal pulse profile.

Not yet checked: the clock tree, timing repair and parasitic extraction. The
clock tree and repairs have added 15 to 20 % to the cell count on this kit,
which would bring run 5 to about 59,000 to 61,000 cells, close to the limit.
The placed design still has maximum slew violations on the tie net shared by
the SRAM byte-mask pins (one tie cell drives every constant-one pin) and on
the long wires from two chain ends to their ``scan_out`` pins. The top-level
RTL still defaults to four engines, so the testbench and sign-off read four
until that default follows the flow.
