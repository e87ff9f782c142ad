# Dinant-LSU

Dinant-LSU is the load-store unit of one core of an out-of-order server processor. It has two load pipes,
a store-address pipe and a store-data port, a 24-entry load queue and a 16-entry store queue, in-order store commit, a
memory-dependence predictor of 4,096 two-bit counters, and a 32 KB, 8-way, write-back data cache with
64-byte lines in 20 SRAM macros. Misses go to the L2 slice over a credit link, and an AXI4-Lite port holds
the control and event registers. The block is one flat level, `lsu`, implemented on ASAP7 cut to seven
metals (M1 to M7) at 900 MHz.

<img src="doc/images/floorplan.png" width="420" alt="floorplan of run route-t">

The picture is the placed database of run route-t (macros, standard cells, and the M6 and M7 supply straps),
drawn by flow/picture.tcl and copied by `make images`. The data macros stand in four columns in the east, each
half's pair facing a 20 um channel, the tag copies at the north edge of the west region and the predictor
copies near the west edge. doc/images/clock.png shows route-t's clock tree and congestion.png the global
router's map.

**The block is not signed off.** The newest build, and the layout handed off, is run route-z: route-x's RTL
(commit 5fa72fe) and flow, with one more step at the end of `make eco` that joins the macro grids' M5
stripes between stacked macros where M5 is free, and a cell swap that sign-off's timing of that metal asked
for (commits 93e5b5c and ec59dca, runs/route-z.rst). It is one `make signoff` in a clean clone of commit
13d6211 with an empty build folder, run without a stop. Its sign-off step (signoff-z) and a run with the release bars on the same database (release-z), both
started at 03:07, were still running when this commit landed: every check finished by then passed, except
rebuilt in signoff-z, which failed on route-x's committed models (six entries in each differ); commit ee9b371
took route-z's views, and release-z's rebuilt passed on them. The project's own `make
check-insertion` fails. Setup and hold are met at every corner in both modes (signoff-z's slack check). On route-x every clock pin
was at or under 53.9 ps at TT and the port registers within 42.8 ps of the mean; signoff-z's clocks check had
not ended at this commit. Two targets are missed: the insertion
delay, 355.9 ps late to the latest core register against 350, and the static IR drop, 5.34% on VDD and 5.30% on VSS against 3% in release-z, under the 5.45% and 5.39%
listed for release 1.1 (route-x: 5.62% and 5.60%). Release 1.1 (commit 3fb8e3e,
run route-u) and release 1.0 (commit 4ad1ad0, run route-l) are described below.

Most of the static drop is strap drop over the data-macro field. The supply stage that moves clock cells off
weakly fed rail ends (flow/eco_supply.tcl, runs/route-y.rst) and the leakage recovery stay outside `make eco`
and CI; `make eco-supply` and `make eco-recover` run them by hand at commit 7819882 and later.

The folder doc/ holds the specification, the interface (every port and register), the integration notes,
the design review and the model-checking record. The folder runs/ holds the table of flow runs and a
record of each run that decided something, and views/ the committed hand-off views.

## Targets and results

The routed figures come from run route-z (runs/route-z.rst) and its sign-off step signoff-z, and the
project's own checks ran in route-z's `make signoff` on the same database. Where route-z's ECO left a figure
as route-x had it, the row says so. runs/signoff.csv holds signoff-x2's figures. The macros have a
typical-only timing model, so paths through them are estimates in every timing figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns, no negative slack | met at every corner in both modes: +0.35 ps at SS, +71.2 ps at TT, +94.9 ps at FF in `func`, as on route-x (route-z before the ECO's cell swaps: -51.1 ps at SS) | signoff-z |
| hold at SS, TT and FF, 8 ps uncertainty | no negative slack | met at every corner in both modes: +12.3 ps at SS, +12.1 ps at TT, +5.2 ps at FF in `func` and the same in `shift` (route-x +5.1 ps at FF; route-z before the ECO's hold step: -10.8 ps) | signoff-z |
| insertion delay at SS with OCV, core / through the divider | 350 / 420 ps | core missed: latest core register 355.9 ps late (331.6 ps midway between early and late; 390.9 ps late before the clock ECO); through the divider 296.6 ps late, met | route-z, `make check-insertion` |
| skew at port registers | 5% of the period (55.6 ps) | met on route-x: 42.8 ps from the mean; route-z not read at this commit (the preview on route-x's copy read 42.624 ps in `func` and 42.823 ps in `shift` at SS, 0.008 ps over route-x's in each) | signoff-x2, preview |
| clock-pin slew at TT | 60 ps | met on route-x: 53.9 ps at the worst clock pin (74.4 ps before the clock ECO); route-z's clocks check not read at this commit | signoff-x2 |
| data-pin slew, load and fanout | Liberty's limits (320 ps) | met at every corner, every port buffered | signoff-z |
| routing | no violation | no violation: the router ends with none and sign-off's routing check finds none | route-z, signoff-z |
| GDS, DRC and LVS | clean | sign-off's drc and lvs pass (fakeram macros as black boxes) | signoff-z |
| dual-load throughput | at least 2,000 loads per 1,000 cycles | 2,000 | bench `+test=workload`, signoff-z |
| load plus store commit throughput | at least 2,000 per 1,000 cycles | 2,000 on an 8-byte store and a load allocated every cycle, with the ROB's ports registered on both sides (route-u's RTL: 1,882) | bench `+test=workload`, signoff-z |
| isolated narrow stores (a limit of the unmasked macros) | reported | 500 per 1,000 cycles | bench `+test=workload`, signoff-z |
| coverage | 90% of lines and branches | 99.7% / 99.4%, every mutant killed | signoff-z |
| idle standard-cell power over 1,000 idle cycles, judged at TT | at most 15% of the workload's | 14.1% at TT (2.208 of 15.701 mW, extracted parasitics, clocks propagated); at SS, not judged, the same windows gave 26.1% on route-t, where leakage at 100 C dominates the idle window | route-z `make check-idle`, route-t `make idle-ss` |
| SLVT share of instances | at most 32% | 13.2% (10,306 of 78,003) | route-z, `make check-slvt` |
| static IR drop per rail | 3% | fails: 5.3437% on VDD (33.7 mV), 5.301% on VSS (33.4 mV), fed at all 164 supply pins of each net, at the kit's macro power (66.01 mW in all); under the 5.45% and 5.39% listed for release 1.1 (route-x: 5.62% and 5.60%) | release-z |
| M6 / M7 strap track share | at most 15% / 25% | 14.2% / 24.9% | route-z, `make check-straps` |
| outline and starting utilization | 1.2:1 at 48%, die at most 55,600 um2 | 1.2000:1, 48.35%, 257.256 x 214.380 um (55,151 um2) | route-z, `make check-outline`, signoff-z |
| scan | 12 chains | 12 chains of 906 or 907 flip-flops; 1,035 shifts through every chain pass on the final netlist | route-z, `make check-scan` |
| hand-off views | built and held to the committed ones | LEF, late and early Liberty at SS and FF and both SDC files match (sign-off's rebuilt in release-z, after route-z's views were committed; signoff-z ran on route-x's committed models, which differ from route-z's in six entries each); each model within 2.0 ps of the block at its ports, early and late arcs | release-z, route-z `make compare-views` |
| size | reported (the requirements' 50,000 cells was an estimate) | 71,585 cells from synthesis at `SQ_DEPTH` 16 as sign-off counts them; 78,003 placed cells in the final database | signoff-z |
| no shape on M8, M9, V7, V8 | none | none among 1,133,454 shapes of the final GDS | route-z, `make check-gds` |

## Pictures

| clock tree (route-t) | congestion at global route (route-t) |
|---|---|
| <img src="doc/images/clock.png" width="380" alt="clock tree"> | <img src="doc/images/congestion.png" width="380" alt="congestion map"> |

doc/images/routed.png is route-x's routed layout as the final stage wrote it, before the ECO, from
flow/picture.tcl.

The clock picture shows the nets of the tree that drive buffers and gates (yellow), with clock buffers in red
and gates in magenta, over the placement; the leaf nets to the registers are left out. The congestion picture
is the global router's map, which counts the macros' blockages and the layer adjustment as used tracks.

## Status

The RTL was frozen at commit d93d2ef (runs/rtl-freeze.rst). Later RTL changes need a reason from a report, a
review finding or a failing test. One has been made since: commit 5fa72fe removes a cycle from the store-queue
loop, which the workload run with the specification's ROB failed at 1,882 loads and store commits per 1,000
cycles.

Closed:

- Specification, interface, integration notes and the design review table (doc/). The specification states
  the stacking gap of the data macros, the clock-tree plan with the figures that chose it, the corner at which
  the idle ratio is judged, and the size as measured.
- Murphi models of the L2 link and of the load/store pipeline, run by `make model` (outside CI).
- Full-size RTL and its self-checking testbench: twelve runs pass at `SQ_DEPTH` 16, 24 and 32, and sign-off's
  lock, design, bench, mutant and coverage checks pass (coverage 99.7% of lines and 99.4% of branches). Since
  commit 4b7fd80 the miss run orders reads behind writebacks of their set in every pair of miss entries, and
  a dropped same-set flag update in any pair fails it (runs/rtl-freeze.rst). The testbench's ROB retires two
  cycles after a completion and allocates two cycles after a store credit, as the specification's loops
  assume, and the workload holds an 8-byte store and a load every cycle for 1,500 cycles. The commit run
  checks a lone full store's credit 5 cycles and a partial one's 6 cycles after retirement. Sign-off's
  gate-level runs pass on route-z's synthesis and final netlists (signoff-z).
- Size is reported, not a target: the requirements' 50,000 cells was an estimate, and at `SQ_DEPTH` 16 the
  frozen RTL synthesizes to about 71,000 standard cells with nothing padded or cut.
- The full flow to a routed GDS on the seven-metal stack from a clean checkout: `make signoff` from an
  empty build folder, once without a stop on commit e9b3f93 (route-u, 3 h 34 min, runs/route-u.rst), and on
  route-x's RTL and flow with two restarts at the tree stage in the same clone (runs/route-x.rst), and
  once without a stop on commit 13d6211 (route-z, runs/route-z.rst), with stage rules that
  follow their inputs' content (runs/make-stamps.rst). It repeats exactly at its pinned thread counts:
  route-u repeated route-t's figures through the route stage and the cell swaps, and route-z route-x's through
  the final stage.
- Routing: no violation. The stacked data macros stand 0.576 um apart.
- Setup and hold at every corner in both modes (signoff-z). The ECO swaps data-path cells to SLVT (608 on
  route-x and route-z), clocks registers still short of setup later (none needed), and repairs hold with delay
  cells on the routed database.
- Clock-pin slew: the worst clock pin at 53.9 ps at TT against 60 (signoff-x2; 74.4 ps before the clock ECO). Leaf
  buffers stand in the middle of their registers, far-sink buffers are BUFx4, and the route stage holds every
  clock cell in place through its repair rounds, so the tree that the detailed router builds is the one
  judged at the tree stage (runs/route-t.rst).
- Skew at port registers: 42.8 ps against 55.6 (signoff-x2), with the L2 link's clock gates on a branch of
  their own from the root cluster, a copy of a link gate for a far cluster of its registers, and wide gates
  balanced branch by branch (runs/tree-e.rst, runs/route-x.rst).
- The ECO on the routed database (`make eco`): clock pins over their targets (three edits on route-x and
  route-z), setup by SLVT swaps and then by later capture clocks, hold by delay cells, then supply metal
  joining the macro grids' M5 stripes between stacked macros (143 pieces on route-z) and one cell swap. Its incremental detailed routes
  run without the tree's non-default rules and retry a DRT-1231 stop (route-u routed both with no violation).
- Data-pin slew, load and fanout at every corner: repair at global route keeps 35% of each limit in hand and
  runs again after the setup rounds (route-k: 27 pins over at SS).
- Hold at scan inputs: the chains are stitched again by clock branch after the tree, and hold is repaired with
  the kit's delay cells before routing.
- Every port is buffered, `scan_in[0]` included.
- Idle power: 14.1% of the workload's standard-cell power at TT (limit 15%, route-z, with the tree's clocks
  propagated).
- The hand-off views (`make views`): GDS, LEF abstract, late and early Liberty at SS and FF (the earliest
  clock-to-output in the early models, read with `read_liberty -min`), netlists, SPEF and SDC, with the
  committed LEF, models and SDC held to the rebuilt ones by sign-off and each model within 2.0 ps of the block
  at its ports in both its early and its late arcs. `make power-report` and `make macro-power` report power by
  unit and edge, and each macro against the specification's figure, from a sign-off run.
- Own checks, each seen to fail on a damaged input: scan shift, four-state resets, idle power, GDS layers,
  strap shares, SLVT share, outline, the floorplan (the stacking gap among its rules), the LEF abstract and the
  models against the block. The CI floorplan check stitches the chains on a copy of the global placement and
  fails on a chain count other than 12 or on broken or unbalanced chains (runs/ci-chains.rst). `make
  check-insertion` judges the late arrival and fails on route-z (355.9 ps against 350).

Open (each failure of sign-off is a row of signoff/pending):

- Insertion delay with OCV: route-z's latest core register arrives at 355.9 ps late against 350 (331.6 ps
  midway), as on route-x, after the clock ECO took it from 390.9 ps. The tree stage balances on late arrivals with chains
  stopped at 350 ps, and the clock ECO aims at 347 ps late. On route-x's placement the cache_state sets of the
  north-east data-macro field, behind lifted gates, set the tail of the tree. One layout attempt has been made
  at the late aim; route-u's 341.6 ps midway was about 358.7 ps late by the derate alone, and more by the
  slews (runs/route-x.rst).

- Static IR drop: 5.34% on VDD and 5.30% on VSS against 3% (release-z on route-z), under the 5.45% and 5.39%
  listed for release 1.1 (signoff-u) and route-x's 5.62% and 5.60% (signoff-x2). The grid is fed at every supply pin, at the kit's
  macro power (66.01 mW). The drop lies along the straps at their shares (M6 14.2%, M7 24.9%). 3% would need
  about 2.6 times the M7 metal, about 66% of its tracks (runs/grid-c.rst), so the requirements conflict here.
  The attempts are recorded: route-m's grid fed at the M7 ends (12.6% at the old macro power, 6.8%/7.6% at the
  corrected one), the grid at its shares fed at every pin (route-q 5.6%/5.5%, and the same on route-t, route-tx
  and route-u), the supply stage for weakly fed rail ends (route-y, not laid out) and the macro grids' M5
  joined between stacked macros (route-z). The worst nodes are clock buffers on rail ends beside macro halos,
  where every M5 track is taken.
- The clock ECO's gate lift has never been routed. Run eco-c gave the stage targets below route-tx's figures
  (49 ps and 336 ps) on a copy of its database: seven edits, two of them registers hung on a nearby leaf net,
  routed with no violation, the latest register went from 341.6 to 330.2 ps, and sign-off's slack and clocks
  checks passed, but the worst clock pin ended at 51.2 ps against its 49 ps target, since the stage judges on
  placement estimates and does not iterate on the routed figures (runs/eco-c.rst). The setup ECO's later
  capture clocks refuse a group whose late clock arrival would pass the clock ECO's aim, but a clock ECO run
  after them can still take part of them back.
  On route-w's placement the clock ECO sized one tree driver twice, to two different cells, and both of its
  incremental routes there ended with violations after a pin-access stop (runs/route-w.rst).
- CI took 1,663 s (28 minutes) on the landing of e9b3f93 against its aim of 20 minutes, most of it in the
  first timing-driven iteration of global placement (see Use). Keeping the synthesis buffers took that stage
  from 20 to 13 minutes (runs place-h and route-w), but route-w's clean build with that change stopped in the
  clock ECO with 79 routing violations, after the ECO had sized one clock driver twice, so the flow still
  removes them (runs/route-w.rst). `make -j2 ci` in a clean clone of commit 42ebc1c passed in 1,559 s on an
  otherwise idle machine, and one of 2da73db in 1,649 s and one of 5ae1f42 in 1,989 s, both beside route-x's
  build.
- Flat timing across a hierarchy does not apply: the block is one level.

## Release 1.1

Release 1.1 is commit 3fb8e3e, which carries no tag in the repository. Since release 1.0 the flow
moves leaf clock buffers to the middle of their registers, uses BUFx4 far-sink buffers, hangs late
register-enable gates one level up the tree and holds the clock cells through the route stage's repairs.
`make eco` mends clock pins, clocks short capture registers later and repairs hold with delay cells, all on the
routed database. The supply grid stands at its track shares and is fed at every supply pin, the macros draw
their models' power, and the hand-off adds early Liberty models beside the late ones. The views stage no
longer repeats sign-off's power and drop run, so a clean `make signoff` now takes 3 h 34 min (431 minutes
before).

Its build is run route-u: `make signoff` in a clean clone of commit e9b3f93 with an empty build folder, which
ran without a stop. A 4-thread run shared the machine during its first hour. Its sign-off step (signoff-u)
ended SIGNOFF FAIL, since the committed views were still route-tx's. They lie up to 2.73 ps from route-u's at
the ports, so rebuilt and the two model faults failed, and ir was open. Commit a26af02 took route-u's views.
From e9b3f93 to the release commit the committed views, the pending row, the documents, the run records and
two report scripts changed, and flow/eco_clock.tcl, whose insertion target became settable with the same
default. None of these changes touches the build. release-u ran in route-u's clone brought to a26af02, and
after it only the README, the integration notes and the run records changed.

| run | commit | verdict |
|---|---|---|
| signoff-u, the sign-off step of route-u's `make signoff` | e9b3f93 | SIGNOFF FAIL: 28 checks pass; rebuilt and faults fail on route-tx's committed views; ir open |
| release-u, `signoff run signoff/lsu.toml --release` on route-u's database | a26af02 | SIGNOFF FAIL: 30 checks pass, rebuilt, faults and record among them; ir fails on its row of signoff/pending; frozen, antenna and levels have nothing to judge |

Nothing is signed off, since only SIGNOFF PASS would be. The static IR drop (5.45% on VDD and 5.39% on VSS
against 3%) is open, and its row in signoff/pending gives the cause and the bound. After the release,
`make check-idle` was changed to time the built tree with propagated clocks. On route-u it then reads
14.1% where the release's own run read 13.9%, and it still passes (runs/route-u.rst).

## Release 1.0

Release 1.0 is commit 4ad1ad0, which carries no tag in the repository. It contains the frozen RTL (d93d2ef), the testbench and
reference model, the constraints of both modes, the flow and its own checks, the committed views of route-l
(LEF abstract, Liberty at SS and FF, SDC of both modes), the documents and the run records. `make signoff`
rebuilds from these files the database, GDS, netlists, SPEF and power reports, and judges them.

The database is route-l's. A clean clone of commit e0553a7 with an empty build folder ran `make signoff`,
which stopped at the global-route stage (DPL-0036 on one repair buffer). Commit e2d3e9c retried that
legalization with a wider window, and `make signoff` went on in the same clone, whose content stamps rebuilt
the global-route stage and everything after it. From e2d3e9c to the release commit only the committed views,
the pending list, the documents, the run records and the power report's run label changed, none of them an
input of a flow stage.

A second clean clone, of the release commit itself, ran `make signoff` without a stop on a later machine
(clean-v1). It repeated route-l through the ECO, 524 swaps included, and then the machine was replaced, which
ended the run before its views and sign-off step; it has no verdict of its own. Run route-m is the first
`make signoff` that ran from an empty build folder to its verdict without a stop.

| run | commit | verdict |
|---|---|---|
| signoff-f, the sign-off step of `make signoff` | e2d3e9c | SIGNOFF FAIL: 25 checks pass; rebuilt and faults fail on the models still committed from route-k, electrical on a pending row with nothing left under it; ir, slack and clocks open |
| signoff-g, `signoff run signoff/lsu.toml --record` | 8b99a65 | SIGNOFF OPEN: 27 checks pass; ir, slack and clocks open, each failing item on signoff/pending; its figures are in runs/signoff.csv |
| release-y, `signoff run signoff/lsu.toml --release` | 8b99a65 | SIGNOFF FAIL: 28 checks pass; ir, slack and clocks fail, each on a row of signoff/pending; frozen, antenna and levels have nothing to judge |
| release-m, `signoff run signoff/lsu.toml --release` on route-m's database (after the release) | 1f24c13 | SIGNOFF FAIL: 29 checks pass; ir and clocks (the clock-pin slew) fail, each on a row of signoff/pending |

Nothing is signed off, since only SIGNOFF PASS would be. Release 1.0's own figures are in runs/route-l.rst.
Run route-m, on the flow after the release, met the port skew and hold that release 1.0 missed, and left the
clock slew (three pins at 61.0 ps) and the insertion delay (362.0 ps) open, which route-t (Targets and
results) meets.

## Tools

The project needs the installed `signoff` command (the sign-off checks; only SIGNOFF PASS counts as signed
off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and rumur (for `make model`).

## Use

The CI test command is `make -j2 ci`, which runs the source checks beside the flow. CI passed in 1,663 s on
the landing of commit e9b3f93 (2,128 s at commit 9de2761, the first time with the two side by side). Most of
that time is global placement: 36 minutes in route-m's clean build (13:50 to 14:26 by its log files). Its 18
routability iterations are not the cause: without them the placer took as long (run place-g, 1,638 s). The
first of its two timing-driven iterations is: the build's log, stamped as its lines arrived, shows that
iteration's repair (68,488 nets to check, +7.9% area) running from before 13:58:18 until 14:20:08 on about one
core, and the second iteration's from 14:23:27 to 14:25:30 (the tool buffers its output, so each time is when
a line arrived, not when it was written). CI stays well over its aim of 20 minutes until that repair is made
cheaper or placed elsewhere.

| command | what it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement, sign-off's early check on that database and the floorplan check, which judges the 12 scan chains and their setting on a copy of that database stitched by flow/stitch.tcl |
| `make check` | sign-off's lock, design, bench, mutant and coverage checks only |
| `make model` | the Murphi models of the L2 link and the pipeline (outside CI) |
| `make bench` | the twelve testbench runs in Verilator |
| `make place` | synthesis and the flow through detailed placement, with the layout picture |
| `make cts`, `make route`, `make final` | the clock tree, the global and detailed route, and the final database with its GDS and picture |
| `make eco` | the ECO on the routed database, each step in a session of its own: clock pins over 57 ps at TT or later than 347 ps late at SS mended by moving, sizing or re-hanging their leaf driver (flow/eco_clock.tcl); data-path cells on failing setup paths swapped to SLVT and input paths that miss hold against sign-off's reference swapped to RVT (flow/eco.tcl); registers still short of setup clocked later by buffers on their leaf net, then hold repaired with delay cells (flow/eco_repair.tcl); the macro grids' M5 stripes joined across the rows between stacked macros where M5 is free, supply metal only (flow/eco_grid.tcl), then the cell swaps that sign-off's timing of that metal asked for (flow/eco_grid_swaps.tsv); the GDS streamed again. `make eco-clock`, `make eco-setup`, `make eco-hold` and `make eco-grid` run one step |
| `make views` | the hand-off views (GDS, LEF abstract, late and early Liberty at SS and FF, netlists, SPEF, SDC), one session a corner, checked against the block; `make views-update` copies the committed ones; `make power-report` adds the power and drop reports from the last sign-off run |
| `make pictures`, `make images` | the floorplan, clock-tree and congestion pictures, and their copies in doc/images |
| `make own-checks` | the project's own checks: `check-scan`, `four-state`, `check-idle`, `check-gds`, `check-straps`, `check-slvt`, `check-outline`, `check-insertion`; `make idle-ss` reports the idle ratio at SS too |
| `make signoff` | everything from the sources to the GDS and views (both corners' sessions side by side), then `signoff run` beside the own checks, then `make power-report` (3 h 34 min on route-u) |
| `make macro-power` | each macro's power in the last sign-off run against the specification's figure |
