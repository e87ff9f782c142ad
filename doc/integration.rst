============================
Dinant-LSU integration notes
============================

The LSU is delivered as one hard block, ``lsu``, for each of the processor's 96
cores. It is placed beside the core's scheduler and ROB, with its issue,
writeback, ROB and flush pins on the west edge, the DTLB on the north edge, the
L2 slice on the east edge, and the AXI4-Lite slave and scan ports on the south
edge. The block uses metal up to M7 only. Ports, handshakes and registers are
specified in the interface document, and budgets and sizes in the specification.

The block is not signed off. Every figure below names the run that made it, and
the items still open are given at the end. The layout handed off is run
route-z: one ``make signoff`` in a clean clone of commit 13d6211 with an empty
build folder, the RTL and flow of run route-x with the macro grids' M5 stripes
joined between stacked macros as the last step of the ECO. Its sign-off step
is signoff-z, and the release bars were applied to the same database in run
release-z. The committed views, the pin table, the clock and model figures and
the drop figures in the text are route-z's. The power, current, drop and macro
tables are still route-u's (signoff-u): ``make power-report`` and ``make
macro-power`` read a finished sign-off run, and signoff-z was still running
when these notes were written. Release 1.1's build is run route-u.

On a later database the generated tables are printed again as follows. ``make
views`` writes the comparison tables beside the views and the insertion figures
to its comparison logs, ``make power-report VIEWS_RUN=<run>`` writes the power,
current and drop tables to ``lsu_power.rst``, ``make macro-power
VIEWS_RUN=<run>`` the macro table to ``macro_power.rst``, and
``scripts/check_lef.py --table`` prints the pin table.

Outline and pins
================

The block is 257.256 um wide and 214.380 um high (1.2:1), with the core 2.7 um
inside the die on every side. The LEF abstract covers the whole outline with
obstructions on M1 to M7, so nothing of the chip can be routed over the block.
It has 1,606 signal pins and two supply pins, VDD and VSS.

Signal pins are 24 nm wide and 84 nm deep, at the die edge. The table gives
each group's span along its edge, measured from the south-west corner (run
route-z, whose signal pins are those of route-x).

.. list-table::
   :header-rows: 1
   :widths: 12 26 10 10 16 16

   * - edge
     - port
     - layer
     - pins
     - from (um)
     - to (um)
   * - west
     - ``iss_std_*``
     - M4
     - 71
     - 5.148
     - 26.412
   * - west
     - ``iss_sta_*``
     - M4
     - 209
     - 26.748
     - 89.916
   * - west
     - ``flush_*``
     - M4
     - 14
     - 90.252
     - 94.188
   * - west
     - ``rob_alloc_*``
     - M4
     - 4
     - 94.476
     - 95.388
   * - west
     - ``rob_recover_*``
     - M4
     - 13
     - 95.724
     - 99.372
   * - west
     - ``rob_retire_*``
     - M4
     - 4
     - 99.660
     - 100.572
   * - west
     - ``rob_sq_*``
     - M4
     - 6
     - 100.860
     - 102.396
   * - west
     - ``rst_n``
     - M4
     - 1
     - 102.684
     - 102.684
   * - west
     - ``wb_st_*``
     - M4
     - 11
     - 103.020
     - 106.044
   * - west
     - ``clk``
     - M4
     - 1
     - 107.196
     - 107.196
   * - west
     - ``iss_ld0_*``
     - M4
     - 210
     - 108.300
     - 145.404
   * - west
     - ``wb_ld0_*``
     - M4
     - 75
     - 145.548
     - 158.700
   * - west
     - ``iss_ld1_*``
     - M4
     - 210
     - 158.892
     - 195.996
   * - west
     - ``wb_ld1_*``
     - M4
     - 75
     - 196.140
     - 209.292
   * - north
     - ``dtlb_req0_*``
     - M5
     - 53
     - 5.484
     - 54.732
   * - north
     - ``dtlb_req1_*``
     - M5
     - 53
     - 55.692
     - 104.940
   * - north
     - ``dtlb_req2_*``
     - M5
     - 53
     - 105.900
     - 155.148
   * - north
     - ``dtlb_rsp0_*``
     - M5
     - 34
     - 156.108
     - 187.356
   * - north
     - ``dtlb_rsp1_*``
     - M5
     - 34
     - 188.316
     - 219.564
   * - north
     - ``dtlb_rsp2_*``
     - M5
     - 34
     - 220.524
     - 251.772
   * - east
     - ``l2_req_*``
     - M4
     - 173
     - 5.340
     - 119.484
   * - east
     - ``l2_rsp_*``
     - M4
     - 135
     - 120.108
     - 209.052
   * - south
     - ``axil_*``
     - M5
     - 108
     - 5.916
     - 204.828
   * - south
     - ``scan_*``
     - M5
     - 25
     - 206.700
     - 251.340
check_lef: VDD pins north 47, south 47, west 35, east 35
check_lef: VSS pins north 47, south 47, west 35, east 35
check_lef: PASS, build/lsu/views/lsu.lef on M1 to M7, 257.256 by 214.38 um

The clock enters on M4 at the middle of the west edge, at y = 107.052 um.

Supply pins
-----------

The supply pins are the ends of the power straps where they cross the 2.7 um
die margin. The M7 straps run vertically in VDD and VSS pairs, 0.544 um wide,
and end in a pin shape on the north and on the south edge. The M6 straps run
horizontally in pairs, 0.288 um wide, and end in a pin shape on the east and on
the west edge. The committed abstract is route-z's, on route-q's grid, with
47 M7 pairs at a 5.4 um pitch and 35 M6 pairs at 6.0 um, 164 shapes a rail.

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 24 24 12

   * - layer
     - edges
     - shapes a rail and edge
     - VSS span (um)
     - VDD span (um)
     - *k*
   * - M7
     - north, south
     - 47
     - x = 4.428 + 5.4\ *k* to 4.972 + 5.4\ *k*
     - x = 5.044 + 5.4\ *k* to 5.588 + 5.4\ *k*
     - 0 to 46
   * - M6
     - east, west
     - 35
     - y = 4.556 + 6.0\ *k* to 4.844 + 6.0\ *k*
     - y = 4.940 + 6.0\ *k* to 5.228 + 6.0\ *k*
     - 0 to 34

The die stops at M7, so the chip grid cannot contact the straps along their
length. The chip must feed every supply pin of the block: the M7 strap ends on
the north and south edges and the M6 strap ends on the east and west edges.
Sign-off's drop figure assumes a source at each of them, since its
configuration gives a feed point at every pin shape, 164 a rail. The current
table in the power section shows how much each edge carries on route-z.

Scheduler and ROB
=================

The ROB allocates at most two memory operations a cycle, slot 0 older, and
mirrors the load-queue and store-queue tails to pass the indices on issue. It
must keep to these limits:

* at most 24 loads allocated and not retired, counting a load entry free again
  in the cycle the ROB retires the load
* at most as many stores as it holds store credits, starting from none after a
  core reset and adding the count on ``rob_sq_free`` each cycle. The LSU grants
  all ``SQ_DEPTH`` credits in one cycle when the issue ports open after the
  predictor walk, so the ROB need not be built for the depth
* an operation is issued no earlier than the cycle after its allocation
* an operation is retired only after its done writeback, and a store that
  completed with fault is never retired

A store may be retired before its data are issued, but the scheduler must still
issue the data, because commit waits for them and the store queue cannot drain
past that store.

A completion with replay status (DTLB miss) is issued again by the scheduler
once the translation is available. The LSU keeps nothing of the replayed load.

A flush arrives in the same cycle as the completion of the store that found it.
The ROB must act on it before it retires the flagged load, and re-executes from
that load by a recovery with the load-queue tail at the load's position and the
store-queue tail recorded at the load's allocation. A recovery must never
discard a retired store. Writebacks, completions, flushes and DTLB requests of
discarded operations can still appear in the recovery cycle and the two after
it. The ROB must ignore every completion or flush in those cycles whose ROB tag
the recovery discarded, even when it has already handed that tag out again. An
operation allocated in the recovery cycle or later never completes within that
window, so the ROB may allocate in the recovery cycle itself and needs no pause.

The throughput targets assume the ROB's own loop stays short. With registered
ports on both sides the load-queue loop is about 10 cycles, and 24 entries carry
two loads a cycle as long as that loop stays within 12 cycles. The store-queue
loop is 16 cycles with the ROB retiring two cycles after a completion and
allocating two cycles after a store credit, and 16 entries carry one store a
cycle with no margin. Every cycle that the ROB adds to its writeback-to-retire
or credit-to-allocation path lengthens both loops, and at 16 entries each cycle
on the store side costs about 6% of the store rate.

DTLB
====

The DTLB answers every request on its lane in exactly the next cycle, with hit,
fault and PPN driven from its own flip-flops within the 500 ps input budget.
There is no backpressure and no response valid. A miss (hit and fault both low)
makes the operation complete with replay status. The DTLB takes the core reset,
and the LSU sends no request while ``rst_n`` is low or during the predictor
walk.

L2 slice
========

The L2 slice's end of this core's link must take the same ``rst_n`` as the
block, so that a core reset clears both ends together. Otherwise credits counted
on one side survive the reset on the other, and beats can arrive at a reset
LSU. The slice must also:

* start with four request credits of buffer for this core and return one on
  ``l2_req_credit`` for each beat it takes out of that buffer
* keep request order, so that a read after a writeback of the same line returns
  the written data
* answer every read with four beats in order, all four even when a beat carries
  an error, and send a beat only while it holds a response credit

Clocks
======

The block takes one clock, ``clk``, at 1.111 ns. Its tree is built inside the
block, and the chip's tree must deliver ``clk`` to the pin so that the block's
registers line up with the chip's. The insertion delay from the pin to the
registers is given below, with parasitics extracted from the routed block and
without derates, which is the arrival midway between the early and the late
one under the constraints' derates. Macros and clock gates are left out of the
counts.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 12 12 12

   * - clock
     - corner
     - registers
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``clk``
     - SS
     - 10,739
     - 229.3
     - 272.8
     - 323.8
   * - ``clk_axi``
     - SS
     - 143
     - 245.0
     - 257.7
     - 266.3
   * - ``clk``
     - FF
     - 10,739
     - 137.1
     - 178.1
     - 224.0
   * - ``clk_axi``
     - FF
     - 143
     - 159.2
     - 167.9
     - 173.8

The figures are those of ``make compare-views`` on route-z, with an ideal edge
at the pin. Balance the chip's tree against the mean. The specification allows
350 ps to the core registers and 420 ps through the divider at SS with OCV,
and ``make check-insertion`` judges them on the late arrival, with the 1.05
late derate of the constraints on every clock cell and net. With the BUFx4
driver of the constraints on ``clk``, the final database of route-z, as the
last ECO step left it, reaches the core registers at 237.0 to 331.6 ps midway
(mean 280.7 ps) at SS, and its latest core register at 355.9 ps late, 5.9 ps
over the limit. Through the divider the registers lie at 252.8 to 274.1 ps
midway (mean 265.6 ps) and 296.6 ps late, inside the limit. At FF the core
registers lie at 141.1 to 228.1 ps midway (mean 182.2 ps). The Liberty models
of route-z carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``, 155.9 and 375.8 ps at SS and 108.3 and
243.3 ps at FF. These span every clock pin, the clock gates and both edges
included, so they are wider than the register figures above.

Sign-off's clocks check passed on route-x (signoff-x2); on route-z it had not
ended when these notes were written. The worst register
clock pin has 53.9 ps of slew at TT against the limit of 60 ps, and sign-off
records the port registers of ``clk`` within 42.8 ps of the mean arrival
against 55.6 ps.

Divided clock
-------------

``clk_axi`` is generated inside the block by a clock-gating cell on ``clk``
whose enable flip-flop toggles every cycle, so it rises with every second rise
of ``clk`` and is high for half a ``clk`` period. The AXI master must run on a
clock with the same edges. It aligns its own divider to ``axil_phase``, which is
high in the core cycle that ends on a ``clk_axi`` rising edge and is timed as a
core-clock output with the writeback budget. The chip-level tree must balance
the master's divided clock with the block's ``clk_axi`` pins as one synchronous
pair. At chip level both divided clocks are generated clocks of ``clk``, and the
paths between them are timed, not declared false.

The divided clock has no pin, so the Liberty models relate every ``axil_*`` arc
to ``clk``, with the latency through the divider included. At chip level the
AXI ports therefore need a multicycle of 2 for setup and 1 for hold between the
master's divided clock and the block's ``axil_*`` pins, launched or captured on
the ``clk`` edges where ``clk_axi`` rises.

Resets
======

``rst_n`` (core domain) and ``axil_rst_n`` (AXI domain) are active low and
synchronous to ``clk`` and ``clk_axi``. Both are registered on entry. At
power-on the two may be released in either order, with ``clk`` running. While
both are low, ``clk_axi`` follows ``clk``, so the AXI domain takes its
synchronous reset whichever reset ends first. Either reset can later be applied
alone, and neither disturbs ``clk_axi`` or ``axil_phase``.

After ``rst_n`` rises, allocations are accepted at once, and the issue ports
open 256 to 260 cycles later, when the predictor walk has ended. The DTLB and
the L2 slice's end of the link take ``rst_n`` too. The AXI master shares
``axil_rst_n``. The interface document gives the cycle-level behaviour of each
reset.

Scan
====

Every flip-flop is on one of 12 chains, ``scan_in[i]`` to ``scan_out[i]``. The
chains are shifted at 10 ns (100 MHz) with ``scan_en`` high, which opens every
clock-gating cell and disables the macros. ``scan_en`` must be held low in the
functional mode. Each chain enters through a buffer at its ``scan_in`` pin. The
chains were stitched after the clock tree, grouped by leaf clock net, so that
most links join two flip-flops of one leaf buffer. Their lengths and output
polarity on the final database of route-u are given below (``make check-scan``,
1,035 shifts through every chain).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - chains
     - flip-flops
     - ``scan_out`` against ``scan_in``
   * - 0, 6
     - 906
     - same polarity
   * - 1 to 5, 7 to 11
     - 907
     - inverted

In the shift mode every port has 4.0 ns on each side (``flow/shift.sdc``). In the
functional mode the scan ports get 555 ps each way, since the chip's test
controller registers them on ``clk``.

Port budgets
============

Every input is registered on entry and every output comes from a flip-flop. The
constraints set each port's external delay against the clock arrival at the
register nearest the tree's mean (``at_mean_arrival`` in the SDC), so the
insertion delay does not come out of the budgets. The chip must meet these
external delays measured from that mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 16

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``iss_*``, ``rob_*``
     - ``clk``
     - 450
     - 560
   * - ``wb_*``, ``axil_phase``
     - ``clk``
     -
     - 560
   * - ``flush_*``
     - ``clk``
     -
     - 500
   * - ``dtlb_*``
     - ``clk``
     - 500
     - 500
   * - ``l2_*``
     - ``clk``
     - 610
     - 610
   * - ``rst_n``
     - ``clk``
     - 610
     -
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 555
     - 555
   * - ``axil_*`` inputs, with ``axil_rst_n``
     - ``clk_axi``
     - 890
     -
   * - ``axil_*`` outputs
     - ``clk_axi``
     -
     - 1,111

Every minimum delay is 0. Inputs are driven by a BUFx4_ASAP7_75t_L and every
output carries 5 fF. Clock uncertainty is 30 ps for setup and 8 ps for hold, with
5% derates on cells and wires and 10% on the macros.

Hold inside the block has at least 5.2 ps of slack at FF in both modes, after
the 8 ps uncertainty (signoff-z). A chip-level run that times the block flat,
from its netlist and SPEF, puts the chip's own clock arrival and derates on the
block's register-to-register paths and can read their hold a few picoseconds
worse than the block alone. Such a run must report hold on those paths as well
as at the block's ports.

Power
=====

The workload's busy window (2,219 to 4,942 ns of the testbench's
``+test=workload`` run) and the idle window after it (4,991 to 6,213 ns, 1,100
cycles without operations) give the figures below. Sign-off computes the SS
power from its own run of the workload on the final netlist, in its power check
(signoff-u on route-u). The other columns come from the dumps of ``make
check-idle`` and OpenSTA on the same database and extracted parasitics. Units
are the top-level instance-name prefixes. The cells that synthesis or the flow
created at the top level, most of the combinational logic among them, are
counted apart, and so are the clock buffers. ``make power-report`` prints the
power, current and drop tables of this section and the ratio line under the
first.

.. list-table:: Power by unit, run route-u
   :header-rows: 1

   * - group
     - cells
     - SS busy, sign-off (mW)
     - SS busy (mW)
     - SS idle (mW)
     - TT busy (mW)
     - TT idle (mW)
   * - ``axil_regs``
     - 454
     - 0.088
     - 0.089
     - 0.044
     - 0.095
     - 0.041
   * - ``cache_state``
     - 1,496
     - 0.114
     - 0.114
     - 0.065
     - 0.076
     - 0.018
   * - ``clock_control``
     - 33
     - 0.068
     - 0.068
     - 0.013
     - 0.083
     - 0.013
   * - ``data_array``
     - 139
     - 0.213
     - 0.213
     - 0.025
     - 0.238
     - 0.016
   * - ``divider``
     - 2
     - 0.006
     - 0.006
     - 0.006
     - 0.008
     - 0.008
   * - ``issue_control``
     - 6
     - 0.006
     - 0.006
     - 0.006
     - 0.007
     - 0.007
   * - ``l2_request``
     - 176
     - 0.009
     - 0.010
     - 0.010
     - 0.006
     - 0.006
   * - ``l2_response``
     - 673
     - 0.026
     - 0.026
     - 0.026
     - 0.011
     - 0.011
   * - ``load_queue``
     - 2,339
     - 0.566
     - 0.566
     - 0.063
     - 0.620
     - 0.007
   * - ``mdp_control``
     - 68
     - 0.065
     - 0.066
     - 0.002
     - 0.077
     - 0.000
   * - ``miss_unit``
     - 840
     - 0.126
     - 0.127
     - 0.034
     - 0.118
     - 0.005
   * - ``pipe0``
     - 726
     - 0.990
     - 0.990
     - 0.021
     - 1.190
     - 0.003
   * - ``pipe1``
     - 726
     - 0.516
     - 0.516
     - 0.019
     - 0.612
     - 0.003
   * - ``rob_interface``
     - 54
     - 0.069
     - 0.069
     - 0.053
     - 0.083
     - 0.062
   * - ``sta_pipe``
     - 421
     - 0.312
     - 0.312
     - 0.017
     - 0.365
     - 0.003
   * - ``store_commit``
     - 668
     - 0.141
     - 0.141
     - 0.019
     - 0.151
     - 0.002
   * - ``store_queue``
     - 1,986
     - 0.449
     - 0.449
     - 0.055
     - 0.486
     - 0.006
   * - cells without a unit prefix
     - 65,152
     - 5.034
     - 5.011
     - 1.257
     - 5.082
     - 0.331
   * - clock buffers and their dummy loads
     - 2,637
     - 6.148
     - 6.148
     - 2.167
     - 6.478
     - 1.685
   * - ``macros``
     - 20
     - 51.161
     - 51.013
     - 51.003
     - 51.013
     - 51.003
   * - standard cells
     - 
     - 14.946
     - 14.927
     - 3.899
     - 15.786
     - 2.228
   * - total
     - 
     - 66.107
     - 65.940
     - 54.902
     - 66.799
     - 53.231

Idle over busy standard-cell power: SS 26.1%, TT 14.1% (run route-u).

The idle ratio is judged at TT by ``make check-idle``, which reads 14.1% on
route-u (2.228 of 15.787 mW), within the specification's 15%, the same ratio
as the table above. The check times the clock tree as built. Until commit
d472521 it timed the clocks as ideal, so that register clock pins saw no
input slew, and read 13.9% (2.160 of 15.538 mW) on the same database. At SS,
where leakage at 100 C dominates the idle window, the same windows give a
higher ratio.

The macros have typical-only Liberty views, so the macro rows are estimates. The
totals and the IR drop below include the macros, so they are estimates too.
Sign-off takes the macro power from the kit's macro models alone and adds
nothing to it. Of signoff-u's 66.107 mW, the 20 macros draw 51.161 mW. ``make
macro-power`` lists each macro's power in the last sign-off run against the
specification's figure.

.. list-table:: Macro power by master, SS workload, run route-u
   :header-rows: 1

   * - master
     - count
     - specification (mW)
     - least (mW)
     - most (mW)
     - total (mW)
     - below the specification
   * - ``fakeram_256x64``
     - 16
     - 2.50
     - 2.550
     - 2.637
     - 40.953
     - 0 of 16
   * - ``fakeram7_64x256``
     - 2
     - 2.50
     - 2.553
     - 2.555
     - 5.107
     - 0 of 2
   * - ``fakeram7_256x32``
     - 2
     - 1.20
     - 2.550
     - 2.550
     - 5.100
     - 0 of 2

No macro draws less than the specification's figure. The macros' clocks are
not gated, so the predictor copies (``fakeram7_256x32``) draw 2.550 mW each
against the specification's 1.2 mW.

Current and IR drop
-------------------

.. list-table:: Current at the supply pins, SS workload, run route-u
   :header-rows: 1

   * - rail
     - edge
     - pins
     - current (mA)
     - largest pin (mA)
     - smallest pin (mA)
   * - VDD
     - east
     - 35
     - 13.5
     - 0.55
     - 0.05
   * - VDD
     - west
     - 35
     - 15.9
     - 0.69
     - 0.05
   * - VDD
     - north
     - 47
     - 42.0
     - 1.72
     - 0.05
   * - VDD
     - south
     - 47
     - 33.6
     - 1.31
     - 0.05
   * - VSS
     - east
     - 35
     - 13.7
     - 0.56
     - 0.05
   * - VSS
     - west
     - 35
     - 16.0
     - 0.69
     - 0.04
   * - VSS
     - north
     - 47
     - 41.6
     - 1.75
     - 0.06
   * - VSS
     - south
     - 47
     - 33.8
     - 1.31
     - 0.06

.. list-table:: Static IR drop, SS workload, run route-u
   :header-rows: 1

   * - rail
     - worst drop (mV)
     - mean drop (mV)
     - limit (mV)
     - left to the chip (mV)
     - worst at
   * - VDD
     - 34.4 (5.45%)
     - 13.1
     - 18.9
     - -15.5
     - ``FILLER_326_2451`` (135.1, 91.0)
   * - VSS
     - 34.0 (5.39%)
     - 13.2
     - 18.9
     - -15.1
     - ``clkbuf_0__067208_`` (135.2, 91.3)

Sign-off's ir check on route-z with the release bars (release-z) reads 5.3437%
(33.7 mV) on VDD and 5.301% (33.4 mV) on VSS, with the worst node at the clock
buffer ``clock_split_15`` (135.081, 106.65 um) on VDD and at
``max_length18876`` (150.12, 119.88 um) on VSS. The block's M6 and M7 straps stand at their shares (14.2% and
24.9% of the tracks), and the macro grids' M5 stripes are joined between
stacked macros wherever that M5 is free (143 of 364 gaps).

The specification's limit is 3% of 0.63 V, 18.9 mV per rail, for the block and
the chip grid together, since their drops add. The block alone takes more than
that, measured from its own supply pins with ideal sources, so nothing is left
for the chip grid, and the chip must account for the sum at every cell.

Hand-off views
==============

``make views`` builds every view from the final database into
``build/lsu/views``. The LEF abstract, the Liberty models and the SDC files
are also committed in ``views/`` (``make views-update`` copies them), and
sign-off's rebuilt check holds them to the built ones.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - content
   * - GDS
     - ``lsu.gds``
     - the routed block on the seven-metal stack, with no shape on M8, M9, V7 or
       V8
   * - LEF abstract
     - ``lsu.lef``
     - outline, signal pins on their edges and layers, the M7 and M6 strap ends
       as supply pins, obstructions on M1 to M7 over the whole block
   * - Liberty
     - ``lsu_ss.lib``, ``lsu_ff.lib``, ``lsu_ss_early.lib``,
       ``lsu_ff_early.lib``
     - late and early timing models at SS (0.63 V, 100 C) and FF, from the
       routed block with extracted parasitics, one corner in each session
   * - netlist
     - ``lsu.v``, ``lsu_pg.v``
     - the final netlist without and with supply connections, scan chains
       stitched, the second with the tap and filler cells too
   * - SPEF
     - ``lsu.spef``
     - parasitics extracted from the routed block
   * - SDC
     - ``lsu_func.sdc``, ``lsu_shift.sdc``
     - one constraint file for each mode
   * - power reports
     - ``lsu_power.rst``, ``macro_power.rst``, ``power/``
     - the tables of the power section and each instance's power in every
       window, written by ``make power-report`` and ``make macro-power`` from
       the last sign-off run

The PDK's extraction rules have a single corner, so one extraction serves SS and
FF, and ``lsu.spef`` is used at both. The SDC files source the sign-off tool's
``sdc.tcl`` for ``at_mean_arrival``, which puts each port delay against the
register nearest the mean clock arrival.

Timing models
-------------

The models are written by OpenSTA's ``write_timing_model`` with the core clock
alone and without a driving cell. Each input has scalar setup and hold
constraints against the rising edge of ``clk``, and each output a
clock-to-output table against its load. Each corner has a late model
(``lsu_ss.lib``, ``lsu_ff.lib``) and an early one (``lsu_ss_early.lib``,
``lsu_ff_early.lib``, libraries ``lsu_ss_early`` and ``lsu_ff_early``). Their
clock-to-output tables hold the latest and the earliest arrival and slew of the
block at each load, and they are otherwise the same.

The chip's timer must read both models of a corner, the late one with
``read_liberty -max`` and the early one with ``read_liberty -min`` (with
``-corner`` when SS and FF share a session), and time the block with a
propagated clock. OpenSTA then takes each check from one model:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - analysis
     - model
     - arcs used
   * - setup at SS and FF
     - late
     - setup constraints of the inputs, latest clock to output
   * - hold at SS and FF
     - early
     - hold constraints of the inputs, earliest clock to output

A timer that reads the late model alone takes its latest clock to output for
hold as well, which is up to 57.2 ps later than the block's earliest arrival at
SS (``dtlb_req0_vpn[21]``) and 27.8 ps at FF (``scan_out[7]``) on route-z.
With an ideal clock OpenSTA subtracts the model's clock tree path from every arc,
so the block is not timed as built. These limits apply:

* Paths through the macros rest on the PDK's typical-only SRAM models, so every
  figure of such a path is an estimate.
* The models leave out the 5% derates of the block's own timing, and a chip's
  cell derates do not reach their scalar setup and hold constraints. With the
  derates the block's port figures move by up to 32.4 ps (setup), 32.1 ps
  (hold) and 34.3 ps (clock to output) at SS, and by up to 20.2, 19.2 and
  22.2 ps at FF (route-z).
* Setup and hold are scalars, figured with an ideal input edge. With the
  specification's BUFx4 driver on every input, the clock's among them, the
  block's own setup and hold figures at SS differed from the model's by up to
  22.5 ps (``dtlb_rsp2_ppn[1]``) and 21.4 ps (``axil_wvalid``) on route-j (run
  views-a), most on ports that fan out to many registers. No later run,
  route-z included, has repeated this comparison.

``scripts/compare_views.tcl`` (``make compare-views``) compares both models of
each corner with the block's own timing at every port, with the block
constrained as the models were written. It judges the setup and hold of each
input in both models, the late clock to output against the block's latest
arrival and the early one against its earliest. It fails when a figure lies
more than 2 ps from the block's. On route-z the largest differences in both
models of each corner were these:

.. list-table:: Model less block, largest difference (ps), run route-z
   :header-rows: 1
   :widths: 12 12 16 16 44

   * - corner
     - model
     - setup
     - hold
     - clock to output
   * - SS
     - late
     - 0.00
     - 0.00
     - -0.19 (``l2_req_addr[14]``)
   * - SS
     - early
     - 0.00
     - 0.00
     - +0.23 (``dtlb_req1_vpn[32]``)
   * - FF
     - late
     - 0.00
     - 0.00
     - -0.10 (``dtlb_req2_vpn[16]``)
   * - FF
     - early
     - 0.00
     - 0.00
     - +0.12 (``axil_rresp[1]``)

The script writes every port's figures to ``compare/ss.tsv`` and
``compare/ff.tsv`` beside the views.

Open items
==========

The block is not signed off. Sign-off of route-z (signoff-z, and release-z
with the release bars) was still running when these notes were written; among
the checks finished, slack (setup and hold at every corner in both modes),
electrical, DRC, LVS, power and grid pass, and signoff-z's rebuilt check failed
on route-x's committed models, which route-z's have since replaced. Two items
fail on the block.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - item
     - figure
     - run
   * - insertion delay at SS with OCV, 350 ps to the core registers
     - 355.9 ps late to the latest core register (331.6 ps midway), after
       the clock ECO took it from 390.9 ps. Through the divider 296.6 ps late
       against 420 ps.
     - route-z, ``make check-insertion``
   * - static IR drop, 3% per rail
     - 5.34% (33.7 mV) on VDD and 5.30% (33.4 mV) on VSS, fed at all
       164 supply pins of each net, with the macros at the kit's model power
       (66.01 mW in all at SS). The drop lies along the straps, which stand
       at their shares (M6 14.2%, M7 24.9%). 3% would need about 2.6 times the
       M7 metal, about 66% of its tracks against the 25% share, so the
       requirements' drop limit and strap shares conflict.
     - release-z

For the chip's clock tree, the insertion figures above are the ones to balance
against. For hold at the block's outputs, use the early models (see the timing
models above).
