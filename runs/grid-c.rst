=================================================================
grid-c: feed points at every supply pin, and a model of the drop
=================================================================

The locked limits now count each macro at the power of its Liberty model
alone, 2.69 pJ of clock-pin energy a cycle plus 128.9 uW of leakage, which is
2.55 mW at 1.111 ns for all three macro types. With the 16.14 mW of standard
cells that grid-b measured, the block draws about 67.1 mW, 106.6 mA a rail at
0.63 V, against the 182.1 mA of grid-b. The runs below estimate the static
drop at that current for the grid of route-m and for the grid of branch
grid-q (M6 straps at a 6.0 um pitch, M7 pairs at 5.4 um, the tag copies' south
halo at 0.3 um), and bound the metal that 3% would take.

Feed points
===========

Sign-off feeds a net at its block pins on their highest layer, the M7 strap
ends, unless ``[power] sources`` gives feed points. scripts/supply_sources.py
reads the VDD and VSS pins of a grid database and writes one point at the
centre of each pin shape into the generated block of signoff/lsu.toml. The
centre lies on the strap for either edge, and the square of strap width that
a point stands for stays within the pin's own run through the die margin.
``make supply-sources`` writes the block from ``SUPPLY_DB`` (by default the
floorplan's grid database), and ``make check-sources``, one of the layout
checks, fails when a pin shape has no point or a point no pin shape.

The block was generated from branch grid-q's floorplan database. Each net has
164 points, 94 on M7 at the north and south edges and 70 on M6 at the east and
west edges. The fault ``missing_feed_point`` removes one point, run once by
hand on a copy of the repository:

.. code-block:: text

   drop_source: VSS feed point ["M7", 253.1, 212.76] removed from signoff/lsu.toml
   supply_sources: VSS pin shape at M7 253.1 212.76 has no feed point
   supply_sources: FAIL, the feed points of signoff/lsu.toml and the supply pins of build/lsu/floorplan/grid.odb differ, 1 unmatched

Note that main's flow still builds route-m's grid, whose nets have 130 pins
(90 on M7, 40 on M6). Until the grid of branch grid-q is merged,
``make check-sources`` fails on main's database (540 unmatched) and sign-off's
ir check would be fed at points off its wires.

The model
=========

scripts/grid_model.py reads a grid database and builds a resistor mesh of each
net's M5, M6 and M7 wires, the core stripes and the dense M5 over the macros
included. Wires on one centre line are merged, and each via between them is a
node pair joined by its cut resistance over its cut count, a bar counted as
the kit's cut class says. Current enters M5 at the M4 to M5 vias: a macro's
over the vias inside its outline, and a standard cell's at the stack via
nearest to it. Without a power table a cell draws in proportion to its area.
Rails, stacks and the macros' M4 bars are not modelled. The equations are
solved by conjugate gradients, and one net takes about 5 seconds.

.. code-block:: text

   openroad -python -exit scripts/grid_model.py GRID.odb --placed PLACED.odb --feed points

.. list-table::
   :header-rows: 1

   * - layer
     - source
     - value
   * - M5, M6, M7
     - the kit's OpenRCX extraction rules, at minimum width
     - 0.456, 0.380, 0.400 ohm per square
   * - V5, V6
     - the platform's set_layer_rc values
     - 11.8, 8.2 ohm per cut

The model was calibrated on route-m's grid, as the flow of commit 29ff08b
builds it on the same floorplan, with grid-b's loads: the macros at their Liberty power
plus the specification's 2.5 mW (1.2 mW for the predictor copies), and 16.14
mW of cells at route-q's placement, 181.8 mA a rail. One factor, 0.754, takes
its drop at the 90 M7 pin shapes of each net to ir-base's 80.1 mV at 182.1
mA. The same factor reproduces the other runs of grid-b within 2.7 mV on VDD,
except the run held along M7, where the drop below M5 that the model leaves
out is most of the figure.

.. list-table::
   :header-rows: 1

   * - grid-b run
     - fed at
     - measured VDD
     - model
     - model x 0.754
   * - ir-base
     - M7 pin shapes
     - 80.1 mV
     - 106.0 mV
     - 80.1 mV
   * - ir-ns-points
     - M7 points
     - 81.9 mV
     - 108.5 mV
     - 82.0 mV
   * - ir-four-edge
     - M7 and M6 points
     - 76.8 mV
     - 104.9 mV
     - 79.3 mV
   * - ir-m6-dense (M6 at 6.0 um)
     - M7 and M6 points
     - 64.7 mV
     - 89.2 mV
     - 67.4 mV
   * - ir-full-m7
     - along M7
     - 8.0 mV
     - 3.6 mV
     - 2.7 mV

Drop at the new current
=======================

The loads are the macros at their Liberty power and the cells at route-q's
placement, 106.6 mA a rail. The figures are the model's times 0.754, and the
limit is 18.9 mV. Cells spread evenly over the core instead moved no figure by
more than 0.4 mV.

.. list-table::
   :header-rows: 1

   * - case
     - grid
     - fed at
     - VDD drop
     - VSS drop
   * - a
     - route-m
     - M7 pin shapes
     - 42.4 mV (6.7%)
     - 42.1 mV (6.7%)
   * - b
     - route-m
     - M7 and M6 points
     - 42.0 mV (6.7%)
     - 41.6 mV (6.6%)
   * - c
     - grid-q
     - M7 and M6 points
     - 35.3 mV (5.6%)
     - 35.0 mV (5.6%)
   * - c, M7 only
     - grid-q
     - M7 points
     - 38.6 mV (6.1%)
     - 38.3 mV (6.1%)
   * - d
     - grid-q, core M5 at 0.216 um
     - M7 and M6 points
     - 34.1 mV (5.4%)
     - 33.8 mV (5.4%)
   * - d
     - grid-q, core M5 at 0.312 um
     - M7 and M6 points
     - 33.1 mV (5.3%)
     - 32.9 mV (5.2%)
   * - d
     - grid-q, core M5 at a 2.7 um pitch
     - M7 and M6 points
     - 33.8 mV (5.4%)
     - 33.5 mV (5.3%)

The worst node stays on the dense M5 of data macro
``data_array.half_column[0].way_macro[5]`` or the macro above it, at
mid-height of the data field. Twice the core M5 gains about 1 mV, because the
core stripes end at the macros' halos and the data field's current reaches
M7 through M6 alone.

The bound
=========

For 18.9 mV the model must read 25.06 mV. Starting from grid-q's grid at the
new current, the conductance of the layers named was raised by one factor
until the drop met that (bisection, to 0.02). A second calibration holds the
drop below M5 apart: fitted to ir-base and ir-full-m7, it is 0.703 times the
model plus 5.4 mV at 182.1 mA, taken in proportion to the current, and it
asks for more metal. The tracks are grid-q's shares times the factor.

.. list-table::
   :header-rows: 1

   * - raised
     - factor
     - tracks it would take
     - factor, second calibration
   * - M7 alone
     - 2.64
     - M7 66% (limit 25%)
     - 3.08
   * - M7 and M6
     - 2.05
     - M7 51%, M6 29% (limit 15%)
     - 2.33
   * - M5, M6, M7 and their vias
     - 1.88
     - M7 47%, M6 27%, core M5 17%
     - 2.09

With core M5 at twice the count, M7 alone needs 2.56 times its metal. Within
the shares the static drop cannot reach 3% from the die edges at this
current. The drop is in proportion to the current, so with grid-q's grid the
block would have to draw about 57 mA a rail instead of 106.6 mA.

M5 stripes
==========

The grid step alone (flow/grid.tcl of branch grid-q, run on a copy of its scan
database with 2 threads) was run with the core M5 stripes changed. pdngen
refused 0.24 um:

.. code-block:: text

   [ERROR PDN-0114] Width (0.2400 um) specified for layer M5 in not a valid width, must be 0.0240, 0.1200, 0.2160, 0.3120, 0.4080, 0.5040, 0.6000, 0.6960, 0.7920, 0.8880, 0.9840.

The widths come from the technology LEF's width table, and the kit's deck
(M5.W.3) rejects even multiples of 24 nm as well. The nearest widths, 0.216
and 0.312 um, and twice the count at 0.12 um (2.7 um pitch) were run instead.
For DRC each grid was written as DEF, streamed by flow/gds.py with the cells
left empty, cut to M2 to M7 and V2 to V6, and checked by the kit's KLayout
deck. Counts are flat, each via cell's markers times its placements.

.. list-table::
   :header-rows: 1

   * - core M5
     - M5 tracks, row line
     - M5 tracks, data field line
     - V2.M3.AUX.2
     - V4.M5.AUX.2
     - V5.M6.AUX.2
     - V6.M7.AUX.2
     - M4.W.3
   * - 0.12 um, 5.4 um (grid-q)
     - 470 (9.0%)
     - 954 (18.2%)
     - 23,339
     - 112,606
     - 12,592
     - 69,090
     - 0
   * - 0.216 um, 5.4 um
     - 658 (12.6%)
     - 1,070 (20.4%)
     - 93,356
     - 65,928
     - 16,848
     - 69,090
     - 65,928
   * - 0.312 um, 5.4 um
     - 846 (16.1%)
     - 1,186 (22.6%)
     - 186,712
     - 182,623
     - 18,976
     - 69,090
     - 65,928
   * - 0.12 um, 2.7 um
     - 913 (17.4%)
     - 1,242 (23.7%)
     - 46,777
     - 159,482
     - 16,860
     - 69,090
     - 0

Tracks are counted as check_straps counts them, on the 5,241 M5 tracks over
the core, along a line at y = 12 um (rows only) and at y = 90 um (through the
data field, where the macros' dense M5 adds its own).

The four AUX.2 types come from pdngen's via arrays and stand on grid-q's grid
as well. Twice the count adds no type, only more of the same vias. The stack
from the M2 rails to M5 keeps the deck's types in all three: at 0.216 um its
M4 to M5 via is a single 216 nm bar (the kit's Vx_0p864 class), which the deck
passes, and at 0.12 and 0.312 um a row of square cuts, which V4.M5.AUX.2 flags
as it does on grid-q's grid. The wider stripes add M4.W.3, on the macro grid's
M4 to M5 vias. On grid-q's grid those vias are the core stack's own cell
(VIA45_1_2_58_58, M4 pad 46 nm tall). With a wider core stack pdngen draws the
macro vias 96 nm tall, the height of the macros' M4 supply bars and an even
multiple of 24 nm. ``-max_rows 1`` and ``-fixed_vias VIA45`` on the macro
grids' M4 to M5 connection each left them as they were.

Not run
=======

Sign-off's ir check, on any database. The model leaves out the rails, the
stacks and the macros' bars, so it cannot see whether grid-q's shorter halo
feeds the VSS rail under the tag copies, and the two calibrations split the
drop below M5 differently. Its figures are estimates. The cells drew in
proportion to their area, since no power table of the new limits was
available. No routing was tried with wider or denser M5, and the M4.W.3 vias
were not fixed.
