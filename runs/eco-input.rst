===========================================================
eco-input: hold at input ports against sign-off's reference
===========================================================

Sign-off's last miss on route-k was one input path at FF, 2.2 ps short of
hold in both modes (``dtlb_rsp0_ppn[19]`` to ``pipe0.s4_ppn[19]``). Input
delays count from the register that ``at_mean_arrival`` picks. The flow has
both corners loaded and gets the register nearest the mean at both at once,
while sign-off loads one corner a run and gets the register nearest that
corner's mean. On route-k's final database with sign-off's parasitics the
flow's register is clocked later than sign-off's, so every input arrives
later in the flow and its hold reads better there::

    eco: input reference at slow is 16.9 ps after sign-off's
    eco: input reference at fast is 11.9 ps after sign-off's

Fix
===

The ECO stage (flow/eco.tcl, commit e0553a7) now measures that offset at
each corner (``input_reference_offsets`` in flow/clocks.tcl) and holds input
paths to it. The cells that drive along a path under the offset are swapped to
their RVT twin, which is slower on the same footprint, so no wire moves.
A swap that breaks setup is taken back and its cell kept::

    eco: input hold round 1, 9 endpoints, 8 cells swapped to RVT
    eco: input hold round 1 broke setup, 2 of its swaps taken back
    eco: input hold round 2, 4 endpoints, 0 cells swapped to RVT
    eco: 4 input paths left under sign-off's reference
    eco: 6 swaps written to .../eco/swaps.tsv

The six cells are port buffers (``input75`` among them, on the failing path).
Four paths stay under the offset in the flow's view because their cells are
RVT already. The flow's view is a bound, since sign-off's register at a
corner is not always the one nearest the mean by the full offset on every
path.

Result
======

The stage ran on a copy of route-k's final database, read with the
parasitics of signoff-e, and the swaps were applied by flow/eco_apply.tcl.
``signoff run signoff/lsu.toml --only slack -j 4`` then judged that copy
(run eco-input, 711 s).

.. list-table::
   :header-rows: 1

   * - item
     - signoff-e (route-k)
     - eco-input
   * - hold/func/FF
     - -2.2 ps (``dtlb_rsp0_ppn[19]``)
     - +1.1 ps (``iss_ld0_base[59]``)
   * - hold/func/SS
     - +1.5 ps
     - +2.5 ps
   * - hold/func/TT
     - +0.2 ps
     - +0.2 ps
   * - setup/func/SS
     - +0.0 ps
     - +0.0 ps
   * - hold/shift/FF
     - -2.2 ps
     - +1.1 ps

Every slack item passes. The run's only failure was the pending row for
hold, under which nothing failed any more. The figures belong to route-k's
database with six cells changed, which no make target builds. The next full
run builds the change itself.
