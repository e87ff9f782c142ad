=====================================================
eco-c: the clock ECO's edits routed on route-tx
=====================================================

The clock ECO (flow/eco_clock.tcl) had never routed an edit. On route-t and
route-tx every clock pin was within its targets, so the stage left the database
as it was, and its candidates that hang late registers on a nearby leaf net or
lift a register-enable gate one level had been judged only on placement
estimates. eco-c runs the stage on a copy of route-tx's final database with
targets below route-tx's figures, so that it has pins to mend: a clock-pin slew
of 49 ps at TT (``ECO_SLEW_PS``) and 336 ps to the latest core register at SS
(``ECO_INSERTION_PS``, which this run added to the script; both default to the
stage's usual 57 and 346 ps). The run used 4 threads. Sign-off's slack and
clocks checks then ran on the result (``signoff run signoff/lsu.toml --only
slack,clocks``). Nothing else of sign-off ran, and the GDS was not streamed
again.

Edits
=====

Six leaf nets had a pin over a target. The stage chose seven edits, and
legalization left each moved buffer within 5 um of where it was judged:

.. code-block:: text

   eco_clock: 6 leaf nets with a clock pin over a target
   clock_split_16           BUFx4 -> BUFx5, to its loads' middle  legalized 0.44 um away
   clkbuf_3_5__f__067252_   BUFx12 -> BUFx16f, in place   legalized 0.00 um away
   load_queue.entry_pa[0][2]  CLK re-hung on clknet_3_1__leaf__067252_
   load_queue.entry_pa[0][40] CLK re-hung on clknet_3_7__leaf__067252_
   clkbuf_3_5__f__067247_   moved to its loads' middle    legalized 4.97 um away
   clkbuf_3_4__f__067304_   moved to its loads' middle    legalized 2.71 um away
   clock_delay_123507       BUFx2 -> BUFx3, in place      legalized 0.00 um away

The two re-hangs are the first routed use of that candidate. A gate lift was
tried on ``clknet_3_5__leaf__067247_`` (enable slack 236.1 ps predicted) and
lost to the plain move, which already removed the predicted excess. No lift
has therefore been routed yet.

The routed repair legalized the cells, routed the changed nets again and ended
with no routing violation. The stage then extracted and timed the result.

Result
======

.. list-table:: route-tx before and after, stage figures and sign-off's checks
   :header-rows: 1

   * - figure
     - route-tx (signoff-tx)
     - eco-c
   * - latest core register at SS, stage's extraction (ps)
     - 341.6
     - 330.2
   * - worst clock-pin slew at TT (ps)
     - 50.8
     - 51.2
   * - setup WNS at SS / hold WNS at FF (ps)
     - +0.44 / +5.2
     - +0.46 / +5.1
   * - port skew (ps)
     - 44.4
     - 44.1
   * - sign-off's slack and clocks checks
     - pass
     - pass (36 and 13 items)

The insertion target was met with 5.8 ps to spare. The slew target was not:
the stage predicted no excess from placement estimates, but the worst pin
ended 0.4 ps above route-tx's on the routed wires, which detour where the
estimate runs straight. The stage reports this in its "after" line and does not
iterate. Below the specification's 60 ps this costs nothing, but a pin that
the stage mends must be judged again on the routed figures.

Two things found
================

``clock_delay_123507`` is one of the five BUFx2 that the setup ECO placed
ahead of the store-address pipe's flush registers to clock them later. Its
registers count as late against a 336 ps target, so the clock ECO made that
buffer larger and gave back part of the useful skew. Setup held here, since
those paths had margin after the capture delay, but in ``make eco`` the clock
ECO runs first and never sees such a buffer. A second ``make eco`` on a
database that already carries the setup ECO could undo part of it.

Conversely, the setup ECO's capture delays do not check the insertion
ceiling. route-tx's latest register stayed at 341.6 ps, and ``make
check-insertion`` would fail a later one, but the setup step itself does not
stop before it.
