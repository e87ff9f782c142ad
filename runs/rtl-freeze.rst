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

The new cases add about 5,900 cycles to the miss run (46,099 cycles in all).
The netlist runs of the gatesim check were not repeated with them.
