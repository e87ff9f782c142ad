=========================================
views-a: hand-off views of route-j
=========================================

The views were written by flow/views.tcl of commit cf18f74 from a copy of the
final database of route-j (FLOW_BUILD build/views-dev), one OpenROAD session
for each corner, and checked by scripts/check_lef.py and
scripts/compare_views.tcl. Sign-off's power and drop came from ``signoff run
signoff/lsu.toml --only power,ir --out build/signoff/views-a`` (power 409 s,
ir 838 s) on the same database, and scripts/power_report.tcl and .py broke them
down by unit and by edge, with the SS and TT windows taken from the dumps of
``make check-idle`` on route-j.

Models without AXI arcs
=======================

The first models, written from flow/func.sdc less its driving cell as before,
had no arc on 61 AXI inputs, on ``scan_in[0]``, whose first flip-flop is an AXI
register, or on 39 AXI outputs. ``clk_axi`` is a generated clock on the
divider's gate inside the block, and ``write_timing_model`` hangs an arc only
on a clock's own pins, which here are not ports. The models are now written with ``clk`` alone, so the AXI registers
are reached through the divider's gate with the same latency, and each AXI arc
is related to ``clk``. The integration notes say how the chip then constrains
those ports.

Clock-to-output of long port wires
==================================

The writer builds each output's table from its driver cell alone, adding the
driver's own change of delay with load to the arrival at the port, so the wire
inside the block is left out of the load. The first comparison at SS found the
model early by up to 59.6 ps::

    compare_views: SS clock_to_output, model less block at most -59.57 ps (axil_wready)

flow/views.tcl now measures the block's arrival and slew at every port at each
load of the kit's delay tables, and fills the tables with them. Reading these
arrivals showed a trap of OpenSTA: after a ``set_load`` the arrival at a port
with parasitics did not move until the SPEF was read again. ``iss_ld1_ready``
read 508.9 ps at 5 fF and kept that after a load of 1.44 fF, for which the
SPEF read again gave 497.5 ps, and the first refilled tables were flat over
the low loads for that reason. The script therefore reads the SPEF again after
each load.

Driving cell and port delays in the comparison
==============================================

The first comparison kept the SDC's BUFx4 driver at every input and the port
delays against ``at_mean_arrival``. With the driver the block's setup was up to
22.5 ps above the model's (``dtlb_rsp2_ppn[1]``) on inputs that fan out to many
registers, because the model's scalar constraints assume an ideal input edge.
And ``scan_in[0]``, which enters a ``clk_axi`` register, read 1,111 ps apart,
because its path was launched a ``clk`` period late against its start point.
The comparison now constrains the block as the model was written: no driving
cell, no derates in the figures that are compared, and every port delay set
afresh against the first rise of ``clk_axi`` at time 0, which is also a rise
of ``clk``.

.. list-table::
   :header-rows: 1

   * - figure, SS unless named
     - first comparisons
     - views-a
   * - AXI inputs and ``scan_in[0]`` with setup and hold arcs
     - 0 of 62
     - 62 of 62
   * - outputs with clock-to-output arcs
     - 527
     - 566
   * - largest setup difference, model less block (ps)
     - -1,131.03 (``scan_in[0]``), else -22.52
     - 0.00 at SS, 0.00 at FF
   * - largest hold difference (ps)
     - +21.44 (``axil_wvalid``)
     - 0.00 at SS, 0.00 at FF
   * - largest clock-to-output difference (ps)
     - -59.57 (``axil_wready``)
     - -0.16 at SS, -0.12 at FF
   * - figures more than 2 ps apart
     - 1,355 of 2,854, then 346
     - none of 2,854 at either corner

The first column gathers the first two comparisons on the first models: setup
and hold from the one with the driver, clock-to-output from the one without it.
The second column comes from these lines::

    compare_views: SS setup, model less block at most +0.00 ps (iss_ld1_offset[25]); the 5% derates move the block by up to 31.5 ps
    compare_views: SS clock_to_output, model less block at most -0.16 ps (dtlb_req2_vpn[13]); the 5% derates move the block by up to 38.1 ps
    compare_views: PASS lsu_ss.lib within 2.0 ps of the block at SS
    compare_views: FF clock_to_output, model less block at most -0.12 ps (dtlb_req0_vpn[46]); the derates move the block by up to 23.8 ps
    compare_views: FF clock_to_output_min, model less block at most +30.14 ps (scan_out[9]); the derates move the block by up to 22.3 ps
    compare_views: PASS lsu_ff.lib within 2.0 ps of the block at FF

What the models leave out stays as a figure. The block's 5% derates move its
port figures by up to 38.1 ps at SS, and the earliest clock-to-output lies up
to 50.2 ps (SS) and 30.1 ps (FF) before the one figure that each output arc
holds. The insertion delay at SS is 226.5 / 281.2 / 345.8 ps (min, mean,
max) to 10,739 core registers with an ideal edge at ``clk``, and 145.1 /
185.4 / 237.6 ps at FF.

Power and drop
==============

Sign-off's power and ir checks gave these lines::

    PASS  power        3 of 3 items passed, 409 s
    fail drop/VDD: 12.713 % (at most 3), 80.1 mV at data_array.half_column[0].way_macro[5].bank.macro (160.969, 86.256)
    fail drop/VSS: 12.589 % (at most 3), 79.3 mV at data_array.half_column[0].way_macro[5].bank.macro (160.969, 85.872)
    figures: power_mw=114.71

Its power/instances.tsv sums to 67.31 mW, and the 47.40 mW that the
specification gives the 20 macros is added on top. The SS and TT windows of
scripts/power_report.tcl annotate every pin from the dumps of ``make
check-idle``, and its SS busy window agrees with sign-off's own run of the
workload to 0.02 mW of standard-cell power.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
   * - standard cells, busy window (mW)
     - 16.12 (sign-off 16.14)
     - 17.15
   * - standard cells, idle window (mW)
     - 4.28
     - 2.64
   * - idle over busy
     - 26.5%
     - 15.4%
   * - clock buffers, busy / idle (mW)
     - 7.81 / 2.69
     - 8.29 / 2.14

The TT ratio equals that of ``make check-idle`` on route-j. At SS, leakage at
100 C dominates the idle window.

The current leaving each rail's pins at SS is 101.2 mA at the north edge and
80.9 mA at the south edge for VDD (182.1 mA, which is 114.71 mW at 0.63 V), and
100.6 mA and 81.4 mA for VSS. The largest pin carries 4.62 mA.

Checks that were seen to fail
=============================

- scripts/check_lef.py passes on the abstract (1,606 signal pins, west 904,
  north 261, east 308, south 133; 45 pins a rail at each of the north and
  south edges) and fails on the copy that tests/faults/lef_pin_layer.py
  damages::

    check_lef: pin axil_araddr[0] is on M6 at (5.904, 0.0, 5.928, 0.084), expected on M5 at the south edge
    check_lef: FAIL, 1 errors in /tmp/f.lef

- scripts/compare_views.tcl passes on both models and fails at SS on the copy
  that tests/faults/model_clock_to_output.py damages (25 ps more on both edges
  of ``axil_arready``)::

    compare_views: SS clock_to_output, model less block at most +24.98 ps (axil_arready); the derates move the block by up to 38.1 ps
    compare_views: FAIL 1 figures of lsu_ss_damaged.lib lie more than 2.0 ps from the block or are missing

  The message has since been reworded to name the file first.

Not run
=======

``make views`` itself was not run, since it writes to build/lsu while another
build uses that folder; its steps were run one by one with the same commands
on build/views-dev. The damaged model was compared at SS only, as the fault
entry runs it. Sign-off's rebuilt and faults checks were not run, so the
two new fault entries and the four rebuilt entries are untried by sign-off.
The committed views equal the ones built here, and build/lsu/views still holds
the views of the earlier rule, so rebuilt will fail until ``make views`` runs
there. The dumps of ``make check-idle`` were made from route-j's final database
at 17:12, before this run, and annotate 100% of the pins.
