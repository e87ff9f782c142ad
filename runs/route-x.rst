====================================================================
route-x: the store commit's shorter loop and the late insertion aim
====================================================================

route-x lays out the RTL of commit 5fa72fe, whose store commit starts its tag
read in the cycle in which it takes a group from the store queue, with the
flow that judges the insertion delay on the late arrival at SS (653ec91). It
ran as ``make signoff`` in a new clone with an empty build folder, at the
flow's pinned thread counts, and was stopped twice at the route stage, after
the tree stage's own figures. Each time the fix went to the tree stage alone,
the clone was brought to the fixing commit, and ``make signoff`` went on in
the same clone, whose content stamps rebuilt the tree stage and everything
after it. Synthesis, floorplan and placement were built once, at 653ec91,
from the same inputs as at every later commit.

Synthesis to placement
======================

Global placement ran from 23:28 to 23:48 (20.7 minutes) beside a 4-thread
helper flow and the function checks. It ended at -53.45 ps (TNS
-13,170.61 ps) on placement estimates, against route-u's -66.5 ps (TNS
-7,060 ps), and the placed database at +4.04 ps. The worst endpoints are the
data macros' address and write-data pins, as on route-u. On the same global
placement, built in another folder from the same inputs, the new start of
the store commit's C0 reaches the tag macros with 142.7 ps to spare at the
address and 94.9 ps at the chip enable, and the paths through the store
queue's commit address with 64 ps.

The tree stage, three times
===========================

.. list-table:: end of the tree stage, SS, placement estimates, before its repair
   :header-rows: 1

   * - tree
     - gates lifted
     - latest register, midway / late (ps)
     - port skew, flow's count (ps)
   * - 653ec91: ceiling and lift at 345 ps late
     - 54
     - 400.9 / 430.6
     - 106.9 at ``l2_request.l2_req_addr[21]``
   * - 5b69edc: lift past 357 ps late, chains to 350 ps late
     - 21
     - 400.7 / 430.5
     - 106.2 at the same register
   * - 5ae1f42: the request gate copied at its far registers
     - 21
     - 360.1 / 385.6
     - 66.3 at ``pipe1.s4_signed``

route-t's tree stage, on route-t's placement, lifted seven gates and ended
at 339.0 ps midway with 40.2 ps of port skew in the flow's count.

The first tree lifted every gate whose registers came past the 345 ps
ceiling, 54 of them. The lift then got a threshold of its own at the old
figure (340 ps midway, 357 ps late), and the second tree lifted 21, but its
latest register did not move. A walk of the clock path from
``l2_request.l2_req_addr[21]`` found the cause. On this placement the 38 L2
request address registers stand at x 110 to 150 um and y 19 to 60 um, 80 to
110 um west of the rest of their gate's registers on the east edge, and far
from their pins at the south-east corner. The gate, moved to the centre of
all its registers at (221.7, 69.6) um, reached them through four BUFx12
stages:

.. code-block:: text

   clkbuf_4_1__f__067651_   BUFx12_ASAP7_75t_SL    (139.1, 33.8) fanout 9
   clkbuf_3_0_0__067651_    BUFx12_ASAP7_75t_SL    (183.5, 10.8) fanout 2
   clkbuf_1_0_0__067651_    BUFx12_ASAP7_75t_SL    (188.4, 35.1) fanout 4
   clkbuf_0__067651_        BUFx12_ASAP7_75t_SL    (188.4, 64.5) fanout 2
   _128171_                 ICGx1_ASAP7_75t_L      (225.1, 69.9) fanout 1
   clock_link_2             BUFx16f_ASAP7_75t_SL   (149.4, 129.3) fanout 6

The third tree gives such a gate a copy at the far cluster (here 38
registers at (131.6, 25.3) um) on the link's branch. Its latest registers are
the cache_state valid and dirty sets in the north-east data-macro field
(x 186 to 231 um, y 155 to 210 um), behind gates that the stage lifted, 42
leaf buffers among the 400 latest clock pins. The third tree's stage was run
with ``make build/lsu/cts/cts.odb`` on the clone's working copy of
flow/cts.tcl, byte for byte the file of 5ae1f42, which the clone then took;
``make signoff`` went on from the route stage.

Route, final and ECO
====================

The route stage ran from 00:20 to 00:56 and the detailed route to 01:48,
which ended with no violation. The final stage read the routed tree later
than the tree stage's estimate:

.. code-block:: text

   insertion clk slow: 10739 registers, min 236.9 mean 280.5 max 365.0 ps, skew 128.0 ps, slew 82.3 ps, late max 390.9 ps
   worst slack max -51.12
   worst slack min -10.79

The clock ECO found five leaf nets with a pin over its targets (347 ps late
at SS, 57 ps at TT). One register, alone behind the far-sink buffer
``clock_split_54``, made 43.9 ps of the excess. The stage sized that buffer to
BUFx5 with its driver ``clkbuf_3_6__f__067633_`` to BUFx16f, and
``clkbuf_1_1__f__067637_`` to BUFx16f, and routed the three cells again with
no violation:

.. code-block:: text

   eco_clock: extracted, before, latest clk register at 390.9 ps late at SS
   eco_clock: extracted, before, worst clock-pin slew 74.4 ps at TT
   eco_clock: 3 edits written to build/lsu/eco/clock.tsv
   routed: 0 violations after detailed routing
   eco_clock: extracted, after, latest clk register at 355.9 ps late at SS
   eco_clock: extracted, after, worst clock-pin slew 53.9 ps at TT

The cell swaps (608 cells to SLVT in three rounds) took setup from -51.08 to
+0.34 ps, so the setup step had no endpoint to clock later, and the hold step
repaired 103 endpoints with 124 cells and routed them with no violation (hold
+0.30 ps in the flow's session, both corners loaded).

After the ECO the latest core register lies at 331.6 ps midway and 355.9 ps
late. The late maximum is 7.3% above the midway one, not 5%, because the
early and late analyses also propagate different slews, so scaling a midway
figure by the derate understates the late one. route-u's 341.6 ps midway may
therefore have lain above the 358.7 ps late that the README scaled it to.

Stage times
===========

.. list-table:: times from the stages' log files, as written
   :header-rows: 1

   * - stage
     - ended
   * - synthesis to the grid (653ec91)
     - 23:28:02
   * - global placement
     - 23:48:42
   * - stitch, repair, detailed placement
     - 23:50:41
   * - third tree stage (5ae1f42's file)
     - 00:19:10
   * - route stage
     - 00:55:50
   * - detailed route
     - 01:48:17
   * - final stage
     - 01:51:56
   * - clock ECO
     - 02:25:19
   * - cell swaps, later capture clocks (none), hold repair, GDS
     - 02:51:18
   * - views, both corners, and the model comparison
     - 03:06:31
   * - sign-off beside the own checks (signoff-x)
     - 03:55:09

Sign-off
========

The sign-off step of the ``make signoff`` (signoff-x) ended SIGNOFF FAIL:
27 checks passed, among them slack, clocks, electrical, routing, drc, lvs,
gatesim (24 of 24 on route-x's synthesis and final netlists), mutants and
coverage. rebuilt failed on the committed views, which were still route-u's,
and four faults' clean runs failed on the same views and on the feed points:
route-x's die is 257.256 x 214.380 um against 256.932 x 214.110 um, so the
supply pins had moved. record failed on the workload's new window bounds
(busy end 5,977 ns against 4,942 ns) and the wire length (1.108e6 against
1.164e6 um), and ir was open at 5.62% and 5.59% on the old feed points.

.. code-block:: text

   SIGNOFF FAIL lsu (not signed off): 27 passed; failed: rebuilt, faults, record; open: ir; not applicable: frozen, antenna, levels

Commit 4cbb66f took route-x's views and feed points (``make
supply-sources`` on route-x's grid database), and ``signoff run
signoff/lsu.toml --record`` ran again on the same database in the clone
brought to that commit (signoff-x2), which wrote runs/signoff.csv:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1326 s
           fail drop/VDD: 5.6213 % (at most 3), 35.4 mV at clock_split_15 (135.081, 106.65)
           fail drop/VSS: 5.5984 % (at most 3), 35.3 mV at max_length18876 (150.12, 119.88)
   PASS  clocks       13 of 13 items passed, 2423 s
   PASS  faults       11 of 11 items passed, 665 s
   SIGNOFF OPEN lsu (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, levels, record

It ran from 03:56 to 04:48 beside ``make power-report``. Its worst points lie at x 135 and 150 um, and
route-u's worst point lay at x 135 um too.

The own checks ran in the ``make signoff``: the scan shift (1,035 shifts),
four-state resets, idle power 14.1% at TT (2.208 of 15.701 mW), SLVT 13.2%
(10,306 of 78,003), no shape on M8, M9, V7 or V8 among 1,133,311 shapes, strap
shares 14.2% and 24.9%, the outline (1.2000:1, 48.35%) and the LEF abstract
passed, and the models lay within 0.23 ps of the block at SS and FF.
check-sources failed on the old feed points and passes on the new ones.
check-insertion failed, as it must on this database:

.. code-block:: text

   insertion clk default: 10739 registers, min 237.0 mean 280.7 max 331.6 ps, skew 94.6 ps, slew 57.0 ps, late max 355.9 ps
   check_insertion: FAIL, clk reaches a register at 355.9 ps late, over 350.0 ps

All twelve bench runs of design.json also pass at ``SQ_DEPTH`` 24 and 32,
built from copies of the RTL of eb893a0 with that default, each with 2,000
loads and store commits per 1,000 cycles in the workload.

Before and after
================

.. list-table::
   :header-rows: 1

   * - figure
     - route-u (signoff-u)
     - route-x (signoff-x2)
   * - loads plus store commits per 1,000 cycles, documented ROB
     - 1,882 (its RTL)
     - 2,000
   * - setup at SS / TT / FF (ps)
     - +0.44 / +67.7 / +92.8
     - +0.35 / +71.2 / +94.9
   * - hold at SS / TT / FF (ps)
     - +12.8 / +12.8 / +5.2
     - +12.3 / +12.1 / +5.1
   * - latest core register, midway / late (ps)
     - 341.6 / not measured
     - 331.6 / 355.9
   * - clock-pin slew at TT (ps)
     - 50.8
     - 53.9
   * - port skew (ps)
     - 44.4
     - 42.8
   * - static drop VDD / VSS
     - 5.45% / 5.39%
     - 5.62% / 5.60%
   * - power at SS (mW)
     - 66.11
     - 66.01
   * - synthesis cells / placed cells
     - 71,248 / 78,596
     - 71,585 / 78,003

Not done
========

The insertion delay misses by 5.9 ps late. The tree's tail on this
placement is the cache_state sets in the north-east data-macro field, which
the stage lifted a level (21 gates against route-t's seven), and no further
attempt was made in this run. The tree stage's chains now stop at 350 ps late,
but the stage's own estimate ended at 385.6 ps late, so the ceiling set
nothing here. The build is not one uninterrupted ``make signoff``: its tree
stage was built three times in the same clone, as above. ``make
power-report`` ran after signoff-x on signoff-x's results, whose ir ran on the
old feed points, and its tables were not taken into the integration notes.
