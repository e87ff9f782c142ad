=====================================================================
grid-b: the static drop at SS, where the current goes, two attempts
=====================================================================

Sign-off's ir check holds each supply at the block pins, which grid-a put at
the M7 strap ends on the north and south edges, and loads the grid with the
workload's power at SS (0.63 V). signoff-c read 12.71% on VDD and 12.59% on
VSS against the specification's 3%, at 114.7 mW. The runs below break that
power down, try two ways of lowering the drop, and bound what M7 straps fed
from the north and south edges could do.

Every run is sign-off's own (signoff 1.6d) on a copy of the final database of
route-j after the ECO, the database of signoff-c, or on a database made from
that copy. Each used a configuration outside the repository that holds
signoff/lsu.toml with its file paths changed and, where the table says so,
with ``[power] sources``. The command was ``signoff run CONFIG --only power,ir
--out build/signoff/ir-NAME``. One such run took 14 to 26 minutes, longer with
more feed points and while the flow ran beside it.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - fed at
     - power
     - VDD drop
     - VSS drop
   * - ir-base
     - route-j after the ECO
     - the 90 M7 pin shapes of each net
     - 114.71 mW
     - 12.71% (80.1 mV)
     - 12.59% (79.3 mV)
   * - ir-ns-points
     - route-j after the ECO
     - 90 points at the M7 strap ends
     - 114.71 mW
     - 13.01% (81.9 mV)
     - 12.88% (81.1 mV)
   * - ir-four-edge
     - route-j after the ECO
     - those 90 points and 40 at the M6 strap ends
     - 114.71 mW
     - 12.19% (76.8 mV)
     - 12.01% (75.7 mV)
   * - ir-recover
     - recovered by flow/recover.tcl
     - the 90 M7 pin shapes of each net
     - 114.34 mW
     - 12.70% (80.0 mV)
     - 12.57% (79.2 mV)
   * - ir-m6-dense
     - route-j after the ECO, M6 straps at 6.0 um
     - 90 M7 points and 70 at the M6 strap ends
     - 114.67 mW
     - 10.27% (64.7 mV)
     - 10.55% (66.4 mV)
   * - ir-full-m7
     - route-j after the ECO
     - 945 points along the M7 straps, 10.57 um apart
     - 114.71 mW
     - 1.27% (8.0 mV)
     - 5.33% (33.6 mV)

In every run the worst cell is the data macro
``data_array.half_column[0].way_macro[5]`` at mid-height of the data field
(161.0, 86.3), except in ir-full-m7.

Power at SS
===========

scripts/power_breakdown.py sums ir-base's power/instances.tsv by group and
adds what ``[power] macro_mw`` puts on each macro. Its total equals sign-off's
power_mw, which the script checks to 0.5%.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - leakage (mW)
     - internal (mW)
     - switching (mW)
     - total (mW)
   * - macros, from Liberty
     - 20
     - 2.578
     - 48.436
     - 0.151
     - 51.165
   * - macros, macro_mw added
     - 20
     -
     -
     -
     - 47.400
   * - clock tree
     - 2,932
     - 0.792
     - 5.027
     - 2.226
     - 8.044
   * - pipe0
     - 4,992
     - 0.057
     - 1.153
     - 0.665
     - 1.876
   * - load_queue
     - 15,706
     - 0.247
     - 0.668
     - 0.252
     - 1.167
   * - pipe1
     - 5,481
     - 0.059
     - 0.573
     - 0.351
     - 0.983
   * - data_array (cells)
     - 7,054
     - 0.111
     - 0.370
     - 0.404
     - 0.884
   * - store_queue
     - 9,372
     - 0.175
     - 0.490
     - 0.141
     - 0.806
   * - sta_pipe
     - 2,409
     - 0.034
     - 0.333
     - 0.120
     - 0.487
   * - store_commit
     - 3,730
     - 0.046
     - 0.214
     - 0.220
     - 0.481
   * - cache_state
     - 12,156
     - 0.238
     - 0.121
     - 0.059
     - 0.418
   * - miss_unit
     - 7,118
     - 0.078
     - 0.114
     - 0.062
     - 0.254
   * - rob_interface
     - 833
     - 0.009
     - 0.089
     - 0.046
     - 0.145
   * - axil_regs
     - 3,287
     - 0.037
     - 0.092
     - 0.013
     - 0.142
   * - mdp_control (cells)
     - 1,024
     - 0.011
     - 0.063
     - 0.000
     - 0.074
   * - l2_response, clock_control, l2_request, tag_array (cells),
       issue_control, divider
     - 4,420
     - 0.047
     - 0.048
     - 0.006
     - 0.102
   * - no unit found
     - 834
     - 0.014
     - 0.093
     - 0.173
     - 0.280
   * - total
     - 81,368
     - 4.536
     - 57.884
     - 4.889
     - 114.708

The macros draw 98.6 mW of the 114.7 mW. The fakeram Liberty charges each
macro 2.42 mW of clock-pin internal power, in every cycle whether it is
accessed or not, and 0.13 mW of leakage. ``[power] macro_mw`` then adds the
specification's 2.5 mW (1.2 mW for the predictor copies) on top, so a data or
tag macro counts 5.05 mW. The IR drop section of the specification plans 2.5
mW for each macro in all (47.4 mW, 75.2 mA a rail), so the macro current that
sign-off uses is about twice the planned one. The standard cells draw 16.1 mW,
half of it in the clock tree. Leakage is 4.54 mW, 2.58 mW of it in the macros
and 0.79 mW in the clock tree, whose 1,936 SLVT buffers draw nearly all of it.

Instance names give the unit only where synthesis kept a register's name
(10,917 of 81,348 cells). The script gives every other cell the unit of the
nearest named cell over nets of up to 16 pins, leaving out scan and clock
pins, and 834 cells reach none. The clock tree is every cell that drives a net
on the way to a clock pin, with the tree's dummy loads on those nets. Its
8.044 mW equals sign-off's clock_power_mw. The script fails on a missing,
short or unparsed table. On ir-base's table with one field cut by
tests/faults/power_table_cut.py it printed ``power_breakdown: FAIL,
build/ir-dev/fault/instances.tsv line 2 has 5 fields`` and exited 1.

Lower the current where it is drawn
===================================

flow/recover.tcl works on a routed database. It moves SLVT and LVT cells to
the RVT, or else the LVT, cell of the same size, which shares footprint and
pins, so no wire changes. It leaves alone the ECO's 965 SLVT twins, every
register and clock gate, and every cell of the clock network, since their
clock pins and drive set the clock arrivals. A cell is a candidate when every
path through it has more than 15 ps of setup slack at SS. After the swaps it
takes back, in rounds, every swap on or beside a setup path under 15 ps, a
hold path under 0 ps at SS or FF, or a pin over its slew or load limit, until
no round takes one back. It writes the swaps in the ECO's list format, and
stops with an error when setup, hold or the count of slew violations ends
worse than it began.

The margin comes from the flow's own timing of the database against
sign-off's. At SS, with the SPEF of the ECO stage, the flow's setup slack
equals sign-off's (signoff-c, func) within 0.06 ps at 22,931 of the 24,315
endpoints. At the other 599 the flow reads more slack than sign-off, by up to
14.3 ps, and every one of them is reached from an input port (sta_pipe 180,
l2_response 142, axil_regs 69 endpoints). The input delays count from the
register nearest the mean clock arrival, which sign-off finds at
``data_array.half_data[78]`` and the flow, which reads the SDC before the
SPEF, at ``sta_pipe.a5_pa[12]``. 15 ps covers the difference.

The stage ran on the copy with ``RECOVER_PARASITICS`` set to the ECO stage's
SPEF and ``RECOVER_KEEP`` to its swap list (11 minutes, 2 threads). 15,664
cells had the slack. Of them 4,619 kept RVT after 17 rounds, and 1,744 SLVT
cells took LVT after 11 more, 6,363 swaps in all. The SLVT share falls from
12.4% to 8.2% of the cells.

.. code-block:: text

   recover: before setup WNS 4.29 ps TNS 0.0 ps, hold WNS -49.45 ps TNS -4741.3 ps, 112 pins over slew or load
   recover: after setup WNS 4.29 ps TNS 0.0 ps, hold WNS -49.45 ps TNS -4646.1 ps, 112 pins over slew or load
   recover: 2913 cells L to R
   recover: 1706 cells SL to R
   recover: 1744 cells SL to L
   recover: 6363 swaps, leakage at SS 4.296 mW before, 4.093 mW after

Three earlier runs of the stage failed. The first crashed in OpenSTA, since it
read a list of paths after the next search had freed it. The second ended with
setup WNS at 3.78 ps instead of 4.29 ps and stopped with the stage's error,
because a pin's slew is the worst over all inputs of its cell and swaps on
side inputs of a path had stayed. The third kept only the drivers of clock
nets. It swapped 316 of the tree's dummy load inverters (clkload), which have
no timed path, and so changed the load on their clock nets. Sign-off's timing
of that database (``--only slack,electrical``, stopped before clocks) found
hold worse at 4,100 to 4,800 endpoints a corner, among them endpoints that
already missed (6 at SS in func by up to 0.54 ps, 12 at TT in shift by up to
0.88 ps), and hold missed at 15 endpoints instead of 14 at SS and 43 instead
of 41 at TT in shift. The stage now keeps every cell on a clock net.

Sign-off's power and ir checks ran on the recovered database (ir-recover), and
its slack, electrical and clocks checks (``--only slack,electrical,clocks``,
ir-recover-timing) against those of signoff-c on the database before the
stage.

.. list-table::
   :header-rows: 1

   * - figure
     - before (signoff-c, ir-base)
     - after (ir-recover-timing, ir-recover)
   * - setup WNS, func, SS / TT / FF (ps)
     - +4.29 / +71.22 / +97.70
     - +4.29 / +71.22 / +97.70
   * - hold WNS, func, SS / TT / FF (ps)
     - -7.15 / -25.07 / -37.99
     - -7.15 / -25.07 / -37.99
   * - endpoints missing hold, func, SS / TT / FF
     - 14 / 41 / 217
     - 14 / 41 / 217
   * - endpoints missing hold, shift, SS / TT / FF
     - 15 / 41 / 228
     - 15 / 41 / 224
   * - pins over the slew limit, SS / TT / FF
     - 112 / 21 / 39
     - 112 / 21 / 39
   * - port skew, clk, SS / TT (ps, limit 55.6)
     - 63.5 / 55.9
     - 63.5 / 55.9
   * - clock pins over 60 ps of slew at TT
     - 17 (worst 64.6 ps)
     - 17 (worst 64.6 ps)
   * - leakage at SS (mW)
     - 4.536
     - 4.230
   * - internal / switching at SS (mW)
     - 57.884 / 4.889
     - 57.819 / 4.886
   * - power at SS (mW)
     - 114.71
     - 114.34
   * - static drop, VDD / VSS
     - 12.71% / 12.59%
     - 12.70% / 12.57%

No endpoint that misses hold misses it by more than before, and hold TNS is
the same or better in both modes at every corner. Hold slack fell by up to 1.0
ps at 1,600 to 1,800 endpoints a corner that still meet it, which fits the RVT
cells' input capacitance, about 6% below that of SLVT (INVx2 and NAND2x1 at
SS). The worst setup path that lost slack is the enable of the clock gate
``_127318_``, from 17.6 to 10.3 ps at SS. Its path starts at
``iss_sta_valid``, and the flow reads 14.3 ps more there.

Leakage recovery cannot move the drop. All standard-cell leakage is 1.96 mW,
1.7% of the power, and 1.10 mW of it sits in the clock tree (0.79 mW) and the
10,882 registers (0.31 mW), which the stage leaves as they are. The SLVT cells
left in the logic are on or beside paths with less than 15 ps of setup slack.

Feed from all four edges
========================

The M6 straps run east to west, 0.288 um wide in VDD and VSS pairs at a 10.8
um pitch, and end inside the core. ir-four-edge adds a feed point at each end
of the 20 full straps of each net to the 90 points at the M7 strap ends.
Against ir-ns-points, which is fed at those 90 points alone, it lowers the
drop by 0.8 points on VDD (13.01% to 12.19%) and 0.9 on VSS (12.88% to
12.01%), which leaves it four times the limit. The points feed a square as
wide as the strap, so ir-ns-points reads 0.3 points more than ir-base, which
is fed over the 2.7 um pin shapes. A net's M6 straps hold 5.8 um of metal
across the 214 um height, against 24.5 um of M7 across the 251 um width, and
the data field is as far from the east and west edges as from the north and
south, so the side feed carries little of the current.

The route stage wrote no congestion report (build/lsu/route/congestion*.rpt),
because the global router writes one only with overflow, and route-j had none.
Its log (route-j) gives M6 at 25.56% of its resource after the layer
adjustment (243,411 of 952,412). Counted on the wires of route-j's final DEF,
signal wires take 17.0% of the M6 track length over the core, 24.1% over the
data field, 32% in the field's worst 10.8 um band and 35% in its worst 10 um
column. The straps take 8.5% (278 of 3,262 tracks, make check-straps). At the
15% share the worst band of the field would still leave more than half of its
tracks free, so the data supports the full share. The same 0.288 um pairs at a
6.0 um pitch, 35 a net, take 463 tracks (14.2%, make check-straps on the
database below). A 5.6 um pitch would come to about 15.3%, over the share.

To see what that buys, pdngen ran again on a copy of the final database with
the grid of flow/grid.tcl (commit b33b33a) and the M6 pitch at 6.0 um, and
ir-m6-dense fed it like ir-four-edge, at the 90 M7 strap ends and the 70 M6
strap ends of each net. The new straps lie over routed signal wires, so that
database serves this estimate only.

.. list-table::
   :header-rows: 1

   * - run
     - M6 straps
     - fed at
     - VDD drop
     - VSS drop
   * - ir-ns-points
     - 10.8 um pitch (8.5%)
     - M7 ends
     - 13.01% (81.9 mV)
     - 12.88% (81.1 mV)
   * - ir-four-edge
     - 10.8 um pitch (8.5%)
     - M7 and M6 ends
     - 12.19% (76.8 mV)
     - 12.01% (75.7 mV)
   * - ir-m6-dense
     - 6.0 um pitch (14.2%)
     - M7 and M6 ends
     - 10.27% (64.7 mV)
     - 10.55% (66.4 mV)

Feeding all four edges with M6 at its share takes the drop from about 13% to
10.3% on VDD, still more than three times the limit.

The bound
=========

The measured current is 114.71 mW at 0.63 V, 182.1 mA a rail. One M7 strap of
0.544 um over the die height of 214.11 um has 0.401 x 214.11 / 0.544 = 157.8
ohm, and the 45 straps of a rail have 3.51 ohm. Fed at both ends and loaded
evenly, a strap drops IR/8 at mid-height: 182.1 mA x 3.51 ohm / 8 = 79.8 mV,
against the 80.1 mV that ir-base measured. The drop below M7 is what remains
with the straps held at the supply along their length, 8.0 mV on VDD in
ir-full-m7.

For 18.9 mV the straps may drop 18.9 - 8.0 = 10.9 mV, so a rail's straps need
R = 8 x 10.9 mV / 182.1 mA = 0.479 ohm, that is 157.8 / 0.479 = 330 straps of
0.544 um, or 179 um of M7 for each rail. The two rails would need 359 um of
metal in a core 251.5 um wide. A pair of 0.544 um straps now takes 20.5 tracks
(923 of 3,931 for 45 pairs), so 330 pairs would take 172% of the M7 tracks.
Even with no drop below M7, 191 pairs (99.6%) would be needed, and with the
macros at the specification's 47.4 mW in all (100.9 mA a rail) 106 pairs
(55%). Within the 25% share, 47 pairs, the drop along M7 alone is about 76 mV
(12.1%).

VSS does not meet 3% even with ideal M7. In ir-full-m7 the worst VSS cells
stand on the top row under the tag copies (``clkbuf_3_7_0__067305_`` at 65.5,
162.5, 33.6 mV), and the same cells drop 64 mV in ir-base. That row's VSS rail
lies at y = 162.54 um, but the core grid's M5 VSS stripes there end at 162.02
um, short of the tag macros' halo, so the rail is fed only along M1 and M2
from beyond the tag copies (x = 29.4 to 95.9 um). The VDD stripes end at
162.29 um and reach their rail.

What limits the drop
====================

The drop is the macros' current carried the length of the M7 straps. The
macros are 86% of the current, and sign-off counts about twice the
specification's figure for them. Nearly all of the drop lies along M7 (80.1 mV
fed at the ends, 8.0 mV held along the straps), and the straps would need more
than all of the M7 tracks to bring it under 3% from the north and south edges.
Leakage recovery lowers the drop by 0.02 points. The feed from the east and
west ends of the M6 straps lowers it by 0.8 points, and by 2.7 points with M6
at 14.2%, both against the feed at the M7 strap ends alone. The static drop
target stays open.

Note that sign-off feeds a net over its block pins on their highest layer
only, so supply pins on M6 beside those on M7 would not be fed in the ir
check. A feed from the M6 ends counts there only through ``[power] sources``.

Not run: DRC, LVS and the other sign-off checks on the recovered database,
whose GDS was not streamed, and no make rule runs flow/recover.tcl yet. The
stage itself times SS and FF only, and TT was left to sign-off. The
ir-m6-dense database was not routed again, and M6 at its share was not
measured with the feed at the M7 ends alone.
