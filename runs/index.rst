====
Runs
====

Each row is one run of the flow at 1.111 ns. Timing is at SS (0.63 V, 100 C)
with 5% derates and 30 ps setup uncertainty, with ideal clocks until a clock
tree exists. Area is the design area that OpenROAD reports (standard cells,
taps and macros). A record of each run that decided something is beside this
table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - place-a
     - fae14af
     - placed
     - -2.88
     - -11.37
     - not run
     - 0 (probe)
     - not run
     - 26,644
   * - place-b
     - 3eeb34c
     - placed
     - -1.60
     - -1.60
     - not run
     - not run
     - not run
     - 26,568
   * - place-c
     - 20d780f
     - placed
     - +2.01
     - 0
     - not run
     - not run
     - not run
     - 26,575
   * - place-d
     - 20d780f
     - placed
     - +2.01
     - 0
     - not run
     - not run
     - not run
     - 26,575
   * - place-e
     - a43e8ec
     - placed
     - +9.64
     - 0
     - not run
     - not run
     - not run
     - 25,563
   * - place-f
     - d93d2ef
     - placed
     - -0.73
     - -0.73
     - not run
     - not run
     - not run
     - 25,653
   * - cts-g
     - d93d2ef
     - global route, setup repaired
     - -123.79
     - -24,353
     - -90.08 (before hold repair)
     - 0
     - not run
     - not reported
   * - cts-h
     - d93d2ef
     - clock tree, repaired (placement parasitics)
     - +0.14
     - 0
     - -45.58
     - not run
     - not run
     - 26,595
   * - route-j
     - d93d2ef
     - global route, clock nets first, repaired
     - +0.02
     - 0
     - -44.25
     - 0
     - not run
     - not reported
   * - route-j
     - d93d2ef
     - detailed route, final (extracted)
     - -39.70
     - -2,820
     - -41.49
     - 0
     - 12
     - 26,666
   * - route-j
     - d93d2ef
     - ECO (SLVT swaps, extracted)
     - +4.29
     - 0
     - -41.55
     - 0
     - 12
     - 26,666
   * - place-k
     - d93d2ef
     - placed
     - +2.15
     - 0
     - not run
     - not run
     - not run
     - 25,631
   * - route-k
     - d93d2ef
     - tree cts-i, repaired (placement parasitics)
     - +0.35
     - 0
     - +5.57
     - not run
     - not run
     - 26,349
   * - route-k
     - d93d2ef
     - global route, clock nets first, repaired
     - +0.06
     - 0
     - +4.92
     - 0
     - not run
     - not reported
   * - route-k
     - d93d2ef
     - detailed route, final (extracted)
     - -65.49
     - -3,862
     - +1.65
     - 0
     - 0
     - 26,519
   * - route-k
     - d93d2ef
     - ECO (SLVT swaps, clock network kept, extracted)
     - +0.04
     - 0
     - +0.14
     - 0
     - 0
     - 26,519
   * - route-l
     - d93d2ef
     - global route, 35% slew margin, repaired
     - -4.06
     - -16.4
     - +4.92
     - 0
     - not run
     - not reported
   * - route-l
     - d93d2ef
     - detailed route, final (extracted)
     - -38.27
     - -2,199
     - +2.76
     - 0
     - 0
     - 26,625
   * - route-l
     - d93d2ef
     - ECO (SLVT and input RVT swaps, extracted)
     - +2.63
     - 0
     - +0.01
     - 0
     - 0
     - 26,625
   * - place-g
     - d93d2ef
     - global placement without routability mode, legalized and routed globally
     - -86.12
     - -1,976
     - not run
     - 0
     - not run
     - not reported
   * - route-m
     - d93d2ef
     - global route, 35% slew margin, repaired
     - -12.02
     - -12.2
     - +2.56
     - 0
     - not run
     - not reported
   * - route-m
     - d93d2ef
     - detailed route, final after the ECO (sign-off)
     - +0.05
     - 0
     - +1.86
     - 0
     - 0
     - 26,623
   * - tree-f
     - d93d2ef
     - tree stage, stopped (far-sink pass repeated, late far-sink buffers one level up)
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 26,446
   * - tree-g
     - d93d2ef
     - first global route of tree-stage variants, 4 threads (tree-i: leaf buffers moved, BUFx4 far-sink buffers)
     - -408.91
     - not reported
     - -0.20
     - 0
     - not run
     - not reported
   * - route-o
     - d93d2ef
     - detailed route, final after the ECO (sign-off's slack check)
     - +0.60
     - 0
     - -9.25
     - 0
     - 0
     - 26,583
   * - route-t
     - d93d2ef
     - detailed route, final after the ECO's cell swaps (sign-off's slack check)
     - -29.96
     - -346.6
     - -4.77
     - 0
     - 0
     - 26,681
   * - route-tx
     - d93d2ef
     - final after the ECO's capture clocks and hold repair (sign-off's slack check)
     - +0.44
     - 0
     - +5.2
     - 0
     - 0
     - not read
   * - route-u
     - d93d2ef
     - final after make eco, clean make signoff of e9b3f93 (sign-off's slack check)
     - +0.44
     - 0
     - +5.2
     - 0
     - 0
     - not read
   * - eco-c
     - d93d2ef
     - route-tx after the clock ECO at lowered targets (sign-off's slack check)
     - +0.46
     - 0
     - +5.1
     - 0
     - 0
     - not read
   * - place-h
     - d93d2ef
     - global placement with the synthesis buffers kept (run b), legalized
     - +8.45
     - 0
     - not run
     - not run
     - not run
     - 25,680
   * - route-w (first attempt)
     - d93d2ef
     - final, synthesis buffers kept in global placement, stopped in the ECO by a shutdown
     - -60.64
     - not read
     - not read
     - not read
     - 0
     - not read
   * - route-w
     - d93d2ef
     - final, clean build of 948dd21, stopped by 79 routing violations after the clock ECO
     - -60.64
     - -4,006.95
     - -20.72 (flow, both corners loaded)
     - not read
     - 79 after the clock ECO
     - not read
   * - route-x
     - 5fa72fe
     - final after make eco, make signoff of 5ae1f42's flow, taken on twice from the tree stage (sign-off's slack check)
     - +0.35
     - 0
     - +5.1
     - 0
     - 0
     - not read
   * - route-y
     - 5fa72fe
     - clock ECO, make signoff of ee2b7d2 to 9f1b5e2 with the supply stage ahead of the clock ECO, stopped unfinished
     - -59.22 after the supply stage (flow)
     - not read
     - -32.06 (flow)
     - 0
     - 0 after the supply stage
     - not read
   * - route-z
     - 5fa72fe
     - final after make eco with the macro grids' M5 joined, make signoff of 13d6211 (sign-off's slack check)
     - +0.35
     - 0
     - +5.2
     - 0
     - 0
     - not read

Sign-off checks that decided something are recorded too: mutants-baseline (the
mutant check's baseline failing on the flattened RTL, and its fix). grid-a
records the supply grid fed at the M7 strap ends and its estimated drop, and
rtl-freeze the RTL freeze with its coverage. route-j records the first routed
database and its ECO, and signoff-runs the full sign-off runs on it. route-k
records the run with gaps between stacked macros, chains stitched by clock
branch and hold repaired before routing, with four forms of the tree. grid-b
records the power at SS by unit and the attempts on the static drop, views-a
the hand-off views and their comparison with the block, and make-stamps the
stage rules that follow their inputs' content. eco-input records the ECO's
hold step for input paths, tried on route-k's database, tree-e a fifth form of
the tree judged at the tree stage, and route-l the clean-checkout build of
release 1.0 with its sign-off runs. place-g records global placement without
its routability mode, which took as long. route-m records the flow with the
L2 link's clock branch, far sinks judged on the clock nets' global route and
the input offset counted by the hold repair, built once from a clean clone
with its sign-off (signoff-m) and record run (record-m). tree-f and tree-g
record the attempts on route-m's clock-pin slew and insertion delay at the
tree stage and first global route, and route-o the routed build of the chosen
tree change. grid-c models the supply mesh and bounds the static drop,
and route-q records the grid at its track shares, the clock cells held
through the route stage's repairs and the first clock ECO on route-p.
route-t records the tree with leaf buffers in the middle of their registers
and late register-enable gates one level up, which met the insertion delay and
the clock-pin slew before any ECO, the ECO's later capture clocks and hold
repair, and route-tx, the copy whose incremental routes run without the
tree's non-default rules. eco-c records the clock ECO's first routed edits,
on a copy of route-tx with targets below its figures. route-u records release 1.1's build, one
clean-checkout ``make signoff`` of e9b3f93 with its stage times, and its
sign-off runs signoff-u and release-u. place-h records global placement with the synthesis
buffers kept, which took 12 minutes against 20, and route-w that change
carried to a clean build, which stopped in the clock ECO. route-x records the
build of the store commit's shorter loop with the insertion delay judged late,
its three tree stages and its sign-off runs signoff-x and signoff-x2. route-y
records where route-x's drop rose and the supply stage that was not laid out. route-z
records the macro grids' M5 joined between stacked macros, its what-ifs, and
the clean build of the handed-off layout with its sign-off runs signoff-z and
release-z. ci-chains records
the floorplan check's chain test on a copy that CI stitches after global
placement, with the two bad inputs on which it failed.
