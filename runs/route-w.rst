=====================================================================
route-w: the flow with the synthesis buffers kept in global placement
=====================================================================

route-w carries place-h's run b to sign-off. Global placement no longer
removes the buffers that synthesis inserted, so the placer's first
timing-driven repair starts from a buffered netlist and inserts about a third
of the buffers (runs/place-h.rst). Nothing else in the flow changed. The
change is in the flow since commit 948dd21.

First attempt
=============

The first attempt ran ``make signoff`` in a clone of the change on a build
folder whose synthesis, floorplan and grid were copied from route-u, since
those stages' inputs are the same. The machine was shut down during its ECO,
so it has no sign-off step. Its figures up to the final stage, from the stage
logs, against route-u's:

.. list-table::
   :header-rows: 1

   * - figure
     - route-u
     - first attempt
   * - global placement, minutes
     - 20.2 (idle machine)
     - 13 (beside another 8-thread run)
   * - WNS after global placement (ps)
     - -66.5
     - -2.48
   * - WNS after legalization (ps), design area
     - +2.35, 25,635 um2
     - +8.45, 25,680 um2
   * - latest core register after the tree, at SS (ps)
     - 339.0
     - 349.1
   * - port skew after the tree (ps)
     - 40.2
     - 49.4
   * - global route wirelength (um)
     - 1,367,168
     - 1,358,380
   * - WNS / TNS after global route (ps)
     - -632.2 / -827,383
     - -386.8 / -245,798
   * - route stage end, setup WNS / hold WNS / setup TNS (ps)
     - -21.99 / -6.33 / -405.77
     - -13.66 / -26.19 / -60.57
   * - detailed route violations
     - 0
     - 0
   * - final stage, setup WNS (ps)
     - not recorded
     - -60.64
   * - final stage, latest core register at SS (ps)
     - 341.5
     - 348.5

The route stage's hold figure is the path into ``divider.axil_phase``, which
the flow times with both corners loaded and sign-off does not. The final
stage times the detailed route's extracted parasitics, where the route stage
reads the global route's estimate. The tree
is later than route-u's by about 10 ps at its latest register, and the flow's
own port skew at the final stage read 63.9 ps against 55.6. That figure
counts every register with ``scan_en`` free, and on route-u it read 55.7 ps
where sign-off read 44.4, so only sign-off's clocks check can judge it.

The clean build
===============

The clean build is ``make signoff`` in a new clone of commit 948dd21 with an
empty build folder, at the pinned thread counts, started at 08:04.
