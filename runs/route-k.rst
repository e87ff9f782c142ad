=====================================================================
route-k: macro gaps, chains by clock branch, hold before routing
=====================================================================

All stages ran from the frozen RTL of d93d2ef in one build folder, with
8 threads up to global route and 14 for detailed routing. Synthesis was kept
from route-j (same RTL, platform and scripts); every later stage ran again.
The flow is that of commits dbd2b81 to 8b63862, apart from the tree, which
is discussed below.

Floorplan and placement
=======================

The stacked data macros now stand 0.576 um apart (12 M4 pitches), since the
lowest pin of a data macro lies 48 nm above its edge and M4 wants 72 nm
between any wire and the wide obstruction of the macro below. The M6 straps
run out to the east and west edges, where their ends are supply pins beside
the M7 strap ends on the north and south edges (40 pins a rail on M6, 90 on
M7).

Placement: 71,268 cells from synthesis, design area 25,631 um2 at 49%
utilization, setup WNS +2.15 ps with ideal clocks (place-f: 25,653 um2,
-0.73 ps). Global placement took about 28 minutes here, against about 8 in
route-j, with other work on the machine.

The tree: three forms
=====================

The previous tree (cts-h) padded each group to a mean of 315 ps with chains
of BUFx2 ending in a BUFx12, and its latest registers (353 ps in route-j)
were groups padded by their mean while some of their sinks stood behind
far-sink buffers. Three forms were built from this placement, each in a
session of its own.

.. list-table::
   :header-rows: 1

   * - figure (SS, placement parasitics, before repair)
     - cts-i
     - cts-i with far-sink buffers at the driver
     - the same with trunks
   * - far-sink buffers
     - 155 (50 ps, at the sinks' centre)
     - 119 (55 ps, beside the net's driver)
     - 115
   * - balance buffers
     - 200
     - 202
     - 80
   * - core insertion min / mean / max (ps)
     - 246.5 / 304.6 / 397.2
     - 259.1 / 305.0 / 397.2
     - 268.6 / 321.8 / 455.4
   * - clock-pin slew max (ps)
     - 52.3
     - 107.4
     - 107.4
   * - skew at port registers (ps, limit 55.6)
     - 92.6
     - 92.2
     - 133.6

cts-i caps each chain so that a group's latest register stays under 340 ps,
counts 35 ps a buffer (a BUFx2 RVT gives about 38 ps at SS) and ends a chain
that drives a gate's clock pin alone in a BUFx2 instead of a BUFx12. The
second form placed each far-sink buffer beside the net's driver, so that the
new buffer drives the long wire; the far sinks then saw 107 ps of slew, and
the form was stopped. The third added trunks, a line of BUFx12 buffers every
50 um from each root of the cluster to the centre of its sinks (up to five
buffers to the north-east region); the latest register moved to 455 ps, and
it was stopped too. The flow keeps cts-i.

All three share the latest register, ``l2_request.l2_req_id[1]`` at 397 ps,
31 ps later than the latest register of cts-h (365.8 ps) on the same
estimate. Its clock runs from the
port buffer through the north-east region's ungated root (36.7 ps), a repair
buffer on the 190 um wire to that region (52.0 ps), the region tree's first
level (76.0 ps, behind the long wire), two more levels, the register-enable
gate of the L2 request registers (60.4 ps) and three levels below it: ten
stages, with 165 ps spent before the region's tree begins. The L2 link's
registers are port registers on the east edge, so the same path sets the
port skew. No form tried here shortens it.

Scan chains and hold
====================

After the tree the chains are stitched again, grouped by the clock net at
each flop (1,230 groups), so that a link joins two flops of one leaf buffer;
61 buffers that drove only the old links were removed. Each chain now enters
through a buffer at its ``scan_in`` port, ``scan_in[0]`` included.

Hold repair uses the kit's delay cells, which the platform's don't-use list
had barred, and runs in rounds. The resizer takes back a hold buffer when the
driver's slew rises, or when the design's worst setup slack falls and stays
below the setup margin, and after setup repair that slack is about zero; a
scan link's driver also starts functional paths, so the repair of route-j
stopped after one pass with 217 scan inputs left (RSZ-0064). What a round
now leaves at a scan input gets a delay cell ahead of that pin alone.

On a probe of route-j's tree, regrouping the chains left 1,105 endpoints
under 10 ps of hold slack, all repaired by one call with 1,118 delay cells.
In cts-i the repair found 1,421 endpoints under its margin and left two, at
data inputs with positive slack. No delay cell at a scan input was needed.

.. list-table::
   :header-rows: 1

   * - figure
     - route-j (cts-h, then global route)
     - route-k (cts-i, then global route)
   * - setup WNS after the tree's repair (ps)
     - +0.14
     - +0.35
   * - hold WNS after the tree's repair, SS and FF (ps)
     - -45.58
     - +5.57
   * - hold buffers after the tree
     - 253
     - 1
   * - global route overflow
     - 0
     - 0
   * - repair_design at global route (20% margins)
     - not run with margins
     - 477 slew and 2 load violations, 784 buffers
   * - setup WNS / TNS after the route stage (ps)
     - +0.02 / 0
     - +0.06 / 0
   * - hold WNS after the route stage, SS and FF (ps)
     - -44.3
     - +4.92
   * - core insertion min / mean / max at global route (ps)
     - 283.2 / 312.5 / 371.9
     - 247.9 / 312.3 / 394.7
   * - port skew at global route, SS / FF (ps)
     - 59.4 / not reported
     - 82.5 / 76.9
   * - clock-pin slew at global route (ps)
     - 78.2
     - 91.8

Idle power of cts-i, estimated with placement parasitics by ``make
check-idle`` on its database: 13.4% (route-j's tree gave 13.6% so, and 15.4%
once extracted).

Detailed routing
================

Detailed routing on 14 threads took 46 minutes of wall time (9.4 hours of
CPU, 18 GB at the peak). Violations by iteration: 47,008, 10,749, 8,896,
694, 94, 20, 5, 5 and 0. check_antennas finds none. Wire length is
1,104,383 um (route-j 1,051,537 um) with 1,092,635 vias. The M4 spacing
violations of route-j at the abutted data macros are gone with the gap.

Final database
==============

.. list-table::
   :header-rows: 1

   * - figure (extracted parasitics, the flow's two corners)
     - route-j final stage
     - route-k final stage
   * - setup WNS / TNS at SS (ps)
     - -39.70 / -2,820
     - -65.49 / -3,862
   * - hold WNS, SS and FF (ps)
     - -41.49
     - +1.65
   * - core insertion min / mean / max at SS (ps)
     - not reported so
     - 232.5 / 290.1 / 359.5
   * - port skew at SS / FF (ps, limit 55.6)
     - not reported so
     - 69.4 / 67.1
   * - clock-pin slew at SS (ps)
     - not reported so
     - 78.6
   * - design area (um2)
     - 26,595 (after the tree)
     - 26,519

The first ECO swapped 707 cells to SLVT and took setup to +5.34 ps, but hold
fell to -16.6 ps at 186 endpoints. A setup path's pin list also holds the
launch clock's buffers, and the ECO had swapped balance buffers of the tree
(``clock_balance_*`` became BUFx2 SLVT), which moved whole branches. The ECO
stage now leaves every cell of the clock network alone, takes back swaps on
paths that then miss hold and keeps those cells out, and runs again from the
final stage's database.

.. list-table::
   :header-rows: 1

   * - figure (extracted parasitics, after the ECO)
     - route-j
     - route-k
   * - cells swapped to SLVT by the ECO
     - 965
     - 694 (none on the clock network)
   * - setup WNS at SS, the flow's view (ps)
     - +4.29
     - +0.04
   * - hold WNS, SS and FF, the flow's view (ps)
     - -41.55
     - +0.14
   * - SLVT share of instances (``make check-slvt``)
     - 12.4%
     - 13.1% (10,230 of 77,983)

Own checks on the final database
================================

``make -k own-checks`` on the final database after the ECO:

.. code-block:: text

   FOUR-STATE PASS
   SCAN PASS 1035 shifts, every chain output and every flop as expected
   check-idle: idle 100.0% of pins annotated, standard cells 2.146 mW (sequential 0.218, combinational 0.156, clock 1.771), macros 51.003 mW
   check-idle: idle over busy 13.7%, limit 15%
   check_gds_layers: pass, no shape on M8 (80), M9 (90), V7 (75), V8 (85) among 1128967 shapes of build/lsu/final/lsu.gds
   check_straps: pass, M6 straps take 278 of 3262 tracks over the core (8.5%, limit 15%)
   check_straps: pass, M7 straps take 923 of 3931 tracks over the core (23.5%, limit 25%)
   check_slvt: pass, 10230 of 77983 cells are SLVT (13.1%, limit 32%)
   check_outline: pass, outline 256.932 x 214.110 um, 1.2000:1 (1.2:1 within 1%)
   check_outline: pass, utilization 48.42% of the core (48% within one point)
   insertion clk default: 10739 registers, min 232.5 mean 290.1 max 359.5 ps, skew 126.9 ps, slew 78.6 ps
   insertion clk_axi default: 143 registers, min 273.2 mean 286.9 max 296.4 ps, skew 23.2 ps, slew 30.7 ps
   check_insertion: FAIL, clk reaches a register at 359.5 ps, over 350.0 ps

The idle ratio passes at TT (route-j: 15.4%): the idle standard-cell power
fell from 2.57 to 2.15 mW, of which the clock from 2.20 to 1.77 mW, with the
busy power at 15.71 mW (route-j 16.73 mW). The insertion delay fails by
9.5 ps, 6.1 ps more than route-j.

Sign-off
========

signoff-d and signoff-e ran in full on this database (runs/signoff-runs.rst);
signoff-e, with the pending list brought up to date, ends SIGNOFF OPEN. Routing,
drc, lvs, rebuilt and faults pass, setup is met at every corner, and the
items left open are the static drop (12.6%), the port skew (60.0 ps at SS
against 55.6), ten clock pins over 60 ps of slew at TT (76.9 ps), 27 data
pins over 320 ps at SS (worst 337 ps) and one input path 2.2 ps short of
hold at FF.

What the next run needs
=======================

- The clock path to the east edge: ten stages, 165 ps of them before the
  north-east region's tree begins. The trunks do not shorten it. Their
  buffers were legalized before the tree (at most 17.8 um of displacement,
  none left over a macro), and a fourth build after the runs above, cts-i
  with the same trunks, gave the same latest register (455.4 ps, min 267.7,
  mean 322.0, slew 52.3 ps, port skew 133.4 ps) and was stopped after that
  report: five BUFx12 stages cost more than the long wire they replace. A
  branch of its own for the L2 link's registers, fed near the root, is the
  next form to try.
- Slew after routing: repair at global route kept 20% in hand and still
  left 27 pins over at SS, so either a larger margin there or buffers in a
  rerouting ECO.
- Hold at input ports: the flow takes input delays from another reference
  register than sign-off, up to 14 ps apart (grid-b), so its repair needs
  sign-off's reference, or a margin on input paths.
- The grid: an M1/M2 VSS rail under the tag copies is fed only along the
  rails, since the M5 stripes stop short of it (grid-b).
