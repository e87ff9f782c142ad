==========================================================
signoff-a and signoff-b: full sign-off runs of route-j
==========================================================

Both are full runs of ``signoff run signoff/lsu.toml --record`` (signoff
1.6d), in both modes (``func`` and ``shift``) at SS, TT and FF, on the
final database of route-j: signoff-a before the ECO stage (flow of commit
cf05546, 49 minutes), signoff-b after it (flow of commit c7b4390). Every
failure is a row of signoff/pending. runs/signoff.csv holds the figures that
signoff-b recorded.

signoff-a
=========

Verdict ``SIGNOFF FAIL``: 24 checks passed; routing, ir, slack, clocks and
electrical failed; frozen, antenna, rebuilt, levels and record had nothing
to judge (no frozen list, no antenna rules in the kit, no committed views,
no hardened block, and the first recording of runs/signoff.csv).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, bench, design, placement, crossings, equiv,
       coverage, mutants, gatesim, lvs, rtl, power, drc, parasitics,
       corners, grid, exceptions, constrained, sdc, macros, goals, faults
     - pass
   * - slack
     - setup -39.7 ps at SS in ``func`` (245 of 23,749 endpoints); hold
       -35.5 ps at FF in ``func`` (157 endpoints) and -35.0 ps in ``shift``
       (161), -5.4 ps at SS, all at scan inputs
   * - electrical
     - 135 pins over the 320 ps slew limit at SS (worst 401 ps), 23 at TT,
       40 at FF; ``scan_in[0]`` meets logic without a buffer
   * - clocks
     - port skew 62.1 ps against 55.6 at SS (``pipe1.s1_lq_index[2]``, 2 of
       1,353 port registers); clock slew 64.6 ps against 60 at TT (17 of
       10,882 clock pins)
   * - ir
     - static drop 12.70% on VDD and 12.57% on VSS against 3%, worst beside
       the data macro ``data_array.half_column[0].way_macro[5]``, fed from
       90 pin shapes each on M7
   * - routing
     - 12 M4 spacing violations where two data macros abut

What the run itself says it left out or estimated, in its notes: the DRC deck
ran on 115 of the die's 572 windows (another seed draws others), and 48,076
markers in 15 rules that stock blocks break too were not judged; the kit has
no LVS deck, so the GDS's metal and vias were traced to the cells' pins and
no device was extracted; the fakeram macros are black boxes with no layout,
taken as their LEF pins, and their timing, power and drop are estimates from
typical-only views; activity comes from a run without cell delays, so glitch
power is left out; the ``shift`` mode was not searched for crossings; the
logic checks compare outputs with ``scan_en`` at 0 and leave the scan outputs
out. Power at SS with the macros: 114.6 mW.

signoff-b
=========

The same run on the final database after the ECO stage, with the 965 SLVT
swaps applied by flow/eco_apply.tcl (50 minutes). Verdict ``SIGNOFF FAIL``:
24 checks passed; clocks failed; routing, ir, slack and electrical failed
with every item on the pending list (``OPEN``); frozen, antenna, rebuilt,
levels and record had nothing to judge. The clocks failure is port skew at
TT (55.9 ps against 55.6), which the pending row then named only at SS; the
row was widened to every corner after the run, and no run has been made
since.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, structure, design, bench, placement, crossings, equiv,
       coverage, mutants, gatesim, lvs, power, rtl, drc, grid, parasitics,
       corners, macros, exceptions, constrained, sdc, goals, faults
     - pass
   * - slack
     - setup passes in both modes at every corner (+4.29 ps at SS); hold
       -38.0 ps at FF (217 endpoints in ``func``, 228 in ``shift``), -25.1
       ps at TT (41), -7.2 ps at SS (14 and 15), all at scan inputs
   * - electrical
     - 112 pins over the 320 ps slew limit at SS (worst 386 ps), 21 at TT,
       39 at FF; ``scan_in[0]`` meets logic without a buffer
   * - clocks
     - port skew 63.5 ps at SS and 55.9 ps at TT against 55.6 (2 of 1,353
       port registers, ``pipe1.s1_lq_index``); clock slew 64.6 ps against
       60 at TT (17 of 10,882 clock pins)
   * - ir
     - static drop 12.71% on VDD and 12.59% on VSS against 3%
   * - routing
     - the same 12 M4 spacing violations where two data macros abut

Power at SS with the macros: 114.7 mW. The first ECO database, written after
extraction, had failed lvs in a run of signoff-b that was stopped after
that check (gds/wires, 10 M2 patches missing from the GDS); runs/route-j.rst
says why, and the run above is the one on the corrected database. Its
figures are in runs/signoff.csv, which ``signoff run --record`` wrote.

signoff-c
=========

The same full run again on the same final database, after the port-skew row
of signoff/pending was widened to every corner (flow and configuration of
commit 16aaeb6, 52 minutes, without --record). Verdict ``SIGNOFF OPEN``: 25
checks passed, record among them (every figure within 2% of
runs/signoff.csv); routing, ir, slack, clocks and electrical are open, each
failing item on the pending list; frozen, antenna, rebuilt and levels had
nothing to judge. The figures equal those of signoff-b.

signoff-d
=========

A full run (signoff 1.6d, 48 minutes, without --record) on the final
database of route-k after its ECO, with the views rebuilt from it and
committed (flow and configuration of commit 2037ba9). A first start of it
was stopped after its rebuilt check failed on two Liberty files that the
old views rule had left in the build folder (``lsu_fast.lib`` and
``lsu_slow.lib``); they were removed and the run started again.

Verdict ``SIGNOFF FAIL``: 25 checks passed, faults among them (9 of 9,
the abutted data macros included) and rebuilt (5 of 5); routing and
electrical failed only on pending rows that nothing fails under any more,
record failed on two figures that moved, and ir, slack and clocks are open.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, rebuilt, size, structure, bench, design, crossings, equiv,
       coverage, placement, mutants, gatesim, lvs, rtl, grid, drc, power,
       parasitics, corners, macros, exceptions, constrained, sdc, goals,
       faults
     - pass
   * - routing
     - no marker; the pending row for the M4 spacing at abutted macros
       fails as stale
   * - slack
     - setup met at every corner in both modes (+0.0 ps at SS, +68.5 ps at
       TT, +91.7 ps at FF in ``func``); hold -2.2 ps at FF at one endpoint
       in each mode (``dtlb_rsp0_ppn[19]`` to ``pipe0.s4_ppn[19]/D``), +1.5
       ps at SS and +0.2 ps at TT
   * - electrical
     - 27 pins over the 320 ps slew limit at SS (worst 337 ps), 42 at TT, 60
       at FF; every port buffered, so the pending row for ``scan_in[0]``
       fails as stale
   * - clocks
     - port skew 60.0 ps at SS (``l2_request.l2_req_id[1]``, 172 of 1,352
       port registers over 55.6), 58.9 ps at TT, 59.1 ps at FF; clock slew
       76.9 ps at TT (10 of 10,882 clock pins)
   * - ir
     - 12.6% on VDD, 12.5% on VSS (79.5 mV at a data macro at mid-height),
       fed at the 90 M7 pin shapes of each rail
   * - record
     - ``hold_slack_ns`` -0.0023 against -0.0380 recorded, ``wire_length_um``
       1.1044e+06 against 1.0515e+06

Power at SS with the macros: 113.7 mW (route-j 114.7 mW).

signoff-e
=========

The same full run on the same database with ``--record``, after the pending
list was brought up to date (commit 4f40a95, 56 minutes, beside the end of
signoff-d). Verdict ``SIGNOFF OPEN``: 26 checks passed, routing, rebuilt and
faults among them; ir, slack, clocks and electrical are open, each failing
item on the pending list, with the figures of signoff-d; record had nothing
to judge, since this run wrote runs/signoff.csv.
