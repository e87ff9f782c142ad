# Dinant-LSU

Dinant-LSU is the load-store unit of one core of an out-of-order server processor. It has two load pipes,
a store-address pipe and a store-data port, a 24-entry load queue and a 16-entry store queue, in-order store commit, a
memory-dependence predictor of 4,096 two-bit counters, and a 32 KB, 8-way, write-back data cache with
64-byte lines in 20 SRAM macros. Misses go to the L2 slice over a credit link, and an AXI4-Lite port holds
the control and event registers. The block is one flat level, `lsu`, implemented on ASAP7 cut to seven
metals (M1 to M7) at 900 MHz.

<img src="doc/images/floorplan.png" width="420" alt="floorplan of run route-m">

The picture is the placed database of run route-m (macros, standard cells, and the M6 and M7 supply straps),
drawn by flow/picture.tcl and copied by `make images`; route-m repeats the placement of route-k and route-l
exactly. The data macros stand in four columns in the east, each half's pair facing a 20 um channel, the tag
copies at the north edge of the west region and the predictor copies near the west edge. doc/images/clock.png
shows route-m's clock tree and congestion.png the global router's map.

**The block is not signed off.** Run route-m is `make signoff`, once, from a clean clone of commit f95b911
with an empty build folder (runs/route-m.rst). Its sign-off step (run signoff-m) ends SIGNOFF OPEN:
29 checks pass, and two fail, each on a row of signoff/pending: the static IR drop (12.6% against 3%)
and the clock-pin slew (3 of 10,882 clock pins at 61.0 ps at TT against 60). Setup and hold are met at every
corner in both modes, and the port registers' skew is within its limit. The insertion delay fails the
project's own check (362.0 ps against 350). With the release bars on the same database (release-m) the same
two items fail and the other 29 checks pass. Release 1.0 (commit 4ad1ad0, run route-l) is described below.

The folder doc/ holds the specification, the interface (every port and register), the integration notes,
the design review and the model-checking record. The folder runs/ holds the table of flow runs and a
record of each run that decided something, and views/ the committed hand-off views.

## Targets and results

The routed figures come from run route-m: the frozen RTL of commit d93d2ef, built from a clean clone of
commit f95b911 by `make signoff` (runs/route-m.rst). Sign-off's figures come from that `make signoff`'s own
sign-off step (signoff-m) and from `signoff run signoff/lsu.toml --record` on the same database (record-m,
whose figures are in runs/signoff.csv); the project's own checks come from the same `make signoff`. The
macros have a typical-only timing model, so paths through them are estimates in every timing figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns, no negative slack | met at every corner in both modes: +0.05 ps at SS, +67.9 ps at TT, +91.0 ps at FF in `func` (route-l: +2.6 ps at SS) | signoff-m, record-m |
| hold at SS, TT and FF, 8 ps uncertainty | no negative slack | met at every corner in both modes: +11.3 ps at SS, +10.4 ps at TT, +1.9 ps at FF in `func`; +11.8, +7.4 and +1.9 ps in `shift` (route-l: -0.2 ps at FF) | signoff-m, record-m |
| insertion delay, core / through the divider | 350 / 420 ps | fails: latest core register 362.0 ps (min 252.9, mean 288.9), divided clock latest 298.7 ps, at SS with extracted parasitics, 12.0 ps over (route-l: 357.9) | route-m, `make check-insertion` |
| skew at port registers | 5% of the period (55.6 ps) | met: 32.7 ps from the mean at SS, the most of any corner (route-l: 62.7 ps at SS) | signoff-m |
| clock-pin slew at TT | 60 ps | fails: 3 of 10,882 clock pins over, worst 61.0 ps, registers of pipe 0's S2 address on one leaf net (route-l: 14 at 91.2 ps) | signoff-m |
| data-pin slew, load and fanout | Liberty's limits (320 ps) | met at every corner, every port buffered | signoff-m |
| routing | no violation | no violation: the router ends with none and sign-off's routing check finds none; no overflow at global route | route-m, signoff-m |
| GDS, DRC and LVS | clean | sign-off's drc and lvs pass (fakeram macros as black boxes) | signoff-m |
| dual-load throughput | at least 2,000 loads per 1,000 cycles | 2,000 | bench `+test=workload`, record-m |
| load plus store commit throughput | at least 2,000 per 1,000 cycles | 2,000 | bench `+test=workload`, record-m |
| isolated narrow stores (a limit of the unmasked macros) | reported | 500 per 1,000 cycles | bench `+test=workload`, record-m |
| coverage | 90% of lines and branches | 99.7% / 99.4% | signoff-m |
| idle standard-cell power over 1,000 idle cycles, judged at TT | at most 15% of the workload's | 13.6% (2.203 of 16.255 mW, extracted parasitics) | route-m, `make check-idle` |
| SLVT share of instances | at most 32% | 12.8% (10,037 of 78,318) | route-m, `make check-slvt` |
| static IR drop per rail | 3% | fails: 12.63% on VDD, 12.49% on VSS (79.6 mV beside a data macro at mid-height), with sign-off feeding the M7 pins only | signoff-m |
| M6 / M7 strap track share | at most 15% / 25% | 8.5% / 23.5% | route-m, `make check-straps` |
| outline and starting utilization | 1.2:1 at 48%, die at most 55,600 um2 | 1.2000:1, 48.42%, 256.932 x 214.110 um (55,012 um2) | route-m, `make check-outline`, signoff-m |
| scan | 12 chains | 12 chains of 906 or 907 flip-flops, each behind a buffer at both ports; 1,035 shifts through every chain pass on the final netlist | route-m, `make check-scan` |
| hand-off views | built and held to the committed ones | LEF, SS and FF Liberty and both SDC files match (sign-off's rebuilt); each model within 2.0 ps of the block at its ports | signoff-m, route-m `make compare-views` |
| size | reported (the requirements' 50,000 cells was an estimate) | 71,248 cells from synthesis at `SQ_DEPTH` 16 as sign-off counts them; 78,318 placed cells in the final database | route-m, signoff-m |
| no shape on M8, M9, V7, V8 | none | none among 1,131,473 shapes of the final GDS | route-m, `make check-gds` |

## Pictures

| clock tree (route-m) | congestion at global route (route-m) |
|---|---|
| <img src="doc/images/clock.png" width="380" alt="clock tree"> | <img src="doc/images/congestion.png" width="380" alt="congestion map"> |

The clock picture shows the nets of the tree that drive buffers and gates (yellow), with clock buffers in red
and gates in magenta, over the placement; the leaf nets to the registers are left out. The congestion picture
is the global router's map, which counts the macros' blockages and the layer adjustment as used tracks.

## Status

The RTL is frozen at commit d93d2ef (runs/rtl-freeze.rst). Later RTL changes need a reason from a report, a
review finding or a failing test.

Closed:

- Specification, interface, integration notes and the design review table (doc/). The specification states
  the stacking gap of the data macros, the clock-tree plan with the figures that chose it, the corner at which
  the idle ratio is judged, and the size as measured.
- Murphi models of the L2 link and of the load/store pipeline, run by `make model` (outside CI).
- Full-size RTL and its self-checking testbench: twelve runs pass at `SQ_DEPTH` 16, 24 and 32, and sign-off's
  lock, design, bench, mutant and coverage checks pass (coverage 99.7% of lines and 99.4% of branches).
- Size is reported, not a target: the requirements' 50,000 cells was an estimate, and at `SQ_DEPTH` 16 the
  frozen RTL synthesizes to about 71,000 standard cells with nothing padded or cut.
- The full flow to a routed GDS on the seven-metal stack from a clean checkout, `make signoff` once from an
  empty build folder (route-m), with stage rules that follow their inputs' content (runs/make-stamps.rst). It
  repeats exactly at its pinned thread counts: route-m's clean build on a new machine gave every figure of its
  first build.
- Routing: no violation. The stacked data macros stand 0.576 um apart.
- Setup at every corner in both modes, with the ECO stage swapping 518 data-path cells to SLVT and leaving the
  clock network alone.
- Hold at every corner in both modes (+1.9 ps at FF): the hold repair before routing lowers each input's
  minimum delay by its clock's reference-register offset against sign-off, so input paths are repaired as
  sign-off times them (route-l missed by 0.2 ps at FF on one input path).
- Skew at port registers: 32.7 ps at SS against 55.6, with the L2 link's clock gates on a branch of their own
  from the root cluster and wide gates balanced branch by branch (runs/tree-e.rst; route-l: 62.7 ps).
- Data-pin slew, load and fanout at every corner: repair at global route keeps 35% of each limit in hand and
  runs again after the setup rounds (route-k: 27 pins over at SS).
- Hold at scan inputs: the chains are stitched again by clock branch after the tree, and hold is repaired with
  the kit's delay cells before routing.
- Every port is buffered, `scan_in[0]` included.
- Idle power: 13.6% of the workload's standard-cell power at TT (limit 15%).
- The hand-off views (`make views`): GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF and SDC, with the
  committed LEF, models and SDC held to the rebuilt ones by sign-off, each model within 2.0 ps of the block at
  its ports, and power and drop reports by unit and edge.
- Own checks, each seen to fail on a damaged input: scan shift, four-state resets, idle power, GDS layers,
  strap shares, SLVT share, outline, the floorplan (the stacking gap among its rules), the LEF abstract and the
  models against the block.

Open (each failure of sign-off is a row of signoff/pending):

- Static IR drop: at the corrected macro power (the kit's models alone), 6.8%/7.6% on route-m's grid (route-p)
  and 5.6%/5.5% on the current grid (route-q, fed at every pin, M6 at 14.2% and M7 at 25.0% of their tracks),
  by `signoff run --only power,ir` on each final database before any ECO (runs/route-q.rst). 3% would need 2.6
  times the M7 metal (runs/grid-c.rst), so the requirements conflict here. The flow at HEAD (grid, route stage,
  feed points, early models) has been built only to the final stage (route-q), not through make signoff; the
  figures elsewhere in this README come from route-m (f95b911).
- Clock-pin slew: 3 of 10,882 clock pins at up to 61.0 ps at TT against 60 (route-m; route-l 14 at 91.2).
  They are registers of pipe 0's S2 address at the far end of one leaf net whose buffer stands 10 to 24 um
  from all its loads, outside its cluster (runs/tree-g.rst). Attempts: far sinks judged on the placement
  estimate (route-l) and on the clock nets' global route (route-m); the far-sink pass repeated, with late
  far-sink buffers fed one level up (tree-f, worse); leaf buffers moved to the middle of their registers with
  BUFx4 far-sink buffers (tree-g, built as route-o on branch tree-o). route-o read 50.0 ps at SS at global
  route against route-m's 65.5, but its route stage's incremental routes raised that to 101.8 ps, and its
  final database has two registers at up to 93.7 ps at TT in sign-off's clocks check (runs/route-o.rst): the clock nets need protecting from
  those incremental routes before that tree can be judged.
- Insertion delay: 362.0 ps to the latest core register at SS against 350 (`make check-insertion`, route-m),
  nine valid and dirty registers of one cache set behind a far-sink buffer. route-o meets it (343.7 ps, the
  same check), but misses hold at FF by 9.3 ps on four register paths in sign-off's slack check and breaks the
  clock-pin slew as above, so route-m stays the reference database and route-o is recorded as an attempt.
- An M1/M2 VSS rail in the top row under the tag copies is fed only along the rails, since the M5 stripes stop
  short of it (found in grid-b); the grid needs a fix there.
- CI takes over 30 minutes against its aim of 20, most of it in the first timing-driven iteration of global
  placement (see Use).
- Flat timing across a hierarchy does not apply: the block is one level.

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
ended the run before its views and sign-off step; it has no verdict of its own. Run route-m (Targets and
results) is the first `make signoff` that ran from an empty build folder to its verdict without a stop.

| run | commit | verdict |
|---|---|---|
| signoff-f, the sign-off step of `make signoff` | e2d3e9c | SIGNOFF FAIL: 25 checks pass; rebuilt and faults fail on the models still committed from route-k, electrical on a pending row with nothing left under it; ir, slack and clocks open |
| signoff-g, `signoff run signoff/lsu.toml --record` | 8b99a65 | SIGNOFF OPEN: 27 checks pass; ir, slack and clocks open, each failing item on signoff/pending; its figures are in runs/signoff.csv |
| release-y, `signoff run signoff/lsu.toml --release` | 8b99a65 | SIGNOFF FAIL: 28 checks pass; ir, slack and clocks fail, each on a row of signoff/pending; frozen, antenna and levels have nothing to judge |
| release-m, `signoff run signoff/lsu.toml --release` on route-m's database (after the release) | 1f24c13 | SIGNOFF FAIL: 29 checks pass; ir and clocks (the clock-pin slew) fail, each on a row of signoff/pending |

Nothing is signed off, since only SIGNOFF PASS would be. What passes and what stays open, with each figure,
is in the table of targets above and under Status. The static IR drop is held by the requirements' own
figures (3% fed from the M7 ends needs more strap pairs than M7 has tracks). Run route-m, on the flow after
the release, meets the port skew and hold that release 1.0 missed, and leaves the clock slew (three pins at
61.0 ps) and the insertion delay open.

## Tools

The project needs the installed `signoff` command (the sign-off checks; only SIGNOFF PASS counts as signed
off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and rumur (for `make model`).

## Use

The CI test command is `make -j2 ci`, which runs the source checks beside the flow. CI passed in 2,128 s at
commit 9de2761, the first time with the two side by side (2,120 s at b30daff, one after the other). Most of
that time is global placement: 36 minutes in route-m's clean build (13:50 to 14:26 by its log files). Its 18
routability iterations are not the cause: without them the placer took as long (run place-g, 1,638 s). The
first of its two timing-driven iterations is: the build's log, stamped as its lines arrived, shows that
iteration's repair (68,488 nets to check, +7.9% area) running from before 13:58:18 until 14:20:08 on about one
core, and the second iteration's from 14:23:27 to 14:25:30 (the tool buffers its output, so each time is when
a line arrived, not when it was written). CI stays well over its aim of 20 minutes until that repair is made
cheaper or placed elsewhere.

| command | what it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement, sign-off's early check on that database and the floorplan check |
| `make check` | sign-off's lock, design, bench, mutant and coverage checks only |
| `make model` | the Murphi models of the L2 link and the pipeline (outside CI) |
| `make bench` | the twelve testbench runs in Verilator |
| `make place` | synthesis and the flow through detailed placement, with the layout picture |
| `make cts`, `make route`, `make final` | the clock tree, the global and detailed route, and the final database with its GDS and picture |
| `make eco` | the ECO on the routed database: data-path cells on failing setup paths and drivers of pins over their slew limit swapped to SLVT (the clock network kept, swaps that break hold taken back), and cells on input paths that miss hold against sign-off's reference register swapped to RVT, applied to the final database, whose GDS is streamed again |
| `make views` | the hand-off views (GDS, LEF abstract, Liberty at SS and FF, netlists, SPEF, SDC, power reports), checked against the block; `make views-update` copies the committed ones |
| `make pictures`, `make images` | the floorplan, clock-tree and congestion pictures, and their copies in doc/images |
| `make own-checks` | the project's own checks: `check-scan`, `four-state`, `check-idle`, `check-gds`, `check-straps`, `check-slvt`, `check-outline`, `check-insertion`; `make idle-ss` reports the idle ratio at SS too |
| `make signoff` | everything from the sources to the GDS and views, then `signoff run` and the own checks (hours) |
