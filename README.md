# nvmc

nvmc is the resistive-memory controller of an industrial microcontroller, built
in IHP SG13G2 at 115 MHz as one flat block. It reads four external RRAM banks
through a 128-bit AXI4 slave, corrects every line with four (44,32) BCH
decoders, programs pages from a double page buffer with write engines that run
read-before-write, current-limited reset and set pulses, verify, retry and a
retry queue with escalating codes, and tests the banks and its own SRAMs behind
an IEEE 1149.1 TAP. Settings and the PROGRAM command are reached through an
AXI4-Lite register file at half the core clock. The specification is in
`doc/` (start at `doc/specification.rst`).

<img src="runs/nvmc_run9.png" width="320" alt="nvmc after detailed route and ECO, run 9">

Run 9 after detailed route, the ECO stage and the row fill: eight SRAMs in
columns east and west of the central spine, the fuse keep-out at the
north-east corner, bank pins on the south and north edges.

## Status

The block is **not signed off**. Run 9 is `make signoff` from a clean
checkout, the first to reach a filled GDS and a sign-off run on it in
every mode (func, mbist, shift) and corner. It started at commit 216db06
with an empty build folder, was resumed at d7f003a after a fix in the
clock-tree stage, and, after it had been stopped in the antenna reroute,
again at a8fa46e (first detailed route made again) and b4af6ca (antenna
check, fill, ECO, final views, GDS, sign-off and the project's checks), each
time from its last finished stage. Its figures below come from those
commits; `runs/run9.rst` tells the run and `runs/run9_paths.rst` gives the
worst path of every mode and corner.

The whole sign-off run on run 9's final database and filled GDS ended
**SIGNOFF OPEN**: 22 checks passed (lock, design, size, bench, structure,
placement, coverage, parasitics, corners, crossings, equiv, grid, gatesim,
macros, exceptions, constrained, power, sdc, mutants, ir, rtl, goals), four
had nothing to judge (frozen, rebuilt, levels, faults), and eight are open,
each in `signoff/pending` with its figure:

- routing: 946 markers (796 shorts, 150 spacing) after the ECO stage's route;
- antenna: 79 nets over the ratio (worst 245 against 200);
- drc: 12 of 15 items, the router's markers and a metal fill that leaves
  Metal2 to Metal4 under their global density and Metal2 and Metal3 under
  their coverage in some 800 um windows;
- lvs: 56 shorts in the extracted layout, among them VDD to VSS at a spare cell;
- slack: setup -4.190 ns (func and mbist, slow corner; 1,103 endpoints),
  hold -0.934 ns (slow), -0.882 ns (typical), -0.808 ns (fast) in every mode;
- clocks: clk port registers up to 1.597 ns after the mean (window 0.5 ns),
  and 9 clock pins over the slew limit;
- electrical: 129 pins over the slew limit, 92 over the capacitance limit,
  and 16 scan outputs without a port buffer;
- record: runs/signoff.csv is not written yet.

The ECO stage made timing worse (flow: -1.332 ns setup and -0.087 ns hold
before it, -3.212 ns and -0.914 ns after it), because its repair judged the
nets it made without wire and two clock nets were routed again; the next
run needs the changes named in `runs/run9.rst`. The project's own checks
on the final database passed: scan shift through all 16 chains, reset X
check (RTL and final netlist), spares, decap and taps, and after sign-off
the current density check on its IR files (worst 55.3 % of the DC limit at
1.25 times the workload current, against 70 %).

**RTL freeze.** The RTL is frozen at commit ddf7be3 of 2026-12-20, the last
change to `rtl/`, on which runs 5 to 8 were made. A later RTL change needs a
reason from a report, a review or a failing test.

**Die outline.** 52 % utilization (placed cells with spares, macros, over the
core less the fuse keep-out, grown for scan, placement, the tree and repair
as the specification derives it) gives a die of 2,181.60 x 1,818.18 um,
3,966,541 um2. The flow derives exactly that outline from the frozen
netlist and keeps it fixed.

The table below gives the targets against the measured results. Each figure
names the run that made it. Runs 5 to 9 used the frozen RTL. Run 8 used the
flow at commit 31fb11b, and its sign-off run the configuration at e508d54.
Run 9 used the flow at d7f003a up to global route, a8fa46e for the first
detailed route and b4af6ca from the antenna check on, with the sign-off
configuration and the project's checks of b4af6ca.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read throughput | 1 line per cycle | 2,048 lines in 2,047 cycles | bench test=workload |
| AXI4 read latency | 10 cycles | 9 cycles | bench test=latency_ecc |
| Write rate | 40 cycles per line and engine | 10,238 cycles x 2 engines / 512 lines = 39.99 | bench test=program |
| Bench runs | all pass | 16 of 16 bench items, every run | sign-off on run 9's final database |
| Coverage | 90 % of lines and branches | lines 97.92 %, branches 95.23 %, no exclusion | sign-off on run 8's database, and CI (sign-off coverage passes on run 9's) |
| Mutants caught | 85 % of 30, 70 % of 20 in control logic | 28 of 30, 18 of 20 | sign-off on run 8's database (mutants passes on run 9's) |
| Equivalence, RTL match, gate simulation | pass | equiv 6 of 6, rtl 6 of 6, gatesim 22 of 22 | sign-off on run 9's final database |
| Netlist structure and crossings | clean | structure 7 of 7, crossings 9 of 9 | sign-off on run 9's final database |
| Placed cells | about 31,000 planned, 62,000 ceiling | 61,696 logic cells, 1,389 ties and 808 diodes after the ECO stage (60,140 logic cells after global route; 2,326 port buffers before placement and 1,334 more in the ECO stage) | run 9, flow report |
| Die | from 52 % utilization | 2,181.60 x 1,818.18 um | every run since 5 |
| Placed timing, slow corner | WNS no worse than -0.43 ns | -0.261 ns (run 5); -1.603 ns with the port buffers placed (run 9) | runs 5 and 9; open |
| Projected utilization (floorplan check) | 52 % within 3 points | 55.6 % (placed 50.8 % with the tree and repair allowance), a listed known miss | run 9 and CI; open |
| Timing after the tree, func | met | setup +0.033 ns (slow), hold +0.060 ns (fast) | run 9, flow report |
| Timing at global route | met | setup -0.580 ns (slow), hold -0.232 ns (fast); after the first detailed route -1.332 ns and -0.087 ns (extracted) | run 9, flow reports; open |
| Timing after detailed route, every mode and corner | met | setup -4.190 ns (func and mbist, slow; met at typical and fast), hold -0.934 ns (slow), -0.882 ns (typical), -0.808 ns (fast) in every mode | sign-off on run 9's final database; open |
| Slew, capacitance, fanout | Liberty and SDC limits | 16 of 28 items fail | sign-off electrical on run 9's final database; open |
| Antennas | none | 343 nets after the first detailed route, repaired with 509 diodes and 5 jumpers; 79 after the ECO stage's route | run 9, flow checks; open |
| Port-register clock arrivals (DR-8) | sign-off window | inside in func, mbist and shift after the tree (run 8, flow report); after the ECO stage up to 1.45 ns after the clk mean (window 0.5 ns), where it routed two clock nets again | run 9, flow report; sign-off clocks 11 of 27 items fail; open |
| Power at the workload | none | 74.3 mW | sign-off power on run 9's final database |
| Global route | no overflow | 0 overflows, 7.16 m of wire, Metal2 to Metal5 | run 9 |
| Detailed route | no marker | first route 31 markers after 13 passes (54,748 after the first); the ECO stage's route 975 after nine passes | run 9; open |
| Decap | 8 % of cell area, every 100 um square | spread decap 9.98 % before the row fill and 8.80 % on the final database, 266 of 266 squares; row decap reported apart | run 9, scripts/check_decap.tcl |
| Spare cells | 1.5 % of instances, within 100 um | 2.57 % of 62,298 instances (229 groups), farthest row point 80.3 um | run 9's final database, scripts/check_spares.tcl |
| Density | kit's global and 800 um window rules | Metal2, Metal3 and Metal4 under 35 % global, Metal2 and Metal3 under 25 % in 9 and 4 windows of 800 um; no other density rule fails | sign-off drc on run 9's filled GDS; open |
| Static IR drop | 1.6 % at the workload | VDD 0.24 %, VSS 0.26 % (sign-off ir passes) | sign-off on run 9's final database |
| Current density | 70 % of the DC limit at 1.25 x | 55.3 % worst (VSS Metal1 0.26 um wide), 2,370,772 segments of 2 nets | scripts/check_current_density.py on run 9's IR files |
| Routing checker | no marker | 796 shorts and 150 spacing markers | sign-off routing on run 9's final database; open |
| DRC, LVS on the filled GDS | clean | DRC: 12 of 15 items fail (spacing at the router's markers; Metal2 to Metal4 density); LVS: 56 shorts | sign-off on run 9's filled GDS; open |

## Build and test

The tools are those of the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, Verilator 5, KLayout, Icarus Verilog (reset X check) and Python 3
with pytest. `make model` also needs the Debian package rumur. The IHP SG13G2
kit is read where it is installed (`$PDK_ROOT`, `$FLOW_HOME`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/nvmc.toml --only lock,design,bench,coverage,goals,mutants`,
the Python model's tests, the flow through placement (which fails on an unconstrained
endpoint, an SDC constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database and
`scripts/check_floorplan.tcl`. The floorplan check's listed known misses
(`scripts/check_floorplan.known`) are printed and do not fail it, and a
listed miss that no longer occurs does. It takes about 20 minutes on 15
cores (17.5 minutes at commit 7c4e3b5 with `NUM_THREADS=4`).

`make signoff` builds everything from the checkout (synthesis, floorplan,
power grid, placement, spares and decap, clock tree, global route, the
first detailed route, the antenna check, the ECO stage, the final views and
the filled GDS), then runs the whole `signoff run signoff/nvmc.toml` with
the project's layout checks beside it, and the current density check on
sign-off's IR files after it. The ECO stage puts in the antenna diodes and
repairs timing on the routed database, legalizes only the new and resized
cells and routes once, since every route after a repair reruns the
router's passes over the whole die. Run 9 took about 1 h 15 min from
synthesis to the end of global route and 3 h 3 min for the first detailed
route on 8 threads, so a whole run takes over six hours. Each stage writes
its database, and a stage is redone only when the content of its inputs
changes, so an interrupted run resumes from its last finished stage.

Other targets: `make place` (flow through placement), `make model` (Murphi
models and the reference model's tests), `make checks` (the project's own
checks: scan shift, reset X check, spares, decap, current density, taps).

## Known weaknesses

- Run 10 stops in the global-route stage: its hold repair at 534 endpoints
  (worst at the retry queues' SRAM data inputs, -0.501 ns on the global
  route's estimates against +0.076 ns after the tree) ends in GRT-0232
  (routing congestion too high) at the west column's channel mouths
  (`runs/run10.rst`). No run after run 9 has reached detailed route.
- At placement `s_axi_rresp[1]` keeps +0.260 ns (run 10), short of the 0.3 ns
  that the AXI4 port registers are held to; every other path into them has
  0.3 ns or more.
- The testbench fails from a random initial state (Verilator's
  `+verilator+rand+reset+2`) on about 60 % of seeds (24 of 40 for
  test=workload), while sign-off's bench and gate simulations pass. Two
  causes were found by simulation. The gated engine, decoder and test
  clocks need not tick while the reset is held, and a two-state start can
  hold the core reset low from time zero with no falling edge, so the
  asynchronous clear of those registers is never evaluated. This is a
  simulation artifact, since the clear is level-sensitive in silicon, and
  it disappears with Verilator's `--x-initial-edge`. Separately, the
  assertions at `rtl/nvmc_page_buffer.sv` lines 538 to 542 (and single ones
  in the AXI4 slave and the read path) judge registers before their
  synchronous reset has acted, and fire at the first clock edges. A patch
  tried on a copy (reset guards on those assertions, the reset ORed into
  the three clock-gate enables, the bench's resets starting high) passed
  190 of 190 random-start runs. It is not applied, because the RTL is
  frozen and no flow run has been made with it.
- Mutants 4, 96 and 100 need an SRAM fault that the kit's model cannot
  give, and mutant 30 is argued equivalent at the ports without a proof.
- Every detailed route after a repair works over the whole die again: in
  run 9 the ECO stage's route (3,301 nets touched, 509 diodes) began at
  33,631 markers where the first route had ended at 31, and the first
  route itself takes about 3 hours, mostly in Metal2 and Metal3 shorts of
  its first four passes; its later passes are held by a few regions.
- The ECO stage buffers ports with `buffer_ports`, which buffers every
  output again although each already has a buffer from placement: in run 9
  it was called for 31 ports whose buffer the repair after global route had
  removed, and added a second buffer to all 1,304 outputs.

- The GDS stage's metal fill leaves Metal2, Metal3 and Metal4 under the
  kit's global density of 35 %, and Metal2 and Metal3 under 25 % in some
  800 um windows (sign-off drc on run 9); the fill was only measured on
  the front-end layers before.
- The sixteen scan outputs reach their port with no buffer (sign-off
  electrical port_buffers on run 9), and the extracted layout of run 9 has
  a VDD to VSS short at a spare cell among its 56 shorts.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench (eleven runs) |
| `views/bank/` | bank interface model and its Liberty views at three corners |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by the Makefile |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/`, `tests/` | the project's own checks and their inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
