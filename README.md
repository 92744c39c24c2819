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

<img src="runs/nvmc_run20.png" width="320" alt="nvmc final layout of run 20">

Run 20's final database, the one that its sign-off run judged
(`flow/picture.py` on `6_final.def`): eight SRAMs in columns east and
west of the central spine, the fuse keep-out at the north-east corner, bank
pins on the south and north edges.

## Status

The block is **not signed off**. The last complete sign-off run is run 20
(`runs/run20.rst`): `make NUM_THREADS=12 signoff` from an empty build
folder at 98df047, the layout of the RTL with the RRAM test log kept from
the test's grant. Its ECO stage was ended after the second of its three
rounds, to fit the working day, and the final stage, the filled GDS, the
whole `signoff run signoff/nvmc.toml --record`, the project's checks and
the views then ran at 5eabaf5, which adds the bench's test-log cases and
changes no input of a layout stage. Sign-off ended **SIGNOFF OPEN** with 22
checks passed and every failure under a row of `signoff/pending`:

- slack: setup -0.144 ns at the slow corner in func and mbist on two
  endpoints (`s_axi_araddr[20]` to `ln_valid`); hold is met in every mode
  and corner (+0.034 ns).
- routing, drc and lvs: 81 checker items, 15 DRC items and 12 LVS shorts,
  at the north-west corners of PB3 (70 items) and PB2 (10).
- antenna: 8 nets after two ECO rounds.
- clocks: 13 of 2,337 clk port registers up to 0.650 ns after the mean at
  the slow corner (window 0.5 ns).
- electrical: one port buffer's load at 301.7 fF against 300 fF.

bench (the test-log cases included), coverage, mutants, equiv, rtl,
gatesim, crossings, structure, power, ir and the grid pass. Power is
76.56 mW over the workload's read stream, static IR drop 0.33 % (VDD) and
0.20 % (VSS), and current density 43.6 % of the DC limit at 1.25 times,
the first grid figures with the core grid's via stacks out at every SRAM
corner (0357989). It is not a release run, since its third ECO round did
not run. In both ECO rounds the router opened clock nets that it had not
been asked to route (85 and 78), and each round ended with more markers
than its own route had left; the second round took setup from -0.014 to
-0.141 ns though it changed no cell on a clock net. The table below quotes
run 20 where it measured a figure and earlier runs elsewhere.

Since run 9 the design and the flow were changed at the causes that run 9
showed (`runs/run9.rst`, `runs/run9_eco_trace.rst`, `runs/routing_trials.rst`,
`runs/clock_tree.rst`):

- RTL: the AXI4 read FIFO keeps a one-hot head pointer in registered copies,
  one per 27-bit slice, so `s_axi_rdata` loads through one AND-OR from local
  selects (the head-pointer path of run 9's worst setup miss), and error
  beats read zero through a real-line bit per entry (review finding R3-1 in
  `doc/design_review.rst`). The clock gates are held open during a core
  reset, and every RTL assertion waits for the reset to act, which with the
  testbench's power-up reset fixed the random-start failures
  (`doc/gated_resets.rst` lists every register behind a gate).
- Flow: port buffers stand at their pins, the scan ports included; placement
  repairs setup to a 0.4 ns margin; every stage estimates wires with values
  fitted to run 9's extraction, and the routed stages read the extraction
  scaled per corner as sign-off does; the clock tree has buf_16 trunks with
  a rule of double width and spacing, and a branch of its own for leaves
  with late port registers; the ECO stage repairs in up to three
  rounds by sizing and delay cells only, keeps untouched clock nets on
  their guides and buffers no port; the metal fill is cut per layer from
  the free area and prints its densities.
- Checks and views: `make views` builds the hand-off views with the
  abstract and timing-model checks, `make signoff` ends with them and
  records sign-off's figures in `runs/signoff.csv`; the decap check judges
  the spread decap alone; CI runs random-start testbench runs, the
  gated-reset check and the outline goals on the placed database.

Run 10 (`runs/run10.rst`) is the first run of these changes. It reached the
clock tree in 25 minutes from synthesis and stopped in the global-route
stage's hold repair (GRT-0232), behind SRAM clocks that the tree builder had
balanced late with chains of delay buffers.

Run 11 (`runs/run11.rst`) takes the same RTL through the next changes:
routability-driven global placement, which spreads the band between the
SRAM columns east (the 100 um squares whose Metal2 guides fill 90 % or more
of the tracks fell from 24 to 11 in the trial, `runs/routing_trials.rst`);
the SRAM clocks moved up their tree to lead the register mean by up to
0.4 ns; the trunk rule on trunk nets of 150 um or more; and the antenna
repair moved ahead of the global route's timing repair. Its second attempt
passed the global-route stage's first repair round (setup -0.206 ns, hold
+0.164 ns slow and -0.028 ns fast), where run 10 and its own first attempt
had stopped. No attempt finished the stage (see the known weaknesses), so
run 11's detailed route, ECO stage, GDS and sign-off were not run. No whole
`make signoff` has yet fitted the 6 h 30 min that a release run may take.

Run 12 (`runs/run12.rst`) takes run 11's tree through the global-route
stage in sessions: up to three rounds of route and repair, each in a
session of its own, a hold session for each test mode with its own
constraints, and last the antenna repair and row decap with no resizer
after them. The stage finished for the first time since run 9 (81 minutes
on 8 threads): setup -0.375 ns (TNS -1.75 ns) at the slow corner, hold
+0.204 ns (slow) and +0.050 ns (fast), shift-mode hold met, 587 antenna nets
repaired with none left, no overflow. Its first detailed route started from
66,747 markers, more than run 9's 54,748, and came down to 401 after five
passes. The machine that held run 12's build was replaced during that
route, so its later passes, the ECO stage and its pictures are lost; run 13
repeats the same commits from a clean build folder.

Run 13 (`runs/run13.rst`) repeats run 12 from an empty build folder on 12
threads and gives the same figures up to the first detailed route, which
ended with 76 markers after 13 passes in 54 minutes (run 9: 31 after
2 h 55 min). Synthesis to the end of that route took 1 h 59 min (run 9:
about 4 h 10 min). On its extraction setup is -0.182 ns at the slow corner
and hold +0.100 ns (slow) and +0.007 ns (fast); 413 nets are over the
antenna ratio. The ECO stage's antenna repair on the routed database stopped
with GRT-0183; the stage now places a diode beside each reported gate pin
(31bbc61). Its first round took the
antenna nets from 413 to 26 and the route to 10 markers, but made timing
worse (setup -1.237 ns, hold -0.263 ns at the fast corner, on its
extraction); its later rounds, the GDS and sign-off were not reached in
that session.

Run 14 (`runs/run14.rst`) builds the same design from an empty build
folder on a slower machine (synthesis to the first route's end: 3 h 55 min
on 12 threads). Its antenna session repairs with diodes only (1,300 diodes
for run 13's 587 nets); the first route still left 384 nets over the ratio
(run 13: 413), on Metal3 and Metal4, and ended at 106 markers after 13
passes, with setup -0.260 ns and hold -0.021 ns (fast) on its extraction.
The ECO stage was changed at the causes that its first round showed: nets
that only gain a diode keep their wires, the tree's cells are held and the
registers' masters barred during the repair, and only the moved pin's nets
of a load behind a new buffer are routed again (c9e97ee, dd67b2c, 8be857a). Its first round
then routed 241 nets again, none of them a clock net (run 13: 508, 9 clock
nets), and took the antenna nets from 384 to 61, but setup fell to
-6.214 ns (TNS -852 ns) on its extraction: the electrical repair put the
loads of a `buf_16` behind new `buf_1` fanout buffers judged without wire,
the first of which drives 0.886 pF when routed. Its fanout misses came
from the antenna session's diodes, which no resizer follows. Round 2, the
GDS and sign-off were not reached in that session.

Run 15 (`runs/run15.rst`) restarts run 14's build folder after func
mode's repair rounds, with ac8b367: each test mode's session now repairs
slew, capacitance, fanout and setup besides hold, and the antenna diodes'
nets are repaired on a fresh route in a session of their own, once with
`scan_mode` and `scan_en` free of their case analysis. The route that
detailed routing follows then met setup (+0.113 ns) and hold (+0.218 ns
slow, +0.051 ns fast) with 2 pins over an electrical limit (run 14:
-0.419 ns, -0.034 ns fast, 94 pins). The first detailed route ended at 41
markers after 13 passes in 1 h 46 min. Sign-off's timing group on it
(`signoff run --only timing` on `6_2_drt`) found setup met in every mode and
corner, hold -0.024 ns at the fast corner (5 endpoints) and one SRAM pin
over its slew limit; 444 nets were over the antenna ratio. The ECO stage's
first round took the antenna nets to 41 and the route to 6 markers, with no
clock net routed again, but setup fell to -2.074 ns: with `buf_1` and
`buf_2` barred, its electrical repair took a delay cell as its fanout
buffer, judged without wire (9c02a0c bars the delay cells too; not yet
run).
Round 2 (43 diodes, 6 electrical buffers, 75 hold buffers, 166 nets routed
again, none of them a clock net) stopped in the router with DRT-0206 after
four passes, when it listed 87 clock nets with pins that it had not reached;
the cause was not traced. The GDS and sign-off on the final database were
not reached.

Run 16 (`runs/run16.rst`) traced round 2's stop: the ECO round's router
writes back clock trunk nets (those under the double width and spacing
rule) with segments missing where its search and repair tore up part of
them, so run 15's first round had left 120 of 307 trunk nets open, which
neither the router nor the extraction reported.
`scripts/check_route_connectivity.py` now checks every routed net after the
first route, after each ECO round and beside sign-off, and the ECO round
routes the open nets again from their guides until none is left (118, then
2, then 0 in run 16). With the delay cells barred from the electrical
repair, the round met setup (+0.024 ns) and hold (+0.025 ns fast) on its
extraction, took the antenna nets from 444 to 38, and ended at 247 router
markers, 177 of them in one 100 um square. Two earlier tries of the round
stalled in one router worker past the fourth pass and were stopped; the
round now stops the router after its fifth pass, and ran once. The metal
fill was tightened to the kit's filler spacing (Metal2 34.3 % to 35.2 %
global). Sign-off's figures are in the Status paragraph and the table.

Since run 16, its untraced failures were followed up on its build folder
(`runs/run16.rst`, "Traced after the run") and fixed at their causes:

- rtl: the failing points start at the state registers that Yosys had
  recoded to one-hot. The same RTL synthesised with the encodings kept
  passed sign-off's rtl check on all 27,018 compare points, so synthesis
  now runs `synth -nofsm` (c9cd194). No layout of that netlist has reached
  sign-off yet.
- The reset X check elaborates the RTL without its assertions, as
  synthesis does (the front end has no `$onehot`); it passes on the RTL and
  on run 16's final database, and its RTL half runs in CI (05523b3).
- The timing model check reads an output's table at the outside load plus
  the model pin's own capacitance, as the timer does (1813fec). On run 16's
  views it then failed at slow with 36 faults (+61.0 ps) and at typical with
  15 (+31.7 ps), all early clock-to-output figures, which the model's one
  table per edge cannot hold, and passed at fast (+16.0 ps). Each corner now
  has an early model beside the late one, read as its minimum library, and
  on views of run 18's filled database every corner passes within 2.0 ps.
- Hold at the bank read-data ports: the port budgets take their reference
  register from the clock arrivals, and the flow picked it on wire
  estimates, so it read +0.034 ns where sign-off read -0.012 ns. The ECO
  rounds and the routed stage reports now read the extraction first (the
  flow then reads -0.016 ns on run 16's database), and the ECO rounds repair
  hold to 0.1 ns (ca5a41a, 4326b4c). Run 18's ECO round ran with them, and its sign-off met hold in every mode and corner.
- The router's marker square beside the west SRAM column was already in
  run 16's first route (37 of 41 markers), at the north-east corner of PB0
  where its last data pins meet the channel mouth. The floorplan now puts a
  placement blockage at each SRAM pin-edge corner that opens to the core
  (c9cd194).

Run 17 (`runs/run17.rst`) is `make signoff` from an empty build folder at
c9cd194, to judge the last two changes. It placed with setup +0.069 ns,
built the tree with setup +0.053 ns and hold +0.069 ns (fast), and its first
global route had no overflow, but the global router stopped in the first
repair round with GRT-0183 (heap underflow in the maze route of a clock
net that crosses PB1), twice at the same net. The tree had put 125 nets
with pins on both sides of an SRAM on the trunk rule (double width and
spacing), which over the SRAMs have Metal5 alone; with those nets on the
default rule (d6ccb3c) the round went past that point and finished (setup
-0.446 ns, hold -0.039 ns fast), and the stage then stopped because the
routed connectivity check had also been put after the global-route rounds,
which write no DEF (now removed from there). It did not reach detailed routing, so the
blockages' effect on the markers is not measured.

Run 18 (`runs/run18.rst`) is `make NUM_THREADS=11 ECO_ROUNDS=1 signoff`
from an empty build folder at 405e48d, on a replaced machine. It repeats
run 17 to the tree, and its global-route stage ended with every slack met
at both corners (setup +0.153 ns, hold +0.216 ns slow and +0.052 ns fast,
no pin over an electrical limit, 928 antenna diodes) in 1 h 11 min. Its
first detailed route came down to 76 markers after eleven passes in 1 h
50 min; its twelfth pass then ran 84 minutes on one thread for no change,
and its last pass took it to 1 marker (3 h 29 min for the stage). Its ECO
round, resumed on seven threads, took the antenna nets from 433 to 33 and
met timing on its extraction (setup +0.099 ns, hold +0.077 ns fast), but
took 2 h 32 min and left 81 markers, 62 of them at PB2's north-west corner.
Sign-off followed (see Status). The power grid now leaves out the core
grid's via stacks beside the SRAM pin-edge corners (85764b9). A full route
trial on run 18's antenna database with the stacks removed and a fresh
global route cleared PB2's corner and reached 99 markers after six passes
(run 18: 170), but the 97 left at PB0's north-east channel mouth did not
move, and its seventh pass then ran single-threaded for hours. The
trial's guides fill Metal3 at that mouth to about 85 % of its tracks (43 %
at the same mouth's other corner); among the nets there are the page
buffer's write data for the east SRAM column, which one write-beat register
beside the west column drives for both halves. Those nets are also the two
pins over the slew limit at sign-off.

**RTL freeze.** The RTL was frozen at commit ddf7be3 of 2026-12-20, on which
runs 5 to 9 were made. A later RTL change needs a reason from a report, a
review or a failing test. It has changed since for such reasons only: the
AXI4 read FIFO for run 9's worst setup path and review finding R3-1, the
clock gates and assertions for the failing random-start runs, and four
faults found after run 18, each with a bench case that fails before its
mend (60b1387, 359dbbe): a write burst ending on line 511 of a half cleared
the other half's invalid mark (`ownership`), a queued page started on an
engine that had finished its share before the page ahead of it had ended
(`retry`, `reset_core`), the TAP run bits had no acknowledgement, so a
test restarted after `rst_n` or never cleared its run bit when shorter
than a tck period (`tap_handshake`), and the test log returned memory
BIST's pattern after an aborted memory BIST (`tap`). Runs up to 18 were
made before these mends.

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
configuration and the project's checks of b4af6ca. Run 13 used 41545ab up
to the first route and 31bbc61 for the ECO stage; run 14 used c9e97ee up to
the first route and 8be857a for the ECO stage; run 15 used run 14's stages
up to func mode's repair rounds and ac8b367 from the test modes' sessions
to its ECO rounds. Run 16 used run 15's stages up to the filled first
route, the ECO stage of 7791857 (one round), and the final stage, the GDS
stage, the sign-off configuration and the project's checks of 0c3c3fa; the
checks on its views quoted above were run again at 1813fec. Run 17 used
c9cd194 up to placement and d6ccb3c from the clock tree on, and did not
finish the global-route stage. Run 18 used 405e48d throughout, its sign-off configuration and the
project's checks included; its timing models and their check were built
again at c0b746c, where every corner passed. Run 19 used 359dbbe
throughout. Run 20 used 98df047 through its ECO stage, and 5eabaf5 for
the final stage, the GDS, sign-off (the bench included), the project's
checks and the views.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Read throughput | 1 line per cycle | 2,048 lines in 2,047 cycles | bench test=workload |
| AXI4 read latency | 10 cycles | 9 cycles | bench test=latency_ecc |
| Write rate | 40 cycles per line and engine | 10,238 cycles x 2 engines / 512 lines = 39.99 | bench test=program |
| Bench runs | all pass | 17 of 17 bench items, twelve runs, the test-log cases of `test=tap` among them | sign-off on run 20's final database (bench at 5eabaf5) |
| Coverage | 90 % of lines and branches | lines 98.60 % (1,622 of 1,645), branches 95.96 % (689 of 718), no exclusion | sign-off coverage on run 20 (5eabaf5) |
| Mutants caught | 85 % of 30, 70 % of 20 in control logic | 27 of 30, 18 of 20 (survivors 4, 9, 16, 96, 101; see the known weaknesses) | sign-off mutants on run 20 (5eabaf5) |
| Equivalence, RTL match, gate simulation | pass | run 20's final database: equiv 6 of 6, gatesim 24 of 24, rtl 6 of 6 (compared with `scan_en` low; the scan outputs not compared) | sign-off on run 20's final database |
| Netlist structure and crossings | clean | structure 7 of 7, crossings 9 of 9 | sign-off on run 20's final database |
| Placed cells | about 31,000 planned, 62,000 ceiling | 61,696 logic cells, 1,389 ties and 808 diodes after the ECO stage (60,140 logic cells after global route; 2,326 port buffers before placement and 1,334 more in the ECO stage) | run 9, flow report |
| Die | from 52 % utilization | 2,181.60 x 1,818.18 um | every run since 5 |
| Placed timing, slow corner | WNS no worse than -0.43 ns | +0.212 ns, TNS 0 (run 11, routability-driven placement and setup repair); +0.260 ns (run 10); -1.603 ns (run 9) | runs 9 to 11, flow report |
| AXI4 port registers at placement | +0.3 ns | +0.363 ns at s_axi_rresp[1], the worst path into an AXI4 port register (run 11); run 10 had +0.260 ns there | run 11, flow report (4_place_axi.rpt) |
| Projected utilization (floorplan check) | 52 % within 3 points | 57.0 % with the tree and repair allowance on the routability-driven placement (55.6 % on run 9's), a listed known miss | CI at be0ecad and run 9; open |
| Timing after the tree, func | met | setup +0.073 ns (slow), hold +0.069 ns (fast) in func and mbist; shift hold -0.084 ns (fast); port registers inside their windows in every mode (clk worst -0.239 ns from the mean at the slow corner, window 0.5 ns); SRAM clocks -0.409 to -0.087 ns from the clk mean | run 11, flow reports (`make cts-reports`); shift hold open |
| Timing at global route | met | run 18 at the end of the stage: setup +0.153 ns, hold +0.216 ns (slow) and +0.052 ns (fast), no pin over a slew, capacitance or fanout limit, after two repair rounds (the second met every slack: +0.011 ns, +0.206 / +0.049 ns); mbist setup +0.152 ns, shift hold +0.050 ns (fast) after their sessions. Earlier: run 15 at the end of the stage (the route that detailed routing follows): setup +0.113 ns, hold +0.218 ns (slow) and +0.051 ns (fast); mbist setup +0.173 ns and shift hold +0.050 ns (fast) after their sessions. Run 12 at the end of the stage (after the antenna session's fresh route): setup -0.375 ns (TNS -1.75 ns), hold +0.204 ns (slow) and +0.050 ns (fast); its second repair round had met every slack (setup +0.152 ns, hold +0.217 / +0.051 ns) before that route; shift hold +0.047 ns (fast) after the shift session. Run 11 before repair: setup -4.296 ns, hold -0.163 ns (slow); after the first repair round setup -0.206 ns (TNS -0.40 ns), hold +0.164 ns (slow) and -0.028 ns (fast); the stage then stopped in the antenna repair (GRT-0183). Run 9: setup -0.580 ns, hold -0.232 ns after repair; -1.332 ns and -0.087 ns after the first detailed route (extracted) | runs 9, 11, 12, 15 and 18, flow reports; met in runs 15 and 18 |
| Timing after detailed route, every mode and corner | met | run 20, sign-off on the final database: setup -0.144 ns at the slow corner in func and mbist (2 of 16,958 endpoints, 0.156 ns in all, `s_axi_araddr[20]` to `ln_valid`; -0.014 ns after ECO round 1, -0.141 ns after round 2), met elsewhere; hold met in every mode and corner, +0.034 ns. Run 19: setup -0.161 ns, hold +0.007 ns | sign-off slack on run 20's final database; open |
| Slew, capacitance, fanout | Liberty and SDC limits | run 20's final database: 25 of 28 items pass; one port buffer (place25516/X) at 301.7 fF against 300 fF at the slow corner in each mode; slew and fanout pass. Run 19: RQ2 data pins over the slew limit | sign-off electrical on run 20's final database; open |
| Antennas | none | run 20: 8 nets after two ECO rounds (444 after the first detailed route, 38 after round 1). Run 19: 29 after one round | sign-off antenna on run 20's final database; open |
| Port-register clock arrivals (DR-8) | sign-off window | run 20, sign-off: 13 of 2,337 clk port registers over the 0.5 ns window at the slow corner in func and mbist (worst s_axi_rdata[44], 0.650 ns after the mean of 2.556 ns); clock slew passes (65.1 ps at typical); 25 of 27 clocks items pass | sign-off clocks on run 20's final database; open |
| Power at the workload | none | 76.56 mW over the workload's read stream (run 20, 591.3 to 18,389.9 ns); run 19: 82.69 mW | sign-off power on run 20's final database |
| Global route | no overflow | 0 overflows after 16 extra iterations, 7.84 m of wire, Metal2 to Metal5 (run 11, before repair); 7.97 m after the antenna repair, no overflow (run 12); 7.16 m (run 9) | runs 9, 11 and 12 |
| Detailed route | no marker | run 20: first route 36 markers after 13 passes in 84 min (33 at PB3's north-west corner); the ECO rounds' routes ended at 478 and 200 (their router opened 85 and 78 clock nets, routed again). Run 19: first route 27 markers, ECO round 274 | runs 19 and 20; open |
| Decap | 8 % of cell area, every 100 um square | spread decap 9.03 % on run 20's final database, 266 of 266 squares; row decap reported apart | run 20, scripts/check_decap.tcl |
| Spare cells | 1.5 % of instances, within 100 um | 2.61 % of 61,486 instances (229 groups), farthest row point 80.3 um | run 20's final database, scripts/check_spares.tcl |
| Density | kit's global and 800 um window rules | run 20's GDS: every density and fill item passes | sign-off drc on run 20's GDS |
| Static IR drop | 1.6 % at the workload (2 % at 1.25 x) | at the read stream's 76.56 mW: VDD 3.94 mV (0.329 %), VSS 2.45 mV (0.205 %); 0.41 % and 0.26 % at 1.25 x (sign-off ir passes), with the via stacks out at every SRAM corner | sign-off on run 20's final database |
| Current density | 70 % of the DC limit at 1.25 x | run 20: 43.6 % worst (VDD Metal1 0.26 um wide), 2,407,222 segments of 2 nets, at the read stream's current. Run 19: 46.5 % | scripts/check_current_density.py on run 20's IR files |
| Routing checker | no marker | run 20: 81 items (64 shorts, 17 spacing) and 40 shorts between nets, 4 of 13 items pass; 70 at PB3's north-west corner and 10 at PB2's north-west corner. Run 19: 130 items | sign-off routing on run 20's final database; open |
| DRC, LVS on the filled GDS | clean | run 20: DRC 3 of 7 items pass (M2.b 8, M4.b 5, M4.e 1, V4.b 1, at the routing markers; every density and fill item passes); LVS 11 of 12, 12 shorts, among them VDD and VSS to a signal net | sign-off drc and lvs on run 20's GDS; open |

## Build and test

The tools are those of the machine: the `signoff` command (the project's
sign-off; only its SIGNOFF PASS counts as signed off), Yosys with `read_slang`,
OpenROAD, Verilator 5, KLayout, Icarus Verilog (reset X check) and Python 3
with pytest. `make model` also needs the Debian package rumur. The IHP SG13G2
kit is read where it is installed (`$PDK_ROOT`, `$FLOW_HOME`).

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/nvmc.toml --only lock,design,bench,coverage,mutants`,
the Python model's tests, the flow through placement (which fails on an unconstrained
endpoint, an SDC constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, the
bench, placement and goals checks of `signoff` on the placed database (the
outline goals come from the placement check), `scripts/check_floorplan.tcl`,
the gated-reset check on the synthesized netlist, the reset X check on the
RTL, the connectivity check's two cases and `make random-start`
(the testbench under Verilator from random initial values, 136 runs). The
floorplan check's listed known misses (`scripts/check_floorplan.known`) are
printed and do not fail it, and a listed miss that no longer occurs does.
It took 20 min 51 s at commit 2ab77b2 with the default 8 threads, and
29 minutes at be0ecad with `NUM_THREADS=6` beside other runs, and 28 minutes
at d6ccb3c with `NUM_THREADS=4` beside an 11-thread flow run, and 25
minutes at 85764b9 with `NUM_THREADS=3` beside a flow run and a route,
25 minutes at c0b746c with `NUM_THREADS=4` beside a sign-off run, and
14 min 38 s at 263699a with `NUM_THREADS=3` beside a 12-thread flow run,
and 10 min 51 s at a4f1805 with `NUM_THREADS=8` beside a 10-thread route,
and 18 min 20 s at 5eabaf5 with `NUM_THREADS=3` beside a 12-thread route,
and 11 min 41 s at c777085 with `NUM_THREADS=8`, and 18 min 52 s at
94d3fd0 with `NUM_THREADS=8` alone on a newly laid machine.

`make signoff` builds everything from the checkout (synthesis, floorplan,
power grid, placement, spares and decap, clock tree, global route, the
first detailed route, the antenna check, the ECO rounds, the final views and
the filled GDS), then runs the whole `signoff run signoff/nvmc.toml --record`
with the project's layout checks beside it, the current density check on
sign-off's IR files after it, and last `make views` with its checks. Every
step's wall time goes to `build/nvmc/logs/times.txt`. Each stage writes its
database, and a stage is redone only when the content of its inputs
changes, so an interrupted run resumes from its last finished stage. Run 9
took about ten hours in all, of which the first detailed route took
2 h 55 min on 12 threads. Run 18 took 1 h 40 min to the end of global
route and 3 h 29 min for the first detailed route on 11 threads, then
2 h 32 min for one ECO round, 8 min for the final stage and the GDS, and
1 h 34 min for sign-off on 7 threads, about 9 h 45 min in all with the
extraction, the filler cells, the checks and the views. Run 19, on a faster
machine with 12 threads, took 39 min to the end of global route, 57 min for
the first detailed route, 31 min for one ECO round, 5 min for the final
stage and the GDS and 41 min for sign-off: 3 h 9 min in all with the
checks and the views. Run 20, with 12 threads, took 36 min to the end of
global route, 84 min for the first detailed route, 52 and 32 min for two
ECO rounds, 4 min for the final stage and the GDS and 41 min for sign-off;
with its third ECO round stopped, it ended 4 h 28 min after its start, so
whether a release run with three rounds fits 6 h 30 min is still open.

Other targets: `make place` (flow through placement), `make model` (Murphi
models and the reference model's tests), `make checks` (the project's own
checks: scan shift, reset X check, spares, decap, current density, taps,
gated resets), `make views` (the hand-off views of a finished run, listed in
`doc/integration.rst`), `make clock-report` and `make utilization`.

## Known weaknesses

- Fresh global routes of the same placement differ by 0.3 to 0.5 ns on a
  few long nets of weak cells in the AXI4 read FIFO (`runs/run12.rst`).
  Since run 15 the stage ends with a session that routes afresh after the
  antenna diodes and repairs there (+0.113 ns), but that route puts 192
  nets over the antenna ratio again, which are left to the ECO stage. Run
  11's GRT-0183 and EST-0104 stops did not recur with one session per step.
- The first detailed route's markers still gather in the band between the
  SRAM columns and the rows north and south of it (run 12: 66,747 in the
  first pass; in the second pass's report densest at x 1,300 um, y 700 to
  900 um). The routability-driven
  placement did not lower them (run 9: 54,748), though the route came down
  to 401 markers in five passes. Larger global-route layer reserves on
  Metal2 and Metal3 had overflowed around an SRAM of the west column
  (`flow/grt_layers.tcl`). What the first route leaves sits at two SRAM
  channel mouths (run 18: 57 and 15 of 76 markers), partly against the
  core grid's via stacks, now removed there (85764b9). A full route trial
  without them cleared PB2's corner but left 97 of 99 markers at PB0's
  north-east mouth, where the guides fill Metal3 to about 85 % of its
  tracks (`runs/run18.rst`). A global-route region adjustment there made
  the router report more resources than the layers have, and was dropped.
  With the stacks out at every SRAM corner (0357989), run 20's first route
  still left 33 of its 36 markers at PB3's north-west corner, shorts
  between signal nets on Metal2 to Metal5 where the cells fill no more of
  the rows than in the spine; what closes that corner was not traced.
- Once a pass after the third ends under 100 markers, the router switches
  to guides-tiles passes, which run on one worker around the guides of the
  nets with markers. At the channel mouths these are long nets, and each
  such pass took 23 to 84 minutes in run 18 (first route, both ECO routes)
  and over three hours in the route trial, mostly without progress. In run
  19 they took 3 to 12 minutes, and the whole `make signoff` with one ECO
  round took 3 h 9 min; one with the default three rounds has not been run
  on this machine, so whether a release run fits 6 h 30 min is not known.
- The page buffer feeds both halves from the AXI4 slave's one write-beat
  register (`pb_din[h] = hw_data`), which stands beside the west SRAM
  column, so its 144 bits reach PB2 and PB3 over about 1,100 um. Two of
  those pins were over the slew limit at run 18's sign-off (none at run
  19's, where three data pins of RQ2 are), and the nets add to the
  crowding at PB0's north-east mouth. A register for each half, kept apart
  in synthesis, was tried on a branch that was lost with its machine and is
  not in the design: nothing yet places the east copy at its column, the inputs would
  still cross the channel, and the extra area moves ABC's mapped area
  across the library's wire-load step (54,464 to 91,793 synthesized cells,
  +2.4 % area after the floorplan's buffer removal).
- Run 16's ECO round met timing but its router left 247 markers where the
  first route left 41, gathered beside the west SRAM column on the nets of
  the round's new cells (a fanout buffer and hold buffers); the round also
  reroutes the trunk nets that its router opened, and a second round has
  not run. Two tries of the round stalled in one router worker (over 23 and
  45 minutes), so the router now stops after its fifth pass. The cause of
  the opened trunk nets lies in the router; the project's connectivity check
  and the reroute of the open nets stand in for it.
- The early timing models (`nvmc_CORNER_early.lib`) were read back in
  OpenSTA alone. How another timer reads a minimum library for a block was
  not tried, and `tap_tdo`, launched on the falling edge of tck, keeps its
  late table in the early model.
- Run 17's global-route stage stopped with GRT-0183 (heap underflow in the
  global router's maze route) on a clock net whose sinks lie on both sides
  of an SRAM, after the router dropped the trunk rule of two such nets; it
  repeated on the same database. Run 11 stopped with the same message.
  Keeping the trunk rule off nets across an SRAM took the round past that
  point once (d6ccb3c); the fault itself lies in the router and was not
  traced further.
- The port register `u_axi_slave.fifo_q[671]` clocks 0.601 ns after the
  mean at the slow corner in run 18 (window 0.5 ns; run 16:
  `s_axi_rdata[24]`, 0.610 ns); not traced.
- Run 18's ECO router opened 70 nets that the round had not asked it to
  route, 69 of them clock nets, and the round routed them again, so the
  tree's wires after the round are not those that the tree stage judged. Run
  20's two rounds opened 85 and 78 clock nets, and its second round took
  setup from -0.014 to -0.141 ns while it changed no cell on a clock net.
  A full route over the last round's wires (the first route's thirteen
  passes) was tried on run 19's ECO database: 274 markers became 90 in nine
  passes, and the first guides-tiles pass then ran over 17 minutes on one
  worker and was stopped (`runs/run20.rst`).
- The earlier ECO stages made timing worse. Run 15's first round went from setup
  +0.042 ns to -2.074 ns: with `buf_1` and `buf_2` barred, its electrical
  repair took `dlygate4sd3_1` as a fanout buffer, judged without wire
  (`runs/run15.rst`). 9c02a0c bars the delay cells as well; no round has
  run with it. The same round's hold fell to -0.106 ns at the fast corner
  on paths into the SRAMs' BIST address pins, which were not traced. Its
  second round stopped in the router (DRT-0206) with 87 clock nets whose
  pins it had not reached, though it had routed none of them again; no
  second ECO round finished in runs 13 to 15.
  Run 13's first round went from setup
  -0.182 ns to -1.237 ns, rerouting 508 nets whole, 9 of them clock nets
  (`runs/run13.rst`). Run 14's first round routes no clock net again and
  keeps the wires of diode nets, but went from -0.260 ns to -6.214 ns,
  because its electrical repair buffered for fanout with `buf_1` cells
  judged without wire (`runs/run14.rst`); those fanout misses came from the
  global-route stage's diodes, which run 15 repairs before detailed
  routing (8 fanout misses in its first round, against 48).
- Diodes in place of jumpers at global route left 384 antenna nets after
  the first route, against 413 with jumpers, and cost 0.044 ns of setup
  and 0.085 ns of fast-corner hold at the end of the stage (run 14). The
  diodes also load clock nets, which no repair touches: in run 15
  `clkbuf_5_29__f_tap_clock` drives eight registers and three diodes
  (fanout 11 in the flow's report; sign-off's fanout check passed it).
- The new ECO stage was tried for one round on run 9's database (633 nets,
  its route at 69 markers after six passes when the trial's time ran out);
  timing after its route and its later rounds were not measured.
- The new metal fill (641d880) was judged on run 9's final layout only: there
  sign-off's DRC passes every density and fill item and fails only on run
  9's 100 routing markers (`runs/metal_fill.rst`). Metal5's lowest 800 um
  window has 26.2 % against 25 %.
- Mutants 4, 96 and 101 need an SRAM fault that the kit's model cannot
  give. Mutants 9 and 16 are argued equivalent at the ports without a
  proof: 9 sets memory BIST's pass register on an abort, which the TAP
  reads only together with done, and done is 0 after an abort; 16 holds the
  decoders' clock gate open, so their stage registers load again from the
  transport register, which changes only with a valid line.
- The bench's runs use the two-engine build. The four-engine build has no
  target in the Makefile or the sign-off settings; its twelve runs were run
  by hand once, at 98df047, and passed. The bench is at its limit of twelve
  runs, so new cases join existing runs (`test=tap` is the longest, at about
  126,000 cycles). LOGREAD always leaves 13 tck cycles between Update-DR and
  Capture-DR, so the 8-cycle minimum is not tested at its limit. The
  expected log entries come from the bench's own March C- model, which
  takes elements 1 and 2 upward and 3 and 4 downward, solid patterns and
  one pulse a write at the default codes, because the interface document
  does not give these.
- STATUS bit 6 (every retry queue empty) is read by the bench only where
  the queues are empty; no check reads it while an entry is queued or
  being drained, so a bit that rises before the last drain ends would not
  be seen. The drain order itself is checked: in `test=retry` every drain
  pulse of the 253 queued entries must come before the next line is read.
- The random-start runs use their own models of the clock gate and clock
  multiplexer (`tb/nvmc_kit_cells.sv`), since the kit's Verilog leaves
  Verilator's timing-check nets undriven.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench (twelve runs) |
| `views/bank/` | bank interface model and its Liberty views at three corners |
| `model/` | Python reference model, Murphi models |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by the Makefile |
| `signoff/` | sign-off configuration, locked limits, open items |
| `scripts/`, `tests/` | the project's own checks and their inputs |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
