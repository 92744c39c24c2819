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

<img src="runs/nvmc_place.png" width="320" alt="placed nvmc, run 5">

Placed design of run 5: eight SRAM columns east and west of the central spine,
the fuse keep-out at the north-east corner, bank pins on the south and north
edges.

## Status

The block is **not signed off**. The RTL, the testbench, the reference and
Murphi models, the constraints for the three modes and the flow through
placement are complete, and CI holds them (see below). The back-end stages
(clock tree, spares and decap, routing, fill, GDS) exist as scripts, but no
routed database has been made yet, so the full `signoff` run has not been made
and `signoff/pending` does not exist yet. The open targets are marked in the
table below.

The table below gives the targets against the measured results. Each figure
names the run that made it and the commit of the RTL it was made on.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read throughput | 1 line per cycle | 2,048 lines in 2,047 cycles | bench test=workload, commit 219916a |
| AXI4 read latency | 10 cycles | 9 cycles | bench test=latency_ecc, 219916a |
| Write rate | 40 cycles per line and engine | 10,238 cycles x 2 engines / 512 lines = 39.99 | bench test=program, 219916a |
| Bench runs | all pass | 11 of 11 (2 and 4 engines) | `signoff --only design,bench`, 219916a |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, 17 of 20 | `signoff --only mutants`, 9e4dd57 |
| Placed cells | about 31,000 planned, 62,000 ceiling | 51,181 (two engines) | run 5, runs/engines.rst |
| Utilization | 52 % | 50.0 % (plan's definition), 47.6 % (sign-off figure) | run 5 |
| Die | 1.2:1 from 52 % | 2,181.6 x 1,818.2 um | run 5 |
| Placed timing, slow corner | WNS no worse than -0.43 ns | -0.261 ns | run 5 |
| Setup and hold after the tree, all modes and corners | met | func: setup -0.674 ns (slow), hold +0.067 ns (fast) after the tree; -5.4 ns at global route | run 7, open |
| Port-register clock arrivals (DR-8) | sign-off window | inside in func and shift (flow report) | run 7; sign-off clocks check not run |
| Netlist structure and clock-domain crossings | clean | structure 7 of 7, crossings 10 of 10 in all modes | `signoff --only structure,crossings` on run 7's clock-tree database, 207b885 |
| Static IR drop | 1.6 % at the workload | not run | open |
| Current density | 70 % of the DC limit at 1.25 x | not run | open |
| Decap | 8 % of cell area, every 100 um square | 9.98 %, 266 of 266 squares | run 7, scripts/check_decap.tcl |
| Spare cells | 1.5 % of instances, within 100 um | 2.84 % (229 groups), farthest 78.4 um | run 7, scripts/check_spares.tcl |
| DRC, LVS, density windows on the filled GDS | clean | not run | open |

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
