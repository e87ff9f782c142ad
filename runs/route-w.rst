=====================================================================
route-w: the flow with the synthesis buffers kept in global placement
=====================================================================

route-w carries place-h's run b to sign-off. Global placement no longer
removes the buffers that synthesis inserted, so the placer's first
timing-driven repair starts from a buffered netlist and inserts about a third
of the buffers (runs/place-h.rst). Nothing else in the flow changed. The
change entered the flow at commit 948dd21 and was taken out again after this
run, whose clean build stopped in the clock ECO.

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
empty build folder, at the pinned thread counts. It repeated the first attempt
exactly up to the ECO: global placement ended at -2.48 ps at 08:21, 13 minutes
after the grid, on an otherwise idle machine apart from a 3-thread testbench
run (route-u took 20.2), and the final stage wrote the same figures at 10:03
(setup -60.64 ps, latest core register 348.5 ps at SS, worst clock-pin slew
45.3 ps at TT). The failing setup paths all end on the data array's
``half_data`` capture registers:

.. code-block:: text

   data_array.half_data[88]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1335.83 1396.47  -60.64 (VIOLATED)
   data_array.half_data[98]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1336.07 1390.44  -54.37 (VIOLATED)
   data_array.half_data[94]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1336.41 1388.96  -52.55 (VIOLATED)

The clock ECO found two leaf nets whose registers came past its 346 ps
insertion target by 3.5 ps, and chose four edits: clock_split_71 sized to
BUFx5, clock_split_72 sized to BUFx5 and moved about 25 um, and their common
driver ``clkbuf_3_4__f__067296_`` sized twice, to BUFx16f for the first net
and to BUFx24 for the second. Its incremental detailed route then stopped on
DRT-1231 at a scan-enable pin that none of the edits touched, routed again
with that net's wires removed, and ended with 79 violations (40 shorts, 18
end-of-line keep-outs, 8 corner spacings, 6 cut spacings and 7 others), so the
stage stopped the build at 10:24 as it must:

.. code-block:: text

   eco_clock: 4 edits written to build/lsu/eco/clock.tsv
   routed: 3 cells new or changed, 4 nets to route again
   [ERROR DRT-1231] Pin store_queue.entry_mask\[71\]$_DFFE_PP_/SE does not have access point
   routed: DRT-1231 at net15405, its wires removed, routing again
   routed: 79 violations after detailed routing
   Error: eco_clock.tcl, 495 eco_clock: 79 routing violations after the clock edits

Two faults of the clock ECO show here. It edits one driver twice with
different sizes when two of its leaf nets ask for it, and it sized a driver
of the tree's third level up to BUFx24, whose larger outline had to be
legalized 1.57 um away in a full region. The build had no verdict, so the
flow went back to removing the synthesis buffers, and the change waits for a
clock ECO that merges its edits per cell.

The ECO resumed at the limit
============================

To learn whether the rest of the ECO closes on this placement, ``make
signoff`` was run again in the same clone with ``ECO_INSERTION_PS=350``, the
limit itself in place of the 346 ps target, so that the clock ECO had nothing
to do (latest core register 348.5 ps). This is not a clean build, and its
figures are not results of the flow as committed. The cell swaps (593) took
setup from -60.64 to -15.27 ps. The setup step then put 10 BUFx2 on eight leaf
nets ahead of 46 registers short by up to 15.3 ps. Its incremental route met
the same DRT-1231 at ``store_queue.entry_mask[71]`` and ended with 19
violations (13 shorts, 3 end-of-line keep-outs, 2 corner spacings and a cut
spacing), all between x 135 and 140 um and y 71 and 81 um on M2 and M3, where
the new clock-delay nets and two leaf nets cross the data array's read-data
nets and a scan-enable net:

.. code-block:: text

   eco_repair: clknet_3_0__leaf__067208_, 9 registers short by up to 15.3 ps, 2 buffers
   routed: 10 cells new or changed, 8 nets to route again
   routed: DRT-1231 at net15405, its wires removed, routing again
   routed: 19 violations after detailed routing
   Error: eco_repair.tcl, 115 eco_repair: 19 routing violations after the setup repair

The hold step, the views and sign-off did not run. Both ECO routes on this
placement failed in the same way after the same pin-access stop, where
route-u's routed clean, and the cause was not analysed further.
