# Dinant-LSU

Dinant-LSU is the load-store unit of one core of an out-of-order server processor. It has two load pipes,
a store-address pipe and a store-data port, a 24-entry load queue and a 16-entry store queue, in-order store commit, a
memory-dependence predictor of 4,096 two-bit counters, and a 32 KB, 8-way, write-back data cache with
64-byte lines in 20 SRAM macros. Misses go to the L2 slice over a credit link, and an AXI4-Lite port holds
the control and event registers. The block is one flat level, `lsu`, implemented on ASAP7 cut to seven
metals (M1 to M7) at 900 MHz.

![routed layout](doc/images/routed.png)

The picture is the final database of run route-j (all layers, M1 to M7), written by flow/picture.tcl
(`make final`) and scaled to 600 pixels. The data macros stand in four columns in the east, each half's pair
facing a 20 um channel, the tag copies at the north edge of the west region and the predictor copies near the
west edge; the vertical bars are the M7 supply straps. doc/images/placed.png is the placed database of
place-f. doc/images/floorplan.png (macros, placement and the M6 and M7 straps), clock.png (the clock nets that
drive buffers and gates, globally routed alone) and congestion.png (the global router's map) are drawn by
flow/picture.tcl from the placed, tree and global-route databases of route-j and copied by `make images`.

The folder doc/ holds the specification, the interface (every port and register), the integration notes,
the design review and the model-checking record. The folder runs/ holds the table of flow runs and a
record of each run that decided something.

## Targets and results

Nothing here is signed off. The routed figures come from run route-j: the frozen RTL of commit d93d2ef, placed
as in place-f, with the clock tree cts-h, a clock-first global route, detailed routing and the ECO stage, by
the flow of commit bec6a9e, built from an empty folder (runs/route-j.rst says which steps ran on earlier commits of that flow). Sign-off's figures come from its full runs on that
database: signoff-a before the ECO, and signoff-b and signoff-c after it (runs/signoff-runs.rst). The macros have a
typical-only timing model, so paths through them are estimates in every timing figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.111 ns, no negative slack | +4.3 ps at SS after the ECO (-39.7 ps before it, signoff-a) | signoff-b |
| hold at SS, TT and FF, 8 ps uncertainty | no negative slack | fails: -38.0 ps at FF (217 endpoints in `func`, 228 in `shift`), -25.1 ps at TT, -7.2 ps at SS, all at scan inputs | signoff-b |
| insertion delay, core / through the divider | 350 / 420 ps | latest core register 353.4 ps (mean 288.7), divided clock latest 297.0 ps, at SS with extracted parasitics: fails by 3.4 ps | route-j, `make check-insertion` |
| skew at port registers | 5% of the period (55.6 ps) | fails: two port registers (`pipe1.s1_lq_index`) 63.5 ps from the mean at SS and 55.9 ps at TT, of 1,353 | signoff-b |
| routing | no violation | 12 M4 spacing violations where stacked data macros abut; no overflow at global route | route-j, signoff-b |
| GDS, DRC and LVS | clean | sign-off's drc and lvs pass (fakeram macros as black boxes) | signoff-b |
| dual-load throughput | at least 2,000 loads per 1,000 cycles | 2,000 | bench `+test=workload`, signoff-b |
| load plus store commit throughput | at least 2,000 per 1,000 cycles | 2,000 | bench `+test=workload`, signoff-b |
| isolated narrow stores (a limit of the unmasked macros) | reported | 500 per 1,000 cycles | bench `+test=workload` |
| coverage | 90% of lines and branches | 99.7% / 99.4% | rtl-freeze, signoff-b |
| idle standard-cell power over 1,000 idle cycles | at most 15% of the workload's | 15.4%: fails (2.57 of 16.73 mW at TT, extracted parasitics; 2.21 mW of the idle power is the clock tree above and beside the gates) | route-j, `make check-idle` |
| SLVT share of instances | at most 32% | 12.4% (10,087 of 81,348) | route-j, `make check-slvt` |
| static IR drop per rail, fed at the M7 strap ends | 3% | fails: 12.7% on VDD, 12.6% on VSS (80 mV beside a data macro) | signoff-b |
| M6 / M7 strap track share | at most 15% / 25% | 8.5% / 23.5% | route-j, `make check-straps` |
| outline and starting utilization | 1.2:1 at 48% | 1.2000:1, 48.41% | route-j, `make check-outline` |
| scan | 12 chains | 12 chains of 906 or 907 flip-flops; 1,035 shifts through every chain pass on the final netlist | route-j, `make check-scan` |
| size | about 50,000 cells | 71,268 cells from synthesis at `SQ_DEPTH` 16, 71,248 standard cells by sign-off's count (its size check passes against the locked plan) | route-j, signoff-b |
| no shape on M8, M9, V7, V8 | none | none among 1,009,748 shapes of the final GDS | route-j, `make check-gds` |

## Status

The RTL is frozen at commit d93d2ef (runs/rtl-freeze.rst). Later RTL changes need a reason from a report, a
review finding or a failing test.

Closed:

- Specification, interface, integration notes and the design review table, with the second review's cases
  R15 to R19 (doc/).
- Murphi models of the L2 link and of the load/store pipeline, run by `make model` (outside CI).
- Full-size RTL and its self-checking testbench: twelve runs pass at `SQ_DEPTH` 16, 24 and 32, and sign-off's
  lock, design, bench, mutant and coverage checks pass (`make check`, coverage 99.7% of lines and 99.4% of
  branches).
- `SQ_DEPTH` is 16, the accepted depth nearest 50,000 cells (71,385 standard cells at 16 against 76,641 at
  24 on the same RTL). The ROB learns the depth from a credit grant after reset.
- The full flow to a routed GDS on the seven-metal stack, by `make final` and `make eco` from committed files
  (route-j). Detailed routing no longer crashes: the derived platform now also drops V9 and Pad, whose via-less
  cut above M7 crashed track assignment on every M7 strap (runs/route-i.rst).
- Full sign-off runs in both modes (`func`, `shift`) at SS, TT and FF, with every failure in signoff/pending
  (signoff-a, signoff-b, and signoff-c, which ends SIGNOFF OPEN).
- Own checks, each seen to fail on a damaged input: scan shift through every chain, four-state simulation
  of each reset, idle power, GDS layers, strap shares, SLVT share, outline and utilization; and insertion
  delay, seen to fail on this database itself (`make own-checks`). On the final database insertion delay and
  idle power fail, the others pass (route-j).

Open (each failure of sign-off is a row of signoff/pending):

- Sign-off: signoff-c ends SIGNOFF OPEN: 25 checks pass, lvs, drc and record among them, and routing, ir,
  slack, clocks and electrical are open, each failing item a row of signoff/pending (signoff-b, the run
  before it, ended FAIL only because the port-skew row then named SS and not TT).
- Hold: scan inputs miss by up to 38 ps at FF (217 endpoints), mostly where a flop's clock arrives about 90 ps
  after that of the chain's previous flop; the ECO's SLVT swaps added about 60 endpoints. The repair
  after the tree stops after one pass, and hold buffers put in by the ECO stage could not be routed
  incrementally (the incremental detailed route began with 4.6 million violations), so the ECO stage now only
  swaps threshold voltages.
- Slew: 112 data pins over 320 ps at SS, which need buffers and so a rerouting ECO; scan_in[0] has no
  port buffer, since chains are stitched after the ports are buffered.
- The clock tree: the latest core register at 353.4 ps against 350, two port registers 63.5 ps from the mean
  against 55.6, and 17 clock pins at 60 to 65 ps of slew at TT against 60.
- Routing: 12 M4 spacing violations where two data macros abut; the stacked data macros need a gap.
- Static IR drop: 12.7% against 3%. The supply pins are the M7 strap ends at the north and south edges, the only
  place the chip can reach a die that stops at M7, and 3% would need about 70% of the M7 tracks for straps,
  against the 25% allowed. The requirements conflict here, and the limit stays open.
- Size: the block is about 64,400 logic cells at the smallest accepted depth, against about 50,000.
- Idle power: 15.4% of the workload's standard-cell power on the final database (limit 15%); it was 13.6% with
  placement parasitics on an earlier tree. Most of the idle power is the clock tree above the gates.
- The hand-off views (`make views`: LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC) are written from the
  final database of route-j, but no check compares them.
- Flat timing across a hierarchy does not apply: the block is one level.

## Tools

The project needs the installed `signoff` command (the sign-off checks; only SIGNOFF PASS counts as signed
off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout and rumur (for `make model`).

## Use

The CI test command is `make ci`.

| command | what it does |
|---|---|
| `make ci` | sign-off's lock, design, bench, mutant and coverage checks, the flow through global placement, sign-off's early check on that database and the floorplan check |
| `make check` | sign-off's lock, design, bench, mutant and coverage checks only |
| `make model` | the Murphi models of the L2 link and the pipeline (outside CI) |
| `make bench` | the twelve testbench runs in Verilator |
| `make place` | synthesis and the flow through detailed placement, with the layout picture |
| `make cts`, `make route`, `make final` | the clock tree, the global and detailed route, and the final database with its GDS and picture |
| `make eco` | the ECO on the routed database: cells on failing setup paths and drivers of pins over their slew limit swapped to SLVT, applied to the final database, whose GDS is streamed again |
| `make views` | the hand-off views (LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC) |
| `make own-checks` | the project's own checks: `check-scan`, `four-state`, `check-idle`, `check-gds`, `check-straps`, `check-slvt`, `check-outline`, `check-insertion` |
| `make signoff` | everything from the sources to the GDS and views, then `signoff run` and the own checks (hours) |
