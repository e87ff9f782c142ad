========================================================================
route-l: clean-checkout build, slew margin at global route, input hold
========================================================================

route-l is the first build of the block from a clean checkout: a new clone of
commit e0553a7 with an empty build folder, built by ``make signoff`` with the
flow's pinned thread counts (8, and 14 for detailed routing). The RTL is the
frozen d93d2ef. Against route-k, only the global-route stage and the ECO stage
changed (runs/eco-input.rst for the ECO).

Synthesis, the floorplan stages, placement and the tree gave route-k's figures
exactly, tree reports included (latest register 397.2 ps and port skew 92.6 ps
at the tree stage), so the flow repeats at its thread counts.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 4 min
   * - floorplan, macros, taps, pins, scan, grid
     - 4 min
   * - global placement
     - 26 min
   * - stitching, repair, detailed placement
     - 3 min
   * - tree
     - 20 min
   * - global route and repair
     - 44 min
   * - detailed routing (14 threads, 10.9 CPU hours, 18.1 GB peak)
     - 53 min
   * - final database, GDS, ECO
     - 10 min

Global placement ran 18 routability iterations without reaching the placer's
congestion target (``GPL-0089 Routability finished. Reverting to minimal
observed routing congestion, could not reach target``) on a machine that was
mostly idle, so the 28 minutes of route-k came from the placer, not from other
work on the machine. This stage sets CI's time.

First try: DPL-0036
===================

The global-route stage repairs slew and load with 35% of each limit in hand,
where route-k kept 20%. It then found 822 slew and 6 capacitance violations
(route-k: 477 and 2) and inserted 1,336 buffers in 730 nets (route-k: 784 in
453). The detailed placer could not legalize one of them::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire23112
    [ERROR DPL-0036] Detailed placement failed.

The stage stopped, and ``make signoff`` with it, 82 minutes into the build.
The default window reaches about 27 um (500 sites and 100 rows). Commit
e2d3e9c legalizes once more with a 200 um window when the default one fails
(``legalize`` in flow/routed.tcl). ``make signoff`` was then started again in
the same clone at e2d3e9c, and the content stamps rebuilt only the
global-route stage and what follows. The retry moved that one buffer by
32.5 um and nothing else::

    routed: DPL-0036, legalizing again with a wider window
    max displacement           32.5 u

Global route
============

After the setup rounds the stage repairs slew and load again, since the rounds
resize and move drivers: 34 slew violations, 52 buffers in 33 nets. Hold repair
then left the same two endpoints under its 8 ps margin as in route-k.

.. list-table::
   :header-rows: 1

   * - end of the global-route stage
     - route-k
     - route-l
   * - setup WNS / TNS (ps)
     - +0.06 / 0
     - -4.06 / -16.4
   * - hold WNS (ps)
     - +4.92
     - +4.92
   * - latest register at SS (ps)
     - 394.7
     - 394.7
   * - port skew at SS (ps)
     - 82.5
     - 83.3
   * - clock-pin slew, estimate (ps)
     - 91.8
     - 105.7
   * - overflow
     - 0
     - 0

The higher clock-pin slew already shows at this stage, before any routing.

Detailed routing and ECO
========================

Violations by iteration: 47,497, 11,214, 9,370, 518, 43, 6, 5, 5, 6 and 0.
Design area 26,625 um2 at 51% of the core (route-k 26,519 um2).

The ECO read the block's own extraction. Setup was -38.3 ps before it::

    eco: setup round 1, 132 endpoints, 466 cells swapped to SLVT
    eco: setup round 2, 19 endpoints, 35 cells swapped to SLVT
    eco: hold pass 1, 1 endpoints, 2 swaps taken back
    eco: input reference at slow is 12.6 ps after sign-off's
    eco: input reference at fast is 6.9 ps after sign-off's
    eco: input hold round 1, 23 endpoints, 27 cells swapped to RVT
    eco: input hold round 1 broke setup, 2 of its swaps taken back
    eco: input hold round 2, 7 endpoints, 0 cells swapped to RVT
    eco: 7 input paths left under sign-off's reference
    worst slack max 2.63
    worst slack min 0.01
    eco: 524 swaps written to build/lsu/eco/swaps.tsv

That is 499 cells to SLVT (route-k 694) and 25 to RVT. The stage's own slew
report on the extracted database lists no pin over its limit.

Sign-off of timing and clocks
=============================

Before the views were done, ``signoff run signoff/lsu.toml --only
slack,electrical,clocks -j 6`` (run route-l-quick, from a worktree at
e2d3e9c whose build folder holds route-l's final database) judged the
database:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 661 s
           fail pending/slew/*: nothing fails under the pending row lsu:electrical:slew/*: remove the row
   OPEN  slack        34 of 36 items passed, 662 s
           fail hold/func/FF: -0.000169 ns (at least 0), iss_ld0_base[61] to pipe0.s1_base[61]$_SDFFCE_PP0P_/D; 1 of 23749 endpoints miss
           fail hold/shift/FF: -0.000257 ns (at least 0), iss_ld0_base[61] to pipe0.s1_base[61]$_SDFFCE_PP0P_/D; 1 of 23729 endpoints miss
   OPEN  clocks       8 of 13 items passed, 1783 s
           fail port_skew/func/SS/clk: 0.062705 ns (at most 0.05555), l2_request.l2_req_id[1]$_DFFE_PP_/CLK at 0.3528, mean 0.2901; 181 of 1352 port registers over
           fail slew/func/TT: 91.196 ps (at most 60), load_queue.entry_rob_tag[23][7]$_DFFE_PP_/CLK; 14 of 10882 pins over
           fail port_skew/func/TT/clk: 0.061475 ns (at most 0.05555), ... 171 of 1352 port registers over
           fail port_skew/func/FF/clk: 0.061447 ns (at most 0.05555), ... 171 of 1352 port registers over

Data-pin slew is closed: no pin is over its slew, capacitance or fanout limit at
any corner (route-k: 27 at SS, 42 at TT, 60 at FF). The hold miss at FF is
0.2 ps on an input path whose cells the ECO found at RVT already, so it had
nothing left to slow. Its delay cells would have to come from the hold repair
before routing, which counts no offset of the reference register. The clock
slew at TT rose from 76.9 to 91.2 ps.

Full sign-off
=============

Three full runs judged route-l's final database.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - time
     - verdict
   * - signoff-f, the sign-off step of ``make signoff``
     - e2d3e9c
     - 47 min
     - ``SIGNOFF FAIL``: 25 pass; electrical, rebuilt and faults fail; ir, slack and clocks open
   * - release-y, ``--release -j 6``
     - 8b99a65
     - 58 min
     - ``SIGNOFF FAIL``: 28 pass; ir, slack and clocks fail under the release bars
   * - signoff-g, ``--record -j 6``
     - 8b99a65
     - 52 min
     - ``SIGNOFF OPEN``: 27 pass; ir, slack and clocks open, each failing item on the pending list; record wrote runs/signoff.csv

signoff-f failed on what the clean checkout still held from route-k: the
committed SS and FF models, which route-l's timing changes (``fail
views/lsu_ss.lib: 3181 entries differ``), the model fault's clean run, which
compares those models with route-l's block and so fails too, and the pending
row for data-pin slew, under which nothing fails any more. Commit 8b99a65
takes the models from route-l (LEF and SDC were unchanged) and brings the
pending list up to date, and release-y then passes rebuilt, faults and
electrical.

.. code-block:: text

   FAIL  rebuilt      3 of 5 items passed, 1 s
   ERROR faults       8 of 9 items passed, 329 s
           error model_clock_to_output: the command fails without the fault: make[1]: *** [mk/views.mk:53: compare-views] Error 1
   FAIL  electrical   13 of 14 items passed, 1146 s
           fail pending/slew/*: nothing fails under the pending row lsu:electrical:slew/*: remove the row
   SIGNOFF FAIL lsu (not signed off): 25 passed; failed: electrical, rebuilt, faults; open: ir, slack, clocks; not applicable: frozen, antenna, levels

signoff-g, the same run without the release bars and with ``--record``, ran
beside release-y's end::

    SIGNOFF OPEN lsu (not signed off): 27 passed; open: ir, slack, clocks; not applicable: frozen, antenna, levels, record

release-y, with the release bars, where an open item fails:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 1204 s
   FAIL  clocks       8 of 13 items passed, 2602 s
   FAIL  ir           0 of 2 items passed, 2788 s
           fail drop/VDD: 12.62 % (at most 3), 79.5 mV at data_array.half_column[1].way_macro[1].bank.macro (177.689, 85.968)
           fail drop/VSS: 12.479 % (at most 3), 78.6 mV at data_array.half_column[1].way_macro[1].bank.macro (177.689, 85.584)
   PASS  routing      7 of 7 items passed, 2831 s
   PASS  faults       9 of 9 items passed, 625 s
   SIGNOFF FAIL lsu (not signed off): 28 passed; failed: ir, slack, clocks; not applicable: frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - item
     - route-k (signoff-e)
     - route-l (release-y)
   * - setup at SS / TT / FF (ps)
     - +0.0 / +68.5 / +91.7
     - +2.6 / +69.2 / +92.2
   * - hold at SS / TT / FF (ps)
     - +1.5 / +0.2 / -2.2
     - +1.4 / +2.3 / -0.2
   * - data pins over their slew limit, SS / TT / FF
     - 27 / 42 / 60
     - 0 / 0 / 0
   * - port skew at SS / TT / FF (ps)
     - 60.0 / 58.9 / 59.1
     - 62.7 / 61.5 / 61.4
   * - clock-pin slew at TT (ps), pins over
     - 76.9, 10
     - 91.2, 14
   * - static drop VDD / VSS
     - 12.6% / 12.5%
     - 12.6% / 12.5%
   * - power at SS with the macros (mW)
     - 113.7
     - 113.8
   * - wire length (um)
     - 1,104,380
     - 1,105,300

The views step of ``make signoff`` also ran sign-off's power and ir checks on
its own (run views-l): 113.8 mW at SS on the workload, and the same drop.

Own checks
==========

``make signoff`` ran the project's own checks after sign-off. Every one passes
but the insertion delay:

.. code-block:: text

   FOUR-STATE PASS
   SCAN PASS 1035 shifts, every chain output and every flop as expected
   check-idle: idle over busy 13.7%, limit 15%
   check_gds_layers: pass, no shape on M8 (80), M9 (90), V7 (75), V8 (85) among 1131774 shapes of build/lsu/final/lsu.gds
   check_straps: pass, M6 straps take 278 of 3262 tracks over the core (8.5%, limit 15%)
   check_straps: pass, M7 straps take 923 of 3931 tracks over the core (23.5%, limit 25%)
   check_slvt: pass, 10332 of 78612 cells are SLVT (13.1%, limit 32%)
   check_outline: pass, outline 256.932 x 214.110 um, 1.2000:1 (1.2:1 within 1%)
   check_outline: pass, utilization 48.42% of the core (48% within one point)
   insertion clk default: 10739 registers, min 232.5 mean 290.1 max 357.9 ps, skew 125.3 ps, slew 96.3 ps
   check_insertion: FAIL, clk reaches a register at 357.9 ps, over 350.0 ps

``make signoff`` therefore ended with an error (exit 2), as it must while a
check fails. Its second invocation, from the global-route stage to the last
own check, took 3 hours 58 minutes.

What the next run needs
=======================

- The tree of tree-e, which removes the cause of the port skew at the tree
  stage, routed and signed off; the far-sink slew and the four cache sets'
  far registers after it.
- The input paths' reference offset counted by the hold repair before routing,
  so that the ECO is not left with RVT cells and nothing to slow.
- The clock-pin slew: it rose from 91.8 to 105.7 ps already at global route,
  before routing, where the only change was the electrical repair of data
  nets, and the cause is not yet found.
- Global placement's routability iterations, which set CI's time.
