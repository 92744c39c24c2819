Runs
====

The table below lists every run of the flow on the complete RTL. WNS, TNS and
hold are the placed figures at the slow corner with ideal clocks, 5 % OCV and
the 0.26 ns and 0.05 ns uncertainties. Overflow is the global placement
overflow at its last timing-driven update (about 0.19 in every run). The
final overflow was 0.100 in run 4 and 0.099 in run 5. Area is the placed
standard-cell area without fill and decap. The DRC column holds the router's own markers. Runs 1 to 4
have four write engines and runs 5 to 9 have two. Runs 7 to 9 differ in
what their columns hold, as described below the table.

===  ==================  =========  =========  =========  ========  =====  ==========  =============
Run  Stage reached       WNS (ns)   TNS (ns)   Hold (ns)  Overflow  DRC    Area (um2)  Commit
===  ==================  =========  =========  =========  ========  =====  ==========  =============
1    global placement    n/a        n/a        n/a        0.194     n/a    n/a         not committed
2    placement (failed)  -19.209    -773.3     -0.589     0.193     n/a    n/a         not committed
3    placement           -1.556     -636.5     -0.599     0.193     n/a    1,083,000   not committed
4    placement           -0.936     -16.8      -0.609     0.192     n/a    1,084,884   not committed
5    placement           -0.261     -4.3       -0.590     0.192     n/a    899,687     not committed
6    placement (CI)      -0.261     -4.3       -0.590     0.192     n/a    899,687     a0d2fda
7    global route        -5.424     -863.9     -0.952     18        n/a    n/a         a0d2fda
8    detailed route      -0.931     -55.4      -0.193     0         52615  1,033,881   31fb11b
     (stopped)
8b   detailed route,     -3.009     -267.6     -0.231     0         274    1,033,881   31fb11b
     five passes
9    detailed route      -0.580     -8.5       -0.232     0         31     n/a         d7f003a
     (stopped)
9    sign-off (GDS)      -4.190     -747.6     -0.934     0         975    1,094,980   b4af6ca
     (resumed)
10   global route        0.260      0.0        -0.555     0         n/a    n/a         b5ad5ac
     (stopped)
11   global route        0.212      0.0        -0.567     0         n/a    n/a         a76b2a0 to
     (stopped)                                                                          088a076
12   detailed route      -0.375     -1.8       0.050      0         198    n/a         41545ab
     (machine lost)
13   ECO round 1         -1.237     -6.1       -0.263     0         10     n/a         41545ab,
                                                                                        31bbc61
14   ECO round 1         -6.214     -852.0     -0.072     0         78     n/a         c9e97ee,
                                                                                        8be857a
15   ECO round 1         -2.074     -83.6      -0.130     0         6      n/a         ac8b367
16   sign-off (GDS)      0.024      0.0        -0.012     0         247    1,126,410   7791857,
     one ECO round                                                                      0c3c3fa
17   global route        0.069      0.0        -0.560     0         n/a    n/a         c9cd194,
     (stopped)                                                                          d6ccb3c
18   sign-off (GDS)      0.099      0.0        0.041      0         36     1,128,860   405e48d
     one ECO round
19   sign-off (GDS)      -0.161     -0.197     0.007      0         130    1,112,900   359dbbe
     one ECO round
20   sign-off (GDS)      -0.144     -0.156     0.034      0         81     1,097,638   98df047,
     two ECO rounds                                                                     5eabaf5
===  ==================  =========  =========  =========  ========  =====  ==========  =============

Run 1 is described in global_placement.rst, runs 2 to 4 in
scan_and_repair.rst, and the floorplan figures of run 4 and the failure run
of the floorplan check in floorplan_check.rst. engines.rst compares runs 4
and 5 and records the choice of two write engines.

Run 6 is `make ci` in a clean clone at commit a0d2fda, with an empty HOME. It
passed in 15 min 39 s: lock, design, bench (16 of 16), mutants (27 of 30 and
17 of 20), goals, the reference model's 43 tests, the flow through placement,
`signoff run --early` (sdc, constrained and exceptions in all three modes)
and the floorplan check (131,124 passed, 0 failed). Its placed figures equal
those of run 5, which was made on the same RTL before it was committed.

Run 7 took run 5's placement through the clock tree, spares, decap and
global route and was stopped in the repair after global route; it is
described in backend_trial.rst. Its overflow column is the global route's.

Run 8 went from synthesis through global route with no overflow and was
stopped in detailed routing after its second pass; its figures are those
after global route (slow corner setup, fast corner hold, routed estimates),
the DRC column holds the router's markers after the second pass, and the
area is the sign-off placement check's cell area. Run 8b routed a copy of
run 8's globally routed database with plain fill in the rows, bounded to
five passes; its timing is sign-off's on the extracted database (setup at
the slow corner, hold at the fast one), and its DRC column the router's
markers after the fifth pass. Both are described in full_pass.rst, with the
sign-off runs on their databases.

Run 9 is ``make signoff`` from a clean checkout, described in run9.rst. Its
first row gives the flow's routed estimates after global route and its
repair (setup at the slow corner, hold at the fast one), its overflow the
global route's, and its DRC column the router's markers after the first
detailed route's thirteenth pass, before the antenna repair; it was
stopped there for time. The second row is the same run resumed through the
ECO stage, the final views, the GDS and sign-off: its timing is sign-off's
on the final database (setup at the slow corner, the worst hold of all
corners, which is also at the slow one), its DRC column the router's
markers after the ECO stage's route, and its area sign-off's cell area.

Run 10 is the first run of the RTL and flow changes after run 9, described in
run10.rst. Its timing columns are the placed figures (slow corner, ideal
clocks, the fitted wire estimates), and its overflow the first global
route's, which cleared after 17 extra iterations. It stopped in the
global-route stage's hold repair with GRT-0232 in three attempts.

Run 11 takes run 10's RTL through routability-driven placement, the SRAM
clock lead in the tree stage and the reworked global-route stage, described
in run11.rst. Its timing columns are the placed figures, its overflow the
first global route's (none after its extra iterations). Two attempts of the
global-route stage stopped with GRT-0183 (in the first repair round, then
in the antenna repair after it), and a third with the antenna repair ahead
of the repair round (088a076) stopped with EST-0104 at the repair round.

Run 12 takes run 11's tree database through the global-route stage in
sessions (4c48290 to 41545ab) and into the first detailed route, described
in run12.rst. Its timing columns are the figures at the end of the
global-route stage (setup and TNS at the slow corner, hold the worst of
both corners, which is the fast one), its overflow the global route's, and
its DRC column the router's markers after the eleventh pass of the
first detailed route. The machine that held its build was replaced during that
route.

Run 13 repeats run 12 from an empty build folder, described in run13.rst.
Its timing columns are the ECO stage's first round on its own extraction
(setup and TNS at the slow corner, hold the worst of both corners, the
fast one), its overflow the global route's, and its DRC column the router's
markers at the end of that round.

Run 14 builds the same design again on a slower machine, with antenna
diodes only at global route and the ECO stage changed at the causes run 13
showed, described in run14.rst. Its columns hold what run 13's hold: the
first ECO round on its own extraction, the global route's overflow and the
router's markers at the end of that round. Its hold column is the slow
corner's (-0.072 ns); the fast corner's is -0.039 ns.

Run 15 restarts run 14's build folder after func mode's repair rounds, with
the test modes and the antenna diodes' nets repaired at global route,
described in run15.rst. Its columns hold what run 14's hold. Its hold
column is the slow corner's (-0.130 ns); the fast corner's is -0.106 ns.
Its first detailed route, before the ECO stage, had setup +0.042 ns and
hold +0.093 ns (slow) and -0.024 ns (fast) on its extraction, and 41
markers.

Run 16 restarts run 15's build folder from its filled first route and runs
one ECO round, the final stage, the GDS and the whole sign-off, described
in run16.rst. Its setup and hold columns are sign-off's (hold at the fast
corner), its DRC column the router's markers at the end of the ECO round,
and its area sign-off's cell area.

Run 17 starts from an empty build folder in a worktree of c9cd194, with the
state machines synthesised as written and placement blockages at the SRAM
pin-edge corners, described in run17.rst. Its columns hold the placed
figures, like runs 10 and 11, and the first global route's overflow; it
stopped twice in the first repair round of the global-route stage
(GRT-0183); resumed from the tree with d6ccb3c it finished that round and
stopped at the connectivity check that 92e898f had put after it.

Run 18 is ``make NUM_THREADS=11 ECO_ROUNDS=1 signoff`` from an empty build
folder on a replaced machine, resumed at its ECO round with seven threads
after the session that started it ended, described in run18.rst. Its
timing columns are sign-off's on the final database (setup at the slow
corner, hold the worst of every mode and corner, shift mode at the fast
corner), its overflow the global route's, its DRC column the router
markers that sign-off's routing check counts, and its area sign-off's
cell area.

Run 19 is ``make NUM_THREADS=12 ECO_ROUNDS=1 signoff`` from an empty build
folder at 359dbbe, the first layout of the RTL after its four mends, in one
session of 3 h 9 min, described in run19.rst. Its columns hold what run
18's hold; hold is func mode's at the fast corner.

Run 20 is ``make NUM_THREADS=12 signoff`` from an empty build folder at
98df047, the layout of the test-log mend, described in run20.rst. Its ECO
stage was ended after the second of three rounds, and the final stage, the
GDS and sign-off ran at 5eabaf5, which changed no input of a layout stage.
Its columns hold what run 19's hold.
