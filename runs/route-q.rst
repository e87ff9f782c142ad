==========================================================
route-p and route-q: the grid at its shares and the clock ECO
==========================================================

route-p is `make final` from a clean clone of 29ff08b (route-m's flow under the
corrected macro power). It repeated route-m at the final stage: latest core
register 362.0 ps at SS, hold +1.86 ps at FF. route-q is the same flow with
the grid and route-stage changes of this record (branch grid-q, merged in
86491ba), built by `make final` in a clone of its own. Neither had `make eco`,
views or a full sign-off run. Figures come from the flow's logs and from
`signoff run CONFIG --only power,ir` on each final database.

Static drop
===========

route-q's grid puts the M6 straps at a 6.0 um pitch (463 of 3,262 tracks,
14.2%) and the M7 pairs at 5.4 um (981 of 3,931 tracks, 25.0%), both by `make
check-straps`, and cuts the tag copies' south halo to 0.3 um, so that the core's
M5 VSS stripes now end at 162.563 um, over the VSS rail at 162.54 um (they
ended at 162.023 um before). Sign-off feeds it at the 164 points of each net
that scripts/supply_sources.py writes from the pins (94 on M7, 70 on M6).

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - fed at
     - power at SS
     - VDD drop
     - VSS drop
   * - route-p
     - route-m's
     - M7 pin shapes
     - 66.75 mW
     - 6.80% (42.8 mV, clock_split_38 at 135.2, 106.7)
     - 7.58% (47.8 mV, clkbuf_3_7_0__067305_ at 61.8, 162.5)
   * - route-q
     - grid-q
     - every pin, as sources
     - 66.99 mW
     - 5.62% (35.4 mV, clock_split_44 at 135.2, 106.1)
     - 5.54% (34.9 mV, clock_macro_4 at 150.1, 107.5)

The corrected macro power alone takes the drop from 12.6% to 6.8%. route-p's
worst VSS cell sits on the rail under the tag copies, and in route-q it does
not. The drop of route-q equals the 35.3 mV that the grid-c model gave for this
grid. grid-c bounds 3% at 2.6 times route-q's M7 metal with M7 alone, against
the 25% share, so the limit stays open.

Route stage
===========

The route stage now holds every cell on a clock net in place at each
legalization unless a repair resized it. In route-q the latest register and
the clock-pin slew on the global route stayed at 375.7 ps and 76.4 ps at SS
through every repair round, where route-o's rose from 50.0 to 101.8 ps. A
first form (route-q1) also routed the final placement again from scratch,
clock nets first. The clock guides came out unchanged, but setup went from
+0.15 ps to -422 ps, so that step was dropped.

.. code-block:: text

   route-q final: insertion clk slow: 10739 registers, min 247.3 mean 288.1 max 354.9 ps, slew 67.9 ps
   route-q final: port skew clk slow: 66.8 ps of 55.6 allowed; worst slack max -47.37, min -1.52
   route-p final: insertion clk slow: 10739 registers, min 252.9 mean 288.9 max 362.0 ps, slew 63.1 ps

Clock ECO
=========

flow/eco_clock.tcl ran on route-p's final database. Its figures equal
sign-off's (61.0 ps at TT, 362.0 ps at SS). Of its 8 target nets, 7 are
far-sink nets (clock_split_4 to 6 and 26 to 29) fed from the level-one net
of clkbuf_1_1__f__067203_. Moving or sizing those buffers and their driver
made the late registers later in every candidate, so it found no edit for
them. For the slow pins it chose to move clkbuf_3_7_0__067306_ to the middle
of its registers (predicted 57.0 ps). The incremental detailed route of the 5
changed nets then stopped with DRT-1231 on load_queue.entry_pa[21][15], a pin
that no edit touched, so the database was not written. The stage is therefore
a make target of its own and not part of make eco, and flow/eco_hold.tcl has
not run.

Not run: make eco, views and full sign-off on either database, hold repair on
routed parasitics, and the clocks and slack checks on route-q.
