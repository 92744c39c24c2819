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

<img src="runs/nvmc_grt.png" width="320" alt="nvmc after global route, run 8">

Run 8 after global route, with the rows filled: eight SRAMs in columns east
and west of the central spine, the fuse keep-out at the north-east corner,
bank pins on the south and north edges.

## Status

The block is **not signed off**. The RTL is frozen (see below). Run 8 took
the netlist through spares, decap, the clock tree and global route with no
overflow. Its detailed route was stopped after two passes (52,615 router
markers) for time; run 8b routed a copy with plain fill in the rows, bounded
to five passes, and ended with 274 markers. No flow-made routed database,
final netlist or filled GDS exists yet. The sign-off run was made on run
8's globally routed database, where every check that reads the netlist, the
placement or the grid passed, and the checks that need wires were then run
on run 8b's database (see the table). Each miss stands in `signoff/pending`
with its figure, and `runs/full_pass.rst` gives the causes and the next
step. Global-route trials place the routing difficulty in the floorplan:
the demand gathers over and beside the west column's PB0, where the AXI4
pins enter from the west edge and two SRAM pin edges share one channel, so
the router could clear the overflow only by filling Metal2 and Metal3
beyond what the detailed router uses easily.

**RTL freeze.** The RTL is frozen at commit ddf7be3 of 2026-12-20, the last
change to `rtl/`, on which runs 5 to 8 were made. A later RTL change needs a
reason from a report, a review or a failing test.

**Die outline.** 52 % utilization (placed cells with spares, macros, over the
core less the fuse keep-out, grown for scan, placement, the tree and repair
as the specification derives it) gives a die of 2,181.60 x 1,818.18 um,
3,966,541 um2. The flow derives exactly that outline from the frozen
netlist and keeps it fixed.

The table below gives the targets against the measured results. Each figure
names the run that made it. Runs 5 to 8 used the frozen RTL; run 8 used the
flow at commit 31fb11b, and its sign-off run the configuration at e508d54.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read throughput | 1 line per cycle | 2,048 lines in 2,047 cycles | bench test=workload |
| AXI4 read latency | 10 cycles | 9 cycles | bench test=latency_ecc |
| Write rate | 40 cycles per line and engine | 10,238 cycles x 2 engines / 512 lines = 39.99 | bench test=program |
| Bench runs | all pass | 16 of 16 bench items, every run | sign-off on run 8's database |
| Coverage | 90 % of lines and branches | lines 97.92 %, branches 95.23 %, no exclusion | sign-off on run 8's database, and CI |
| Mutants caught | 85 % of 30, 70 % of 20 in control logic | 28 of 30, 18 of 20 | sign-off on run 8's database |
| Equivalence, RTL match, gate simulation | pass | equiv 6 of 6, gatesim 22 of 22 | sign-off on run 8's globally routed database |
| Netlist structure and crossings | clean | structure 7 of 7, crossings 9 of 9 | sign-off on run 8's globally routed database |
| Placed cells | about 31,000 planned, 62,000 ceiling | 51,181 placed, 57,618 logic cells after global route | runs 5 and 8 |
| Die | from 52 % utilization | 2,181.60 x 1,818.18 um | every run since 5 |
| Placed timing, slow corner | WNS no worse than -0.43 ns | -0.261 ns | run 5 |
| Timing after the tree, func | met | setup -0.865 ns (slow), hold -0.079 ns (fast) | run 8, flow report |
| Timing at global route | met | setup -0.931 ns (slow), hold -0.193 ns (fast) | run 8, flow estimate; open |
| Timing after detailed route, every mode and corner | met | setup -3.009 ns (func, slow), hold -0.405 ns (slow), -0.231 ns (fast); no ECO yet | sign-off on run 8b's database; open |
| Slew, capacitance, fanout | Liberty and SDC limits | 93 pins over slew, 59 over capacitance (slow corner) | sign-off on run 8b's database; open |
| Antennas | none | 388 nets over the ratio (worst about 230 against 200) | sign-off on run 8b's database; open |
| Port-register clock arrivals (DR-8) | sign-off window | inside in func, mbist and shift after the tree (flow report); after routing 56 of 3,496 clk port registers over, worst 0.755 ns against 0.5 | run 8 after the tree; sign-off clocks on run 8b; open |
| Power at the workload | none | 68.7 mW | sign-off power on run 8b's database |
| Global route | no overflow | 0 overflows, 7.13 m of wire | run 8 |
| Detailed route | no marker | 52,615 markers after two passes (run 8, stopped); 274 after five (run 8b) | runs 8 and 8b; open |
| Decap | 8 % of cell area, every 100 um square | 9.98 % before the row fill, 266 of 266 squares | run 8, scripts/check_decap.tcl |
| Spare cells | 1.5 % of instances, within 100 um | 3.05 % (229 groups), farthest 79.5 um after placing; one group split by the later legalization | run 8, scripts/check_spares.tcl; open |
| Density (Activ, GatPoly, Metal1) | 35 %, 15 %, 35 % global | 36.9 %, 24.5 %, 38.7 % before routing metal | GDS trial on run 8's tree database |
| Static IR drop | 1.6 % at the workload | VDD 0.22 %, VSS 0.23 % (sign-off ir passes) | sign-off on run 8b's database |
| Current density | 70 % of the DC limit at 1.25 x | not judged: the own check could not place 113,841 of 987,209 segments | scripts/check_current_density.py on run 8b's IR files; open |
| Routing checker | no marker | 175 shorts and 87 spacing markers | sign-off routing on run 8b's database; open |
| DRC, LVS on the filled GDS | clean | not run | open |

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
`scripts/check_floorplan.tcl`. It takes about 20 minutes on 15 cores.

`make signoff` builds everything from the checkout (synthesis, floorplan,
power grid, placement, spares and decap, clock tree, global and detailed
route, the ECO stage, the final views and the filled GDS), then runs the
whole `signoff run signoff/nvmc.toml` and `make checks`. It takes several
hours.

Other targets: `make place` (flow through placement), `make model` (Murphi
models and the reference model's tests), `make checks` (the project's own
checks: scan shift, reset X check, spares, decap, current density, taps).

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
