=====================================================================
route-m: the L2 link's clock branch, far sinks on the global route
=====================================================================

route-m builds the block with three changes to route-l's flow, all from the
tree stage on:

- the L2 link's clock gates on a branch of their own from the root cluster,
  and wide gates balanced branch by branch below them (record tree-e, merged
  at commit 9c5371d);
- far sinks judged on the clock nets' global route instead of the placement
  estimate (commit 4ff2ba9). route-l's 28 register clock pins over 60 ps at SS
  belonged to leaf nets that the router passes round the register-file
  macros in the west; the placement estimate, which draws every net straight,
  read none of them over 52 ps, and the clock nets routed alone on route-l's
  tree database read them at 61 to 92 ps;
- hold repair before routing lowers every input's minimum delay by its
  clock's reference-register offset against sign-off (commit 4ff2ba9), so that
  input paths are repaired as sign-off times them.

route-m was built twice.

- First, ``make signoff`` in a clone of commit 4ff2ba9 whose build folder was a
  copy of route-l's, so that the content stamps rebuilt the tree stage and
  everything after it. Before its sign-off step began, the clone was brought
  to commit f95b911, which changes only the committed views (taken from this
  build), the run label of the power report, the pending list and documents,
  and no input of the flow. The machine was replaced during its sign-off step,
  which took the build folder with it, so that build has no sign-off result.
- Then ``make signoff``, once, in a new clone of commit f95b911 with an empty
  build folder on the new machine (started first as ``make eco`` and stopped
  within two minutes, in synthesis, then started again as ``make signoff``
  with the build folder emptied): synthesis, floorplan, placement and every
  later stage, the views, ``signoff run signoff/lsu.toml`` and the own checks.
  This is the clean-checkout run of commit f95b911, and the sign-off and own
  check results below are its own.

The second build repeated the first at every figure that both printed (the
placed database's setup WNS +2.15 ps and 25,631 um2, as route-k; the tree
stage's 742 far sinks behind 271 buffers; the route stage's first global route
at 375.8 ps latest register, 65.5 ps clock-pin slew estimate and -392.55 ps
WNS; the route stage's end at -12.02 ps WNS and +2.56 ps hold). The tables
below hold for both.

Tree stage
==========

.. code-block:: text

   cts: L2 link's branch of 3 buffers to 240.42 132.23
   cts: 742 sinks over 50.0 ps behind 271 buffers
   cts: balance pass 0 added 224 buffers, 92 nets balanced branch by branch
   insertion clk slow: 10739 registers, min 262.7 mean 301.5 max 366.5 ps, skew 103.9 ps, slew 61.4 ps

The global route of the clock nets found 742 far sinks, where the placement
estimate of route-l found 436 (155 buffers). The placement estimate's clock-pin
slew now reads 61.4 ps (route-l 52.3); that is the estimate's view of the new
buffers' input nets and is not judged.

Global route
============

.. list-table::
   :header-rows: 1

   * - figure
     - route-l
     - route-m
   * - after the first global route: latest register at SS (ps)
     - 394.7
     - 375.8
   * - after the first global route: clock-pin slew at SS, estimate (ps)
     - 91.8
     - 65.5
   * - after the first global route: register skew at SS (ps)
     - 146.9
     - 104.8
   * - after the first global route: setup WNS (ps)
     - -300.50
     - -392.55
   * - end of stage: setup WNS / TNS (ps)
     - -4.06 / -16.4
     - -12.02 / -12.2
   * - end of stage: hold WNS (ps)
     - +4.92
     - +2.56
   * - end of stage: clock-pin slew at SS, estimate (ps)
     - 105.7
     - 65.5
   * - input reference offset used by the hold repair, SS / FF (ps)
     - not counted
     - 5.7 / 1.3
   * - overflow
     - 0
     - 0

Detailed routing and ECO
========================

Violations by iteration: 47,680, 10,796, 9,574, 534, 39, and on to 0 (the
router's own report: ``routed: 0 violations after detailed routing``).

.. list-table::
   :header-rows: 1

   * - final database, the flow's extraction, both corners loaded
     - route-l
     - route-m
   * - insertion at SS, min / mean / max (ps)
     - 232.5 / 290.1 / 357.9
     - 252.9 / 288.9 / 362.0
   * - clock-pin slew at SS (ps)
     - 96.3
     - 63.1
   * - setup WNS / TNS before the ECO (ps)
     - -38.27 / -2,199
     - -53.88 / -3,969
   * - hold WNS before the ECO (ps)
     - +2.76
     - +1.86
   * - design area (um2)
     - 26,625
     - 26,623

.. code-block:: text

   eco: input reference at slow is 1.4 ps after sign-off's
   eco: input reference at fast is -1.0 ps after sign-off's
   eco: setup round 1, 148 endpoints, 475 cells swapped to SLVT
   eco: setup round 2, 19 endpoints, 38 cells swapped to SLVT
   eco: setup round 3, 1 endpoints, 5 cells swapped to SLVT
   eco: hold pass 1, 1 endpoints, 0 swaps taken back
   eco: input hold round 1, 1 endpoints, 2 cells swapped to RVT
   eco: input hold round 1 broke setup, 2 of its swaps taken back
   eco: 1 input paths left under sign-off's reference
   worst slack max 0.05
   worst slack min -0.15

The reference register's offset, 12.6 ps at SS and 6.9 ps at FF in route-l,
is now 1.4 and -1.0 ps. The ECO swapped 518 cells to SLVT and none to RVT. The
stage's closing hold figure, -0.15 ps, is read with both corners loaded and with
the flow's extra hold uncertainty from ``clk_axi`` to ``clk``
(``allow_for_divider``).

Per-corner sessions
===================

Before sign-off, one session per corner read the final database with the
ECO's extraction and flow/func.sdc (``scan_en`` held low, as sign-off holds
it), with the flow's own procedures:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion min / mean / max (ps)
     - port skew (ps, limit 55.6)
     - clock-pin slew max (ps)
     - setup / hold WNS (ps)
   * - SS
     - 252.9 / 288.9 / 362.0
     - 32.7 (``pipe0.s2_address[37]``)
     - 63.1
     - +0.05 / +12.86
   * - TT
     - 193.4 / 222.7 / 292.9
     - 26.0 (``pipe0.s2_address[37]``)
     - 61.0, 3 pins over 60
     - +68.64 / +10.43
   * - FF
     - 158.4 / 186.5 / 256.3
     - 28.2 (``pipe1.s1_valid``)
     - 62.2
     - +84.72 / +1.86

In ``shift`` at FF, hold is +4.43 ps. The pending list for this run's sign-off
was written from these figures: hold and port skew met, clock slew three pins
at up to 61.0 ps at TT, insertion 362.0 ps.

The three pins over 60 ps at TT are registers of pipe 0's S2 address on one
leaf net, ``clknet_3_7_0__067306_``, which spans 25 um and also drives four of
the new far-sink buffers. The latest registers, ``cache_state.valid[192]`` to
``[199]`` and ``dirty[192]``, stand about 45 um from the rest of their
register-enable gate's group, behind the far-sink buffer ``clock_split_26``,
whose stage takes 51.3 ps with its input wire; the next latest register is at
343.9 ps.

Sign-off (signoff-m)
====================

The sign-off step of the clean-clone ``make signoff``, ``signoff run
signoff/lsu.toml`` on the final database after the ECO, with the pending list of
commit f95b911:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1790 s
           fail drop/VDD: 12.63 % (at most 3), 79.6 mV at data_array.half_column[1].way_macro[1].bank.macro (177.689, 85.968)
           fail drop/VSS: 12.49 % (at most 3), 78.7 mV at data_array.half_column[0].way_macro[5].bank.macro (160.969, 85.584)
   OPEN  clocks       11 of 13 items passed, 3168 s
           fail slew/func/TT: 61.034 ps (at most 60), pipe0.s2_address[57]$_DFFE_PP_/CLK; 3 of 10882 pins over
           fail slew/shift/TT: 61.034 ps (at most 60), pipe0.s2_address[57]$_DFFE_PP_/CLK; 3 of 10882 pins over
   PASS  slack        36 of 36 items passed, 1627 s
   PASS  electrical   13 of 13 items passed, 1619 s
   PASS  routing      7 of 7 items passed, 3265 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN lsu (not signed off): 29 passed; open: ir, clocks; not applicable: frozen, antenna, levels

Every other check passed: lock, rebuilt, size, structure, design, bench,
crossings, placement, equiv, coverage, mutants, gatesim, lvs, grid, rtl, drc,
power, parasitics, corners, macros, exceptions, constrained, sdc, goals and
faults. Each failing item is a row of signoff/pending. The mutants check
passed with one survivor in its notes, the read-ordering pair of the miss unit
(``miss_unit.read_order[1].pair[0]``), the survivor that the RTL freeze record
explains. The miss run has caught it since commit 61bab8b.

.. list-table:: Sign-off's figures (report.json of signoff-m)
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ps)
     - +0.05
     - +67.9
     - +91.0
   * - hold slack, ``func`` (ps)
     - +11.3
     - +10.4
     - +1.9
   * - hold slack, ``shift`` (ps)
     - +11.8
     - +7.4
     - +1.9
   * - mean clock arrival, ``clk`` (ps)
     - 288.9
     - 222.7
     - 186.5

Port skew is 32.7 ps (limit 55.6), register skew 109.1 ps, and the worst
clock-pin slew 61.034 ps at TT. Power at SS is 114.25 mW, of which the macros
take 98.56 mW. The static drop is 12.63% (79.6 mV). The block has 78,318 placed
cells, 71,248 from synthesis, and 1,117,610 um of wire.

Against route-l's sign-off (signoff-g and release-y), hold at FF went from a
0.2 ps miss on one input path to +1.9 ps, and the port skew from 62.7 ps to
32.7 ps; the clock-pin slew went from 14 pins at up to 91.2 ps to 3 pins at
61.0 ps. These are the fixes of commit 4ff2ba9 and branch tree-e.

``signoff run signoff/lsu.toml --record`` ran beside it on the same database
(record-m). It found the same two open items with the same figures, passed the
same other checks, and wrote its figures to runs/signoff.csv (setup slack
0.047 ps, hold slack 1.861 ps, power 114.253 mW, cell area 11,333.8 um2, wire
1,117,610 um), where route-l's stood before; a run that records does not also
compare, so its record check is not applicable:

.. code-block:: text

   SIGNOFF OPEN lsu (not signed off): 28 passed; open: ir, clocks; not applicable: frozen, antenna, levels, record

Stage times of the clean build
==============================

From the dates of the build's log files, with the flow's pinned 8 threads (14
in detailed routing). From 14:31 on it shared the machine with the tree-stage
builds of tree-f and tree-g, then with run route-o, and its sign-off step with
the record run record-m, so the later stages took longer than alone:

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
   * - synthesis
     - 13:41:54
     - 13:46:34
   * - floorplan, macros, taps, pins, scan, grid
     - 13:46:34
     - 13:50:08
   * - global placement
     - 13:50:08
     - 14:25:57
   * - stitch, repair, placed
     - 14:25:57
     - 14:29:20
   * - tree
     - 14:29:20
     - 14:41:30
   * - global route and repairs
     - 14:41:30
     - 15:34:28
   * - detailed route
     - 15:34:28
     - 16:31:02
   * - final, ECO
     - 16:31:02
     - 16:39:25
   * - views (with sign-off's power and IR checks)
     - 16:40:14
     - 17:43:50
   * - sign-off step
     - 17:43:50
     - 18:50:20

Global placement took 36 minutes. The make log, stamped as its lines arrived,
shows its first timing-driven iteration's repair (68,488 nets, +7.9% area) from
before 13:58:18 until 14:20:08 on about one core, and the second's from
14:23:27 to 14:25:30. That first repair is most of CI's time too.

Own checks
==========

The own checks of the same ``make signoff`` (``make -k own-checks``):

.. code-block:: text

   FOUR-STATE PASS
   SCAN PASS 1035 shifts, every chain output and every flop as expected
   check-idle: idle over busy 13.6%, limit 15%
   check-idle: PASS
   check_gds_layers: pass, no shape on M8 (80), M9 (90), V7 (75), V8 (85) among 1131473 shapes of build/lsu/final/lsu.gds
   check_straps: pass, M6 straps take 278 of 3262 tracks over the core (8.5%, limit 15%)
   check_straps: pass, M7 straps take 923 of 3931 tracks over the core (23.5%, limit 25%)
   check_slvt: pass, 10037 of 78318 cells are SLVT (12.8%, limit 32%)
   check_outline: pass, outline 256.932 x 214.110 um, 1.2000:1 (1.2:1 within 1%)
   check_outline: pass, utilization 48.42% of the core (48% within one point)
   insertion clk default: 10739 registers, min 252.9 mean 288.9 max 362.0 ps, skew 109.1 ps, slew 63.1 ps
   insertion clk_axi default: 143 registers, min 267.9 mean 283.9 max 298.7 ps, skew 30.8 ps, slew 32.3 ps
   check_insertion: FAIL, clk reaches a register at 362.0 ps, over 350.0 ps

The views step before sign-off also passed ``check-lef`` and ``compare-views``
(each model within 2.0 ps of the block at its ports, at SS and FF). The scan
chains are 906 flip-flops long for chains 0 and 6 (output true) and 907 for
the others (output inverted). ``make signoff`` therefore ended with exit status
1, for check-insertion alone, which is a row of signoff/pending.

What stays open
===============

- Clock-pin slew: 3 pins at 61.0 ps at TT. Record tree-g traces them to a leaf
  buffer that stands outside its cluster, 10 to 24 um from all its loads.
- Insertion delay: 362.0 ps against 350, nine registers behind one far-sink
  buffer.
- Static IR drop: 12.63% and 12.49%, unchanged from route-l.

Records tree-f and tree-g give the attempts on the first two after this run,
and record route-o the build of the chosen change.

Release bars (release-m)
========================

``signoff run signoff/lsu.toml --release`` on the same database, from a clone
brought to commit 1f24c13, which adds to f95b911 this record, the record run's
figures in runs/signoff.csv, the pending list's wording and the documents, and
no input of the flow:

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 3076 s
           fail slew/func/TT: 61.034 ps (at most 60), pipe0.s2_address[57]$_DFFE_PP_/CLK; 3 of 10882 pins over
           fail slew/shift/TT: 61.034 ps (at most 60), pipe0.s2_address[57]$_DFFE_PP_/CLK; 3 of 10882 pins over
   FAIL  ir           0 of 2 items passed, 3398 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lsu (not signed off): 29 passed; failed: ir, clocks; not applicable: frozen, antenna, levels

Under the release bars an open item fails, so the two open items of signoff-m
fail here; every other check passed, the record check among them, now against
route-m's figures.
