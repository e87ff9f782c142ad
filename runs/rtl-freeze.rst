==========
RTL freeze
==========

The RTL is frozen at commit d93d2ef. A later change to rtl/ needs a reason from
a report, a review finding or a failing test, named in its commit.

The last changes before the freeze were called for by runs:

.. list-table::
   :header-rows: 1

   * - change
     - commit
     - the report line that called for it
   * - ``SQ_DEPTH`` 16 and the store-credit grant after reset
     - a43e8ec
     - synthesis at 24 gave 76,641 standard cells and at 16 gave 71,385, and
       16 is the accepted depth nearest 50,000
   * - clock gating of the cache state, counters and S1 registers
     - d93d2ef
     - ``check-idle: idle over busy 25.2%, limit 15%`` (31.2% with a clock
       tree), with 2,202 cells still clocked in the idle window

Sign-off's function checks on the frozen RTL (``--only
design,bench,mutants,coverage``): bench 15 of 15 items, mutants 30 of 30 drawn
over all modules and 19 of 20 in control logic, coverage 99.7% of lines (1,088
of 1,091) and 99.4% of branches (669 of 673). The four-state simulation
passes. Coverage now runs in ``make check`` and so in CI.

Code that no run reaches, and why:

.. list-table::
   :header-rows: 1

   * - place
     - reason
   * - ``lsu_miss_unit``, RESERVE waiting (the else of ``reserve_here``)
     - An entry is in RESERVE for exactly the cycle after its allocation, and
       the reserving register is loaded from the allocation, so the wait
       cannot occur.
   * - ``lsu_miss_unit``, WAKE waiting (the else of ``wake_id == e``)
     - It needs two entries in WAKE in the same cycle, which no run
       produces. It was not analysed further.
   * - ``lsu_miss_unit``, the default item of the state case
     - Unused state codes, which no sequence from reset reaches.
   * - ``lsu_store_queue``, a commit step of three
     - A dropped store and a two-store commit in the same cycle. No run drops
       a store while a pair commits beside it.

One mutant of the draw survived at the freeze, in the read-ordering pair of the
miss unit (``read_order[1].pair[0]``). It drops the update of the pair's
same-set flag when entry 0 reserves its way after entry 1, so a read of entry 1
no longer waits for a writeback of its set from entry 0. The interface then
gave only the same-line order, and no run showed the difference at the ports.
The earlier pipe-0 clock-gate linger survivor is no longer drawn after the
gating change.

The requests section of the interface's L2 link now states the order that the
RTL keeps between reads and writebacks of one set, in both reservation orders.
Since commit 61bab8b the miss run holds a read in entry 1 by withholding request
credits, lets a later load of the same set evict a dirty line into entry 0, and
returns the credits at one of eight delays after that load is accepted. Six of
the delays fall while the victim's tag and data are still being read, before its
writeback can start. A second sweep covers the other reservation order with
credits flowing. With the mutant applied to a copy of the RTL, the read leaves
as soon as the credits return and the run fails::

    BENCH FAIL writeback reserved after the read (set 49, credits after 4): read of
    line 26a4024271 in cycle 42242, before the last beat of the writeback of line
    2684004071 in cycle 42257

``signoff run signoff/lsu.toml --only lock,design,bench,mutants,coverage`` on
61bab8b passed with no survivor in the mutants notes. Mutant 107 is caught by
``test=miss`` with the line above.

.. list-table::
   :header-rows: 1

   * - commit
     - bench
     - mutants, all modules
     - mutants, control logic
     - coverage, lines and branches
   * - d93d2ef (freeze)
     - 15 of 15
     - 30 of 30
     - 19 of 20, ``read_order[1].pair[0]`` survives
     - 99.7%, 99.4%
   * - 61bab8b
     - 15 of 15
     - 30 of 30
     - 20 of 20
     - 99.7% (1,088 of 1,091), 99.4% (669 of 673)
   * - 4b7fd80
     - 15 of 15
     - 30 of 30
     - 20 of 20
     - 99.7% (1,088 of 1,091), 99.4% (669 of 673)

Read ordering in every pair of entries
======================================

The cases of 61bab8b place the read in entry 1 and the writeback in entry 0.
The RTL keeps a same-set flag for each ordered pair of the four entries
(``read_order[e].pair[f]``), and each flag is updated in two places, when entry
e reserves its way after entry f and when f reserves after e. Dropping one of
these 24 updates in a copy of the RTL outside the repository failed the miss
run of 61bab8b for three of them only. These were both updates of
``read_order[1].pair[0]`` and the update of ``read_order[3].pair[2]`` when
entry 3 reserves after entry 2, which an earlier case catches as a read of a
line before the writeback of its stores.

Since commit 4b7fd80 the miss run ends with 24 more cases, every ordered pair
of entries in both reservation orders. They start after a core reset, so that
their sets are empty. Each case first holds all four entries on reads of other
sets, which the testbench's L2 answers only when the case frees that entry,
and the four request credits are owed. Three misses of one set then take the
entries freed for them, one at a time. The first evicts dirty way 5, takes the
writeback buffer and cannot send its writeback. The read's miss, with a clean
victim, and the writing miss, with a dirty victim, follow in the order under
test. When the credits return, the first writeback leaves, and the second
victim is read out while the read holds a credit, on 13 cycles in every
case. The read must follow the last beat of both writebacks, and the
first entry's own read must follow the second writeback. A case also fails if
its read was not reserved before the first writeback ended, or if it held a
credit on fewer than three cycles between the two writebacks. A case judges the
update of ``read_order[reader].pair[writer]`` made by the later of the two
reservations, and that of the first entry's flag made when the writer
reserves. The update made when the read reserves after the first miss is not
judged there, because the first writeback holds the request channel while the
read waits, but it is judged in the case that has the first miss's entry as
the writer.

Each of the 24 updates was then dropped in turn in a copy of the RTL, and the
miss run of 61bab8b and that of 4b7fd80 were run on each. Three of them were
applied as plain edits of the update's condition, limited to one pair of the
generate loop. The other 21 were chosen at run time in one copy that carries
the same edit on every pair:

.. list-table::
   :header-rows: 1

   * - update dropped
     - 61bab8b
     - 4b7fd80
   * - ``read_order[2].pair[1]``, entry 1 reserving after entry 2
     - passes
     - fails
   * - ``read_order[0].pair[3]``, entry 3 reserving after entry 0
     - passes
     - fails
   * - ``read_order[3].pair[1]``, entry 3 reserving after entry 1
     - passes
     - fails
   * - the other 21 updates, one at a time
     - 3 fail
     - 21 fail

The three edits fail with these lines::

    BENCH FAIL read in entry 2, writeback in entry 1 reserved after it (set 8): read of
    line 26ac02c2c8 in cycle 48294, before the last beat of the writeback of line
    2688008088 in cycle 48309

    BENCH FAIL read in entry 0, writeback in entry 3 reserved after it (set 10): read
    of line 26a402424a in cycle 48848, before the last beat of the writeback of line
    268800808a in cycle 48863

    BENCH FAIL read in entry 3, writeback in entry 1 reserved before it (set 30): read
    of line 26a402425e in cycle 54506, before the last beat of the writeback of line
    268400405e in cycle 54521

The first is the check on the first entry's read, in the case of a read in
entry 0 and a writeback in entry 1 with the first miss in entry 2.

.. list-table::
   :header-rows: 1

   * - miss run
     - 61bab8b
     - 4b7fd80
   * - cycles
     - 46,099
     - 55,457
   * - reads, writebacks
     - 1,128, 162
     - 1,504, 192
   * - dropped flag updates that fail it
     - 3 of 24
     - 24 of 24

``signoff run signoff/lsu.toml --only lock,design,bench,mutants,coverage`` on
4b7fd80 ended SIGNOFF PARTIAL with all five checks passing::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  bench        15 of 15 items passed, 40 s
    PASS  coverage     3 of 3 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 75 s

Its mutant items read 30 of 30 caught (4 others proved equivalent) over all
modules and 20 of 20 caught (1 others proved equivalent) in control logic.
Coverage is 99.725% of lines (1,088 of 1,091) and 99.406% of branches (669 of
673), with the same places unreached as before. Mutant 107 is still caught by
``test=miss`` with the line of 61bab8b, because those cases run first.

All twelve runs also pass with the new cases at ``SQ_DEPTH`` 24 and 32, built
from copies of the RTL with that default. ``signoff run signoff/lsu.toml
--only gatesim`` on commit 41872fe passed 24 of 24 items, every run on the
synthesis netlist and on the final netlist from three random starts and from
all ones, in 168 s. The synthesis netlist was route-w's, whose synthesis has
the same inputs as the committed flow's. The final netlist was route-w's
after its cell swaps, whose placement the committed flow does not build
(runs/route-w.rst), so the gate-level runs on a release database are still to
be repeated. Credits returned during the victim's
read-out, and a read reserved during it with credits flowing, are still
exercised for entries 1 and 0 only, since the new cases hold each writeback
behind another one in the buffer.
