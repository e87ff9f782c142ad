==========================================================
place-h: global placement with the synthesis buffers kept
==========================================================

CI took 1,745 s on its last landing against its aim of 20 minutes, and global
placement is most of it (20.2 minutes of route-u's clean build). place-g showed
that the routability iterations are not the cause. This run finds which part of
the timing-driven mode is, and removes it.

Each variant read route-u's floorplan database (commit e9b3f93, the same
content as release 1.1's) and ran the stage on 4 threads beside another build.
Run a moved the placer's timing-driven reweighting to a single iteration at an
overflow of 0.20 (``-timing_driven_net_reweight_overflow {20}``). Run b left out
``remove_buffers`` ahead of placement, so that the 6,800 buffers from synthesis
stay in the netlist, and was taken on through legalization. A sampler wrote the
log's length every 15 s in run b, since the tool's log arrives in blocks.

.. list-table::
   :header-rows: 1

   * - figure
     - route-u (flow)
     - run a
     - run b
   * - stage time
     - 20.2 min (8 threads, idle machine)
     - 1,277 s
     - 729 s
   * - Nesterov iterations
     - 1,930
     - 719
     - 2,396
   * - first timing-driven repair
     - 4,761 buffers in 1,385 nets, +7.9% area
     - 6,035 buffers in 1,637 nets, +10.9% area
     - 1,586 buffers in 627 nets, +0.13% area, 5.5 min by the sampler
   * - WNS / TNS after global placement (ps)
     - -66.5 / -7,060
     - -108.1 / -2,756
     - -2.5 / -2.5
   * - WNS after legalization (ps), design area
     - +2.35, 25,635 um2
     - not run
     - +8.45, 25,680 um2

Run a took as long as the flow with a single reweighting. Its one repair,
at the later overflow, rebuilt as many buffers as the flow's first one did, so
the time goes to the first full repair of an unbuffered netlist, whenever it
comes, and not to the overflow at which it runs. Run b starts that repair from
synthesis's buffering, which leaves it a third of the buffers to insert, and
the stage took 12 minutes against 20 while the machine was shared. Its
placement is also the better one for timing, and it legalizes with 0.2% more
area.

Run b's change is carried to sign-off in run route-w. Its first attempt, in a
clone of the change, repeated run b exactly in global placement on 8 threads
(2,396 iterations, WNS -2.48 ps) and took 13 minutes beside another 8-thread
run. The flow kept the synthesis buffers from commit 948dd21 until route-w's
clean build of that commit stopped in the clock ECO (runs/route-w.rst), and
then went back to removing them.
