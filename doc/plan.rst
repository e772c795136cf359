.. ============================================================================
.. plan.rst : design, floorplan, clocking and budgets
.. ============================================================================

================
Ajuga-PME plan
================

1 Design
========

The page-migration engine (PME) moves 64 KB pages between the two memory tiers of one HBM partition while the
partition's translated accesses keep flowing. It is one flat block in ASAP7 at 900 MHz, of about 50,000 standard
cells and 14 SRAM macros, with memory BIST and 16 scan chains. The GPU carries eight instances, one beside each
partition's fabric stop. The top module is ``pme``, and its one parameter ``SLOTS`` sets how many pages can be in
migration at once (section 14).

The ports, messages, registers and ordering rules are given in the Ajuga-PME interface specification, cited below by
section. This plan gives the units, clocking, floorplan and the derivation of the main sizes and margins.

2 Units and data flow
=====================

A descriptor enters the descriptor queue and leaves it in order into a free slot of the sequencer. The sequencer takes
each page through block, invalidate, drain, copy, rewrite and release (interface specification, section 5). While a
page's tag is active, the page fence compares every access with it in one cycle. A miss passes to ``acc_out``, and a
hit is appended to its page's list in the held-access queue. The invalidate and rewrite unit sends the MMU requests
and counts the acknowledgements. The copy engine moves one 64-byte line per cycle from the source tier port through
the copy buffer to the destination tier port, and on release the held headers replay to the MMU at one per cycle.

The units are listed below.

.. table:: Units

   ======================  ===================  ====================================================  =========================
   Unit                    Module               Function                                              Storage
   ======================  ===================  ====================================================  =========================
   Descriptor queue        ``pme_desc_queue``   256 descriptors in order, one access per cycle        2 x ``fakeram_256x64``
   Sequencer               ``pme_seq``          phases of each slot, descriptor fields                flops, SLOTS entries
   Page fence              ``pme_fence``        36-bit tags, one-cycle compare, hit or miss           flops, SLOTS entries
   Held-access queue       ``pme_held_queue``   256 headers in per-page lists, free list, replay      4 x ``fakeregfile_128x64``
   Invalidate and rewrite  ``pme_inval``        MMU requests, acknowledgement counting, abort         flops
   Copy engine             ``pme_copy``         tier commands, 128-line copy buffer                   8 x ``fakeregfile_128x64``
   Register block          ``pme_regs``         AXI4-Lite slave on ``axi_clk``                        flops
   BIST controller         ``pme_bist``         March C- on all 14 macros                             flops
   Clock and reset         ``pme_clk_rst``      AXI clock gate, reset synchronizers, port enables     flops, one ICG
   ======================  ===================  ====================================================  =========================

Every macro sits in a wrapper together with its BIST collar, which is a 2:1 mux on each macro input
(``pme_mem_rf128x64`` and ``pme_mem_sp256x64``). The clock gate and the two-stage synchronizer have wrappers of their
own (``pme_clk_gate`` and ``pme_sync``), and no other module instantiates a kit cell.

3 Clocks and modes
==================

All clocks come from the one port ``core_clk`` and are synchronous (interface specification, section 1). ``axi_clk``
is the output of an ICG in ``pme_clk_rst`` whose enable is the pin ``axi_clk_phase``. The phase is not registered,
because a register would put every AXI edge one core cycle behind the partner's. Its path is timed by the
clock-gating check of the ICG against the 445 ps budget. The AXI4-Lite master takes the same phase from the same
clock controller, so both sides of the AXI4-Lite port are clocked from one phase.

The timing set-up of each mode is listed below. Every mode has 30 ps of setup and 8 ps of hold uncertainty, and
closes at SS (0.63 V, 100 C) with 5% OCV, with hold also at FF.

.. table:: Timing by mode

   ======  ==============================  ==============================================  ==================================
   Mode    Clocks                          Static pins                                     Notes
   ======  ==============================  ==============================================  ==================================
   func    ``core_clk``, ``axi_clk``       ``test_mode``, ``scan_en``, ``bist_mode`` at 0  macro paths through the collars
   bist    ``core_clk``, ``axi_clk``       ``bist_mode`` at 1                              collars select the controller
   shift   ``scan_clk`` (10 ns)            ``test_mode`` and ``scan_en`` at 1              ICG passes every edge, 4 ns ports
   ======  ==============================  ==============================================  ==================================

Functional macro paths are timed through the collar muxes and carry no exception. The clock tree starts at the
``core_clk`` pin on the east edge and reaches port registers on all four edges, so the tree is balanced for the skew
between port registers as well as for the internal paths. The AXI clock gate stands beside the register block, and
``axi_clk`` gets its own branch from it.

4 Resets
========

Each clock domain has its own reset pin, ``core_rst_n`` or ``axi_rst_n``, asynchronous and active low. Each pin
passes through a two-stage synchronizer clocked by its own domain. All other flops reset synchronously, because no
ASAP7 scan flop has an asynchronous reset. From the synchronized level S, one flop makes the domain's logic reset
(S a cycle later), and a second flop makes the port enable (S and the logic reset, a cycle later). Every ready and
valid output of the domain is its register ANDed with the port enable. Both inputs of that AND gate are flop
outputs, so these outputs are ordinary port paths with no asynchronous path and no exception.

The sequence is listed below, in edges of the domain's own clock after the pin changes. Metastability in the first
stage can add one edge.

.. table:: Reset sequence

   ======  ===========================================  ===========================================
   Edge    Assertion                                    Release
   ======  ===========================================  ===========================================
   1       first stage low                              first stage high
   2       S low                                        S high
   3       logic reset and port enable fall             logic reset rises, port enable stays low
   4       logic cleared                                logic runs, port enable rises
   5       no transfer possible                         first transfer possible
   ======  ===========================================  ===========================================

A transfer that completes at edge 3 enters logic that is cleared at edge 4, and is discarded with all other state.
No transfer completes after the port enable has fallen, and no port takes a transfer while the logic behind it is
in reset. A core reset alone discards every descriptor, slot, held header and copy. The AXI registers keep their
values. After the release the PME flips its epoch bit and sends an abort request to the MMU, and keeps
``acc_in_ready`` and ``desc_ready`` low until the abort is acknowledged. An AXI reset alone returns the registers to
their reset values while the core domain continues, and the AXI master is reset with it. The interface
specification, section 8, gives what each port sees.

5 Memories
==========

The memory groups are listed below. The sizes are those of the kit's abstracts.

.. table:: Memory groups

   ================  ======  ========================  ============  ===============  =============  ============
   Group             Macros  Kit cell                  Words x bits  Size (um)        Each (um2)     Group (um2)
   ================  ======  ========================  ============  ===============  =============  ============
   Copy buffer       8       ``fakeregfile_128x64``    128 x 64      8.36 x 33.60     280.90         2,247.2
   Held queue        4       ``fakeregfile_128x64``    128 x 64      8.36 x 33.60     280.90         1,123.6
   Descriptor queue  2       ``fakeram_256x64``        256 x 64      16.72 x 42.00    702.24         1,404.5
   Total             14                                                                              4,775.2
   ================  ======  ========================  ============  ===============  =============  ============

The copy buffer is one 512-bit word of 128 lines, in which macro *k* holds bytes 8\ *k* to 8\ *k*\ +7, with one write
and one read in every cycle. The held queue is two banks of 128 entries, and each entry of 128 bits (header and next
pointer) spans two macros. The descriptor queue keeps the low and high halves of each descriptor in its two macros.
A read and a write of one address in the same cycle of a two-port macro has no defined result, so neither the
function nor the BIST issues one.

Every signal pin of both macros is on the macro's left edge on M4. Their supply pins are M4 strips across the full
width, and they obstruct M1 to M4 only, so M5 and above cross them. The Liberty views are typical only, with 218 ps
from clock to output and 50 ps of setup and of hold. They are used with a 10% derate, which gives 240 ps and 55 ps,
and every figure below that rests on them is marked as an estimate. The kit's simulation model of
``fakeregfile_128x64`` has the ports of a single-port memory and that of ``fakeram_256x64`` ORs a write into the old
word, so the testbench uses behavioural models of its own.

6 Floorplan
===========

The outline is a rectangle 1.2 wide by 1 high, sized so that standard cells and macros fill 56% of the core. The
first estimate was a core of 174.96 by 145.80 um (section 7). At RTL freeze the outline was fixed from the routed
design of run R03, in which cells, taps and macros fill 56% of a core of 170.424 by 142.020 um, in a die of 173.016
by 144.180 um. Rows are 0.27 um high and sites 0.054 um wide.

The RTL was frozen at commit 5b6cb17, whose RTL is that of run R03. A later change to the RTL carries in its commit
message the report, review finding or failing test that calls for it.

The placement of the macros is listed below.

.. table:: Macro placement

   ====================  ====================================================  ==================  =====================
   Macros                Place                                                 Orientation         Pins face
   ====================  ====================================================  ==================  =====================
   Copy buffer 0 to 7    one row across the middle, byte order west to east    even MY, odd R0     the shared channel
   Held queue 0 to 3     west half, between the fence and the west pins        pairs MY and R0     the shared channel
   Descriptor low, high  east edge, beside the descriptor pins                 R0                  west, the queue logic
   ====================  ====================================================  ==================  =====================

Neighbouring copy-buffer macros are mirrored, so each pair shares one pin channel of about 8 um. The channel holds the
collar muxes, the write registers and the hold buffers of both macros. Macro *k* stands under the tier pins of bytes
8\ *k* to 8\ *k*\ +7 on both the north and south edges. The slice of both 512-bit buses then runs straight north and
south in its column on M5 and M7, between the tier registers at the edges and the channel. The fence and sequencer
lie west of the copy field, and the register block, BIST controller and clock and reset logic lie east of it. Every
macro keeps a 2 um halo for pin access. Macros are not rotated, since their M4 pins must stay on the horizontal
layer.

Tier A pins are on the south edge and tier B pins on the north. The access and MMU pins are on the west edge, and the
descriptor, AXI4-Lite, clock, reset and test pins on the east. North and south pins are on M5, and west and east pins
on M4. Signals route on M1 to M7.

The power grid is listed below. The block's supply pins are its M9 straps. Besides the followpin rails and the via
stacks, the only power metal below M8 is the short M5 straps over each macro, which join its M4 supply pins to M8.

.. table:: Power grid

   ======  ==========  ===============================================  ==========  =============
   Layer   Direction   Use                                              Width (um)  Pitch (um)
   ======  ==========  ===============================================  ==========  =============
   M1, M2  horizontal  followpin rails, joined by V1                    0.018       0.54 per net
   M5      vertical    over each macro, 4 straps per net                0.12        about 1.0
   M8      horizontal  straps, feed the macro straps                    0.5         10.8 per net
   M9      vertical    straps and block pins, via stacks to the rails   1.0         21.6 per net
   ======  ==========  ===============================================  ==========  =============

7 Area
======

The first estimate of the area is listed below. The flops are counted as ``SDFHx1`` scan flops (1.35 by 0.27 um),
and the other cells at a mean of 0.108 um2, or about 7.4 sites.

.. table:: Area estimate

   ================================  ========  ============  ==========
   Item                              Count     Each (um2)    Area (um2)
   ================================  ========  ============  ==========
   Scan flops                        16,000    0.3645        5,832
   Other standard cells              34,000    0.108         3,672
   Macros                            14                      4,775
   Total                                                     14,279
   ================================  ========  ============  ==========

At 56% the core needs 14,279 / 0.56 = 25,499 um2. A ratio of 1.2 gives a height of (25,499 / 1.2)^0.5 = 145.8 um
and a width of 174.9 um. On the placement grid this is 3,240 sites by 540 rows, or 174.96 by 145.80 um, which is
25,509 um2 and 55.98% full. The macros with their halos take 4,775 + 2,708 = 7,483 um2, which leaves 18,026 um2 for
standard cells at a density of 9,504 / 18,026 = 53%. This is an estimate. The buffers and hold cells that the layout
adds are in the area measured at RTL freeze.

8 Pins
======

The pins of the port list are counted below by edge. The pitch is the edge length of the estimated core divided by
the pin count, and it is compared with the 0.048 um pitch of M4 and M5.

.. table:: Pins by edge

   ======  ==================================  =====  =====  ==========  ==========  ===============
   Edge    Interfaces                          Ports  Pins   Length      Pitch       Tracks per pin
   ======  ==================================  =====  =====  ==========  ==========  ===============
   South   tier A                              12     1,100  174.96 um   0.159 um    3.3 on M5
   North   tier B                              12     1,100  174.96 um   0.159 um    3.3 on M5
   West    access in, access out, drain, MMU   18     341    145.80 um   0.428 um    8.9 on M4
   East    descriptor, AXI4-Lite, clock,       32     278    145.80 um   0.524 um    10.9 on M4
           reset, test
   Total                                       74     2,819
   ======  ==================================  =====  =====  ==========  ==========  ===============

Each tier edge carries 1,024 data pins (512 write and 512 read) and 76 control pins. The data pins of byte slice *k*
stand over copy-buffer column *k*. With a copy field of four pairs of 2 x 8.36 um plus an 8 um channel, and three
4 um gaps, the field is 110.9 um wide, so the data pins are at 110.9 / 1,024 = 0.108 um, or 2.3 M5 tracks per pin.
The control pins stand beside the field. Every edge thus keeps more than two tracks per pin.

9 Port budgets
==============

The internal time of a port path is the period less the partner's budget and the setup uncertainty. It holds the
clock-to-output or setup of the port register and the wire to the pin. The last column divides it by 1.05 for the
OCV derate.

.. table:: Port budgets and internal times

   ==============================  ==========  ========  ========  ==========  ==========
   Path                            Clock       Period    Budget    Internal    With OCV
   ==============================  ==========  ========  ========  ==========  ==========
   Access in and out, drain        core_clk    1,111 ps  500 ps    581 ps      553 ps
   MMU                             core_clk    1,111 ps  555 ps    526 ps      501 ps
   Tier A, descriptor, test pins   core_clk    1,111 ps  445 ps    636 ps      606 ps
   Tier B                          core_clk    1,111 ps  610 ps    471 ps      449 ps
   ``axi_clk_phase`` to the ICG    core_clk    1,111 ps  445 ps    636 ps      606 ps
   AXI4-Lite                       axi_clk     2,222 ps  1,110 ps  1,082 ps    1,030 ps
   Every port in shift             scan_clk    10 ns     4 ns      5,970 ps    5,686 ps
   ==============================  ==========  ========  ========  ==========  ==========

The macro paths are listed below as estimates, from the derated typical values.

.. table:: Macro paths (estimate)

   ==================================  =================================  ==========
   Path                                Arithmetic                         Time left
   ==================================  =================================  ==========
   Macro read to a register            1,111 - 240 - 30                   841 ps
   Register to a macro input           1,111 - 55 - 30                    1,026 ps
   Hold into a macro input at FF       55 + 8 against about 60 of path    -3 ps
   ==================================  =================================  ==========

Hold into the macros therefore needs hold buffers, which stand in the pin channels. The internal paths that bind are
the fence compare (a 36-bit tag against SLOTS tags down to one hit flag, with the header fanned out to every
comparator), the held queue's next-pointer read that feeds the next read address during replay, and the two 512-bit
buses between the edge registers and the copy-buffer pins through the collar muxes.

10 Latencies
============

An access that misses must be taken on ``acc_out`` within 4 cycles of being taken on ``acc_in``, and the first held
header of a released page must be taken on ``mmu_replay`` within 5 cycles of the write-entry acknowledgement, in both
cases while the output's ready stays high (interface specification, sections 3.2 and 5.7). The stages of the miss
path are listed below.

.. table:: Miss path

   ====================================================  ==============
   Stage                                                 Cycles
   ====================================================  ==============
   ``acc_in`` register to the registered compare result  1
   Compare result to the ``acc_out`` register            1
   ``acc_out`` register to the transfer                  1
   Total with an empty miss queue                        3
   Total behind the most misses admitted                 4
   Limit                                                 4
   ====================================================  ==============

The stages of the replay path are listed below.

.. table:: Replay path

   ====================================================  ==============
   Stage                                                 Cycles
   ====================================================  ==============
   ``mmu_ack`` register to the decoded release           1
   Release to the held-queue read of the head entry      1
   Macro read to the ``mmu_replay`` register             1
   ``mmu_replay`` register to the transfer               1
   Total                                                 4
   Total when the page's only hit is still in the fence  5
   Limit                                                 5
   ====================================================  ==============

The held-queue reserve of 8 entries must cover every access that can be between the ``acc_in_ready`` register and
the held-queue write. ``acc_in_ready`` comes from a registered flag, more than 8 entries free, so at most 4 hits are
past that decision and not yet written: one in the input register, one in the compare stage and two that the ready
register can still admit. The reserve leaves 4 entries of margin.

11 Copy throughput
==================

11.1 Copy-buffer credit
-----------------------

A copy-buffer line is allocated when its read is issued and freed when it is read out for the tier write. It is
therefore held for the read latency L plus the pipeline p (command register, read-data register, buffer write and
buffer read, about 6 cycles). One line per cycle needs at least L + p lines. Lines leave in allocation
order, so when two pages are read at once, each line waits for the slower tier. The cases are listed below, with the
testbench's latencies of 40 cycles on tier A and 100 on tier B.

.. table:: Copy-buffer lines needed

   ======================================  ==============  ========  ============  ==============
   Case                                    Lines issued    Held      Lines needed  Left of 128
   ======================================  ==============  ========  ============  ==============
   One page read from tier A               1 per cycle     46        46            82
   One page read from tier B               1 per cycle     106       106           22
   Two pages, A to B and B to A            1/2 + 1/2       106       106           22
   ======================================  ==============  ========  ============  ==============

The buffer keeps one line per cycle up to a read latency of 128 - 6 = 122 cycles, less the tier's jitter. With two
pages in opposite directions it holds 53 lines of each, and both fit.

11.2 Page time
--------------

A page read from one tier and written to the other needs 1,024 reads on one channel and 1,024 writes on the other,
so it takes 1,024 data cycles without stalls. With directions alternating, each tier channel carries the reads of
the pages that leave it and the writes of the pages that arrive, which is 2,048 commands per pair of pages. A pair
takes 2,048 cycles, or 1,024 per page, only if both channels are busy in every cycle. Copying one page after another
leaves tier A's channel idle while the next page's first read from tier B is outstanding. A pair then takes
1,024 + 100 + 1,024 = 2,148 cycles, or 1,074 per page. Two pages in opposite directions are therefore read at once,
and each channel alternates between the read of one and the write of the other (interface specification, section
5.5). Each page then moves at one line every two cycles, and the pair at one line per cycle. ``LEAD`` must be at
least 3, so that the next page is invalidated and drained before its reads are due. Its reset value is 4.

The workload run is held to 1,056 cycles per page, which is 1,024 + 32. Over its 16 pages or more this leaves at
least 16 x 32 = 512 cycles for start-up and tail, estimated below.

.. table:: Start-up and tail of the workload (estimate)

   ====================================================================  ==========
   Part                                                                  Cycles
   ====================================================================  ==========
   Descriptor to active tag, invalidate round trip, drain                35
   Buffer full at the start before tier B data return (106 - 128 / 2)    42
   Last read from tier B until its line is written out                   106
   Last write completion, taken as 100                                   100
   Write-entry round trip, first replay and last held headers            35
   Total                                                                 318
   ====================================================================  ==========

This gives 1,024 + 318 / 16 = 1,044 cycles per page, 12 below the limit. A page whose source and destination tier
are the same puts 2,048 commands on one channel and takes at least 2,048 cycles.

The workload run's MMU delivers the old translations that it kept back during the copy, so that their acknowledgement
(kind 3, interface specification, section 6.2) is due before the entry write. Where the MMU delivers them only after
the entry write, a page ends only once they have entered ``acc_in``, and the figure counts the MMU's queue as well.
The probe ``make workload-late`` runs the workload so for every second page: in run R07 it measured 1,043 or 1,044
cycles per page on five of six seeds and 1,062 on the sixth, where the last page's old translations stood behind 281
accesses in the bench MMU's queue and ended the page 289 cycles after its entry write. The 12 cycles of margin per
page hold only where the MMU delivers the last page's old translations within about 12 x 16 = 192 cycles of its entry
write.

12 BIST
=======

March C- takes 10 operations per word for each data background ({w0}, up {r0, w1}, up {r1, w0}, down {r0, w1},
down {r1, w0}, {r0}). The run uses two backgrounds, solid and checkerboard. The twelve two-port macros share one bus
and the two single-port macros another, and both buses run at once. Each macro does one operation per cycle.

.. table:: BIST cycles

   ============================  ======  =====  ===============  ================
   Group                         Macros  Words  One background   Two backgrounds
   ============================  ======  =====  ===============  ================
   Copy buffer and held queue    12      128    1,280            2,560
   Descriptor queue              2       256    2,560            5,120
   ============================  ======  =====  ===============  ================

The run lasts as long as the descriptor group, 5,120 cycles, plus about 2 cycles of read latency and compare at each
of the 12 element changes and a few for start and done, about 5,150 cycles against the limit of 30,000. Testing the
14 macros one after another would take 12 x 2,560 + 2 x 5,120 = 40,960 cycles, so the parallel buses are needed.

13 IR drop
==========

The drop allowed on each rail is 3% of 0.63 V, which is 18.9 mV at the SS corner. The PME is flat, so the whole
figure is this block's, measured from its M9 pins. The power used for the grid is listed below. All of it is an
estimate until the workload run gives the activity.

.. table:: Power estimate

   ==========================================================================  ========
   Part                                                                        Power
   ==========================================================================  ========
   Two-port macros, 12 x 3 mW                                                  36 mW
   Single-port macros, 2 x 2 mW                                                4 mW
   Clock, 16,000 flops at 1.35 fF of pin, wire and tree, and the flops' own    15 mW
   Tier and copy buses, 2,048 wires of 11.5 fF, random data                    3 mW
   Other logic and leakage                                                     7 mW
   Total                                                                       65 mW
   ==========================================================================  ========

At 0.63 V this is 103 mA on each rail, 63 mA of it in the macros. The copy-buffer row draws 24 mW on about
111 x 34 um, 6.4 mW per 1,000 um2 against 2.5 on average. The budget is shared out as listed below. The
resistances are the platform's RC values (M1 70.4 and M2 46.2 ohm per um, V1 to V3 17.2, V4 and V5 11.8, V6 and V7
8.2, V8 6.3 ohm per cut).

.. table:: IR-drop budget (estimate)

   ==============================  ======================================================================  =========  ==========
   Part                            Arithmetic                                                              Drop       Share
   ==============================  ======================================================================  =========  ==========
   M1 and M2 rails                 27.9 ohm/um x 1.8 uA/um x (21.6 um)^2 / 8                               2.9 mV     8.0 mV
   Via stacks from M9 to M2        38.9 uA x 80.7 ohm / 2 cuts                                             1.6 mV     2.0 mV
   Macro stacks from M4 to M8      4.76 mA x 40.0 ohm / 48 cuts                                            4.0 mV     4.0 mV
   M8 and M9 straps                not in the platform's RC values, judged by the sign-off IR check                   4.9 mV
   Total                                                                                                              18.9 mV
   ==============================  ======================================================================  =========  ==========

The rail current of 1.8 uA per um is three times the mean of 39.7 mA over 66,800 um of rows, to cover the register
rows at the edges and the channels. Fed from both ends, the rails allow a via-stack spacing of up to
(8 x 8.0 mV / (27.9 x 1.8 uA))^0.5 = 36 um, and 21.6 um is used. A macro draws 3 mW / 0.63 V = 4.76 mA, so it needs
at least 40.0 / 0.84 = 48 single cuts from M4 to M8. Four M5 straps per net crossing three M8 straps with four cuts
each give 48.

14 Size
=======

``SLOTS`` moves the size most. A slot holds about 160 flops (tag, entry index, new entry, tiers, phase and its list
pointers) and about 240 other cells, so a step of 16 slots moves about 6,400 cells, 13% of the planned 50,000.
``SLOTS`` is 32 for the first synthesis and is then set, within 16 to 48, to the value whose cell count comes nearest
50,000. Fewer slots mean fewer overlapping migrations, not a slower copy. The figures measured in run R01 are listed
below, with the 14 macros counted as cells.

.. table:: Synthesis by SLOTS (run R01)

   ======  ==============  ==============  ==============
   SLOTS   Cells           Flops           Area (um2)
   ======  ==============  ==============  ==============
   32      48,535          10,956          11,430.5
   33      50,165          11,158          11,607.6
   34      51,074          11,348          11,720.3
   40      56,453          12,488          12,467.2
   ======  ==============  ==============  ==============

A slot costs about 1,000 cells in the RTL as built, more than the first estimate above. ``SLOTS`` is 33.

15 Vt mix
=========

At most 25% of the cells may be SLVT, which is 12,500 of 50,000, to hold the leakage of eight instances. LVT is free.
Synthesis maps to RVT and LVT cells, and SLVT cells are used only where timing repair needs them on the binding paths
of section 9. The share is reported for every synthesis and layout run.

16 Scan
=======

All flops except the reset synchronizers become ``SDFH`` scan flops after the floorplan. Their only output is QN, so
the chains invert. They are stitched by location after global placement into 16 chains. The routed design of run R03
has 11,154 scan flops, so a chain holds 697 or 698, within one flop of each other where 5% would allow 35. A chain
shifts in 7 us at 100 MHz. ``scan_en`` gets a buffer tree, and no chain ends on a
synchronizer's first stage.

17 The 1 GHz grade
==================

The GPU's faster bin runs each partition's engine at 1 GHz. The chip keeps one place, one outline and one pin map
for the engine in both bins, so the 1 GHz grade has release 1.0's die and core, ports, pin shapes and pin order, and
M9 supply straps; everything inside the outline may change. Its sign-off name is ``pme-1g``, its configuration
``signoff/pme_1g.toml`` includes the locked ``signoff/pme_1g.limits.toml``, its constraints are in
``constraints/1g/`` and it builds in ``build/pme_1g/`` (``make GRADE=1g``).

17.1 Targets
------------

The clocks keep the 900 MHz scheme: ``axi_clk`` is the same ICG output with the same phase pin, passing core edges 1
and 5 and the fall between, so it stays synchronous at half the core rate.

.. table:: Clocks of the 1 GHz grade

   ==========  ==========  ==========  ==========================================
   Clock       900 MHz     1 GHz       Derivation
   ==========  ==========  ==========  ==========================================
   core_clk    1.111 ns    1.000 ns    1 / 1 GHz
   axi_clk     2.222 ns    2.000 ns    two core periods (edges 1, 2, 5)
   scan_clk    10 ns       10 ns       shift at 100 MHz, unchanged
   ==========  ==========  ==========  ==========================================

Setup uncertainty stays 30 ps and hold uncertainty 8 ps. Setup closes at SS (0.63 V, 100 C) with 5% OCV, and hold at
SS, TT and FF, in the modes ``func``, ``shift`` and ``bist``.

Each port budget keeps its 900 MHz share of the period, to the nearest 5 ps: the budget times 1,000 / 1,111 (2,000 /
2,222 for AXI4-Lite). The internal time is then the period less the budget and the setup uncertainty, 10% shorter
than at 900 MHz for every group.

.. table:: Port budgets of the 1 GHz grade

   ==============================  ==========  ==============  ==========  ==========  ==========
   Path                            900 MHz     Scaled          Budget      Internal    With OCV
   ==============================  ==========  ==============  ==========  ==========  ==========
   Access in and out               500 ps      450.0 ps        450 ps      520 ps      495 ps
   MMU                             555 ps      499.5 ps        500 ps      470 ps      448 ps
   Tier A                          445 ps      400.5 ps        400 ps      570 ps      543 ps
   Tier B                          610 ps      549.0 ps        550 ps      420 ps      400 ps
   Descriptor                      445 ps      400.5 ps        400 ps      570 ps      543 ps
   Other ports, phase to the ICG   445 ps      400.5 ps        400 ps      570 ps      543 ps
   AXI4-Lite (2 ns)                1,110 ps    999.1 ps        1,000 ps    970 ps      924 ps
   Every port in shift (10 ns)     4 ns        4 ns            4 ns        5,970 ps    5,686 ps
   ==============================  ==========  ==============  ==========  ==========  ==========

The reset pins' bound (section 4) follows the east-edge input: 1,000 - 400 - 30 = 570 ps, against 636 ps at 900 MHz.

The macros' power follows the clock: 3 mW x 1.111 = 3.34 mW for each two-port macro and 2 mW x 1.111 = 2.23 mW for
each 256x64 macro, rounded up, 44.5 mW for the 14 against 40 mW. Static IR drop stays at most 3% a rail (18.9 mV at
SS). The workload power at SS is reported beside release 1.1's 120.09 mW (run R15); with the clock and the macros it
is expected about 11% higher, as most of it is switching.

Every other target is the 900 MHz grade's: release 1.0's outline (die area at most 24,945.5 um2), 56% utilization by
the project's own check, signals on M1 to M7 and power on M8 and M9, SLVT at most 25% of the cells, 16 chains within
5%, the BIST run of all 14 macros under 30,000 cycles and passing on the routed netlist, a miss latency of at most 4
cycles and a first replay of at most 5, a page time of at most 1,056 cycles, and one flat block of about 50,000
cells with 14 collared macros. The latencies and the page time are counted in cycles, so the same RTL meets them at
either clock.

17.2 Implementation
-------------------

Release 1.1's layout, timed with the grade's constraints (run R16), missed by 53 ps on 20 logic endpoints in the
held counters, the sequencer and the invalidation unit; the fence compare, the copy buffer's buses, the held
queue's reads into replay, the descriptor macros, every port group and the AXI domain passed. So the grade keeps
the RTL (``SLOTS`` = 33, no patch), the floorplan, the macro places and the power grid of release 1.0, and is
synthesized and laid out at its own constraints (run R17). Its flow constraints time ``scan_en`` for hold only,
since no mode times it at the core clock. The SLVT share came out at 3.4% of the cells with the same dont-use
list and repair steps, far under the 25% allowed. A clock schedule that hangs the macros one tree level higher
saved 683 of 3,810 hold cells but cost 18.5 ps of setup and put the macros 49 ps ahead of the registers, and was
not taken.

18 Release 1.3: the descriptor pause
====================================

Release 1.3 adds ``CONFIG.PAUSE``, ``STATUS.QUIET`` and ``STATUS.ACC_IDLE`` (interface specification, sections 4.1
and 4.2) to both grades as a functional ECO on their signed-off layouts: release 1.1's routed layout for the 900 MHz
grade and release 1.2's for the 1 GHz grade. The released ``rtl/``, ``tb/`` and ``design.json`` stay as they are, so
releases 1.0 to 1.2 rebuild unchanged. The RTL and bench changes are patches in ``eco/pause/`` that make applies to
copies in ``build/pause/src/``. The sign-off names are ``pme-pause`` and ``pme-1g-pause``.

18.1 Logic
----------

``PAUSE`` is a register of the AXI domain. It is taken into the core domain by the sequencer's free-slot register,
which already gates every pop, so the pop logic and the descriptor macros' read are unchanged and the pause bound
includes that register's cycle. ``bist_mode`` clears the same register, and it also holds the head refill of the
descriptor queue. ``QUIET`` and ``ACC_IDLE`` are new registers, each computed from registered state: the slot
phases, the request stage of the invalidation unit, the replay stages and count of the held queue, and the fence's
occupancy. The patch changes 14 registers (the free-slot register, the descriptor queue's read pointer and read
flag, and three bits of the AXI read data) and adds 4 (``PAUSE``, the core-domain copy of it, ``QUIET`` and
``ACC_IDLE``).

18.2 Patch
----------

No tool computes a functional patch, so ``eco/pause_patch.py`` derives it from the patched RTL's synthesis at the
grade's constraints. Both netlists are simulated on random patterns, and every register's next state, macro input
and output is compared. Where the patched netlist's cone holds logic that the release lacks, the SMT solver decides.
For each changed or new register, the patched netlist's cone is copied into the release, with every net that the
release already carries reused once the solver has proved it equal. Gates left without a load are removed. The
patched release is then proved against the patched netlist, register by register, before the layout is touched.

.. table:: Patch from each grade's synthesis

   ============================  ========  ========
   Figure                        900 MHz   1 GHz
   ============================  ========  ========
   Registers changed             14        14
   Registers added               4         4
   Gates copied                  83        84
   Release nets reused (proved)  128       128
   Release gates removed         42        41
   Nets made                     87        88
   Nets on the new cells' pins   214       214
   ============================  ========  ========

18.3 Targets of the ECO
-----------------------

The ECO's own targets follow from the patch above. Cells added are the patch's gates and flops (87 and 88), with
half as many again for the buffers and sizes that timing repair may add on the new nets: at most 130 and 132.
Cells removed are the patch's dead gates: at most 42 and 41. No released cell may move. Nets routed again are
those on the new cells' pins (214), the removed gates' inputs (about 100), and the new flops' clock, scan input,
scan output and scan enable (16), about 330, with the same room for repair and for neighbours that the router
moves: at most 450. Every target of the grade still holds, the latencies and the page time included.

.. table:: Targets of the ECO

   ==================  ========  ========
   Figure              900 MHz   1 GHz
   ==================  ========  ========
   cells_added         <= 130    <= 132
   cells_removed       <= 42     <= 41
   cells_moved         0         0
   nets_rerouted       <= 450    <= 450
   ==================  ========  ========

18.4 Layout
-----------

``eco/pause_edit.tcl`` reads the released routed database, removes the fill, creates the patch's cells and nets,
rewires the changed registers' D pins and deletes the dead gates. Each new cell starts at the centre of the placed
cells on its nets and is legalized with every released cell locked. Each new flop is the scan twin of its
synthesized flop. It takes the clock leaf of the nearest released register of its clock, and is stitched into the
chain after the nearest released scan flop, so that four chains grow by one flop and the 16 stay within 5%. Timing
repair then runs with every released cell and net held, so only the new cells are sized and only their nets
buffered. Only the nets whose pins changed lose their wires, and the router's incremental passes route them again.
Antennas are checked, fill is placed again, and the power grid and the M8 and M9 straps are not touched.

The new registers load two released nets that are already near critical: the replay stage's valid flag and the
core domain's reset buffer tree. Those nets are rerouted with their new pins and keep their drivers.

19 Release 1.4: spare cells
===========================

A block that is taped out carries spare cells, so that a later functional fix changes only the metal and via
layers. Neither grade has any: the ECOs of releases 1.1 and 1.3 added and removed cells. Release 1.4 puts clusters
of spare cells into the routed layouts of release 1.3 of both grades. The function, RTL, bench, netlist function and
every target of each grade are those of release 1.3, and the next functional change is made on this base as a
metal-only ECO. The sign-off names are ``pme-spare`` and ``pme-1g-spare``.

The spare cells serve no function of releases 1.0 to 1.3. They are not part of the design's size (about 50,000
cells), and every figure of this plan, the README and the records counts them apart from the design's cells.
Releases 1.0 to 1.3 keep no spare cell and rebuild unchanged.

19.1 Mix
--------

Every cluster holds the same 14 cells, listed below with the reason for each.

.. table:: Cells of one cluster

   ==================  ========  ==========================  ======================================================
   Kind                Count     Cell                        Reason
   ==================  ========  ==========================  ======================================================
   Scan flop           2         ``SDFHx1_ASAP7_75t_R``      a fix that adds state can still join a chain; the scan
                                                             swap's cell, so the same as every design register
   Inverter            2         ``INVx1_ASAP7_75t_R``       polarity, and the commonest gate of a small fix
   NAND2               2         ``NAND2x1_ASAP7_75t_R``     the commonest gates of a small fix
   NOR2                2         ``NOR2x1_ASAP7_75t_R``      the commonest gates of a small fix
   AOI22               1         ``AOI22x1_ASAP7_75t_R``     compare and select logic in one cell
   OAI22               1         ``OAI22x1_ASAP7_75t_R``     compare and select logic in one cell
   XOR2                1         ``XOR2x1_ASAP7_75t_R``      compare and parity
   Buffer              1         ``BUFx2_ASAP7_75t_R``       a longer net to the change
   Tie-high, tie-low   1 each    ``TIEHIx1``, ``TIELOx1``    hold the spare inputs
   ==================  ========  ==========================  ======================================================

Each cell is the kit's smallest of its kind that is not on the design's don't-use list (``*xp*`` and ``*x1p*``
bar the smaller and fractional sizes), except the flop. ``SDF*`` is on that list only to keep scan flops out of
synthesis, and ``SDFHx1`` is the cell that the scan swap puts in (section 16), so the spare stage names it and the
project's own check fails on any other flop cell. The flavour is RVT, the one that most released logic cells have
(53,672 of 58,917 in the 900 MHz grade and 54,619 of 61,713 in the 1 GHz grade, fill and taps not counted), so the
SLVT share falls slightly.

A spare NAND2 or NOR2 with one input left on its tie is an inverter, an AOI22 with one pair held at 0 is a NAND2
and with one input of each pair held at 1 a NOR2, and an OAI22 the other way round. The mix was checked against the
pause ECO's patch (section 18.2), the one functional change that the block has had. Every gate kind of that patch,
from either grade's synthesis, is made from the spare kinds as listed below, so the mix is kept. Three kinds need
one more NAND2, NOR2 or XOR2 than a cluster holds, and take it from a neighbouring cluster, which is at most about
50 um away.

.. table:: Gate kinds of the pause patch made from spare cells

   ==========  =======  =======  ===========================================================  ==========
   Kind        900      1 GHz    Made from spares                                             Clusters
   ==========  =======  =======  ===========================================================  ==========
   INV         19       16       INV                                                          1
   BUF         2        0        BUF                                                          1
   NOR2        2        3        NOR2                                                         1
   AND2        5        10       NAND2, INV                                                   1
   OR2         5        2        NOR2, INV                                                    1
   AND3        2        2        NOR2(NAND2(a, b), INV(c))                                    1
   OR3         2        1        NAND2(NOR2(a, b), INV(c))                                    1
   AND4        7        8        NOR2(NAND2(a, b), NAND2(c, d))                               1
   OR4         2        4        NAND2(NOR2(a, b), NOR2(c, d))                                1
   AND5        9        7        AND4 with its NOR2 fed by NAND2(c, INV(NAND2(d, e))),         1
                                 the AOI22 as the third NAND2
   OR5         1        0        the dual of AND5, the OAI22 as the third NOR2                1
   AO32        6        9        INV(AOI22(a1, INV(NAND2(a2, a3)), b1, b2))                   1
   AO33        2        2        INV(AOI22(a1, a2 a3, b1, b2 b3)), the two ANDs as NAND2      1
                                 and INV, one INV a NOR2
   AO222       0        1        NAND2(AOI22(a1, a2, b1, b2), NAND2(c1, c2))                  1
   AO332       1        1        NAND2(AOI22(a1, a2 a3, b1, b2 b3), NAND2(c1, c2)): four      2
                                 NAND2, two INV
   AOI211      1        1        AOI22(a1, a2, INV(NOR2(b, c)), 1)                            1
   OA21        0        1        INV(OAI22(a1, a2, b, b))                                     1
   OA211       7        6        NOR2(NOR2(a1, a2), NAND2(b, c))                              1
   OA332       3        2        the dual of AO332: four NOR2, two INV, OAI22                 2
   OAI22       3        3        OAI22                                                        1
   FA          4        5        sum XOR2(XOR2(a, b), c), carry INV(AOI22(a, b, c, a ^ b))    2
   DFFHQN      4        4        SDFHx1 with SE and SI on the tie-low, QN as the output       1
   ==========  =======  =======  ===========================================================  ==========

The counts are the patch's gates and flops of each grade (87 and 88, section 18.2), before timing repair, by kind
regardless of size and flavour.

19.2 Places
-----------

Every standard-cell site must lie within 25 um, along x plus along y, of a cluster's centre. A regular grid alone
cannot give that here: the copy-buffer row and its halos block a band about 38 um high, and its pin channels keep
only about 4 um of sites, whose middles are about 19 um from the nearest open row. So ``eco/spare_sites.py`` derives
the places from release 1.3's routed DEF by query, from its rows and macro places:

- Every gap of at most 10 um between two facing macro edges, or between a macro edge and the core's, that holds
  sites is a channel. There are 15: the four pin channels of the copy-buffer row, the channels of the held queue's
  2 by 2 block and its west edge, the gaps from the held queue and the descriptor macros to the copy-buffer row,
  and the gap between the two descriptor macros. The 1.2 um gaps between back-to-back macros hold no site.
- A place stands at each end of every channel, stepped out along it to the first site and 1 um further, so just
  outside the macro band. The 30 ends merge where they lie within 6 um of each other, at the crossings of the held
  queue's block and beside the descriptor macros, into 21 places.
- A staggered grid covers the open rows: rows of places 16 um apart, places 32 um apart along a row, and alternate
  rows offset by 16 um. A grid place that falls off the rows (on a macro or halo), inside a channel, or within 6 um
  of a channel place is dropped, which leaves 30.
- The pitch is the largest of 25 um down to 12 um in steps of 0.5 um whose places bring every site within 24 um of
  one, which leaves 1 um of the 25 um to the legalizer. The largest that does is 16 um, and the farthest site is
  then 23.86 um from its place.

The floorplan is the same in both grades, so both get the same 51 places and 714 spare cells, 1.4% of the design's
cells. The places are listed in ``build/pme_spare/sites/sites.txt`` (``make spare-sites``).

19.3 Connection
---------------

Every spare input is tied through its cluster's tie cells and every spare output is left open. The inputs of the
NAND2s and the AOI22 go to the tie-high, all others to the tie-low. The spare flops' data, scan input and scan enable
are tied low, and they join no scan chain, so the 16 chains keep their lengths. Each spare flop takes ``core_clk``
from the nearest leaf of the existing tree: a net driven by a clock buffer that clocks registers and reaches the
``core_clk`` port through buffers alone, so no gated or divided clock is taken. A flop whose clock pin carries no
clock would be reported by the timer's setup check, and a later fix then needs no clock routing. No clock tree cell
is changed or moved.

19.4 Cost
---------

The figures below follow from the libraries' views at SS and from the places, before any run.

.. table:: What the spare cells add, each grade

   ==========================  ============================================================  ==============
   Figure                      Derivation                                                    Value
   ==========================  ============================================================  ==============
   Cells                       51 clusters x 14                                              714
   Cell area                   51 x 1.793 um2 (6.642 um of row a cluster)                    91.5 um2
   Utilization                 91.5 um2 over the core's 24,203.6 um2                         +0.38 points
   Clock pins                  102 flops x 0.448 fF (``SDFHx1`` clock pin)                   45.7 fF
   Clock power                 pins and about 2 um of wire a flop at 0.63 V, and the
                               flops' own clock power of about 0.6 fJ a cycle, at 900 MHz    about 0.09 mW
   Leakage at SS               51 x 11.6 nW, the mean over input states                      0.6 uW
   ==========================  ============================================================  ==============

The clock power is 0.07% of the workload's 120 mW and the leakage far less, so every power and IR-drop target keeps
its margin. The clock tree gains 102 sinks on about a quarter of its 220 leaves, one to four a leaf. Each adds
0.45 fF and a short wire to a leaf that already drives about 50 flops, which delays the leaf by well under 1 ps,
more where two clusters share a leaf or a cluster lies far from the nearest leaf.

19.5 Targets of the release
---------------------------

The release's own targets follow from the places above. Cells added are exactly the 714 spare cells, and no cell
is removed or moved. Nets routed again are bounded by those that the spares need or displace:

- the tie nets, two a cluster: 102;
- the clock leaves that take spare flops, at most one a flop: 102;
- released nets whose wires cross a spare cell's pins or obstructions on M1, V1 and M2. Only the flop and the XOR2
  have M2 and V1 obstructions, and the other spare cells lie on free sites, whose M1 holds no wire. A row carries
  six M2 tracks between its rails, so the 153 flops and XOR2s displace at most 918 nets;

in all at most 1,122, with 30% more for neighbours that the router moves (the pause ECO's router moved 21% and 28%
more nets than it had routed again): at most 1,460.

.. table:: Targets of the release, each grade

   ==================  ==========
   Figure              Target
   ==================  ==========
   cells_added         714
   cells_removed       0
   cells_moved         0
   nets_rerouted       <= 1,460
   ==================  ==========

Every target of the grade still holds: timing in all three modes at both corners, the latencies and the page time,
the BIST run, IR drop, the SLVT share, the chains and the outline.

19.6 Layout
-----------

``eco/spare_edit.tcl`` reads each grade's release 1.3 routed database and removes the fill. Each cluster's cells are
set in two rows about its place and legalized with every released cell locked, so they take the nearest free
sites. The tie nets are made and every spare input tied, and each spare flop is joined to its leaf. A released net
loses its wires only where one of them, on M1, V1 or M2, overlaps or comes within the layer's spacing of a spare
cell's pin or obstruction. The new nets, the leaves that took flops and those displaced nets are routed again by the
router's incremental passes, antennas are checked, and fill is placed again. The power grid and the M8 and M9
straps are not touched.

20 Release 1.5: logic repairs
=============================

Verification of release 1.4 against the interface specification found three faults of the logic and one timing
exception with an untrue reason (design review, findings V1 to V4). Release 1.5 repairs all four on both grades.
The RTL and bench changes are the patches in ``eco/repair/``, which make applies after those of ``eco/pause/`` to
copies in ``build/repair/src/``, so the released ``rtl/``, ``tb/`` and ``design.json`` stay as they are and
releases 1.0 to 1.4 rebuild unchanged. The sign-off names are ``pme-repair`` and ``pme-1g-repair``.

20.1 Logic
----------

The repairs are listed below with the registers that they add.

.. table:: Repairs of release 1.5

   ======  ===========================================================================  ==================
   Fault   Repair                                                                       New registers
   ======  ===========================================================================  ==================
   V1      a flop in the descriptor queue, set by ``bist_mode`` and cleared only by     1
           the core logic reset, holds the head refill and the pop
   V2      a slot whose release request is still in the MMU request stage is not free,  none
           so the stage takes the slot's entry index and page before the slot can be
           reused
   V3      the end of a page is decided when the later of its entry-written and kind 3  33
           acknowledgements is taken, whatever its list's length, so the final entry
           is never held back; a released page with an empty list waits in a parked
           set outside the replay queues, and a read passes to the next list in the
           cycle in which a newly released page has none
   ======  ===========================================================================  ==================

The new decisions are made from registered state, so the held queue's read select, the held counters' decrement
and the macro read address keep their logic depth. The design has 11,196 registers against release 1.4's 11,162.

20.2 Layout
-----------

A metal-only change on release 1.4's spare cells does not fit. The repair adds 34 flops, a third of the 102
spare flops, and its logic changes reach every slot of the held queue, the held queue's read addresses and
enables and the descriptor macros' chip enable: 1,450 changed compare points, by the trial below, against 510 spare
gates in 51 places. A functional ECO as for release 1.3 does not fit either. A trial of release 1.3's patch script on the 1 GHz grade's release 1.4 netlist, with the spare cells
left out of the comparison and an early version of the repair, found 1,450 changed compare points, 36 of them macro
input pins, which the script does not rewire, against 14 changed registers for the pause (run R35).

Each grade is therefore laid out anew from its repaired netlist by its own flow (sections 12 and 17), with release
1.0's floorplan, macro places, power grid, pins and M9 straps, and release 1.4's spare stage (section 19.6) then
puts the same 51 clusters into the new layout. Release 1.1's hold-cell ECO is not applied to the new 900 MHz
layout, so its hold cells are the flow's, as in release 1.0. The scripts of the hold-cell, pause and spare ECOs stay
as they are, and still build releases 1.1 to 1.4.

20.3 Scan enable
----------------

The shift mode files of release 1.5 (``constraints/repair/shift.sdc`` and ``constraints/1g/repair/shift.sdc``)
hold ``test_mode`` and ``bist_mode`` but leave ``scan_en`` free, so the sign-off times the paths from ``scan_en``
to every scan enable on ``scan_clk`` against the port's 4 ns budget, and the capture paths at the 10 ns period. The
1 GHz grade's flow constraints keep their setup false path from ``scan_en``, whose reason, that the shift mode
times it, is then true.

20.4 Targets
------------

Every target of each grade holds as specified: timing in all three modes at both corners, the latencies and the
page time, the BIST run, IR drop, the SLVT share, the chains and the outline. The frozen check holds the ports,
pins, pin order, outline and M9 layer to release 1.4's layout of the grade. The spare check holds the 51 clusters
of 14 cells, their ties and their cover, as for release 1.4. The three new bench runs must fail on release 1.4's
RTL and pass on the repaired RTL and on both routed netlists.
