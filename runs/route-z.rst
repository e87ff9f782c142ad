==================================================================
route-z: the macro grids' M5 joined between stacked macros
==================================================================

route-z is route-x's RTL (commit 5fa72fe) and flow with one more step at the
end of ``make eco``: flow/eco_grid.tcl, which adds supply metal to the routed
database, and a cell swap that sign-off's timing of that metal asked for
(flow/eco_grid_swaps.tsv). It answers the static drop of route-x, 5.62% on VDD
and 5.60% on VSS in signoff-x2, which is worse than the 5.45% and 5.39% listed
for route-u.

Where the drop comes from
=========================

runs/route-y.rst gives the two peaks of signoff-x2: clock buffers on M1 and M2
rail stretches beside macro halos, fed from one end, 1.5 to 2 mV above a bowl
of strap drop of 33 to 34 mV over the channel between the data-macro columns.
The bowl is most of the drop, so this run looked at the grid under it.

Each macro grid (flow/grid.tcl) puts M5 stripes 1.08 um apart over its macro,
and pdngen ends them about 2 um inside the macro's top and bottom edges.
Stacked macros of one column therefore have stripes that stop 4 to 6 um short
of each other, and the column's current reaches the grid through each macro's
own stretch of M5 and then along the M6 straps alone. Joined across the gaps,
the stripes of a column form continuous M5 beside the M7 straps.

The following what-ifs were run outside the flow, with OpenROAD's
analyze_power_grid on signoff-x2's layout, signoff-x2's instance powers,
sign-off's layer resistances and the feed points of signoff/lsu.toml (the same
set-up as in route-y, which reproduced signoff-x2's 5.62% and 5.60%):

.. list-table:: recomputed static drop on route-x's database
   :header-rows: 1

   * - change
     - VDD
     - VSS
   * - none (signoff-x2)
     - 5.62%
     - 5.60%
   * - a via stack and an M5 stub to the nearest M6 strap at each rail end more
       than 0.8 um from a stack, where M3 to M5 are free (1,436 of 5,679 ends;
       none at the two peaks, where every M5 track is taken by clock trunks
       and macro data nets)
     - 5.59%
     - 5.56%
   * - two full-height M5 stripe pairs at both ends of the channel's rails,
       free room not checked
     - 5.40%
     - 5.36%
   * - every macro-grid gap joined (364 pieces), free room not checked
     - 5.12%
     - 5.10%
   * - the gaps whose M5 is free, the stage as committed (143 pieces)
     - 5.34%
     - 5.30%
   * - the same with no piece crossing a clock wire (53 pieces)
     - 5.48%
     - 5.40%

The supply stage
================

flow/eco_grid.tcl runs last in ``make eco``, after the hold repair. For each
macro-grid stripe it finds the next stripe of its net above it within 10 um,
and where the M5 between them is free it adds a piece of the same width and
the grid's M5 to M6 via on each strap of the net that crosses it. A piece keeps
80 nm from signal metal on M5 (the wide-metal spacing of a 0.12 um stripe is
72 nm), 300 nm from clock wires, 500 nm from the nets of the paths within 30 ps
of their setup limit at SS, 72 nm from the other supply net, and crosses no M4
or M6 wire of those near-critical nets within 200 nm. Cells and signal wires
stay as routed. The parasitics are extracted again and timing is reported.

Each guard came from a trial on a copy of route-x's final database:

- With 80 nm from every signal, 331 pieces took the flow's setup WNS from
  +0.35 to -0.02 ps: the net of ``place14306``, 23 fF on the worst path to
  data macro 3's ``wd_in[29]``, gained 0.16 fF. The 500 nm in-plane guard alone
  left it so (328 pieces); the crossing guard restored +0.35 ps with 143
  pieces.
- Sign-off's layout, deck and timing checks on that database (preview run on
  route-x's copy) read 5.3437% on VDD and 5.301% on VSS, passed drc and lvs,
  and kept every clock figure within 0.01 ps. One setup path at SS missed:
  ``iss_sta_valid`` to the enable of clock gate ``_127992_``, -1.2 ps against
  +0.4 ps in signoff-x2. Its data delays were the same. The port register
  nearest the mean arrival, which sign-off takes as the reference for the
  input budgets, had become another one (``axil_regs.counter[1].count[24]``
  for ``pipe1.s3_sq_pos[0]``) whose late arrival is 1.5 ps later.
- Kept off the clock wires on M4 and M6 as well, the stage placed 53 pieces
  (84 when only the clock nets above the port registers and the guarded paths'
  registers were kept off), and the recomputed drop stayed at 5.48% on VDD and
  5.40% on VSS, over the listed figures. So pieces still cross clock wires,
  and flow/eco_grid_swaps.tsv swaps ``_127936_``, an AND5 of that input path
  that drives only it, from RVT to LVT after the stage. With the swap,
  sign-off's timing checks on the same copy passed every item, with every
  setup and hold figure at or above signoff-x2's.

The build
=========

route-z is ``make signoff`` in a new clone of commit 13d6211 with an empty
build folder, started at 20:53 and run without a stop. From 93e5b5c to 13d6211
only the supply stage's comments, the swap list, the rule that applies it and
the documents changed. A first clone of 93e5b5c, taken on to ec59dca during
detailed routing, reached its sign-off step, and then the machine was replaced,
which ended the run with no verdict; up to the views its figures were those
below.

.. list-table:: stage times of route-z (log files' times)
   :header-rows: 1

   * - stage
     - ended
   * - synthesis, floorplan, grid and scan
     - 21:03
   * - global placement, chains, repair and detailed placement
     - 21:55
   * - clock tree
     - 22:12
   * - global route and its repair
     - 23:12
   * - detailed route (82.6 minutes at 14 threads)
     - 00:40
   * - final database and GDS
     - 00:46
   * - clock ECO (three edits, two incremental routes)
     - 01:42
   * - SLVT swaps and later capture clocks
     - 01:54
   * - hold repair and its incremental route
     - 02:33
   * - supply stage and the cell swap
     - 02:42
   * - views at SS and FF, both compared with the block
     - 03:07
   * - sign-off step beside the own checks, and the power report
     - running at 04:15

The final stage repeated route-x: setup -51.12 ps and hold -10.79 ps at SS in
the flow's report. The ECO repeated route-x's: the clock ECO sized
``clkbuf_1_1__f__067637_``, ``clock_split_54`` and ``clkbuf_3_6__f__067633_``
and left the latest core register at 355.9 ps late and the worst clock pin at
53.9 ps at TT; the setup step swapped 608 cells to SLVT and needed no later
capture clock; the hold step left the flow's setup at +0.35 ps and hold at
+0.30 ps. The supply stage found 1,577 nets on the paths of 272 endpoints
within 30 ps of their setup limit, and among 342 macro-grid stripes placed
143 pieces with 143 vias and left 221 gaps without room, the same pieces as on
the copy of route-x (eco/grid.tsv). The flow's setup and hold stayed at +0.35
and +0.30 ps, and the swap list then changed one cell. Both views' sessions
passed their comparison with the block within 2.0 ps, with the same largest
differences as the first clone's, and the insertion figures of route-x's views.

Results
=======

Sign-off's figures of route-z against route-x's (signoff-x2), both on
the layout after the ECO:

.. list-table:: before and after the supply stage
   :header-rows: 1

   * - figure
     - route-x (signoff-x2)
     - route-z (signoff-z)
   * - static drop, VDD
     - 5.6213% (35.4 mV at ``clock_split_15``)
     - 5.3437% (33.7 mV at ``clock_split_15``, release-z)
   * - static drop, VSS
     - 5.5984% (35.3 mV at ``max_length18876``)
     - 5.301% (33.4 mV at ``max_length18876``, release-z)
   * - power at SS
     - 66.01 mW
     - 66.01 mW
   * - setup slack in ``func``, SS / TT / FF
     - +0.35 / +71.2 / +94.9 ps
     - +0.35 / +71.2 / +94.9 ps
   * - hold slack in ``func`` and ``shift``, SS / TT / FF
     - +12.3 / +12.1 / +5.1 ps
     - +12.3 / +12.1 / +5.2 ps
   * - worst clock-pin slew at TT
     - 53.9 ps
     - not read at this commit
   * - port registers from the mean arrival, ``func`` / ``shift`` at SS
     - 42.616 / 42.815 ps
     - not read at this commit
   * - latest core register, late at SS (``make check-insertion``)
     - 355.9 ps
     - 355.9 ps
   * - idle over busy at TT (``make check-idle``)
     - 14.1% (2.208 of 15.701 mW)
     - 14.1% (2.208 of 15.701 mW)
   * - SLVT share (``make check-slvt``)
     - 13.2% (10,306 of 78,003)
     - 13.2% (10,306 of 78,003)
   * - M6 / M7 strap share (``make check-straps``)
     - 14.2% / 24.9%
     - 14.2% / 24.9%
   * - outline and die
     - 257.256 x 214.380 um
     - 257.256 x 214.380 um
   * - shapes in the GDS (``make check-gds``)
     - 1,133,311
     - 1,133,454

signoff-z and release-z (``signoff run signoff/lsu.toml --release`` in a clone
of ee9b371, which holds route-z's views, on the same build folder) both started
at 03:07 and were still running when this part of the record was written.
Every check finished by then passed, except rebuilt in signoff-z, which failed
on route-x's committed models: six entries in each differ, the setup
constraints of ``iss_sta_valid`` (200.8 against 191.7 ps at SS, rise) and of
``rob_alloc_valid[0]`` and ``[1]``. Sign-off's slack reports read as in the
table, the power check 66.0148 mW.
