=========================
Dinant-LSU specification
=========================

Design
======

Dinant-LSU is the load-store unit of one core of an out-of-order server processor.
It contains two load pipes, one store-address pipe, a 24-entry load queue, a
store queue of ``SQ_DEPTH`` entries, store commit, a memory-dependence predictor
and a 32 KB, 8-way, writeback, write-allocate data cache with 64-byte lines.
Misses go to the core's L2 slice over a credit link, and a small AXI4-Lite
register block holds the control, status and event counters.

The block is one flat level, top module ``lsu``, built on ASAP7 with the metal
stack cut to M7 and clocked at 900 MHz. It is kept flat because the store-queue
search, the tag compare and the way select all meet at the macro field, and a
partition boundary there would only add budgets to the hardest cycle. The
requirements estimate about 50,000 standard cells and 20 SRAM macros. That
figure was an estimate: at ``SQ_DEPTH`` 16 the synthesis of the frozen RTL gives
71,268 standard cells, with nothing padded or cut, so the size is reported and
is not a target.

The throughput targets are two hitting loads a cycle when the two loads fall in
opposite halves of the cache, and one load plus one store commit a cycle.

The queue semantics follow *Load/Store Processing and Memory Dependences*
(sections "Handling Data Dependencies with In-order Load / Store Dispatch" and
"Handling Data Dependencies with Out-of-order Load / Store Dispatch") and
*Speculative Resolution of Ambiguous Memory Aliasing* (section 1, on ambiguous
memory dependences, and section 3, on recovery through the branch-misprediction
mechanism). Port-level behaviour is specified in the interface document, and the
obligations on the surrounding core in the integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - contents
   * - load pipes 0 and 1
     - issue registers, 64-bit address adder, DTLB request lanes 0 and 1,
       tag compare and way select, store-queue search, forwarding merge,
       alignment and writeback registers
   * - store-address pipe
     - issue registers, address adder, DTLB lane 2, store-queue address
       write, load-queue violation check, completion and flush registers
   * - store queue
     - ``SQ_DEPTH`` entries of address, byte mask, data and state, the
       search with youngest-older select, and the commit grouping
   * - load queue
     - 24 entries holding each load's address, mask, state and replay fields,
       the replay select and the violation search
   * - store commit
     - tag lookup, read-merge-write and data write of committing groups
   * - miss unit
     - four miss entries, victim choice, writeback buffer, fill writes,
       and the L2 request and response endpoints
   * - predictor
     - two predictor macros, the training queue and the reset walk
   * - registers
     - AXI4-Lite slave, control and status registers, event counters and
       the clock divider

Addresses and formats
---------------------

Virtual addresses are 64 bits and physical addresses 44 bits. Accesses are 1,
2, 4 or 8 bytes and must be naturally aligned. A misaligned access completes
with fault status, makes no DTLB request and has no other effect. Whether two
accesses overlap is decided on the doubleword address PA[43:3] and the 8-bit
byte mask.

The cache index is PA[11:6], which equals VA[11:6] because one way holds
exactly one 4 KB page. The arrays can therefore be addressed in parallel with
translation. A doubleword with PA[3] = 0 lies in the even half and one with
PA[3] = 1 in the odd half. A naturally aligned access never crosses a
doubleword, so every access touches exactly one half. Byte order is
little-endian: bits [8n+7:8n] of a doubleword hold the byte at PA[2:0] = n.

Load pipe
=========

Each load pipe has eight stages. A load accepted on the issue port in cycle t
is in stage S\ *n* in cycle t+\ *n*.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - S0
     - issue port, request registered
   * - S1
     - 64-bit address add, alignment check, predictor read addressed by PC[13:2]
   * - S2
     - DTLB request from flip-flops, predictor counter registered
   * - S3
     - DTLB response registered, tag copy and the eight data macros of the
       load's half addressed with VA[11:6] and VA[5:4]
   * - S4
     - tags compared against the PA, way select within the half, store-queue
       search and youngest-older select, outcome written to the load queue
   * - S5
     - forwarding merge of the selected store's bytes, or the load is parked,
       and a missing load joins or allocates a miss entry from the S5
       registers
   * - S6
     - alignment and sign or zero extension
   * - S7
     - writeback port driven from flip-flops

The S4 outcome reaches the load queue from the S5 registers, so a store whose
A4 coincides with a load's S4 finds that load in its A5 check. A load miss is
decided in S4 and sent to the miss unit from S5, which keeps the tag compare out
of miss allocation.

A hit accepted in cycle t is on the writeback port in cycle t+7. The
requirements allow eight cycles from issue port to writeback port, and the spare
cycle is kept for timing. Pipe *p* reads tag copy *p* and predictor copy *p*.

In S4 a load has one of the following outcomes, which it records in its
load-queue entry.

.. list-table::
   :header-rows: 1
   :widths: 22 45 33

   * - outcome
     - condition
     - continues when
   * - complete
     - tag hit with no older overlapping store, or forwarded from the store
       queue
     - written back in S7
   * - complete with fault
     - misaligned, or DTLB fault
     - written back in S7, never checked for violations
   * - drop
     - DTLB miss
     - written back in S7 with replay status, and the entry returns to
       not issued
   * - park, miss
     - no tag hit
     - the fill of its miss entry ends
   * - park, data
     - the selected store covers the load but has no data
     - that store's data arrive
   * - park, commit
     - the selected store covers only some of the load's bytes
     - store-queue entries are released
   * - park, unknown
     - an older store address is unknown and the load may not pass it
     - a store address becomes known
   * - park, retry
     - half conflict, hit on a claimed way, or every miss entry busy
     - at once

A parked load is replayed when its condition clears. The load queue offers the
oldest eligible load of each pipe, and a replay takes that pipe's issue slot, so
the pipe's ``ready`` is low in the replay's S0 cycle. A replay repeats the pipe with
the stored PA and makes no DTLB request. A load always returns on the pipe that
issued it.

Two loads that address the same half in one cycle conflict, because each reads
all eight macros of its half. The younger one, by load-queue age, is parked for
retry. A load whose half has one macro claimed by a write in that cycle reads
the other seven ways and is parked for retry only if its tag compare hits the
claimed way.

Store address, data and commit
==============================

Store-address pipe
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - stage
     - work
   * - A0 to A3
     - as S0 to S3, on DTLB lane 2, with no array access
   * - A4
     - PA and byte mask written into the store-queue entry, the address known
       from the end of A4
   * - A5
     - load-queue search for younger, completed, overlapping loads, the oldest
       one selected by wrapped age
   * - A6
     - store completion on ``wb_st_*`` and, in the same cycle, ``flush_*`` for
       the selected load, both from flip-flops, and the load's PC index queued
       for training

A store address accepted in cycle t completes in cycle t+6. The store-address
port is held only during reset and the predictor walk, since the pipe shares no
resource with the load pipes.

Store data
----------

Store data arrive on ``iss_std_*`` in any cycle after the store's allocation,
before or after its address. The port carries the register value, and the store
queue places its low bytes on the byte lanes given by PA[2:0] once the address
is known. A store may be retired before its data arrive, and commit then waits
for them.

Store commit
------------

Retirement marks stores from the store-queue head as committable, in order.
Commit takes the oldest committable group of one or two entries.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - C0
     - tag row read from a copy that no load pipe uses in that cycle
   * - C1
     - tag compare, way *w* selected, or a miss raised
   * - C2
     - valid bit of way *w* checked again, then the doubleword written to the
       macro of way *w* in the group's half, with priority over loads

A group is one entry, or two consecutive entries that are both ready in the same
cycle and write the same doubleword, merged with the younger bytes winning. A
group that covers all eight bytes is written directly. A group that covers fewer
bytes reads way *w* in C2 and writes the merged doubleword in the following
cycle, during which the group behind it waits. A merge read always sees the
bytes of every earlier commit. Where an earlier commit's write to the same
doubleword is still in flight, its data are taken from the commit stages instead
of the macro.

Partial groups therefore commit at most one every two cycles. For narrow stores
to different doublewords of one way and one half this is a limit of the
single-ported macros without a write mask, which the requirements fix, and the
specification states it as such, at most 500 groups per 1,000 cycles. The
workload run reports the rate as a figure of its own. The throughput targets are
met with 8-byte stores and with narrow stores that merge into full doublewords.

A group that misses allocates a line (write-allocate) and waits at the head
until the fill ends, then starts again at C0. If a miss has reserved way *w*
since C1, the C2 check finds its valid bit clear, nothing is written and the
group starts again at C0. A reservation in the cycle of the write itself, in C2
or in the write cycle of a read-merge-write, cannot stop the write, because both
take effect at the same clock edge. The miss unit then counts the way as dirty,
whatever its dirty bit shows, so the line is written back with the store. Stores
to a set with an eviction in progress wait in C1. A store whose fill returns an
error is dropped and released without a write. The fill error is counted, and
the line address of the first such store is kept in ERR_LO and ERR_HI, so the
queue never blocks on it. An entry leaves the queue one cycle after its cache
write, so a load that read the array before the write still finds the store in
its search.

Commit needs a free tag copy in C0. When both load pipes read tags every cycle,
commit waits, and pipe 1's issue port is held for one cycle (``iss_ld1_ready``
low) to free copy 1 when four or more stores are committable or when the oldest
committable store has waited eight cycles. The wait bound keeps a few retired
stores from waiting for ever under steady dual-load traffic.

Queues and ordering
===================

Positions and age
-----------------

Queue pointers, recovery tails and each load's store-queue position are six
bits, {wrap, index} with the index from 0 to depth-1. Incrementing past
depth-1 returns the index to 0 and flips the wrap bit, so a full queue and an
empty one differ. A load records the store-queue tail at its allocation, counting
a store allocated in the older slot of the same cycle. Every store before that
position is older than the load. Ages inside a queue count from its head.

Store-queue search
------------------

In S4 each load pipe compares PA[43:3] and the byte mask of the load with every
valid, address-known store older than the load, and selects the youngest
overlapping one by wrapped age. Entries that commit has taken but not yet
released are searched too. The outcome follows from the selected store and from
older stores of unknown address.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - result
   * - selected store covers every byte of the load and has its data
     - its bytes are forwarded in S5
   * - selected store covers every byte but has no data
     - park, data
   * - selected store covers only some bytes
     - park, commit (waits until the store is written to the cache)
   * - no overlapping older store, and no older store of unknown address
     - the cache result stands (hit or miss)
   * - older stores of unknown address exist
     - the load passes them only when the predictor counter is 2 or 3, or
       CTRL forces "always pass", otherwise park, unknown

An older store of unknown address holds the load even where a younger older
store covers all of its bytes. A store whose address completed with fault
counts as resolved and overlaps no load.

A held load (park, unknown) waits until no older store address is unknown. A
held load is replayed whenever a store address becomes known and parks again,
counted again in CNT_WAITS, while an older address is still unknown. Its
replays do not consult the predictor again.

Violation check
---------------

A load counts as completed for the violation check from the end of the S4 in
which it hits or forwards. A load parked in S4 is not completed until a replay
obtains its data, and a load that completes with fault is never checked.

In A5 the resolving store compares its PA and mask with every completed load
that is younger than the store. The oldest overlapping one by load-queue age is
reported on ``flush_*`` in A6. A load that forwarded from a store younger than
the resolving store is skipped, since its data are already correct. A store
that completes with fault or replay status makes no check. Because the
store's address is visible from the end of A4 and the check runs in A5, a load
whose S4 coincides with A4 is already completed and is found, and every load
whose S4 comes later sees the address in its own search.

The flush is the only report. The LSU does not cancel the flagged load or any
younger operation itself, and the ROB re-executes from the flagged load by a
recovery.

Recovery
--------

A recovery discards every load-queue entry from the recovery load tail, and
every store-queue entry from the recovery store tail, up to the current tails,
together with their operations in the pipes and their parked state. Retired
stores are never discarded. Miss entries, fills, evictions, training steps and
store commit go on. A fill whose waiting loads were discarded still installs its
line. Discarded store-queue entries are not reported on ``rob_sq_free``.

A recovery presented on the port in cycle r is registered and acts in cycle r+1.
In that cycle both discard masks are formed from the recovery tails and the
tails before the allocations of cycle r, and every operation whose queue index
is in a mask is invalidated wherever it is: a replay taken from the load queue,
load stages S1 to S6, store-address stages A1 to A5, and store data in the input
register. An issue in cycle r of a discarded entry is caught in S1 or A1. The
queues clear the discarded entries at the end of cycle r+1, and an allocation in
the same cycle, which is placed at the recovered tail, wins over the discard of
its entry. A discarded store therefore never writes its address or data into a
reused entry, and the outcome of a discarded load never marks a reused entry
completed, waiting or ready for replay.

The registers that drive the ports were loaded before the discard, so outputs of
discarded operations can still appear for a short time.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - output
     - last cycle
     - source
   * - ``wb_ld{0,1}_*``
     - r+1
     - S7 register, loaded from S6 in cycle r
   * - ``wb_st_*``
     - r+1
     - A6 register, loaded from A5 in cycle r
   * - ``dtlb_req{0,1,2}_*``
     - r+1
     - S2 and A2 registers, loaded in cycle r
   * - ``flush_*``
     - r+2
     - the A5 check of cycle r+1 still sees the discarded loads

The interface allows these outputs up to cycle r+2. A discarded load in S5 in
cycle r+1 may still join or allocate a miss entry and send a training step, and
a flush that names a discarded load trains its counter and is counted in
CNT_VIOLATIONS. These affect only performance. An operation allocated in cycle
r issues in cycle r+1 at the earliest and completes in cycle r+7 at the
earliest, so the ROB may allocate at once and reuse the discarded ROB tags.

Queue loops and depths
----------------------

The ROB counts load-queue entries itself and frees one when it retires the load.
With the ROB's ports registered on both sides, the load-queue loop is as follows
(cycle 0 is the allocation on the port).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycle
   * - allocation presented
     - 0
   * - earliest issue (S0)
     - 1
   * - writeback port (S7)
     - 8
   * - ROB input register, retire decision
     - 9
   * - retire and a new allocation on the port
     - 10

The loop is about 10 cycles, so 24 entries carry 2.4 loads a cycle, 20% above
the two-load target. A retirement and an allocation presented in the same cycle
are applied together, so an allocation may reuse an entry that is retired in
that cycle.

Stores leave the queue at commit, which only the LSU sees, so their entries come
back as credits on ``rob_sq_free``. After a core reset the ROB holds no store
credits. The LSU grants all ``SQ_DEPTH`` of them as one count on
``rob_sq_free`` in the cycle in which the issue ports first become ready after
the predictor walk, so the ROB need not know the depth. The store queue is empty
in that cycle, so the grant never meets a release.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycle
   * - allocation presented
     - 0
   * - earliest store-address issue (A0)
     - 1
   * - completion on ``wb_st_*`` (A6)
     - 7
   * - retire on the port
     - 9
   * - committable in the store queue
     - 10
   * - C0, C1, C2 (cache write)
     - 11 to 13
   * - entry released, credit on ``rob_sq_free``
     - 14
   * - ROB input register, new allocation on the port
     - 15 to 16

The store-queue loop is 16 cycles for a full doubleword. A partial one reads
in C2 and writes in C3, so its credit comes in cycle 15 and its loop is 17
cycles. C0 starts in the cycle in which commit takes the store from the queue.
One store commit a cycle therefore needs at least 16 entries, and 24 would carry
1.5 stores a cycle. Note that 16 entries meet the target with no margin at all.
A store commit counts one store-queue entry, so a merged pair counts as two.

``SQ_DEPTH`` moves the size more than any other parameter, since every entry
adds a 41-bit address compare and a mask compare per load pipe to the S4 search
and a 64-bit data entry to the forwarding mux. The accepted range is 16 to 32,
and the depth is the one in that range that brings the cell count nearest
50,000. Synthesis of the same RTL at two depths gave the
counts below (standard cells, macros left out, from the synthesis report).

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - ``SQ_DEPTH``
     - standard cells
     - of which buffers
     - cells without the buffers
   * - 24
     - 76,641
     - 7,527
     - 69,114
   * - 16
     - 71,385
     - 6,998
     - 64,387

The depth is therefore 16. The buffers are inserted by synthesis and removed
by placement. The block stays about 14,000 cells above 50,000 at the smallest
accepted depth, so the size target is missed at any depth in the range.

The RTL takes any depth from 16 to 32 without other changes. Queue indices
are 5 bits and positions 6 bits, {wrap, index}, at every depth, the pointers
wrap at ``SQ_DEPTH``-1, the one-hot commit pointer has ``SQ_DEPTH`` bits, and
the youngest-older select of the search is built in groups of four over the
entries, so its age priority follows the depth. The ROB learns the depth from
the credit grant after reset. Verilator lint and a Yosys elaboration pass at 16,
24 and 32 entries, and all twelve testbench runs pass at each of the three.

Memory-dependence predictor
===========================

The predictor holds 4,096 two-bit saturating counters indexed by PC[13:2]. Each
of the two copies is a 256x32 macro holding 16 counters a word. PC[13:6] selects
the word and PC[5:2] the counter, which occupies bits [2k+1:2k] of the word for
counter *k*. Pipe *p* reads copy *p* in S1, and S2 registers the selected
counter.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - training step
   * - a flush is reported for a load
     - counter of that load's PC minus 2, saturating at 0
   * - a load held by its counter (0 or 1) replays and finds no older
       overlapping store
     - counter plus 1, saturating at 3

Training steps wait in a queue of four entries, and a step that finds the queue
full is dropped. A step reads the word from one copy and then writes the updated
word to both copies, in slots made by holding issue on the load ports. Because
the macros have no write mask, the read must follow any earlier write to that
word. Training runs in every CTRL mode, so the counters stay current when the
mode returns to predict. A load that waits because CTRL forces "always wait" is
not held by its counter and gives no increment.

After a core reset every counter is 2. A walk of 256 cycles writes
``0xAAAA_AAAA`` to every word of both copies, and no issue port is ready while
it runs.

Data cache
==========

The cache is 32 KB, 8-way, with 64-byte lines, 64 sets and write-allocate,
writeback policy.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 28 30

   * - function
     - macro
     - count
     - organization
     - users per cycle
   * - data
     - fakeram_256x64
     - 16
     - way *w* of half *h*, row {PA[11:6], PA[5:4]}, one doubleword a row
     - one read or one write
   * - tags
     - fakeram7_64x256
     - 2
     - copy *c*, one row a set, tag of way *w* (PA[43:12]) in bits
       [32w+31:32w]
     - load pipe *c*, or commit when pipe *c* is idle
   * - predictor
     - fakeram7_256x32
     - 2
     - copy *c*, 256 words of 16 counters
     - load pipe *c*, training, reset walk

Valid and dirty bits (64 x 8 each) and the tree pseudo-LRU state (7 bits a set)
are kept in flip-flops, so a core reset clears them without a walk of the
arrays. The pseudo-LRU state is updated by load hits, commit writes and fills.
The tree's root chooses between ways 0 to 3 and 4 to 7, and a touch points every
node on its path away from the touched way.

Every macro sits behind a wrapper with the PDK's pin names (``lsu_sram_data``,
``lsu_sram_tag`` and ``lsu_sram_mdp``), and each wrapper holds the macro's chip
enable low while ``scan_en`` is high. Read data appear one cycle after the read.

The macros are single-ported and have no write mask. Every partial update of a
word (a tag in a row, a counter in a word, bytes in a doubleword) is therefore a
read followed by a write of the whole word, and the read must come after any
earlier write to that word. A fill's tag update reads one copy and writes both,
in slots made by holding issue on the load ports.

A write, a commit's merge read, a fill beat and an eviction read each claim only
the one macro of way *w* in their half and win over a load's read of that half.
At most one macro is claimed in each half per cycle. When a fill beat or an
eviction read and a commit access want the same cycle, the miss unit goes first
and the commit waits a cycle in C2.

Misses and the L2 link
======================

Miss entries
------------

Four miss entries each track one line. A second miss to a pending line joins its
entry. Misses raised in the same cycle by both load pipes and commit are
compared with each other, so one line never gets two entries. A load that
misses while every entry is busy is parked for retry.

The victim is the lowest-numbered invalid way, else the pseudo-LRU way, and
never a way that another pending miss of the same set has reserved. If the
pseudo-LRU way is reserved, the victim is the lowest-numbered unreserved way. The
victim's valid bit is cleared when the way is reserved, before any eviction read
or fill beat, so loads and commits to the old line miss from then on.

Eviction and fill
-----------------

A dirty victim is read in four beats into a writeback buffer, beat *k* reading
{set, *k*} from way *w* of both halves, and the writeback is sent before the
fill's read request. Once a dirty line has been chosen as a victim, its valid
bit is clear, so a load or commit to it misses and takes a miss entry of its own.
That entry's read request waits while another entry of the same set holds a
writeback whose last beat has not been sent, and the L2 keeps request order, so
it returns the written data. The same-set pairs of entries are recorded when an
entry reserves its way, which keeps address compares off the request path.
Stores to a set with an eviction in progress wait.

Fill beat *k* carries doublewords 2\ *k* and 2\ *k*\ +1 and writes way *w* of
both halves at row {set, *k*}. The tag is written last, by reading the row from
one copy and writing it to both, and the valid bit is then set. A miss entry
still matches one cycle after its tag write, so a load whose tag read came
before the write joins it and is replayed instead of allocating a second line.
Waiting loads are replayed when the fill ends.

A fill with an error on any beat installs nothing and the way stays invalid.
Its loads complete with fault status, and a store commit waiting on it drops its
store as described under store commit.

Link
----

The request channel sends one beat per credit. A read is one beat, and a
writeback four. The LSU starts with four request credits and the L2 with four
response credits. Responses are drained from a four-beat buffer, and a credit is
returned for each beat drained, during the predictor walk as at any other time.
``rst_n`` resets both ends of the link together, so after a core reset no beat or
credit is in flight. The beat formats and timing are in the interface document.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - clock
     - period
     - source
   * - ``clk``
     - 1.111 ns
     - port, in the functional mode
   * - ``clk_axi``
     - 2.222 ns
     - generated clock on the output pin of the divider's clock-gating cell
   * - ``clk``
     - 10 ns
     - port, in the shift mode

``clk_axi`` comes from a clock-gating cell on ``clk`` whose enable flip-flop
toggles every cycle. It rises with every second rising edge of ``clk`` and is
high for half a ``clk`` period. Both domains share edges, and every path between
them is timed as synchronous. ``axil_phase`` is high in the core cycle that ends
on a ``clk_axi`` rising edge, so the AXI master can align its own divider. The
enable flip-flop is forced high only while both resets are low. ``clk_axi`` then
follows ``clk``, so the AXI domain takes its synchronous reset whichever reset
ends first, and a reset of one domain alone never disturbs ``clk_axi``.

Modes
-----

The functional mode has ``scan_en`` low. The shift mode has ``scan_en`` high,
which opens every clock-gating cell through its test enable, so every
flip-flop, including those of the AXI domain, sees ``clk`` at 10 ns. The macros
are disabled in the shift mode.

Resets
------

``rst_n`` (core domain) and ``axil_rst_n`` (AXI domain) are active low and
synchronous to ``clk`` and ``clk_axi`` respectively. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - cleared
     - kept
   * - ``rst_n`` alone
     - pipes, queues, miss entries, training queue, writeback buffer, credit
       counters, valid, dirty and LRU bits, then the predictor walk runs.
       Dirty data are lost.
     - every AXI register, ``clk_axi`` and ``axil_phase``
   * - ``axil_rst_n`` alone
     - every AXI register to its reset value, open AXI transfers abandoned
     - all core state. The core runs on under the default CTRL value.
   * - both (power-on)
     - everything above, with ``clk_axi`` following ``clk`` until either
       reset ends
     - nothing

The port-level consequences of each reset are stated in the interface document.

Clock gating and idle power
===========================

With no operations for 1,000 cycles after the sustained workload, the
standard-cell power must be at most 15% of that workload's, with the core clock
running. Eight unit clock gates sit next to the clock root, one for each load
pipe, the store-address pipe, the load queue, the store queue, store commit, the
miss unit and the predictor control. Each is enabled a cycle ahead from its
unit's own valid bits and stays open for two cycles after the last request.

Register-enable gates are inserted by synthesis, below the unit gates and
directly on ``clk`` and ``clk_axi``, for every group of 16 or more flip-flops
that share one enable. Registers that are quiet in idle are written under a
single enable that is low in idle, with any reset inside that enable. A reset
that overrides the enable is mapped as a synchronous reset, which a clock gate
cannot take. The registers outside the unit gates are gated as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - registers
     - clock
     - gate enabled by
   * - S1 entry registers of a load pipe (base, offset, PC index, tags)
     - ``clk``
     - an issue or a replay taken by that pipe
   * - valid, dirty and LRU bits of one set (23 bits, 64 gates)
     - ``clk``
     - a reservation, fill, commit write or load touch of the set, or the core
       reset
   * - valid rows read for S4 of both load pipes
     - ``clk``
     - S3 valid in either pipe, or the core reset
   * - linger counts of the unit gates
     - ``clk``
     - a request of any unit, a count not yet zero, or the core reset
   * - each event counter
     - ``clk``
     - an event or an AXI write of that counter, or the AXI reset
   * - ERR_LO and ERR_HI address
     - ``clk``
     - a recorded fill error, or the AXI reset
   * - AXI read data
     - ``clk_axi``
     - a read taken, or ``axil_rst_n`` low

The flip-flops left on an ungated clock must see every edge or are too few to
gate. They are the unit gate enables, the ROB port registers and pointer copies,
the reset, credit and phase registers, the event pulses on their way to the
counters, and the AXI channel registers. In the synthesis of the current RTL
they are 133 of 10,886 flip-flops on ``clk`` and 35 on ``clk_axi``.

When CTRL[8] is 0 every unit gate is held open, and the synthesis gates keep
working. The test enable of every gate is ``scan_en``.

Placing the gates near the root trades against the insertion limit, since each
gate adds a stage to its branch.

The idle ratio is measured from the workload run's busy and idle windows on the
final netlist with extracted parasitics, and it is judged at TT (25 C). The
requirement is about how much of the clock and logic activity the gating
removes, and at TT the power of both windows is mostly switching and internal
power. At SS and 100 C the leakage, which no gate removes and which is the same
in both windows, is about seven times larger, so the ratio there rises without
any change in the gating. The run reports the ratio at SS as well.

Clock tree
==========

The tree is built in levels, each with its own cells and placement.

.. list-table::
   :header-rows: 1
   :widths: 20 26 54

   * - level
     - cells
     - placement and load
   * - port buffer
     - BUFx16f, SLVT
     - at the core's west edge beside ``clk``, driving the root cluster
   * - root cluster
     - eight unit gates and the divider's gate (ICGx5), eight ungated roots
       (BUFx12, SLVT)
     - 6 um into the core from the port buffer, each on the line towards the
       centre of its own registers. Each ungated root serves the ungated
       registers of one of eight regions (four columns by two rows)
   * - branch trees
     - BUFx12, SLVT
     - built by the tree builder below every gate and every ungated root, in
       clusters of at most 30 sinks within 30 um, with each leaf buffer that
       drives registers alone moved to the middle of their clock pins
   * - L2 link branch
     - BUFx16f, SLVT
     - a line of buffers at most 100 um apart from the root cluster to the
       L2 link's six register-enable gates (the request's data register and
       the response's four buffer entries and beat register), which stand at
       the centre of their registers on the east side and take no region tree.
       A gate whose registers form two clusters more than 60 um apart, the
       smaller of at least eight, gets a copy at the smaller one's centre
   * - register-enable gates
     - ICGx1 from synthesis
     - beside their registers, each with a tree of its own below it, hung
       one level up the ungated tree where its latest register lies past
       357 ps late at SS (340 ps midway)
   * - far-sink buffers
     - BUFx4, SLVT
     - one for each 10 um square of sinks whose clock slew at SS exceeds
       50 ps on the clock nets' global route, at the sinks' centre
   * - balance chains
     - BUFx2 RVT, ending in BUFx12 SLVT where the chain drives registers
     - ahead of a branch that arrives early; below a gate whose registers
       spread over more than one step, ahead of each of its branches
   * - macro clocks
     - a copy of the nearest ungated leaf buffer
     - beside that leaf buffer, fed from its net, one for each macro
   * - capture delays (ECO)
     - BUFx2, SLVT
     - on the routed database, one for each 20 ps that a setup path is short,
       ahead of its capturing registers on their leaf net, where they have
       the hold and the setup to spare

The macros are taken off the clock while the trees are built and hung on the
ungated trees afterwards, so that they are clocked with the registers rather
than ahead of them.

The L2 link's registers are port registers at the far (east) edge from the
clock entry. Hung on the north-east region's tree, their request gate saw the
clock ten stages from the port, and in route-k and route-l those registers
were clocked 60 to 63 ps after the mean. Their own branch from the root
cluster brought every functional port register within 38.6 ps of the mean at
the tree stage (record tree-e).

Far sinks are judged on the clock nets routed globally on their own. The
placement estimate draws each leaf net straight, and it read no register clock
pin of route-l over 52 ps at SS, where the routed block had 28 pins over 60 ps:
leaf nets whose registers lie on both sides of a register-file macro, which the
router passes round. On route-l's tree the global route read the same pins at
61 to 92 ps.

Each tree net's registers form a group. A group whose mean arrival at SS is
early gets a chain of buffers ahead of its own tree, so that gated and ungated
branches and the registers behind a register-enable gate arrive together.
The insertion limit holds with OCV, so the tree stage works on late arrivals at
SS, which the constraints' 1.05 derate puts 5% after the midway ones. Chains aim
at a mean of 330.75 ps late (315 ps midway) with placement parasitics, a step of
36.75 ps late (35 ps) for each buffer, and stop short of taking the group's
latest register past the 350 ps limit. The target sits near the middle of the
spread, so that port registers, whose skew is measured against the mean, stay
within 55.6 ps of it. The clock ECO then aims the routed tree at 347 ps late, by
moving, sizing or re-hanging the leaf drivers of the latest registers. A chain ahead
of a gate's clock pin ends in a small buffer, because it toggles while the gate
is off. Nothing is made faster, so the latest group sets the insertion delay.

The tree of run route-j chose these settings. Its idle clock power at TT was
2.20 mW of the 2.57 mW of idle standard-cell power, made up as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 14 22

   * - level
     - cells
     - idle power at TT
   * - ungated branch trees
     - 70
     - 0.80 mW
   * - balance chains (55 of them ending in BUFx12)
     - 275
     - 0.57 mW (0.46 mW in the BUFx12 ends)
   * - macro clocks
     - 20
     - 0.28 mW
   * - far-sink buffers
     - 120
     - 0.18 mW
   * - gated branch trees
     - 1,539
     - 0.12 mW
   * - ungated roots, port buffer, root gates
     - 18
     - 0.12 mW

A register-enable gate adds about 55 ps at SS and its own tree one or two
buffer stages, so the groups behind such gates on the ungated leaf nets were
the latest of route-q (375.7 ps at the first global route). Hung one level up,
where the clock arrives a buffer stage earlier, seven such gates took the latest
register of route-t to 358.3 ps at the first global route and 341.5 ps on the
extracted final database, and the balance chains padded the other groups to
match (record route-t). Each gate's enable loses the same time, which the tree
stage's timing repair recovers.

The BUFx12 chain ends, most of them ahead of a gate's clock pin, cost as much
as the idle ratio's whole margin, so chains that drive one clock pin now end in
a BUFx2. The latest registers of route-j (353 ps) were padded to the target
by their group's mean while a few of their sinks stood behind far-sink buffers,
which the ceiling now prevents.

DFT
===

Every flip-flop is scanned into 12 balanced chains, shifted at 10 ns with every
clock-gating test enable on ``scan_en``. The scan ports stand in the RTL with
``scan_out`` tied low. Each chain enters through a buffer at its ``scan_in`` port
and leaves through one at its ``scan_out`` port.

The chains are first stitched after placement in placement order, and stitched
again once the clock tree is built. The second stitching groups the flip-flops
by the clock net at their clock pins, orders the groups by their position and
each group's flip-flops by theirs, and cuts the sequence into 12 equal chains.
Consecutive flip-flops of a group share one leaf buffer, so their clock arrivals
differ by a few picoseconds and the link between them meets hold without a delay
cell. Only the links between groups, whose arrivals can differ by up to the
tree's skew, need hold repair. With 10,882 flip-flops in the frozen RTL, each
chain holds 906 or 907 of them.

Floorplan and power grid
========================

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 16 24

   * - macro
     - size (um)
     - count
     - area each (um2)
     - area in total (um2)
   * - fakeram_256x64
     - 16.72 x 42.0
     - 16
     - 702.2
     - 11,235.8
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - 1,556.1
     - 3,112.2
   * - fakeram7_256x32
     - 8.36 x 42.0
     - 2
     - 351.1
     - 702.2
   * - all
     -
     - 20
     -
     - 15,050.3

Core size
---------

The outline is 1.2:1 at 48% utilization of cells and macros over the core, kept
low for the search wiring on a short stack. With about 50,000 cells at an
average of 0.13 um2 (6,550 um2) and the macros at 15,050 um2, the core is
(15,050 + 6,550) / 0.48, about 45,000 um2. At 1.2:1 that is 232 x 194 um
(45,008 um2). The standard cells then fill 22% of the area left beside the
macros, which leaves room for the search and read-bus wiring.

The first synthesis gave 9,842 um2 of standard cells, 11,008 um2 with every
flip-flop counted as its scan twin. With the macros and the tap cells that makes
the core 256.068 x 212.490 um (54,412 um2) at 48.3%, and the die 261.468 x
217.890 um (1.2:1) with the core 2.7 um inside it.

Regions
-------

The data macros form four columns of four in the east 55% of the core (127.6 um
wide). The even half takes the two western columns and the odd half the two
eastern ones. The two columns of a half face each other across a channel of
about 20 um, with the western column flipped so its pins face east. The channel
holds that half's way-select mux, write-data and address muxes and enables.
The four columns and two channels take 4 x 16.72 + 2 x 20 = 106.9 um, which
leaves 20.7 um for the space between the halves and the strip of miss-unit and
L2 link registers along the east edge.

A column of four data macros is 4 x 42.0 = 168.0 um tall, and the macros of a
column stand 0.576 um apart. The lowest pin of a data macro (``rd_out[0]``) lies
48 nm above the macro's lower edge, and the macro below is one wide M4
obstruction, beside which M4 wants 72 nm of spacing to any wire. Abutted, the two
macros leave that pin unreachable, so the gap must be at least 24 nm. It is 12 M4
pitches, which keeps every macro on the M4 pin tracks and gives the pin's wire
room to leave the gap. The rows stop 2 um short of every macro, so no cell
stands in the gap. With the gaps a column is 169.7 um tall. Only 24.3 um remain
in the 194 um core, so nothing of macro height fits above a column. The tag
copies, stacked over a column, would need 168.0 + 46.8 = 214.8 um. They sit side
by side instead (2 x 33.25 = 66.5 um by 46.8 um) at the north edge of the west
region, against the north-west corner of the data field and under the DTLB pins,
with the tag compare beside them. The predictor copies (16.7 x 42.0 um together)
sit in the west region near the issue registers.

The west region (104.4 um wide) holds the issue registers, the address adders,
the load and store queues against the macro field (the search is the critical
cycle), the forwarding merge, alignment and writeback. It offers 16,440 um2 for
cells after its four macros. The AXI registers and the divider sit at the south
edge, and the clock enters at the middle of the west edge.

Pins
----

The block has 1,606 signal pins. The figures below assume pins on M4 along the
west and east edges and on M5 along the north and south edges, both at a 48 nm
pitch, over the core's edge lengths.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - edge
     - groups
     - pins
     - share of one pin layer
   * - west
     - issue, ROB, writeback, flush, ``clk``, ``rst_n``
     - 904
     - 22% of 4,040 M4 tracks
   * - north
     - DTLB
     - 261
     - 5% of 4,830 M5 tracks
   * - east
     - L2 link
     - 308
     - 8% of 4,040 M4 tracks
   * - south
     - AXI4-Lite, ``axil_rst_n``, ``axil_phase``, scan
     - 133
     - 3% of 4,830 M5 tracks

Power grid
----------

The grid uses the M1 and M2 cell rails, M5 stripes, horizontal M6 straps and
vertical M7 straps. The M5 stripes are 0.12 um wide, at a 5.4 um pitch over
the rows and at 1.08 um over the macros, where they land on the macros' M4
supply bars and carry the macro current up to the M6 straps. The macro grids
keep a 2 um halo, cut to 0.3 um on the south side of the tag copies so that
the core's M5 VSS stripes reach the VSS rail of the top row beneath them
(y = 162.54 um). With the full halo that rail was fed only along M1 and M2.
pdngen ends the macro stripes about 2 um inside each macro's top and bottom
edges, so in a column of stacked macros they stop short of each other. The
ECO's supply stage (flow/eco_grid.tcl) joins each of them to the next stripe
of its net in the macro above with a piece of the same width, and puts the
grid's M5 to M6 via on each strap that crosses the piece, wherever the M5 of
the gap is free and no wire of a near-critical path crosses it: 143 of the
364 gaps on the handed-off layout (run route-z). The pieces are supply metal
only.
The seven-metal platform is derived at build time from the installed PDK by
removing M8, M9, V7 and V8 only, so the PDK's DRC and LVS decks still apply.

The die stops at M7, so no higher metal can contact the M7 straps along their
length, and the chip grid can feed them only where they meet the block
boundary. Every M7 strap therefore runs the full height of the die, and its two
ends in the 2.7 um die margin on the north and south edges are supply pins.
The M6 straps likewise run the full width of the die, and their ends in the
margin on the east and west edges are supply pins too, so the grid is fed from
all four edges (94 pins a rail on M7 and 70 on M6). No other shape is a supply
pin.

The straps may take at most 15% of the M6 tracks and 25% of the M7 tracks. Both
layers have a 64 nm pitch, which gives 3,931 vertical M7 tracks and 3,262
horizontal M6 tracks across the core. A track is taken when a minimum-width
wire on it would break the spacing to a strap, and that spacing is 72 nm beside
any wire wider than 33 nm. A strap of width *w* therefore takes about
(*w* + 0.176 um) / 0.064 um tracks. The VDD and VSS straps stand in pairs, and
no track fits in the gap between them, so an M7 pair takes about 21 tracks and
an M6 pair about 13, where two separate straps would take about 22.5 and 14.5.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 20 14 14

   * - layer
     - strap width
     - gap in a pair
     - pair pitch
     - tracks taken
     - share
     - limit
   * - M7
     - 0.544 um
     - 72 nm
     - 5.4 um
     - 981 of 3,931
     - 25.0%
     - 25%
   * - M6
     - 0.288 um
     - 96 nm
     - 6.0 um
     - 463 of 3,262
     - 14.2%
     - 15%

Both layers are taken as close to their shares as a pair pitch allows, because
the drop lies along the straps. M6 pairs at 5.6 um would take about 15.3%. The
load pipes' read buses cross the macro field on M6. In the field's busiest
10.8 um band, signal wires took 32% of the M6 tracks on the wiring of run
route-j (run grid-b), so more than half of the tracks stay free beside straps
at 15%, and run route-q routed on this grid.

IR drop
-------

The static drop limit is 3% of 0.63 V, which is 18.9 mV per rail. It is the
block's own drop, measured with ideal sources at the supply pins, so it
includes the drop along the straps. In a hierarchy the limit is shared between
the levels, since their drops add. This block takes all of it as the
specification's limit for the block, and the chip-level share is left to
integration.

Sign-off feeds each rail at every supply pin. On its own it would feed a net
only at its pins on the highest layer, the M7 strap ends, so the sign-off
configuration (``[power] sources`` in signoff/lsu.toml) gives a feed point at
the centre of each pin shape, 164 a net (94 on M7 and 70 on M6).
scripts/supply_sources.py writes them from the grid database (``make
supply-sources``), and ``make check-sources``, one of the layout checks, fails
when they differ from the database's pins. The drop figures therefore hold only
when the chip grid feeds every pin.

Sign-off takes the macro power from the PDK's macro models alone, with nothing
added. The models charge every macro 1.345 pJ on each clock edge, whether it is
accessed or not, and about 0.13 mW of leakage, which comes to about 2.55 mW at
900 MHz for each of the three types. That covers the specification's figure for
a data or tag macro and exceeds the one for a predictor copy. The models are
typical-only, so every drop figure below is an estimate. ``make macro-power``
lists each macro's power in the last sign-off run against the specification's
figure.

.. list-table::
   :header-rows: 1
   :widths: 28 10 22 20 20

   * - macro
     - count
     - power each, specification
     - power each, model
     - current each at 0.63 V
   * - fakeram_256x64
     - 16
     - 2.5 mW
     - 2.55 mW
     - 4.05 mA
   * - fakeram7_64x256
     - 2
     - 2.5 mW
     - 2.55 mW
     - 4.05 mA
   * - fakeram7_256x32
     - 2
     - 1.2 mW
     - 2.55 mW
     - 4.05 mA

The macros draw about 51 mW. Run route-q drew 66.99 mW at SS in the workload,
106.3 mA a rail, so the standard cells draw about 16 mW.

In sign-off's power of run route-t (signoff-t, 66.10 mW at SS in the busy
window), ``make macro-power`` gives 2.550 to 2.637 mW for each fakeram_256x64,
2.553 and 2.555 mW for the two fakeram7_64x256, and 2.550 mW for each
fakeram7_256x32. No macro draws less than the specification's figure. The
macros' clocks are not gated, so an idle macro draws the same per-edge energy
as a busy one, and the predictor copies draw 2.1 times the specification's
1.2 mW.

A rail's M7 straps are fed at both ends. With the load spread evenly along them,
the drop at mid-height is *IR*/8, where *R* is the end-to-end resistance of the
rail's straps in parallel. One 0.544 um strap over the 214.11 um die height has
157.8 ohm at the PDK's 0.401 ohm per square, and the 47 straps of a rail have
3.36 ohm, so 106.3 mA drops 44.6 mV along M7 alone. The M6 straps and the M5
stripes carry part of the current, and sign-off measures less.

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 14 17 17

   * - run
     - grid
     - fed at
     - power at SS
     - VDD drop
     - VSS drop
   * - route-p
     - route-m's (M6 at 10.8 um, M7 at 5.6 um, 2 um halo)
     - M7 pins
     - 66.75 mW
     - 6.80% (42.8 mV)
     - 7.58% (47.8 mV)
   * - route-q
     - this one (M6 at 6.0 um, M7 at 5.4 um, 0.3 um south halo on the tag
       copies)
     - every pin
     - 66.99 mW
     - 5.62% (35.4 mV)
     - 5.54% (34.9 mV)
   * - route-z
     - this one, with the macro stripes joined between stacked macros
     - every pin
     - 66.01 mW
     - 5.34% (33.7 mV)
     - 5.30% (33.4 mV)

route-p and route-q are sign-off's power and ir checks on the final database,
before any ECO; route-z is sign-off with the release bars on the handed-off
layout (release-z), after the ECO. The worst cells of route-q lie at mid-height of
the data field (``clock_split_44`` at 135.2, 106.1 um on VDD and ``clock_macro_4`` at 150.1,
107.5 um on VSS). route-p's worst VSS cell stood on the rail beneath the tag
copies, which the core's M5 stripes now reach.

The 3% limit cannot be met within the strap shares. A resistor model of the M5
to M7 mesh, calibrated on sign-off's drop, gave 35.3 mV for route-q's grid
before it was built (run grid-c). At 106.6 mA a rail, within 0.3% of route-q's
current, the model reaches 18.9 mV with 2.64 times route-q's M7 metal when M7
alone is widened, about 66% of the M7 tracks, or with 2.05 times the metal of
both M7 and M6, 51% and 29% of their tracks. With route-q's grid the block
would have to draw about 57 mA a rail. The requirements' drop limit and strap
shares therefore conflict, and the limit stays open.

Timing budget
=============

Targets are checked at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF. The
setup uncertainty is 30 ps and the hold uncertainty 8 ps. The insertion delay
may be at most 350 ps to core registers and 420 ps through the divider, so paths
between the two domains see up to 70 ps of skew.

Port budgets
------------

Every input is registered on entry and every output comes from a flip-flop.
Port budgets count from the mean clock arrival at the registers, so the
insertion delay does not come out of them. Every register on a port path must
take the clock within the skew that sign-off allows around that mean, which
keeps port registers off the early and late branches of the tree. The remainder
is the period less the external delay and the 30 ps setup uncertainty, and it
covers clock-to-output or setup, the logic and the wire between pin and register.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 17 17

   * - ports
     - clock
     - input (ps)
     - output (ps)
     - remainder in (ps)
     - remainder out (ps)
   * - ``iss_*``, ``rob_*``
     - ``clk``
     - 450
     - 560
     - 631
     - 521
   * - ``wb_*``
     - ``clk``
     -
     - 560
     -
     - 521
   * - ``flush_*``
     - ``clk``
     -
     - 500
     -
     - 581
   * - ``dtlb_*``
     - ``clk``
     - 500
     - 500
     - 581
     - 581
   * - ``l2_*``
     - ``clk``
     - 610
     - 610
     - 471
     - 471
   * - ``axil_*``, with ``axil_rst_n``
     - ``clk_axi``
     - 890
     - 1,111
     - 1,302
     - 1,081
   * - ``axil_phase``
     - ``clk``
     -
     - 560
     -
     - 521
   * - ``rst_n``
     - ``clk``
     - 610
     -
     - 471
     -
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 555
     - 555
     - 526
     - 526

The budgets of the scheduler, ROB, writeback, flush, DTLB and L2 ports and of
the AXI inputs are the requirements'. The others are the specification's. The
AXI outputs leave the master half of the ``clk_axi`` period, because they come
from the block's own flip-flops. ``axil_phase`` is sampled by the master's
divider register and gets the writeback budget. ``rst_n`` is registered on
entry, so the reset network outside may take the longest link budget. The scan
ports are reached through the chip's test controller, registered on ``clk``, and
each side gets half the functional period, which holds in the shift mode as
well. ``scan_en`` is held at 0 in the functional mode and at 1 in the shift
mode.

Internal paths
--------------

The estimates below rest on the typical-only macro model (clock-to-output
218 ps), derated by 10%, and are estimates until the first timing run. The
period less uncertainty is 1,081 ps.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - path
     - estimate
   * - S4 tag and data path, with macro clock-to-output, tag compare beside the tag
       copies, hit fan-out to both channels, 8:1 mux, registered in the channel
     - about 600 ps
   * - S4 store-queue search, with 24 compares of 41 bits and byte masks and wrapped
       youngest-older select
     - about 500 ps
   * - A5 load-queue search and oldest select
     - about 500 ps
   * - S1 64-bit add
     - about 300 ps

Measured slack is pending.

Verification
============

The self-checking testbench drives the block as the scheduler, the ROB (with
registered ports on both sides), the DTLB, the L2 slice and the AXI master. Its
ROB retires an operation two cycles after the completion is on the port and
allocates on a store credit two cycles after ``rob_sq_free`` returns it, as in
the store-queue loop above. It checks every load value, every flush and every register read against a
reference model that keeps memory in program order. Each run prints
``BENCH PASS`` as its last line on success.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - run
     - covers
   * - ``+test=workload``
     - isolated narrow stores, two hitting loads a cycle in opposite halves,
       loads with 8-byte stores and merged pairs of 4-byte stores in opposite
       halves and in one half with different ways, then an 8-byte store and a
       load allocated every cycle (stores to odd doublewords, loads on pipe 0
       to even ones, each issued in the cycle after its allocation) for 1,500
       cycles, of which the last 1,000 are measured, then at least 1,000 idle
       cycles
   * - ``+test=forward``
     - full, partial and no-data forwarding, older unknown addresses in each
       predictor mode, byte stores to consecutive addresses
   * - ``+test=violation``
     - violations and training, a store at the ROB head with an aliasing
       younger completed load, parked loads not flushed, two PCs in one
       predictor word
   * - ``+test=miss``
     - misses, dirty victims, credit starvation, same-cycle misses to one line,
       two pending misses in one set, accesses to a victim line during a refill,
       reloads of an evicted dirty line against its writeback, reads of a set
       against a writeback of another of its lines in both reservation orders,
       with credits returned while the victim is read out, and the same for
       every ordered pair of miss entries with the writeback waiting behind
       another writeback of the set
   * - ``+test=commit``
     - a lone 8-byte and a lone 4-byte store, whose credits must come 5 and 6
       cycles after retirement, with a load reading the array in the write
       cycle, then retired stores draining under dual-load traffic, narrow stores to
       different doublewords, commit retry, a miss reserving the committed way
       in each cycle around the write, the store queue filled to its depth
   * - ``+test=recovery``
     - recovery with full queues keeping all and keeping none, recovery
       against everything in flight, a squashed load or store at each pipe
       stage with its ROB tag and entry reused at once
   * - ``+test=dtlb``
     - DTLB miss and fault, misaligned accesses
   * - ``+test=fill_error``
     - fill errors on a load miss, after beat 0 with loads to the victim, and
       on a store commit's miss
   * - ``+test=axil``
     - every register, SLVERR cases, an AXI reset alone in mid-traffic and an
       access in the first cycle after it ends
   * - ``+test=core_reset``
     - a core reset alone in mid-traffic, during a writeback and during a
       fill, and accesses in the first cycle after the reset and after the walk
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random mixes of everything, checked by the reference model

The workload run prints the figures below. Sign-off takes power over the busy
window, and a project script compares the standard-cell power of the idle window
with it.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - figure
     - target
     - measured
   * - ``dual_load_per_kcycle``
     - at least 2,000
     - 2,000 (RTL, workload run)
   * - ``load_commit_per_kcycle`` (loads plus store commits)
     - at least 2,000
     - 2,000 (RTL, workload run)
   * - ``narrow_store_per_kcycle``
     - reported, at most 500 by construction
     - 500 (RTL, workload run)
   * - idle over busy standard-cell power
     - at most 15%
     - pending
   * - ``busy_start_ns``, ``busy_end_ns``, ``idle_start_ns``, ``idle_end_ns``
     - window bounds
     -

Sign-off also runs the testbench on the netlists, coverage from RTL freeze and
mutants of the RTL, and every surviving mutant leads to a better test. The
project's own scripts add a shift simulation through every scan chain and a
short four-state simulation in Icarus in which no control output is unknown
after reset.

Model checking
==============

The ordering rules of the load and store queues and the L2 link protocol are
model-checked in Murphi before their RTL is written, at the smallest size at
which requests collide. The models, what they leave out, the decisions their
writer had to make and the tests made from their counterexamples are described
in the Model checking document. ``make model`` runs them outside CI.

The models found three faults in the rules as first written, and the rules
below are part of this specification because of them.

- A read for a line whose dirty writeback has not fully left the LSU reaches
  the L2 after the last writeback beat. Otherwise it can overtake the writeback
  and return the old line. The model parks such a miss for retry, and the RTL
  holds its read request instead, as described under eviction and fill.
- A commit write in the cycle in which a miss reserves the same way is seen by
  that reservation. Otherwise a store written into a clean victim in its
  reservation cycle is lost. The model re-checks valid in C2, and the RTL counts
  the victim as dirty instead, as described under store commit.
- At most one fill finishes in a cycle, because the load queue has one fill
  wake-up. A fill with an error passes through the tag-read and tag-write slots
  like any other fill and writes nothing.

The models also hold the design to these rules, each of which a broken variant
shows to be needed:

- A wake-up also reaches a load that is parked in the same cycle.
- A commit group that retries in C2 or misses in C1 cancels every younger group
  in flight, so stores are written in order.
- A load or commit that matches a miss entry in the extra matching cycle after
  its tag write is retried instead of waiting on the entry.
- With no free miss entry or no unreserved way, a load is parked for retry and a
  commit retries.
- A writeback's four beats are sent back to back, with no other request between
  them, although they may wait for credits.
- A response credit is returned when a beat is drained, never on arrival, and
  also for a beat with an error.
