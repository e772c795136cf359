.. ============================================================================
.. interface.rst : ports, messages, registers and ordering rules
.. ============================================================================

==================================
Ajuga-PME interface specification
==================================

The page-migration engine (PME) moves 64 KB pages between the two memory tiers of one HBM partition while the
partition's translated accesses keep flowing. A driver pushes migration descriptors, the PME blocks each page in its
fence, has the MMU invalidate the page's translation entry, copies the page line by line between the tier ports,
has the MMU write the new entry, and then replays to the MMU the accesses that it held meanwhile. This document gives
everything that can be seen at the ports and registers. The plan (Ajuga-PME plan) gives the units, floorplan and
budgets.

1 Parameters and clocks
=======================

The block has one parameter, ``SLOTS``, the number of pages that can be in migration at once. It is 33, and may be set
from 16 to 48. Slot numbers are six bits wide at every port.

The clocks are listed below. ``axi_clk`` is not a port. It is made inside the block by a clock gate on ``core_clk``
whose enable is the pin ``axi_clk_phase``, unregistered. The chip's clock controller drives ``axi_clk_phase`` high in
the core cycle before each AXI clock edge, so in normal operation the pin alternates 1 and 0 and ``axi_clk`` has every
second rising edge of ``core_clk``. The AXI4-Lite master takes the same phase from the same controller.

.. table:: Clocks

   ==============  ==============================  =========  ==============
   Clock           Source                          Period     Modes
   ==============  ==============================  =========  ==============
   ``core_clk``    port ``core_clk``               1.111 ns   func, bist
   ``axi_clk``     clock gate on ``core_clk``      2.222 ns   func, bist
   ``scan_clk``    port ``core_clk``               10.0 ns    shift
   ==============  ==============================  =========  ==============

The modes are set by static test pins, as listed below.

.. table:: Modes

   =======  =============  ===========  =============  ===========================================
   Mode     ``test_mode``  ``scan_en``  ``bist_mode``  Function
   =======  =============  ===========  =============  ===========================================
   func     0              0            0              normal operation
   shift    1              1            0              scan shift; the AXI clock gate passes every edge
   bist     0              0            1              memory test at 900 MHz; functional ports closed
   =======  =============  ===========  =============  ===========================================

2 Ports
=======

Every port is registered at its pin inside the block. Every ready and valid output is the AND of its register and
the port enable of its clock domain (section 8), both flip-flop outputs. The budgets are the input and output delays
that the partner leaves, relative to ``core_clk`` (AXI4-Lite ports relative to ``axi_clk``).

.. table:: Port list

   ==============================  =====  =====  ======  =======  ===================================================
   Port                            Dir    Width  Edge    Budget   Function
   ==============================  =====  =====  ======  =======  ===================================================
   ``core_clk``                    in     1      east    clock    core clock, 900 MHz
   ``core_rst_n``                  in     1      east    async    core domain reset, active low
   ``axi_rst_n``                   in     1      east    async    AXI domain reset, active low
   ``axi_clk_phase``               in     1      east    445 ps   AXI clock enable, high in the core cycle before an AXI edge
   ``acc_in_valid``                in     1      west    500 ps   access offered
   ``acc_in_ready``                out    1      west    500 ps   access taken
   ``acc_in_header``               in     64     west    500 ps   translated access header
   ``acc_out_valid``               out    1      west    500 ps   passed access offered
   ``acc_out_ready``               in     1      west    500 ps   passed access taken
   ``acc_out_header``              out    64     west    500 ps   passed access header, unchanged
   ``acc_out_drain_valid``         out    1      west    500 ps   drain request
   ``acc_out_drain_ready``         in     1      west    500 ps   drain done (section 5.4)
   ``mmu_req_valid``               out    1      west    555 ps   MMU request offered
   ``mmu_req_ready``               in     1      west    555 ps   MMU request taken
   ``mmu_req_data``                out    128    west    555 ps   MMU request (section 6.1)
   ``mmu_ack_valid``               in     1      west    555 ps   acknowledgement, taken in every cycle
   ``mmu_ack_tag``                 in     7      west    555 ps   {epoch, slot}
   ``mmu_ack_kind``                in     2      west    555 ps   acknowledgement kind (section 6.2)
   ``mmu_replay_valid``            out    1      west    555 ps   replayed header offered
   ``mmu_replay_ready``            in     1      west    555 ps   replayed header taken
   ``mmu_replay_header``           out    64     west    555 ps   held header, unchanged
   ``mmu_replay_last``             out    1      west    555 ps   final header of its page
   ``tiera_cmd_valid``             out    1      south   445 ps   tier A command offered
   ``tiera_cmd_ready``             in     1      south   445 ps   tier A command taken
   ``tiera_cmd_write``             out    1      south   445 ps   1 for a write, 0 for a read
   ``tiera_cmd_addr``              out    46     south   445 ps   {page, line}
   ``tiera_cmd_tag``               out    8      south   445 ps   {epoch, copy-buffer line}
   ``tiera_wdata``                 out    512    south   445 ps   write data, with the command
   ``tiera_rdata_valid``           in     1      south   445 ps   read data offered
   ``tiera_rdata_ready``           out    1      south   445 ps   read data taken
   ``tiera_rdata_data``            in     512    south   445 ps   read data
   ``tiera_rdata_tag``             in     8      south   445 ps   tag of the read
   ``tiera_wdone_valid``           in     1      south   445 ps   write completed, taken in every cycle
   ``tiera_wdone_tag``             in     8      south   445 ps   tag of the write
   ``tierb_*``                     both   as A   north   610 ps   tier B port, as tier A
   ``desc_valid``                  in     1      east    445 ps   descriptor offered
   ``desc_ready``                  out    1      east    445 ps   descriptor taken
   ``desc_data``                   in     128    east    445 ps   descriptor (section 4)
   ``s_axi_*``                     both   32     east    1110 ps  AXI4-Lite slave on ``axi_clk``, 12-bit address, no PROT
   ``test_mode``                   in     1      east    445 ps   test mode, static
   ``scan_en``                     in     1      east    445 ps   scan shift enable, static in func and bist
   ``scan_in``                     in     16     east    445 ps   scan chain inputs
   ``scan_out``                    out    16     east    445 ps   scan chain outputs, low in the RTL
   ``bist_mode``                   in     1      east    445 ps   collars to the BIST controller, static
   ``bist_start``                  in     1      east    445 ps   BIST run request
   ``bist_done``                   out    1      east    445 ps   BIST run ended
   ``bist_fail``                   out    1      east    445 ps   a macro failed
   ==============================  =====  =====  ======  =======  ===================================================

In shift mode every port has a 4 ns budget on ``scan_clk``. A valid output never falls before it is taken, and its
data does not change meanwhile, except at a reset.

3 Accesses and the fence
========================

3.1 Compare
-----------

Bits 51:0 of an access header are its physical address, and bits 51:16 are its page. Every access taken on
``acc_in`` is compared in one cycle with the tags of all active slots. The compare uses the tags as they stand at the
start of that cycle, so an access compared in the cycle in which a tag becomes active misses, and one compared in the
cycle in which a tag clears still hits. Bits outside 51:16 are not interpreted and leave unchanged.

3.2 Misses
----------

A miss leaves on ``acc_out`` unchanged. Misses leave in the order in which they were taken. An access that misses
leaves at most 4 cycles after it was taken, counted from the edge at which ``acc_in_valid`` and ``acc_in_ready`` were
both high to the edge at which ``acc_out_valid`` and ``acc_out_ready`` were both high, while ``acc_out_ready`` stays
high. The order between a miss and an older hit is free, since the hit waits for its page.

3.3 Hits and the held queue
---------------------------

A hit is appended to its page's list in the held queue, which has 256 entries shared by all slots, at the second
edge after it was taken on ``acc_in``. Headers of one page replay in the order in which they were taken. ``acc_in_ready`` falls while 8 or fewer entries are free, since up
to 8 accesses can be between the ready register and the queue's write, so a taken access is never dropped. It also
falls when back-pressure on ``acc_out`` has left the PME's own queue of misses with no more free places than
accesses that can still be on their way to it. Besides these two cases, it is low
only during a reset, during the abort that follows a core reset (section 8.2), and in bist mode.

4 Descriptors
=============

A descriptor names one page to move. Its fields are listed below.

.. table:: Descriptor fields

   ========  =====================================================================
   Bits      Field
   ========  =====================================================================
   35:0      source page, physical address bits 51:16; the fence tag
   36        source tier, 0 for tier A and 1 for tier B
   37        destination tier
   63:38     index of the translation entry that the MMU rewrites
   127:64    new 64-bit entry, whose bits 51:16 are the destination page
   ========  =====================================================================

The descriptor queue holds 256 descriptors. ``desc_ready`` is high while the queue has room, except during a reset,
during the abort that follows a core reset, and in bist mode. A descriptor leaves from a head register, so a pop can
share a cycle with any push. The queue's macros are single-port, so the write of a pushed descriptor and the read
that refills the head never share a cycle, and the refill waits. Source and destination tier may be equal. The driver
never has two descriptors in flight with the same source page, nor one whose destination page is the source page of
another in flight. The PME does not check this.

A descriptor leaves the queue (a pop) when a slot is free and takes that slot. ``DESC_COUNT`` counts it out at the
core clock edge of the pop. A descriptor taken at edge *T* into an empty queue leaves at edge *T* + 4 when a slot is
free and nothing holds the pop, and one edge later for each descriptor taken at the edges right after it, *T* + 1,
*T* + 2 and on without a gap. With ``LEAD`` not reached and the MMU request stage empty, the invalidate request of a
descriptor that leaves at edge *P* is offered on ``mmu_req`` from edge *P* + 4.

4.1 Pause
---------

From release 1.3, ``CONFIG.PAUSE`` stops descriptors from leaving the queue, so that the pages in the slots can
finish before a core reset. While the pause is in effect, ``desc_ready`` behaves as before and descriptors are taken
while the queue has room. The pages already in slots go on through block, invalidate, drain, copy, rewrite, release,
replay and end as before, and ``LEAD`` keeps its meaning.

The bounds below count ``core_clk`` edges, with edge 0 the edge at which ``s_axi_bvalid`` rises for the write.

.. table:: Pause bounds

   ======================  ==============================================================================
   Write                   Bound
   ======================  ==============================================================================
   ``PAUSE`` set to 1      a descriptor can still leave at edge 1; none leaves at edge 2 or later
   ``PAUSE`` cleared to 0  none leaves before edge 2; at edge 2 the head leaves if a slot is free
   ======================  ==============================================================================

A descriptor that leaves at edge 1 after the write that sets ``PAUSE`` is handled like any other, and ``QUIET``
reads 0 until its page has ended. The head descriptor is read from the queue's macros while the pause is in effect,
so it is ready to leave at edge 2 after the clearing write.

``STATUS.QUIET`` is 1 while the pause is in effect and the PME owes nothing for any page: no slot in use, no held
header, no request waiting in the MMU request stage or on ``mmu_req``, and no header waiting on ``mmu_replay``. With
no slot in use, no tier command, read reply or write completion is outstanding for a command issued since the last
core reset. ``QUIET`` is a register. It rises at most 2 edges after the last of these conditions is met (after the
MMU takes the last release request, or the last replayed header with ``mmu_replay_last``), and it falls at edge 2
after the write that clears ``PAUSE``, which is the first edge at which a descriptor can leave. Accesses still arrive
while the PME is quiet. All of them miss, since no tag is active, so ``QUIET`` stays 1 until ``PAUSE`` is cleared.
Replies still due from before the last core reset are not covered by ``QUIET``, and the partners' rule of section 8.3
still holds: no reply may be outstanding from two resets back.

``STATUS.ACC_IDLE`` is 1 while no access is inside the PME between ``acc_in`` and ``acc_out``: the fence pipeline
and the miss queue are empty. It is 0 from the edge at which an access is taken on ``acc_in`` and 1 from the edge at
which the last access inside leaves on ``acc_out`` or enters the held queue. Held headers are counted by
``HELD_COUNT`` and by ``QUIET``. ``ACC_IDLE`` does not depend on the pause. While accesses flow it can read 1 between
them, so it shows that nothing is left inside only after the partition's translated traffic has stopped. Every access
taken before then leaves on ``acc_out``, which needs ``acc_out_ready``.

.. table:: QUIET and ACC_IDLE around a core reset

   ===============================================  =======================================  ==========================
   Interval                                         ``QUIET``                                ``ACC_IDLE``
   ===============================================  =======================================  ==========================
   core reset (logic in reset)                      0                                        1
   abort, until the abort acknowledgement is taken  0                                        1
   after the abort, ``PAUSE`` at 1                  1 within 2 edges of the acknowledgement  1 until an access is taken
   after the abort, ``PAUSE`` at 0                  0                                        1 until an access is taken
   ===============================================  =======================================  ==========================

``PAUSE`` is a register of the AXI domain, like ``LEAD``. An AXI reset alone clears it, so queued descriptors resume
at most 2 core clock edges after the AXI clock edge at which the AXI domain's logic is cleared (edge 4 of the
assertion, section 8.1). A core reset alone keeps it, so descriptors taken
after the abort stay queued until it is cleared.

The pause holds the pop in every mode. In bist mode no descriptor leaves the queue and no head is read from its
macros, with or without the pause. ``bist_mode`` is a static pin whose change is not timed. A descriptor can still
leave at the first core clock edge at which ``bist_mode`` is 1, and none leaves at a later edge until the core reset
that follows the run. ``desc_ready`` follows the pin, so a descriptor taken after ``bist_mode`` falls stays queued
until that reset, which discards it. Releases 1.4 and earlier hold the pop and the refill only while the pin stays
1.

4.2 Driver sequence for a core reset
------------------------------------

A core reset discards every descriptor, slot, held header, access inside and copy in progress (section 8.2). From
release 1.3 the driver resets the core domain in this order:

1. Write ``CONFIG.PAUSE`` = 1.
2. Poll ``STATUS`` until ``QUIET`` = 1.
3. Stop the partition's translated traffic and the descriptor source.
4. Poll ``STATUS`` until ``ACC_IDLE`` = 1, with ``acc_out_ready`` given so that the accesses inside can leave.
5. Read ``DESC_COUNT``.
6. Reset the core domain.
7. Submit again the descriptors that ``DESC_COUNT`` showed queued, the last ones pushed, in their order.

The traffic must not stop before ``QUIET``, because a page ends only after the MMU's second invalidate
acknowledgement, which follows the last access translated through the old entry. The descriptor source stops before
``DESC_COUNT`` is read, because a descriptor pushed after the read would be discarded by the reset without being
submitted again. An AXI reset during the sequence clears ``PAUSE``, so the sequence starts again from step 1.

5 Life of a page
================

5.1 Slots and order
-------------------

Descriptors leave the queue in order, each into a free slot, and pages are copied in descriptor order (section 5.5).
A page's slot is freed after its end, as section 5.8 states. ``PAGES_DONE`` counts ends.

5.2 Block
---------

A page's tag becomes active once the page is among the next ``LEAD`` pages whose last read command has not yet been
offered on its tier port. ``LEAD`` is a register field (section 9), 4 after reset. Once active, the tag stays active until the page's
end.

5.3 Invalidate
--------------

Once the tag is active, the PME sends an invalidate request for the page's entry (section 6.1). The MMU answers it
twice. The first acknowledgement (kind 0) says that the hold of the entry has begun. The second (kind 3) says that
every access translated through the old entry has been taken on ``acc_in``. Accesses translated through the old entry
can therefore arrive until the second acknowledgement, and all of them hit, because the tag stays active until the
page's end.

5.4 Drain
---------

After the first invalidate acknowledgement, and once no access that was compared before the tag became active is still
inside the PME, the PME raises ``acc_out_drain_valid`` and holds it until ``acc_out_drain_ready``. The logic after
``acc_out`` raises ``acc_out_drain_ready`` only when every access that left on ``acc_out`` before
``acc_out_drain_valid`` rose can be seen by tier reads and writes. One drain transfer may serve several pages, since
it covers every page whose conditions were met when ``acc_out_drain_valid`` rose.

5.5 Copy
--------

A page's copy starts only after its drain. Line *i* (0 to 1,023) is read at {source page, *i*} on the source tier and
written at {destination page, *i*} on the destination tier. Byte *k* of a line is bits 8\ *k*\ +7 to 8\ *k* of the data.
Descriptor order holds among pages of one source tier. Between the two tiers, the order of the pages' first reads
is free, and a page may start reading before a page of the other source tier has finished. At most two pages are read at once, one from each tier, so that
pages in alternating directions keep both tier channels busy. When a tier channel has both a read and a write
waiting, it alternates between them.

5.6 Rewrite
-----------

Once every write of the page has been reported done on ``tierX_wdone``, the PME sends a write-entry request.

5.7 Release and replay
----------------------

The write-entry acknowledgement releases the page, and its held headers replay on ``mmu_replay`` at one per cycle.
The first held header of a released page is taken at most 5 cycles after the acknowledgement was taken, while
``mmu_replay_ready`` stays high. A newly released page's first header goes out ahead of the rest of an older page's
list. The older list then resumes, and the pages' remaining headers follow in release order. A header held after its
page's list has run empty, before the page's second invalidate acknowledgement, goes behind the lists waiting then; its
order against other pages' headers is free.

5.8 End
-------

A page's end is decided once it is released, its second invalidate acknowledgement has arrived and no hit on it is
still inside the fence. Its tag clears then. The final header of the page carries ``mmu_replay_last``. The held
lists are kept by slot, so a slot cannot be reused before its list has been read out. ``PAGES_DONE`` counts the
end, and ``STATUS`` counts the slot free, from the second edge after the final header is taken on ``mmu_replay``,
and a waiting descriptor can take the slot one edge later.

A page whose list is empty when its end is decided gets a release request on ``mmu_req`` instead, sent only after
every header of the page already read from the held queue has been taken on ``mmu_replay``. ``PAGES_DONE`` counts
its end at the edge after the request enters the MMU request stage. ``STATUS`` counts its slot free from the edge
after the request is first offered on ``mmu_req``, and a waiting descriptor can take the slot one edge later, so the
request's fields are taken before the slot can be reused. A hit on
the page that is still inside the fence when the end would be decided is replayed first, and the mark or the release
request waits for it.

Releases 1.4 and earlier decide the end only once at most one of the page's held headers is left to read, and
count the slot of a page ended by a release request free from the edge after the request enters the request
stage.

6 MMU port
==========

6.1 Requests
------------

The request fields are listed below.

.. table:: MMU request fields

   ========  =====================================================================
   Bits      Field
   ========  =====================================================================
   2:0       kind: 0 invalidate, 1 write entry, 2 release, 3 abort
   3         epoch (section 8.3)
   9:4       slot; abort: 0
   35:10     entry index; abort: 0
   63:36     zero
   127:64    write entry: the new entry. Invalidate and release: the source page in bits 99:64, zero above.
             Abort: zero
   ========  =====================================================================

6.2 Acknowledgements
--------------------

``mmu_ack_valid`` has no ready, and the PME takes one acknowledgement in every cycle. ``mmu_ack_tag`` is {epoch,
slot} and ``mmu_ack_kind`` is one of the kinds listed below. An acknowledgement is dropped and counted in ``STALE``
when its epoch is not the current one, its slot is idle, or its slot is not waiting for that kind, which covers
duplicates.

.. table:: Acknowledgement kinds

   ======  ==========================  ===============================================================
   Kind    Name                        Meaning
   ======  ==========================  ===============================================================
   0       hold begun                  the MMU has taken the invalidate and translates nothing through the entry
   1       entry written               the new entry is in place; releases the page
   2       abort done                  every hold of earlier migrations has ended; slot 0
   3       old translations taken      every access translated through the old entry has been taken on ``acc_in``
   ======  ==========================  ===============================================================

6.3 What the PME requires of the MMU
------------------------------------

The PME relies on the MMU for the following rules.

1. The MMU takes requests in order.
2. Once it has taken an invalidate of entry E for page X, the MMU neither translates through E nor reloads it, holds
   every access that needs E, and acknowledges with kind 0. Once every access that the old E translated has been
   taken on ``acc_in``, it acknowledges with kind 3. No access translated to X arrives after that.
3. The hold ends when the MMU takes a replayed header of page X that carries ``mmu_replay_last``, or a release
   request for the slot. Only then does the MMU translate through the rewritten E, so no access with the new
   translation overtakes a held one.
4. The MMU translates replayed headers again, through the new E, and offers them on ``acc_in`` in the order taken,
   ahead of every other access that waits for ``acc_in``.
5. ``mmu_replay_ready``, ``mmu_req_ready`` and the acknowledgements never wait for ``acc_in_ready``. The MMU keeps
   storage for at least 9 replayed headers apart from the accesses that wait at ``acc_in``, so a replay always frees
   enough held entries to raise ``acc_in_ready`` again.
6. An abort ends every hold that earlier migrations left.

7 Tier ports
============

A tier command is a read or a write of one 64-byte line. ``tierX_cmd_addr`` is {page[35:0], line[9:0]} and
``tierX_cmd_tag`` is {epoch, copy-buffer line[6:0]}. A write carries its data in the same transfer, so a command is
never left without its data.

Read data returns in command order on each tier, with the read's tag, and is taken when ``tierX_rdata_ready`` is
high. Each tier has a read-data register, and the copy buffer's one write port writes the two registers one after
the other, so a tier's ready is low only while its register still waits. Write completions
return in write order on each tier with the write's tag, and are taken in every cycle. A read reply or write
completion whose tag carries an epoch other than the current one is taken, dropped and counted in ``STALE``.

The copy buffer has 128 lines. A line is allocated when its read is issued. Lines are offered to the destination
tiers in allocation order, one per cycle, so they are written in that order on each destination tier. A line for one
tier can be taken while an older one waits on the other tier's ready. The buffer keeps one line per cycle for read latencies up to
about 120 cycles. The testbench's tier models answer reads after 40 cycles on tier A and 100 on tier B, each with a
few cycles of jitter.

8 Resets
========

8.1 Sequence
------------

``core_rst_n`` and ``axi_rst_n`` are asynchronous, active low, and each is taken through a two-stage synchronizer
of its own domain. From the synchronized level, one flip-flop resets the domain's logic synchronously, and a second
flip-flop, the AND of the synchronized level and the first, is the domain's port enable. On assertion both fall at
the same edge, and the logic is cleared at the next. A transfer that completes at the edge at which the port enable
falls enters logic that is cleared one edge later, and is discarded with all other state. No transfer completes once
the port enable has fallen. On release the logic leaves reset one edge before the port enable rises, so no port takes
a transfer while the logic behind it is in reset.

Counted in edges of the domain's clock, with edge 1 the first that samples the pin's new level, the port enable is
low after edge 3 of an assertion, the logic leaves reset at edge 3 of a release, and the port enable is high after
edge 4. A transfer can complete at edge 3 of an assertion, and on a port with a ready the first transfer after a release can complete at edge 5.
``mmu_ack`` and ``tierX_wdone`` have no ready, and the block takes them from edge 4 of a release, when its logic has
left reset. One taken at edge 4 can only be a reply from before the reset, and is dropped and counted in
``STALE``.

8.2 Core reset alone
--------------------

A core reset discards every descriptor, slot, held header and copy in progress. Held accesses are lost, so the chip
resets the core domain only with the partition's traffic stopped. The AXI domain keeps its registers, and the core
domain's status registers read their reset values. After the release the PME flips the epoch (section 8.3), sends an
abort request with the new epoch, and keeps ``acc_in_ready`` and ``desc_ready`` low until the abort acknowledgement arrives. The
first access and the first descriptor can be taken at most 3 cycles after the acknowledgement was taken, and are
handled like any other. The abort also follows the release at power-on, with epoch 0, and the MMU must answer it.

Before a core reset the chip stops the partition's translated traffic, so that no access translated before the reset
is still waiting for ``acc_in`` when the reset asserts. An access that did wait would miss after the reset and reach
the old page.

8.3 Epoch
---------

The epoch is one bit that a core reset does not clear. It restarts at 0 at every core clock edge at which the logic
of both domains is in reset, except the edge at which the core logic leaves reset, and the release that follows keeps
it at 0. Every other release of a core reset flips it, at the edge at which the logic leaves reset, so the abort
already carries the new epoch. Replies and acknowledgements that carry the other epoch are dropped. The partners must
have no reply outstanding from two resets back.

In the edges of section 8.1, a domain's logic is in reset from edge 3 of an assertion to edge 3 of the release,
counted in its own clock, and a core clock edge sees it in reset when it comes after the first of these edges and no
later than the second. Edge 3 of the core release is the edge at which the core logic leaves reset.

When a core reset and an AXI reset overlap in this way, replies from before the reset carry the current epoch if it
was 0, and are taken as current. For example, with epoch 0, a page copying from tier A to tier B with 279 write
completions due, and both resets asserted together for 10 cycles, those completions are counted as writes of the
next pages, and a page after the reset never ends. The pins cannot tell such an overlap from a power-on, so a core
reset and an AXI reset must overlap only at power-on or while no tier reply and no MMU acknowledgement is
outstanding.

8.4 AXI reset alone
-------------------

An AXI reset returns the AXI4-Lite port and the registers to their reset values, so ``LEAD`` is 4 again. The AXI
master is reset with it, as for ARESETn, and a transaction in progress is abandoned by both sides. The core domain
continues.

9 Registers
===========

The registers are listed below. Responses are always OKAY. Byte strobes apply to read-write fields. Unlisted addresses
read 0 and ignore writes, and writes to read-only registers are ignored. The slave takes one write and one read at a
time. A read and a write of the same register taken in the same ``axi_clk`` cycle return the value from before the
write. A read taken in a later cycle than a write returns the written value.

.. table:: Register map

   =======  ==============  ======  ====================================================================
   Offset   Name            Access  Fields
   =======  ==============  ======  ====================================================================
   0x000    ``ID``          RO      0x504D4501
   0x004    ``CONFIG``      RW      [5:0] ``LEAD``, reset 4. 0 acts as 1, values above SLOTS act as SLOTS.
                                    [8] ``PAUSE``, reset 0, from release 1.3 (section 4.1)
   0x008    ``STATUS``      RO      [0] busy (a descriptor queued or a slot in use), [1] ``bist_done``,
                                    [2] ``bist_fail``, [15:8] free slots. From release 1.3 (section 4.1):
                                    [3] ``QUIET``, [4] ``ACC_IDLE``
   0x00C    ``PAGES_DONE``  RO      pages ended since the core reset, counted as section 5.8 states, wrapping
   0x010    ``DESC_COUNT``  RO      [8:0] descriptors in the queue
   0x014    ``HELD_COUNT``  RO      [8:0] held entries in use
   0x018    ``STALE``       RO      acknowledgements and tier replies dropped since the core reset, saturating
   0x01C    ``BIST_FAIL``   RO      [7:0] copy-buffer macro *k*, [11:8] held-queue macros 0 to 3,
                                    [13:12] descriptor macros, low and high half
   0x020    ``SCRATCH``     RW      32 bits, reset 0
   =======  ==============  ======  ====================================================================

Fields not listed read 0. Address bits 1:0 are not decoded, so an access falls on the word that holds its address.
``STALE`` counts a dropped acknowledgement at the second edge after it is taken and a dropped tier reply at the
third, at most one tier reply a cycle, so after a burst of dropped replies it trails by one cycle a reply. The
core-domain registers (``STATUS`` bits 0, 3, 4 and 15:8, ``PAGES_DONE``,
``DESC_COUNT``, ``HELD_COUNT`` and ``STALE``) read their reset values during a core reset: ``QUIET`` reads 0 and
``ACC_IDLE`` reads 1.

10 Memory BIST
==============

With ``bist_mode`` at 1 every macro collar is switched to the BIST controller, and ``acc_in_ready`` and
``desc_ready`` are low. A run starts when ``bist_start`` is 1 while the controller is idle. It tests the three
macro groups in parallel with March C- and two data backgrounds (solid and checkerboard), and raises ``bist_done``
at its end, within 30,000 core cycles of ``bist_start``. ``bist_fail`` is high with ``bist_done`` if any macro
failed, and ``BIST_FAIL`` has a bit for each macro. ``bist_done`` and ``bist_fail`` hold until ``bist_start``
returns to 0, and the fail bits hold until the next run starts. After a run the macros hold test patterns, so the
core domain needs a reset before functional use.

No descriptor leaves the queue and no head is read from the descriptor macros from the edge after ``bist_mode``
rises until the core reset that follows the run (section 4.1). Descriptors queued when ``bist_mode`` rises stay
queued until that reset.

11 Requests that meet
=====================

The outcome of each case in which requests can meet on one address or resource is listed below.

.. table:: Collisions and their outcome

   ====================================================  =============================================================
   Case                                                  Outcome
   ====================================================  =============================================================
   Access compared in the cycle its tag becomes active    misses (section 3.1); the drain of section 5.4 covers it
   Access compared in the cycle its tag clears            hits, and is replayed before the end mark (section 5.8)
   Hit while 8 or fewer held entries are free             taken and held; ``acc_in_ready`` is already low for the next
   Descriptor push and pop in one cycle                   both complete; the refill of the head waits a cycle
   Release while an older list replays                    the new page's first header goes next (section 5.7)
   Two releases in one cycle                              not possible: one acknowledgement is taken per cycle
   Stale, duplicate or idle-slot acknowledgement          dropped and counted in ``STALE``
   Tier reply with the old epoch                          taken, dropped and counted in ``STALE``
   Both tiers' read data in one cycle                     both are taken, and the copy buffer writes them one after
                                                          the other; order is free
   Read and write on one tier channel                     alternate
   AXI read and write of one register in one cycle        the read returns the value before the write
   Transfer on the edge at which a reset asserts          completes, and is discarded by the reset (section 8.1)
   First access and descriptor after a reset ends         taken and handled like any other (section 8.2)
   ``PAUSE`` set in the cycle of a push                   the push is taken and the descriptor stays queued
   ``PAUSE`` set in the cycle of a pop                    the pop goes ahead and its page runs to its end (section 4.1)
   ``PAUSE`` set in the cycle of a page's release         the page ends as usual, and ``QUIET`` can rise after it
   ``PAUSE`` written at the edge an AXI reset asserts     the write is discarded and ``PAUSE`` reads 0
   Core reset asserted with ``PAUSE`` at 1                ``PAUSE`` stays 1; descriptors taken after the abort wait
   ``bist_mode`` rises with descriptors queued            they stay queued until the core reset (section 4.1)
   ====================================================  =============================================================
