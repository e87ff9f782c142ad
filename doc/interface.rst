=====================
Dinant-LSU interface
=====================

The block's top module is ``lsu`` with one parameter, ``SQ_DEPTH`` (16 to 32,
16 by default). Every port is synchronous to ``clk`` except the ``axil_*``
group, which is synchronous to ``clk_axi``, the core clock divided by two inside
the block. Every input is registered on entry and every output comes from a
flip-flop. Port budgets are given in the specification's timing budget section.

Ports
=====

Clock, reset and scan
---------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns, or 10 ns in the shift mode
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core-domain reset, active low, synchronous
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - shift mode when high, held low in the functional mode
   * - ``scan_in``
     - in
     - 12
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 12
     - ``clk``
     - scan chain outputs, low in the RTL until the chains are stitched

Load issue
----------

There are two load issue ports, ``iss_ld0_*`` and ``iss_ld1_*``, each feeding
its own load pipe.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``iss_ld{0,1}_valid``
     - in
     - 1
     - ``clk``
     - a load is presented
   * - ``iss_ld{0,1}_ready``
     - out
     - 1
     - ``clk``
     - the pipe accepts a load in this cycle
   * - ``iss_ld{0,1}_base``
     - in
     - 64
     - ``clk``
     - base of the address
   * - ``iss_ld{0,1}_offset``
     - in
     - 64
     - ``clk``
     - offset, address = base + offset modulo 2\ :sup:`64`
   * - ``iss_ld{0,1}_pc``
     - in
     - 64
     - ``clk``
     - PC of the load, bits [13:2] index the predictor
   * - ``iss_ld{0,1}_lq_idx``
     - in
     - 5
     - ``clk``
     - load-queue index, 0 to 23
   * - ``iss_ld{0,1}_rob_tag``
     - in
     - 8
     - ``clk``
     - ROB tag, returned on writeback and flush
   * - ``iss_ld{0,1}_size``
     - in
     - 2
     - ``clk``
     - access size code
   * - ``iss_ld{0,1}_signed``
     - in
     - 1
     - ``clk``
     - sign-extend the loaded value when high, zero-extend when low

Store address and store data
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``iss_sta_valid``
     - in
     - 1
     - ``clk``
     - a store address is presented
   * - ``iss_sta_ready``
     - out
     - 1
     - ``clk``
     - the store-address pipe accepts in this cycle
   * - ``iss_sta_base``
     - in
     - 64
     - ``clk``
     - base of the address
   * - ``iss_sta_offset``
     - in
     - 64
     - ``clk``
     - offset
   * - ``iss_sta_pc``
     - in
     - 64
     - ``clk``
     - PC of the store
   * - ``iss_sta_sq_idx``
     - in
     - 5
     - ``clk``
     - store-queue index, 0 to ``SQ_DEPTH``-1
   * - ``iss_sta_rob_tag``
     - in
     - 8
     - ``clk``
     - ROB tag, returned on ``wb_st_rob_tag``
   * - ``iss_sta_size``
     - in
     - 2
     - ``clk``
     - access size code
   * - ``iss_std_valid``
     - in
     - 1
     - ``clk``
     - store data are presented
   * - ``iss_std_ready``
     - out
     - 1
     - ``clk``
     - the store queue accepts data in this cycle
   * - ``iss_std_sq_idx``
     - in
     - 5
     - ``clk``
     - store-queue index of the store
   * - ``iss_std_data``
     - in
     - 64
     - ``clk``
     - register value, the stored bytes in its low end

ROB
---

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``rob_alloc_valid``
     - in
     - 2
     - ``clk``
     - bit *i* allocates one memory operation in slot *i*, slot 0 older
   * - ``rob_alloc_store``
     - in
     - 2
     - ``clk``
     - bit *i* high for a store (next store-queue entry), low for a load
       (next load-queue entry)
   * - ``rob_retire_loads``
     - in
     - 2
     - ``clk``
     - loads retired in this cycle, 0 to 2
   * - ``rob_retire_stores``
     - in
     - 2
     - ``clk``
     - stores retired in this cycle, 0 to 2
   * - ``rob_recover_valid``
     - in
     - 1
     - ``clk``
     - recovery to the tails below
   * - ``rob_recover_lq_tail``
     - in
     - 6
     - ``clk``
     - new load-queue tail, {wrap, index}
   * - ``rob_recover_sq_tail``
     - in
     - 6
     - ``clk``
     - new store-queue tail, {wrap, index}
   * - ``rob_sq_free``
     - out
     - 6
     - ``clk``
     - store credits returned, ``SQ_DEPTH`` once after a core reset, then 0 to 2
       a cycle

Writeback and flush
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``wb_ld{0,1}_valid``
     - out
     - 1
     - ``clk``
     - a load issued on this pipe completes
   * - ``wb_ld{0,1}_rob_tag``
     - out
     - 8
     - ``clk``
     - its ROB tag
   * - ``wb_ld{0,1}_data``
     - out
     - 64
     - ``clk``
     - loaded value, extended to 64 bits, meaningful with done status only
   * - ``wb_ld{0,1}_status``
     - out
     - 2
     - ``clk``
     - completion status
   * - ``wb_st_valid``
     - out
     - 1
     - ``clk``
     - a store address completes
   * - ``wb_st_rob_tag``
     - out
     - 8
     - ``clk``
     - its ROB tag
   * - ``wb_st_status``
     - out
     - 2
     - ``clk``
     - completion status
   * - ``flush_valid``
     - out
     - 1
     - ``clk``
     - a memory-ordering violation was found by the completing store
   * - ``flush_rob_tag``
     - out
     - 8
     - ``clk``
     - ROB tag of the flagged load
   * - ``flush_lq_idx``
     - out
     - 5
     - ``clk``
     - load-queue index of the flagged load

DTLB
----

There are three lanes, 0 and 1 for the load pipes and 2 for the store-address
pipe.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``dtlb_req{0,1,2}_valid``
     - out
     - 1
     - ``clk``
     - translation request
   * - ``dtlb_req{0,1,2}_vpn``
     - out
     - 52
     - ``clk``
     - VA[63:12]
   * - ``dtlb_rsp{0,1,2}_hit``
     - in
     - 1
     - ``clk``
     - translation found, in the cycle after the request
   * - ``dtlb_rsp{0,1,2}_fault``
     - in
     - 1
     - ``clk``
     - access not permitted, in the cycle after the request
   * - ``dtlb_rsp{0,1,2}_ppn``
     - in
     - 32
     - ``clk``
     - PA[43:12], in the cycle after the request

L2 link
-------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - one request beat
   * - ``l2_req_write``
     - out
     - 1
     - ``clk``
     - writeback beat when high, read when low
   * - ``l2_req_addr``
     - out
     - 38
     - ``clk``
     - line address PA[43:6]
   * - ``l2_req_id``
     - out
     - 2
     - ``clk``
     - miss entry
   * - ``l2_req_beat``
     - out
     - 2
     - ``clk``
     - beat number, 0 for a read
   * - ``l2_req_data``
     - out
     - 128
     - ``clk``
     - writeback data, doubleword 2\ *k* in [63:0] and 2\ *k*\ +1 in [127:64]
   * - ``l2_req_credit``
     - in
     - 1
     - ``clk``
     - one request credit returned
   * - ``l2_rsp_valid``
     - in
     - 1
     - ``clk``
     - one response beat
   * - ``l2_rsp_id``
     - in
     - 2
     - ``clk``
     - miss entry of the read
   * - ``l2_rsp_beat``
     - in
     - 2
     - ``clk``
     - beat number
   * - ``l2_rsp_data``
     - in
     - 128
     - ``clk``
     - fill data, doubleword 2\ *k* in [63:0] and 2\ *k*\ +1 in [127:64]
   * - ``l2_rsp_error``
     - in
     - 1
     - ``clk``
     - the beat carries an error
   * - ``l2_rsp_credit``
     - out
     - 1
     - ``clk``
     - one response credit returned

AXI4-Lite
---------

The slave has a 12-bit address and 32-bit data. AWPROT and ARPROT are not
provided, because the registers make no use of them.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``axil_rst_n``
     - in
     - 1
     - ``clk_axi``
     - AXI-domain reset, active low, synchronous
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - write address handshake
   * - ``axil_awaddr``
     - in
     - 12
     - ``clk_axi``
     - write address
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - write data handshake
   * - ``axil_wdata``
     - in
     - 32
     - ``clk_axi``
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ``clk_axi``
     - byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - ``clk_axi``
     - write response
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - ``clk_axi``
     - read address handshake
   * - ``axil_araddr``
     - in
     - 12
     - ``clk_axi``
     - read address
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - ``clk_axi``
     - read data handshake
   * - ``axil_rdata``
     - out
     - 32
     - ``clk_axi``
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - ``clk_axi``
     - read response
   * - ``axil_phase``
     - out
     - 1
     - ``clk``
     - high in the core cycle that ends on a ``clk_axi`` rising edge

Encodings
---------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - value
     - meaning
   * - size
     - 0, 1, 2, 3
     - 1, 2, 4, 8 bytes
   * - status
     - 2'b00
     - done
   * - status
     - 2'b01
     - replay (DTLB miss), the scheduler issues the operation again
   * - status
     - 2'b10
     - fault (DTLB fault, misaligned address, or fill error for a load)
   * - status
     - 2'b11
     - not used
   * - AXI response
     - 2'b00, 2'b10
     - OKAY, SLVERR

Issue and completion
====================

A transfer on an ``iss_*`` port happens in a cycle in which ``valid`` and
``ready`` are both high. ``ready`` comes from a flip-flop and does not depend on
``valid`` in the same cycle. A request that is not accepted may be withdrawn or
changed.

``iss_sta_ready`` and ``iss_std_ready`` are low only while ``rst_n`` is low and
during the predictor walk. ``iss_ld{0,1}_ready`` is also low in cycles taken on
that pipe by a replay, by a fill's tag update or a training step, and, on pipe 1
only, by the hold that frees a tag copy for store commit.

A load, store address or store data may be issued in any cycle after the cycle
in which its allocation was presented. Store data may come before or after the
store address, and are issued once per store. A load or store address is issued
again only after a completion with replay status.

The address is base + offset with the carry out ignored. An address that is not
a multiple of the size completes with fault status, makes no DTLB request and
has no other effect.

Every accepted load issue gives exactly one writeback, on the writeback port of
the pipe that issued it, with done, replay or fault status, unless recovery
discards it. A load that hits, forwards, faults or misses the DTLB and is
accepted in cycle t is written back in cycle t+7. A load that waits (cache miss,
store data, store commit, unknown older store address, half conflict) is written
back later, so loads of one pipe can complete out of order. The two load pipes
and the store-address pipe complete independently, possibly in the same cycle.

Every accepted store address gives exactly one completion on ``wb_st_*`` in
cycle t+6, unless recovery discards it.

The loaded value is sign- or zero-extended to 64 bits as ``iss_ld{0,1}_signed``
says.

Allocation, retirement and store credits
========================================

``rob_alloc_valid[1]`` is set only with ``rob_alloc_valid[0]``. An allocated load
takes the load-queue tail and an allocated store the store-queue tail, and the
ROB mirrors both tails to pass the indices on issue. Tails are 6 bits, {wrap,
index}, and incrementing past depth-1 returns the index to 0 and flips the wrap
bit. Every store allocated before a load, including a store in slot 0 of the
same cycle, is older than that load.

The ROB must never have more than 24 loads allocated and not retired, nor more
stores than it holds store credits. ``rob_sq_free`` is a count of credits given
in that cycle, never a level, and the ROB adds each cycle's count to its
credits. A credit counted in cycle t may be spent on an allocation in cycle t or
later.

After a core reset the ROB holds no store credits. In the first cycle after the
reset in which ``iss_sta_ready`` is high, ``rob_sq_free`` carries ``SQ_DEPTH``,
all the credits at once, so the ROB need not know the depth. The store queue is
empty then, so no released entry is counted in that cycle. From then on
``rob_sq_free`` counts the entries released by store commit, including stores
dropped after a fill error, and never counts entries discarded by recovery,
which the ROB reclaims itself.

``rob_retire_loads`` retires loads from the load-queue head, and
``rob_retire_stores`` marks stores from the store-queue head as committable.
The ROB retires an operation only after its done writeback. A store may be
retired before its data have been issued, and its commit then waits for the
data. A store that completed with fault is never retired. A retirement and an
allocation in the same cycle are both applied, so an allocation may reuse a
load-queue entry retired in that cycle.

Flush
=====

``flush_valid`` is high in the same cycle as the resolving store's
``wb_st_valid``, at most once per store. It names the oldest load that is younger
than the store, has completed and overlaps it. A load counts as completed from
its hit or forwarding, which is up to three cycles before its own writeback, so
the flagged load may not yet have been written back. A load that is waiting, or
that forwarded from a store younger than the resolving store, is not flagged.

The ROB must act on a flush before it retires the flagged load. It re-executes
from that load by a recovery with the load-queue tail at the load's position and
the store-queue tail recorded at its allocation. The LSU cancels nothing on a
flush.

Recovery
========

When ``rob_recover_valid`` is high in cycle r, every load-queue entry from
``rob_recover_lq_tail`` and every store-queue entry from ``rob_recover_sq_tail``
up to the current tails is discarded, together with every operation of theirs in
the pipes, every parked load among them and any store data sent for them. The
ROB must never give a store tail that would discard a retired store. An issue in
cycle r for an entry that is being discarded is discarded too. A discarded
operation never writes an address or data into a queue entry that is allocated
again.

Writebacks, store completions, flushes and DTLB requests of discarded operations
may still appear in cycles r to r+2, and a flush in that window may name a
discarded load. From cycle r+3 none appears. A retirement in cycle r is applied.

The ROB may allocate in cycle r itself, at the recovered tails, and may hand out
the discarded ROB tags and queue entries again at once. No operation allocated
in cycle r or later completes, or is named by a flush, before cycle r+7.
Therefore a writeback, store completion or flush in cycles r to r+2 that carries
a ROB tag discarded by the recovery belongs to the discarded operation, even if
that tag has been allocated again, and the ROB must ignore it. Completions of
operations that the recovery kept are valid in these cycles as in any other.

DTLB
====

Each lane sends a request from flip-flops in S2 (A2 for lane 2) and samples
``hit``, ``fault`` and ``ppn`` in the next cycle only, registering them. There is
no ready and no response valid, so the DTLB must answer every request in exactly
the next cycle. Replays and misaligned accesses make no request.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - fault
     - hit
     - outcome
   * - 1
     - any
     - fault status
   * - 0
     - 1
     - PA = {``ppn``, VA[11:0]}
   * - 0
     - 0
     - replay status

L2 link
=======

Requests
--------

The LSU sends one beat in a cycle with ``l2_req_valid`` high, and only while it
holds a request credit. It holds four credits after a core reset, spends one
per beat and gets one back in every cycle with ``l2_req_credit`` high.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 42

   * - request
     - ``write``
     - ``beat``
     - ``id``
     - data
   * - read
     - 0
     - 0
     - miss entry
     - not used
   * - writeback
     - 1
     - 0, 1, 2, 3
     - miss entry that evicts the line
     - doublewords 2\ *k* and 2\ *k*\ +1 of the line in beat *k*

The four beats of a writeback are sent in order, back to back as credits allow,
with no other request between them. A writeback has no response. The L2 must
keep request order, so a read after a writeback of the same line returns the
written data. At most one read is outstanding per id.

A writeback is pending from the cycle after its miss reserves the victim's way
until its last beat is sent. While it is pending, no read of a line in the
victim's set is sent, whichever of the two misses reserved its way first. The
writeback of a dirty victim is therefore sent before the read for the line that
replaces it, before any read for the victim line itself, and before every other
read of that set that had not been sent when the writeback became pending. A
read of another set may be sent before or after a pending writeback.

A load accepted in cycle t that misses and allocates a miss entry without
waiting reserves its way in cycle t+6. If its victim is dirty, a read of the
same set that is not on the port by cycle t+7 appears after the last beat of the
writeback.

Responses
---------

Each read is answered with four beats, 0 to 3 in order, carrying its id. Beats of
different ids may interleave. The L2 sends a beat only while it holds a response
credit. It holds four after a core reset, spends one per beat and gets one back
in every cycle with ``l2_rsp_credit`` high. The LSU returns one credit for each
beat it drains from its four-beat buffer, and accepts every beat that the L2
sends within its credits. A credit returned in cycle t may be spent on a beat in
cycle t.

``l2_rsp_error`` may be set on any beat. The L2 still sends all four beats, and
a read with an error on any beat is treated as failed. Its line is not
installed, its waiting loads complete with fault status, and a store commit
waiting on it drops its store and records it in ERR_LO and ERR_HI.

``rst_n`` resets both ends of the link. While it is low neither end sends a beat
or a credit, and after it rises no beat or credit is in flight and each end holds
four credits.

AXI4-Lite slave
===============

The write address and write data channels are accepted independently, in either
order or together, and the write takes effect once both have been received. The
write response is then presented until ``axil_bready`` is high. ``axil_awready``
and ``axil_wready`` are low from the acceptance of their channel until the write
response has been taken, so one write is in progress at a time. Reads work the
same way, one at a time, independently of writes.

Address bits [1:0] are ignored. A write honours ``axil_wstrb`` byte by byte.
Bits not defined below read as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - access
     - response
     - effect
   * - mapped register
     - OKAY
     - read or write as its type allows
   * - write to a read-only register (STATUS, ERR_LO)
     - OKAY
     - none
   * - unmapped address (0x030 and above)
     - SLVERR
     - none, read data 0
   * - core-domain register (ERR_LO, ERR_HI, counters) while ``rst_n`` is low
     - SLVERR
     - none, read data 0

Registers
=========

The reset column gives the value after ``axil_rst_n``. A core reset leaves every
register as it is, STATUS aside.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 16 42

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - CTRL
     - rw
     - 0x0000_0100
     - predictor mode and clock-gating enable
   * - 0x004
     - STATUS
     - ro
     - state
     - core busy and error flag
   * - 0x008
     - ERR_LO
     - ro
     - 0x0000_0000
     - low part of the dropped store's line address
   * - 0x00C
     - ERR_HI
     - rw1c
     - 0x0000_0000
     - high part of the line address and the valid flag
   * - 0x010
     - CNT_LOADS
     - rw
     - 0x0000_0000
     - done writebacks on ``wb_ld0`` and ``wb_ld1``
   * - 0x014
     - CNT_COMMITS
     - rw
     - 0x0000_0000
     - store-queue entries written to the cache
   * - 0x018
     - CNT_FORWARDS
     - rw
     - 0x0000_0000
     - loads completed with data forwarded from the store queue
   * - 0x01C
     - CNT_WAITS
     - rw
     - 0x0000_0000
     - loads parked to wait for a store (its data, its commit or an older
       unknown address), once per park
   * - 0x020
     - CNT_VIOLATIONS
     - rw
     - 0x0000_0000
     - cycles with ``flush_valid`` high
   * - 0x024
     - CNT_MISSES
     - rw
     - 0x0000_0000
     - miss entries allocated
   * - 0x028
     - CNT_EVICTIONS
     - rw
     - 0x0000_0000
     - dirty lines written back
   * - 0x02C
     - CNT_FILL_ERRORS
     - rw
     - 0x0000_0000
     - reads answered with an error

.. list-table:: CTRL
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - name
     - meaning
   * - [1:0]
     - mode
     - 0 predict, 1 always wait, 2 always pass, 3 as 0 (reads back as
       written)
   * - [8]
     - clock-gating enable
     - 0 holds every unit clock gate open

.. list-table:: STATUS
   :header-rows: 1
   :widths: 12 18 70

   * - bits
     - name
     - meaning
   * - [0]
     - core busy
     - ``rst_n`` is low or the predictor walk is running
   * - [1]
     - store error
     - copy of ERR_HI[31]

.. list-table:: ERR_LO and ERR_HI
   :header-rows: 1
   :widths: 20 80

   * - bits
     - meaning
   * - ERR_LO[31:6]
     - PA[31:6] of the line, with ERR_LO[5:0] = 0
   * - ERR_HI[11:0]
     - PA[43:32] of the line
   * - ERR_HI[31]
     - valid, sticky, cleared by writing 1 with ``axil_wstrb[3]`` set

The first store dropped after a fill error while ERR_HI[31] is clear records its
line and sets ERR_HI[31]. Later drops are not recorded until it is cleared. A
drop in the same core cycle as a clear is recorded. Clearing ERR_HI[31] leaves
the address fields as they are.

The counters are 32 bits and wrap. A write replaces the count, and events in the
core cycle in which the write takes effect are not counted. The counters keep
their values through a core reset and count nothing while ``axil_rst_n`` is low.
A read accepted at least four core cycles after the last counted event returns
the exact count. Events of the first cycle with ``rst_n`` low, and of work that
a core reset cuts short, may or may not be counted.

A change of CTRL mode applies to every load that reaches S4 after the write has
taken effect. Loads already in the pipes may see either mode.

Resets
======

Core reset alone
----------------

While ``rst_n`` is low the ``iss_*``, ``rob_*``, ``dtlb_rsp*`` and ``l2_*``
inputs are ignored. From the cycle after the first cycle with ``rst_n`` low,
every issue port's ``ready``, ``wb_*_valid``, ``flush_valid``,
``dtlb_req*_valid``, ``l2_req_valid``, ``l2_rsp_credit`` and ``rob_sq_free`` are
low. In that first cycle they may still carry values from before the reset, and
their receivers, which share the reset, ignore them. An issue or allocation
presented in that first cycle is ignored. Cached dirty data are lost.

The AXI slave keeps working. CTRL and STATUS can be read and written as usual,
and STATUS[0] reads 1. An access to ERR_LO, ERR_HI or a counter completes with
SLVERR and no effect. Whether ``rst_n`` counts as low is decided in the core
cycle in which the access takes effect, so an access whose address handshake
completes within two ``clk_axi`` cycles of an edge of ``rst_n`` may have either
outcome. Outside that window the outcome is fixed. ``clk_axi`` and
``axil_phase`` run on.

Cycle 0 is the first cycle with ``rst_n`` high. An allocation presented in cycle
0 is accepted. Each issue port's ``ready`` first rises between cycle 256 and
cycle 260, when the predictor walk has ended, and an issue in that first cycle
is accepted. ``rob_sq_free`` grants the ``SQ_DEPTH`` store credits in the first
cycle with ``iss_sta_ready`` high, as described under store credits, so stores
can be allocated from that cycle on, and loads from cycle 0. STATUS[0] returns to
0 after the walk. Each end of the L2 link holds four credits.

AXI reset alone
---------------

The AXI domain is in reset from the first ``clk_axi`` edge that samples
``axil_rst_n`` low. From the ``clk_axi`` cycle after the first one with
``axil_rst_n`` low, ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` are low, because they come from flip-flops.
The master shares the reset and, as the AXI protocol requires, keeps its valid
signals low while the reset is asserted, so a ``ready`` that is still high in that
first cycle accepts nothing. Open transfers are abandoned without a response. Every register takes its reset
value, so the core runs in predict mode with clock gating enabled. The core
ports carry on, and ``clk_axi`` and ``axil_phase`` run on.

``axil_awready``, ``axil_wready`` and ``axil_arready`` are high no later than
the second ``clk_axi`` cycle with ``axil_rst_n`` high. An access presented in
the first cycle after the reset is accepted when ``ready`` rises, and completes
normally.

Power-on
--------

At power-on both resets are asserted with ``clk`` running, for at least two
``clk`` cycles. While both are low, ``clk_axi`` follows ``clk``, so the AXI
domain takes its reset, and the two resets may then be released in either order
or together. ``clk_axi`` settles to half rate in the cycle after either reset
ends.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - two loads to one half in one cycle
     - the older one, by load-queue age, proceeds and the younger one is
       replayed, both with correct values
   * - load and store commit in one half, different ways
     - the commit takes its way's macro, the load reads the other seven and
       completes at t+7
   * - load hitting the way that a commit, fill beat or eviction read claims
     - the load is replayed, and its value is correct, since an entry stays
       searchable until a cycle after its cache write
   * - fill and loads
     - the filled way is invalid from its reservation, so loads to the old line
       miss. Loads to the new line join the miss entry until one cycle after the
       tag write, and hit after that
   * - fill beat or eviction read and commit on one macro
     - the miss unit goes first and the commit waits a cycle
   * - commit to a way reserved by a miss since its tag compare
     - nothing is written and the commit starts again
   * - commit write to a way in the cycle in which a miss reserves that way
     - the write lands, and the line is written back with the store before the
       new line is read
   * - miss to a dirty line that another miss of its set has just evicted
     - the miss takes its own entry, and its read is sent after the last
       writeback beat, so the L2 returns the written data
   * - read of a set while a writeback of another line of that set is pending,
       with either miss reserving its way first
     - the read is sent after the last writeback beat
   * - read of one set and a pending writeback of another
     - the order is free
   * - store commit to a set with an eviction in progress
     - waits until the eviction ends
   * - misses to one line in one cycle (both pipes, commit)
     - one miss entry and one read
   * - store address in A4 and a load in S4 in the same cycle
     - the load does not see the address. If it passes the unknown store and
       overlaps, that store flags it. Otherwise it waits and replays
   * - store address resolving while an overlapping younger load is in S5 to S7
       or written back
     - the load is flagged
   * - two store addresses and the same load
     - each store is checked on its own, and a load may be flagged by more than
       one
   * - recovery and operations in flight
     - discarded operations may show outputs in cycles r to r+2 only. Retired
       stores commit, and fills, evictions and training go on
   * - recovery in cycle r and an issue in cycle r for a discarded entry
     - the issue is discarded with its entry
   * - recovery in cycle r and an allocation in cycle r
     - the allocation is made at the recovered tail and may reuse a discarded
       ROB tag. A completion with that tag in cycles r to r+2 is the discarded
       operation's
   * - retirement and allocation in one cycle
     - both applied
   * - AXI write to a counter and a counted event in one core cycle
     - the written value stands
   * - ERR_HI clear and a new dropped store in one core cycle
     - the new store is recorded
   * - AXI read and write of one register
     - the order is free
   * - CTRL mode write and loads in flight
     - the order is free for loads already in the pipes
   * - AXI access to ERR_LO, ERR_HI or a counter while ``rst_n`` is low
     - SLVERR, no effect
   * - L2 read after a writeback of the same line
     - the L2 returns the written data
