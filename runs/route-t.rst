=========================================================================
route-t: leaf buffers in the middle, late gates one level up, clock ECO
=========================================================================

route-t is grid-q's flow (route-q) with three changes at the tree stage and
the ECO stages on the routed database. It copied the placed database of
route-r, a clean clone of 144afb6 built with ``make final`` and stopped in
its route stage, since route-r repeats route-q. route-s is the same build
without the gate change and was stopped at the end of its route stage, so
that route-t's detailed route had the machine. All builds used the flow's
pinned thread counts (8, and 14 in detailed routing).

Tree stage
==========

The latest registers of route-q sat behind inferred clock gates. Each such
gate hangs on a leaf net of the ungated tree and drives a tree of two levels
of its own, and the gate's own delay adds about 55 ps at SS. The probe of
route-s's tree database, which follows each late register's clock back to the
port, gave for the latest cache_state set (arrivals at SS on placement
estimates, ps):

.. code-block:: text

   ungated leaf clkbuf_leaf_4_clock_ungated_2_1   236
   inferred gate _127352_ (ICGx1)                  292
   clkbuf_0__067169_                               333
   register cache_state.dirty[466]                 352

The tree stage now does three things that route-q's did not:

- every leaf buffer that drives registers alone is moved to the middle of
  their clock pins before legalization (888 buffers in route-t),
- far-sink buffers are BUFx4, not BUFx12,
- an inferred gate whose latest register lies past the balance ceiling
  (340 ps) takes its clock from the net one level up. Seven gates moved in
  route-t, four of the cache_state valid and dirty sets and three of the pipe
  stages.

.. list-table:: end of the tree stage, SS, placement estimates
   :header-rows: 1

   * - build
     - far sinks (buffers)
     - latest register (ps)
     - register skew (ps)
     - clock-pin slew (ps)
     - port skew, flow's count (ps)
     - setup / hold WNS (ps)
   * - route-r (route-q's flow)
     - 696 (283)
     - 373.9
     - 118.5
     - 65.7
     - 74.1
     - +1.07 / -3.30
   * - route-s (leaf and far-sink change)
     - 87 (62)
     - 364.1
     - 95.9
     - 61.6
     - 65.0
     - +0.22 / +2.90
   * - route-t (route-s and the gate change)
     - 87 (62)
     - 339.0
     - 69.5
     - 61.6
     - 40.2
     - -0.72 / +2.90

The tree stage's database was built twice from the same placed database, the
second time after the stage's procedures were merged (the gate pass and the
balance pass now share one procedure for arrivals, and the register walk
follows buffers too). Both wrote the same cts.odb, byte for byte.

Route stage
===========

.. list-table:: route stage, SS, global-route parasitics
   :header-rows: 1

   * - build
     - point
     - latest register (ps)
     - register skew (ps)
     - clock-pin slew (ps)
     - port skew, flow's count (ps)
     - setup / hold WNS (ps)
   * - route-r
     - first global route
     - 375.7
     - 111.9
     - 76.4
     - 68.9
     - -548.86 / -1.09
   * - route-s
     - first global route
     - 379.3
     - 111.8
     - 54.2
     - 72.9
     - -443.50 / -14.51
   * - route-s
     - end of the stage
     - 379.3
     - 111.8
     - 54.2
     - 72.9
     - -24.05 / -6.32
   * - route-t
     - first global route
     - 358.3
     - 90.7
     - 54.2
     - 52.0
     - -632.23 / -5.22
   * - route-t
     - end of the stage
     - 358.4
     - 90.8
     - 54.2
     - 52.2
     - -21.99 / -6.33

The clock figures stay fixed through the stage's repair rounds, since the
clock cells are held in place at each legalization, and the list of leaf
buffers far from the middle of their loads (``report_leaf_offsets``) is the
same at the end of the tree stage and at the end of the route stage: 15 of
1,157 leaf buffers more than 8 um off. The largest offsets are two balance
buffers (27.7 and 22.6 um), which the balance pass places at the first of
their loads, three of the macros' clock buffers, which stand beside the
nearest leaf buffer by design, and one leaf of unit gate 6 (17.5 um, 7
registers).

This most likely answers route-o's question, where the tree stage had put the
leaf buffer of ``pipe1.s6_status`` in the middle and the final database had it
at the far end of its net: route-o's route stage legalized clock cells like
any other cell in each repair round. route-o's databases were lost with its
machine, so its tree and route databases could not be compared to confirm it.

The port skew in these tables is the flow's count, with ``scan_en`` free, so
it counts more port registers than sign-off does.
Detailed route and final stage
==============================

The detailed route (14 threads, 37 minutes, peak 18.1 GB) ended with no
violation. The final stage extracted the database and read, with both corners
loaded:

.. code-block:: text

   insertion clk slow: 10739 registers, min 248.9 mean 285.9 max 341.5 ps, skew 92.6 ps, slew 59.0 ps
   port skew clk slow: 55.7 ps of 55.6 allowed, at load_queue.entry_pa[0][2]$_DFFE_PP_/CLK
   insertion clk_axi slow: 143 registers, min 259.1 mean 269.9 max 282.6 ps, skew 23.4 ps, slew 25.1 ps
   leaf offsets: 15 of 1157 leaf buffers more than 8.0 um from the middle of their loads
   worst slack max -61.71
   worst slack min -4.77

The latest core register is at 341.5 ps against 350 (route-q 354.9, route-m
362.0), before any ECO. The list of leaf offsets equals the tree stage's, so
the detailed route kept the tree in place too.

ECO stages
==========

``make eco`` ran its first three steps on the final database:

.. code-block:: text

   eco_clock: extracted, before, latest clk register at 341.5 ps at SS
   eco_clock: extracted, before, worst clock-pin slew 50.8 ps at TT
   eco_clock: 0 leaf nets with a clock pin over a target
   eco: setup round 1, 185 endpoints, 653 cells swapped to SLVT
   eco: setup round 2, 20 endpoints, 0 cells swapped to SLVT
   eco: 1 input paths left under sign-off's reference
   worst slack max -29.96
   worst slack min -4.77

The clock ECO had nothing to do: no clock pin over 57 ps at TT and no
register later than 346 ps at SS. The cell swaps left 20 endpoints short, all
of them flush registers of the store-address pipe (``sta_pipe.flush_pc_index``
and ``flush_rob_tag``), by up to 30.0 ps. On the worst path every cell is
already SLVT, five long wires through repair buffers take 55 to 105 ps each,
and the capture register is clocked at 266.8 ps against 297.2 ps at the
launching one.

Three repairs were then tried on this database, each in a session of its own.

- Sizing. The resizer's setup repair (``repair_timing -setup`` inside an
  incremental route) stopped with RSZ-0074, as in route-j. A pass of our own
  that gave each cell on the failing paths the next larger drive of its
  function, kept only where it lowered the total negative slack, kept none.
  Most cells on those paths already have the largest drive that the kit has
  for their function, and no larger buffer lowered the total. That pass is
  not kept in the flow.
- Later capture clocks. The setup step of flow/eco_repair.tcl puts one
  BUFx2 on a register's leaf net ahead of the failing registers for each
  20 ps short, where every such register keeps 5 ps of hold beyond the
  delay and 15 ps of setup on the paths it launches. The 20 registers have
  50 to 78 ps of hold at their data pins and 435 to 907 ps of setup on their
  outputs, so all three leaf nets qualified (5 buffers). On placement
  estimates the worst register gained 45.5 ps of setup and lost 29 ps of
  hold, which would leave about +15 ps of setup. This step has not been
  routed.
- Hold. The hold step's repair put 30 delay cells on the 25 endpoints under
  5 ps. Its incremental detailed route first stopped with DRT-1231 on three
  pins of untouched nets; the retry added in this run removed those nets'
  wires and routed again, but the route then ended with 1,643 violations,
  1,631 of them metal spacing on M1 and M2 between clock nets of the tree
  (``clknet_0_*``, balance buffers) and the rails or cells' pins. Those nets
  carry the tree's non-default rule (double spacing), and the first detailed
  route had left them clean, so the incremental route most likely judges
  their existing wires by that rule without routing them again. The
  database was not written.

So route-t's final database is the one after the cell swaps, with setup
30.0 ps short at SS and hold 4.8 ps short at FF on the flow's extraction.

route-tx: the incremental route without the non-default rules
===============================================================

route-tx is a copy of route-t's build after the cell swaps. Its routed repair
takes the tree's non-default rule off every net (511 nets) before the
incremental detailed route, and leaves their wires as they are. The same hold
repair (30 delay cells) then routed with no violation:

.. code-block:: text

   routed: non-default rules taken off 511 nets
   routed: 0 violations after detailed routing
   insertion clk slow: 10739 registers, min 249.6 mean 286.0 max 341.6 ps, skew 92.0 ps, slew 59.0 ps
   worst slack max -30.00
   worst slack min -2.66

That confirms the cause above, and the routed repair now does this in every
ECO step.

Sign-off of route-t (signoff-t)
===============================

``signoff run signoff/lsu.toml --record`` on route-t's final database after
the cell swaps, with the views of ``make views`` committed first, beside
``make -k own-checks`` on the same database:

.. code-block:: text

   OPEN  slack        33 of 36 items passed, 816 s
           fail setup/func/SS: -0.029955 ns (at least 0), sta_pipe.a5_pa[20]$_DFFE_PP_/QN to sta_pipe.flush_pc_index[10]$_DFFE_PP_/D; 20 of 23749 endpoints miss
           fail hold/func/FF: -0.004768 ns (at least 0), pipe0.s4_size[1]$_DFFE_PP_/QN to pipe0.s5_size[1]$_DFFE_PP_/D; 5 of 23749 endpoints miss
   PASS  clocks       13 of 13 items passed, 1945 s
   PASS  power        3 of 3 items passed, 2049 s
   OPEN  ir           0 of 2 items passed, 2262 s
           fail drop/VDD: 5.453 % (at most 3), 34.4 mV at clkbuf_0__067208_ (135.162, 90.99)
           fail drop/VSS: 5.3921 % (at most 3), 34 mV at clkbuf_0__067208_ (135.162, 91.26)
   PASS  faults       11 of 11 items passed, 591 s
   SIGNOFF OPEN lsu (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, levels, record

Its figures include a clock-pin slew of 50.8 ps at TT, a port skew of 44.6 ps
and a power of 66.10 mW at SS (51.16 mW of it in the macros). The own checks
all passed, among them ``make check-insertion`` (341.5 ps, 294.7 ps through the
divider), the idle ratio (13.9%) and the strap shares (14.2% and 25.0%).

.. list-table:: route-q against route-t, before the ECO and at sign-off
   :header-rows: 1

   * - figure
     - route-q (final stage)
     - route-t (final stage)
     - route-t (signoff-t)
   * - latest core register at SS (ps)
     - 354.9
     - 341.5
     - 341.5 (own check)
   * - clock-pin slew (ps)
     - 67.9 at SS
     - 59.0 at SS, 50.8 at TT
     - 50.8 at TT
   * - setup / hold WNS (ps)
     - -47.37 / -1.52
     - -61.71 / -4.77
     - -30.0 / -4.8 after the swaps
   * - static drop VDD / VSS
     - 5.62% / 5.54%
     - not run
     - 5.45% / 5.39%

Not run on route-t: the ECO's capture-clock and hold routes (see above),
``--release``, and a clean-checkout ``make signoff``. The stage stamps of
flow/cts.tcl and flow/routed.tcl in route-t's build were set to the new
files' checksums by hand after their changes, so that make did not rebuild
the tree and route stages: the tree stage's rebuild gave the same cts.odb byte
for byte, and the routed repair that changed is not called by the route,
detail or final stages (none of their logs has a DRT-1231).

Sign-off of route-tx (signoff-tx)
=================================

route-tx then ran the ECO's setup step, which put five BUFx2 ahead of the 20
flush registers on their three leaf nets (12 registers behind two buffers, 6
behind two, 2 behind one), and the hold step again, which added 3 more delay
cells. Both incremental routes ended with no violation and no DRT-1231:

.. code-block:: text

   eco_repair: clknet_2_1__leaf__067285_, 12 registers short by up to 30.0 ps, 2 buffers
   eco_repair: clknet_2_2__leaf__067285_, 6 registers short by up to 20.7 ps, 2 buffers
   eco_repair: clknet_2_3__leaf__067285_, 2 registers short by up to 5.6 ps, 1 buffers
   routed: 0 violations after detailed routing
   worst slack max 0.44
   worst slack min -2.65

The flow's closing hold figure (-2.65 ps) includes the extra uncertainty that
the flow adds to paths from ``clk_axi`` to ``clk`` with both corners loaded;
sign-off, one corner at a time, reads hold met. The routed repair's line
"0 nets to route again" counts only nets that still had wires when it looked,
and the nets that the resizer's edits changed had none by then, so the count
reads low; the router routed them.

``make views`` (both sessions side by side), ``make views-update``, then
``signoff run signoff/lsu.toml --record`` beside ``make -k own-checks``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 988 s
   PASS  clocks       13 of 13 items passed, 2110 s
   OPEN  ir           0 of 2 items passed, 2167 s
           fail drop/VDD: 5.453 % (at most 3), 34.4 mV at clkbuf_0__067208_ (135.162, 90.99)
           fail drop/VSS: 5.3921 % (at most 3), 34 mV at clkbuf_0__067208_ (135.162, 91.26)
   PASS  faults       11 of 11 items passed, 531 s
   SIGNOFF OPEN lsu (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, levels, record

Setup is +0.44 ps at SS, hold +5.2 ps at FF, the clock-pin slew 50.8 ps at TT
and the port skew 44.4 ps. The own checks all passed (insertion 341.6 ps,
idle 13.9% at TT, SLVT 13.2%, scan, GDS layers, straps, outline).

``signoff run signoff/lsu.toml --release`` on the same database (release-tx),
recorded as it ended:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 932 s
   PASS  slack        36 of 36 items passed, 933 s
   PASS  clocks       13 of 13 items passed, 2169 s
   PASS  faults       11 of 11 items passed, 580 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lsu (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, levels

The steps ran by hand in the order hold, setup, hold, since the hold step was
tried first. ``make eco`` runs setup before hold, so ``make eco`` on route-t's
final database would not repeat route-tx exactly; that order has not been run.

Not run on route-tx: a clean-checkout ``make signoff``. The
committed views and runs/signoff.csv come from route-tx.

Stage times
===========

From the dates of the build logs, at the pinned thread counts. Two builds
shared the machine until 17:05, and route-t's and route-tx's sign-off runs
overlapped from 20:51 to 21:10.

.. list-table::
   :header-rows: 1

   * - stage
     - from
     - to
   * - synthesis to placement (route-r)
     - 15:05
     - 15:32
   * - tree (route-t)
     - 16:09
     - 16:16
   * - global route and repairs
     - 16:16
     - 17:03
   * - detailed route
     - 17:05
     - 17:43
   * - final stage and picture
     - 17:43
     - 17:47
   * - clock ECO, cell swaps
     - 17:47
     - 17:52
   * - hold step (route-tx)
     - 19:47
     - 20:03
   * - setup step (route-tx)
     - 20:05
     - 20:19
   * - hold step again (route-tx)
     - 20:20
     - 20:35
   * - GDS and views, both corners side by side
     - 20:36
     - 20:50
   * - sign-off beside the own checks
     - 20:51
     - 21:44

Added up, one clean ``make signoff`` of this flow would take about four hours
(27 + 7 + 47 + 38 + 4 + 5 + 45 + 14 + 53 minutes), against the 431 minutes
of the clean ``make signoff`` of 3fa0606, whose views stage still ran its own
power and drop. That is an estimate from these
stages, not a measured run.
