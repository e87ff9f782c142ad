===================================================================
route-u: release 1.1, one clean-checkout make signoff of e9b3f93
===================================================================

route-u is ``make signoff`` in a new clone of commit e9b3f93 with an empty
build folder: synthesis, floorplan, placement, tree, routing, the final
stage, ``make eco`` (clock ECO, SLVT swaps, later capture clocks, hold repair,
in that order), both views sessions side by side, and then ``signoff run
signoff/lsu.toml`` beside ``make -k own-checks``, and ``make power-report``.
It ran without a stop, at the flow's pinned thread counts (8, and 14 in
detailed routing), from 23:07:18 to 02:41:05, 3 h 33 min 47 s of wall clock
(``/usr/bin/time -v``). The machine was not idle for the whole run: a 4-thread
clock ECO run on a copy of route-tx (eco-c) and then its sign-off slack and
clocks checks ran beside it from 23:11 to 00:13, during global placement, the
tree stage and the route stage.

Stage times
===========

The times are the differences between the stages' log files, as written.

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - minutes
   * - synthesis
     - 23:09:45
     - 2.5
   * - floorplan, macros, taps, pins, scan, grid
     - 23:12:06
     - 2.3
   * - global placement
     - 23:32:18
     - 20.2
   * - stitch, repair, detailed placement
     - 23:34:29
     - 2.2
   * - clock tree
     - 23:41:23
     - 6.9
   * - route stage (global route and its repair rounds)
     - 00:30:13
     - 48.8
   * - detailed route
     - 01:08:28
     - 38.3
   * - final stage
     - 01:11:02
     - 2.6
   * - ECO: clock, swaps, setup, hold, GDS
     - 01:44:40
     - 33.6
   * - views, both corners side by side, with the model comparison
     - 01:57:51
     - 13.2
   * - sign-off beside the own checks
     - 02:36:54
     - 39.1
   * - power report
     - 02:41:05
     - 4.2

This is the first measured time of a clean ``make signoff`` since the views
stage stopped repeating sign-off's power and drop run and the two views
sessions ran side by side. The clean ``make signoff`` of 3fa0606 took 431
minutes, and route-t's stage times added up to an estimate of about four
hours (runs/route-t.rst).

The build
=========

route-u repeats route-t up to the ECO: the route stage ends with the same
figures (setup WNS -21.99 ps and hold WNS -6.33 ps at its last report), and
the ECO's cell swaps leave setup at -29.96 ps and hold at -4.77 ps, as on
route-t. The clock ECO found no clock pin over its targets (latest core
register 341.5 ps at SS, worst clock-pin slew 50.8 ps at TT).

``make eco`` then runs setup before hold, where route-tx ran hold, setup and
hold by hand. The setup step put the same five BUFx2 ahead of the same 20
flush registers. The later capture clock took hold on those registers' scan
inputs down to -11.98 ps, and the hold step mended them with 33 delay cells.
Both incremental routes ended with no violation:

.. code-block:: text

   eco_repair: clknet_2_1__leaf__067285_, 12 registers short by up to 30.0 ps, 2 buffers
   eco_repair: clknet_2_2__leaf__067285_, 6 registers short by up to 20.7 ps, 2 buffers
   eco_repair: clknet_2_3__leaf__067285_, 2 registers short by up to 5.6 ps, 1 buffers
   eco_repair: 28 endpoints to repair for hold
   [INFO RSZ-0032] Inserted 33 hold buffers.
   routed: 0 violations after detailed routing
   worst slack max 0.44
   worst slack min -2.66

As on route-tx (-2.65 ps), the flow's closing hold figure is the path into
``divider.axil_phase``, which includes the extra uncertainty that the flow
adds to paths from ``clk_axi`` to ``clk`` with both corners loaded. Sign-off,
one corner at a time, reads hold met.

Sign-off step (signoff-u)
=========================

The sign-off step of ``make signoff`` ended SIGNOFF FAIL:

.. code-block:: text

   FAIL  rebuilt      5 of 7 items passed, 2 s
           fail views/lsu_ss.lib: 4 entries differ from build/lsu/views/lsu_ss.lib:
           lsu/bus/rob_recover_lq_tail[0]/timing/rise_constraint/values (108.20805 against 106.96983), ...
   OPEN  ir           0 of 2 items passed, 879 s
           fail drop/VDD: 5.453 % (at most 3), 34.4 mV at clkbuf_0__067208_ (135.162, 90.99)
           fail drop/VSS: 5.3921 % (at most 3), 34 mV at clkbuf_0__067208_ (135.162, 91.26)
   PASS  slack        36 of 36 items passed, 902 s
   PASS  clocks       13 of 13 items passed, 1958 s
   ERROR faults       9 of 11 items passed, 275 s
           error model_clock_to_output: the command fails without the fault: ...
           error model_early_arc: the command fails without the fault: ...
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lsu (not signed off): 28 passed; failed: rebuilt, faults; open: ir;
   not applicable: frozen, antenna, levels

Both failures have one cause. The committed views were route-tx's, whose ECO
placed its hold cells in another order, and the SS models differ from
route-u's by up to 2.73 ps at the ports (clock-to-output of
``dtlb_req0_vpn[9]``, and 1.2 ps on the setup and hold of
``rob_recover_lq_tail[0]``). The model faults' clean runs compare the
committed models with the block and so fail before any fault is planted.
``make views``'s own comparison of route-u's new views with route-u passed at
both corners (within 0.16 ps). Release 1.0's first sign-off step failed in
the same way.

Commit a26af02 took route-u's views into views/ and named signoff-u in the
pending row. Nothing else between e9b3f93 and a26af02 is an input of a flow
stage except flow/eco_clock.tcl, whose insertion target became settable by
``ECO_INSERTION_PS`` with the same default (346 ps).

Every other figure equals route-tx's or lies within 2 ps of it: setup +0.44
ps at SS, +67.7 ps at TT and +92.8 ps at FF; hold +12.8 ps at SS and TT and
+5.2 ps at FF, in both modes; the worst clock-pin slew 50.8 ps at TT; port skew
44.4 ps; 66.11 mW; the drop as above. The record check passed against
route-tx's figures in runs/signoff.csv, which were therefore not written
again.

The own checks all passed in the same run: insertion 341.6 ps to the latest
core register and 294.6 ps through the divider at SS, idle 13.9% at TT (2.160
of 15.538 mW), SLVT 13.2% (10,350 of 78,596), the scan shift (1,035 shifts),
four-state resets, no shape on M8, M9, V7 or V8 among 1,152,172 shapes, strap
shares 14.2% and 25.0%, and the outline.

Release bars (release-u)
========================

With the clone at a26af02, ``signoff run signoff/lsu.toml --release`` on the
same database ran from 02:41:54 for about 45 minutes:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        36 of 36 items passed, 722 s
   PASS  clocks       13 of 13 items passed, 1875 s
   FAIL  ir           0 of 2 items passed, 1906 s
           fail drop/VDD: 5.453 % (at most 3), 34.4 mV at clkbuf_0__067208_ (135.162, 90.99)
           fail drop/VSS: 5.3921 % (at most 3), 34 mV at clkbuf_0__067208_ (135.162, 91.26)
   PASS  faults       11 of 11 items passed, 544 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL lsu (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, levels

The release bars fail the drop, the one item open on the block, and every
other check passes. ``make power-report VIEWS_RUN=route-u`` and ``make
macro-power VIEWS_RUN=route-u`` then ran on signoff-u's results (the power
report's worst drop now read from the node voltages, 5.45% and 5.39% as
sign-off), and their tables are in the integration notes.

Idle power with propagated clocks
=================================

The power report's table gives an idle ratio of 14.1% at TT where ``make
check-idle`` read 13.9%. The check read the functional constraints without
propagating the clocks, so on a database with a tree every register clock pin
was timed with an ideal edge and drew less internal power. The check now
propagates the clocks once a tree exists, and on route-u it reads the power
report's figure:

.. list-table::
   :header-rows: 1

   * - check-idle at TT
     - busy (mW)
     - idle (mW)
     - ratio
   * - ideal clocks (in route-u's make signoff)
     - 15.538
     - 2.160
     - 13.9%
   * - propagated clocks
     - 15.787
     - 2.228
     - 14.1%

The clock group moves most (6.477 to 6.766 mW busy). The limit is 15%, so
the verdict stays a pass.

A repeat (route-v)
==================

route-v was a second clean-checkout ``make signoff``, of commit 4d82ced, whose
only flow change is the power reports' run label. It repeated route-u's
figures through the route stage (setup WNS -21.99 ps, hold WNS -6.33 ps, setup
TNS -405.77 ps) and had reached the views stage when the machine was shut
down. It has no sign-off step and no verdict.
