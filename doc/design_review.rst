==========================
Dinant-LSU design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan, and the plan was then fixed. Each
finding below names the case that failed, the fix taken into the specification,
and the testbench run, flow run or check that covers it. No requirement was
eased.

A second review of the plan, after the RTL had been written, raised R15 to R19.
Each case was worked through the RTL cycle by cycle. Three of them were already
handled by the design, one changed the power grid, and one rested on a misreading
of a port.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - The store completed in A5 and its flush followed in A6. With the store at
       the ROB head and an aliasing younger load already written back, the ROB
       retired both in the cycle before the flush, and the stale load retired.
     - Completion on ``wb_st_*`` and ``flush_*`` leave the A6 register in the
       same cycle, and the ROB acts on a flush before retiring the flagged load.
     - ``+test=violation``, store at the ROB head with the bench ROB retiring
       as early as allowed
   * - R2
     - serious
     - The victim kept its valid bit until the fill's tag write. A load to the
       old line after fill beat 0 returned new data, a commit to a clean victim
       was overwritten by the fill, and after a fill error the old tag stayed
       valid over new data.
     - The valid bit is cleared when the way is reserved, and commit checks it
       again in C2 and retries.
     - ``+test=miss`` (accesses to a victim line during a refill) and
       ``+test=fill_error`` (error after beat 0)
   * - R3
     - serious
     - Two loads in opposite halves of one new line missed in the same cycle,
       each allocated a miss entry, and the line was installed in two ways.
     - Misses raised in one cycle are compared with each other, and a line gets
       one entry.
     - ``+test=miss``, dual-load stream into new lines and a load and a commit
       missing one line in one cycle
   * - R4
     - serious
     - A commit needs its macro two cycles after its tag read. Holding pipe 1
       freed a tag copy but not the macro, so under dual-load traffic commits
       never landed, and a load and a commit in one half ran at half rate.
     - A write or a read for a fill, eviction or merge claims only its way's
       macro and wins over loads. A load reads the other seven ways and replays
       only on a hit in the claimed way.
     - ``+test=workload`` (load and commit in one half, different ways) and
       ``+test=commit`` (retired stores drain under dual-load traffic)
   * - R5
     - serious
     - With no write mask, two pending misses in one set each wrote a stale tag
       row and the first fill's tag was lost. Training wrote a predictor word
       with stale neighbouring counters.
     - Every tag update and training step reads one copy and then writes both,
       in slots made by holding issue. Training steps wait in a queue of four
       and are dropped when it is full.
     - ``+test=miss`` (two pending misses in one set) and ``+test=violation``
       (two PCs in one predictor word)
   * - R6
     - serious
     - A column of four data macros is 168.0 um tall, and the tag copies above
       it needed 214.8 um in a 194 um core. Turning the outline broke its
       width.
     - The tag copies sit side by side at the north edge of the west region,
       against the north-west corner of the data field.
     - floorplan run with the macro placement check
       (``scripts/check_floorplan.tcl``)
   * - R7
     - serious
     - A full 24-entry load queue has head equal to tail, so a 5-bit recovery
       tail could not tell "keep all" from "keep none", and a 32-entry store
       queue had no spare code.
     - Tails, pointers and each load's store-queue position are 6 bits with a
       wrap bit.
     - ``+test=recovery``, full queues keeping all and keeping none
   * - R8
     - serious
     - A core reset in mid-traffic cleared the LSU's credit counters while the
       L2 kept its own. Credits rose to eight against a four-beat buffer, beats
       arrived during reset and a half-sent writeback stayed open.
     - ``rst_n`` resets both ends of the link, and response credits are
       returned during the predictor walk.
     - ``+test=core_reset``, reset during a writeback and during a fill with
       the bench L2 resetting its end
   * - R9
     - serious
     - With both sides registered and a load-queue free signal from the LSU,
       the load loop was 13 cycles, and 24 entries carried 1.85 loads a cycle.
     - The ROB counts load entries itself and frees one at retirement. The loop
       is about 10 cycles and carries 2.4 loads a cycle.
     - ``+test=workload`` with the bench ROB registered on both sides
       (retirement two cycles after completion, allocation two cycles after a
       store credit), ``dual_load_per_kcycle`` and, on a store and a load
       allocated every cycle, ``load_commit_per_kcycle``
   * - R10
     - serious
     - A retired store whose miss got a fill error waited at the head for ever,
       the store queue filled and the core hung.
     - The store is dropped and counted, and its line address is kept in a
       sticky error register.
     - ``+test=fill_error``, fill error on a store commit's miss
   * - R11
     - serious
     - Narrow stores to different doublewords of one way and half need a read
       and a write of one macro, so they commit at most one every two cycles.
     - Stores to one doubleword merge at the head, and a full doubleword needs
       no read. The rate is stated as a limit of the macro organization and
       reported on its own.
     - ``+test=workload``, ``narrow_store_per_kcycle``
   * - R12
     - minor
     - Back-to-back narrow stores to one doubleword. The second commit's read
       came before the first one's write and lost its bytes.
     - A merge read takes the data of an in-flight commit to the same
       doubleword.
     - ``+test=forward``, byte stores to consecutive addresses
   * - R13
     - minor
     - A load parked in S4 was marked completed, so a store resolving to its
       address flushed it although its replay would have found the store.
     - A load is completed only when it hits or forwards.
     - ``+test=violation``, flushes counted against the reference model's
   * - R14
     - not adopted
     - With supply entering only where the M7 straps cross the north and south
       edges, the drop came to 40 to 51 mV against 18.9 mV.
     - Not adopted at first, because the chip grid was taken to feed the block
       through straps that run over it. Dense M5 over the macro columns and M6
       straps joining the M7 pins were taken up. Reversed by R18.
     - sign-off's ``ir`` check on the routed block
   * - R15
     - serious
     - Line A is dirty in way 3. A miss to B reserves way 3 and clears A's valid
       bit, and a cycle later a load to A misses, takes an entry of its own with
       a clean victim and sends its one-beat read. The read reaches the L2
       before A's four writeback beats, which are still being read from the
       arrays or waiting for credits, and the old line is installed.
     - Already in the design. A miss entry's read request waits while another
       entry of its set holds a writeback whose last beat has not been sent.
       The same-set pairs are registered when an entry reserves its way, so no
       address is compared on the request path. A's entry always reserves after
       B's, because A misses only once B has cleared its valid bit.
     - ``+test=miss``, reloads of a dirty victim's line swept over the cycles
       after the miss that evicts it, with request credits flowing and held
   * - R16
     - serious
     - Line A is clean in way 3 and a commit hits it in C1 in cycle 10. In
       cycle 11 its C2 writes the macro and sets dirty, while a load miss of the
       same set reserves way 3, reads dirty as 0 and clears valid at the same
       edge. No writeback is made, the fill overwrites the way and the store is
       lost. A merge write in the cycle after its read has the same window.
     - Already in the design. A commit write (C2, or the write cycle of a
       read-merge-write) to the set and way being reserved in that cycle makes
       the miss unit count the victim as dirty, so the line goes to the L2 with
       the store. A reservation in any earlier cycle makes the commit retry.
     - ``+test=commit``, a miss to another line of the set swept over the
       cycles around a full and a partial commit of the victim line
   * - R17
     - serious
     - Store X (index 5, tag 40) is accepted in cycle 0 and a recovery sets the
       store tail to 5 in cycle 1. Store Y takes index 5 and tag 40 in cycle 2.
       If X went on, it would write its address into Y's entry in A4 and
       complete tag 40 in A6, so the ROB could retire Y before Y's own address
       issued. Squashed loads could likewise complete a reused tag.
     - Already in the design. In the cycle after ``rob_recover_valid`` every
       pipe stage, parked load, replay and store-data register of a discarded
       entry is invalidated, and an allocation wins over the discard of its
       entry. Outputs of discarded operations end in cycle r+2, and no newly
       allocated operation completes before r+7, so the ROB may allocate at once
       and must ignore completions with a discarded tag in cycles r to r+2.
     - ``+test=recovery``, a squashed store and a squashed load at every pipe
       stage, with the tag and entry reused in the following cycles
   * - R18
     - serious
     - The die stops at M7, so the chip can feed the block's M7 straps only at
       their ends on the block boundary. Counting the drop from full-height M7
       pins leaves out the drop along the straps. The macros alone draw 75 mA,
       and with feed at both ends the M7 drop uses the whole 18.9 mV once the
       straps of one rail reach 2.0 ohm end to end.
     - The supply pins are the strap ends, M7 on the north and south edges
       and M6 on the east and west edges, and sign-off feeds the drop analysis
       at every one of them. The M7 straps take 25.0% of the tracks and the M6
       straps 14.2%. Run route-q drops 5.6% on each rail at the kit's macro
       power, and 3% would need about 2.6 times that M7 metal, about 66% of
       the tracks, so the limit stays open.
     - sign-off's ``ir`` check on the routed block
   * - R19
     - not a fault
     - With 22 of 24 entries in use and no commit, ``rob_sq_free`` was read as
       showing 2 in two cycles in a row, so a registered ROB would allocate four
       stores into two free entries.
     - None. ``rob_sq_free`` returns credits, the entries released in that
       cycle, and never reports a level, so each entry is counted once and a
       late value can only understate the free space. The ROB now starts with
       no credits and receives ``SQ_DEPTH`` on the port after the predictor
       walk, so it need not know the depth.
     - ``+test=commit``, the bench ROB's credit check with the store queue
       filled to its depth
