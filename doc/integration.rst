.. ============================================================================
.. integration.rst : datasheet for chip integration and test
.. ============================================================================

=====================
Ajuga-PME integration
=====================

1 Block
=======

The block is instantiated once per HBM partition as module ``pme`` with its default parameter (``SLOTS`` = 33). It
is a hard macro of 173.016 by 144.180 um with its own clock tree, signals on M1 to M7, power straps on M8 and M9,
and its supply pins on M9. Every port is registered inside the block, and every ready and valid output is the AND of
two flop outputs (section 4). The ports, messages and registers are specified in the Ajuga-PME interface
specification. This datasheet gives what chip integration and the test team need beyond it.

The block has two grades in one outline and one pin map, for the GPU's two bins: the 900 MHz grade, whose layout
is release 1.1's, and the 1 GHz grade of release 1.2, a layout of its own built from the same RTL (section 12).
Release 1.2 holds both: a clean checkout of it signed off release 1.0's layout, the 900 MHz grade and the 1 GHz
grade and built both packages (run R22). Sections 1 to 11 give the 900 MHz grade; the 1 GHz grade keeps them but
for what section 12 states.

Release 1.3 adds a pause of the descriptor queue and two status bits to both grades, as a functional ECO on the
layouts of release 1.2, and keeps their outline, pins, pin order, clock tree and power grid (section 13). A clean
checkout of it signed off all five layouts of releases 1.0 to 1.3 and built both grades' packages of release 1.3
(run R28). Its figures that differ from release 1.2's are given in section 13.4.

Release 1.4 puts 51 clusters of spare cells into both grades' release 1.3 layouts, so that a later functional fix
can be made on the metal and via layers alone, and keeps their function, outline, pins, pin order, placement,
clock tree and power grid (section 14). Release 1.5 repairs three faults of the logic and times ``scan_en`` in the
shift mode, in new layouts of both grades in the same outline and pin map (section 15). A clean checkout signed off
all nine layouts of releases 1.0 to 1.5 and built both grades' packages of release 1.5 (run R38).

The 900 MHz grade is release 1.1, whose layout is release 1.0's with a hold-cell ECO. The ECO took out 1,460 hold
cells and put 237 of the kit's delay cells (``HB1xp67`` to ``HB4xp67``) in place of chains of them, and left the
logic, the clock tree, the placement of every other cell, the power grid, the pins and the outline as they were.
Unless a figure names another run, the figures below come from run R14, the sign-off of release 1.1 from a clean
checkout (configuration ``pme-eco``), whose layout equals that of run R13. Release 1.0's figures come from run
R12. Figures that rest on the SRAMs' typical-only views are estimates (section 11).

2 Pin map
=========

The signal pins stand on the four edges as listed below, in the order of the floorplan. A span runs along the edge
from the die's lower left corner (x along the south and north edges, y along the west and east edges), in um between
the first and last pin centres. Each tier bus sits on the same span of its edge, so the north and south buses face
each other across the copy-buffer row.

.. table:: Pin map

   ====================================  ======  =====  ====================  =====
   Group                                 Edge    Layer  Span (um)             Pins
   ====================================  ======  =====  ====================  =====
   ``acc_in_*``                          west    M4     1.308 to 28.380       66
   ``acc_out_*``, with the drain pair    west    M4     28.764 to 56.700      68
   ``mmu_req_*``                         west    M4     57.084 to 110.844     130
   ``mmu_ack_*``                         west    M4     111.228 to 114.972    10
   ``mmu_replay_*``                      west    M4     115.404 to 142.908    67
   ``tiera_cmd_*``                       south   M5     11.196 to 31.260      57
   ``tiera_rdata_*``, ``tiera_wdone_*``  south   M5     31.596 to 143.772     531
   ``tiera_wdata``                       south   M7     40.272 to 143.760     512
   ``tierb_cmd_*``                       north   M5     11.196 to 31.260      57
   ``tierb_rdata_*``, ``tierb_wdone_*``  north   M5     31.596 to 143.772     531
   ``tierb_wdata``                       north   M7     40.272 to 143.760     512
   ``scan_in``                           east    M6     1.360 to 8.976        16
   ``scan_out``                          east    M6     9.488 to 17.168       16
   ``test_mode``, ``scan_en``            east    M6     17.680 to 18.192      2
   ``bist_*``                            east    M6     18.704 to 20.240      4
   ``core_clk``                          east    M6     20.752                1
   ``core_rst_n``, ``axi_rst_n``         east    M6     21.264 to 21.776      2
   ``axi_clk_phase``                     east    M6     22.288                1
   ``desc_*``                            east    M6     22.800 to 88.720      130
   ``s_axi_*``                           east    M6     89.232 to 142.864     106
   ====================================  ======  =====  ====================  =====

The write-completion pins of each tier (``wdone``, 9 pins) stand among the read-data pins, between 35.196 and
38.076 um. The 2,819 signal pins of the abstract match the routed layout on edge and layer (``make check-lef``).

The supply pins are listed below. The abstract obstructs M1 to M7 over the whole outline and M8 where the block's
own straps run, and leaves M9 free outside the supply pins.

.. table:: Supply pins

   =====  =====  ======  ==========================================================================
   Net    Layer  Shapes  Use
   =====  =====  ======  ==========================================================================
   VDD    M9     26      0.63 V at SS, strap pins across the whole block, to be joined by the chip's M9
   VSS    M9     25      ground, interleaved with VDD
   =====  =====  ======  ==========================================================================

3 Clocking
==========

The chip drives one clock pin, ``core_clk``. The block makes ``axi_clk`` from it with its own clock gate, and scan
shift uses the same pin at 100 MHz. The clocks are listed below.

.. table:: Clocks at the chip

   ==============  ============  =========  ================================================================
   Clock           Pin           Period     Use
   ==============  ============  =========  ================================================================
   ``core_clk``    ``core_clk``  1.111 ns   func and bist modes
   ``axi_clk``     none          2.222 ns   made inside by the clock gate, passes every second core edge
   ``scan_clk``    ``core_clk``  10.0 ns    shift mode, the clock gate then passes every edge
   ==============  ============  =========  ================================================================

The block's clock tree is built and balanced inside the block. The insertion delay from the ``core_clk`` pin to the
registers and the skew between them are listed below. A chip that balances its own tree against the block uses the
insertion delay of the corner it times, which the timing models also give (section 9).

.. table:: Clock tree of the block

   ======  ==================================  ==========================
   Corner  Mean insertion delay, ``core_clk``  Mean insertion, ``axi_clk``
   ======  ==================================  ==========================
   SS      222 ps                              227 ps
   TT      165 ps                              161 ps
   FF      132 ps                              124 ps
   ======  ==================================  ==========================

These insertion delays are those of release 1.0's layout (run R12), whose tree the ECO keeps. The skew between
registers is 16.5 ps at SS and the clock slew at most 34 ps.

``axi_clk_phase`` is the enable of the AXI clock gate, taken without a register. The chip's clock controller drives
it high in the core cycle before each AXI edge, and the AXI4-Lite master takes its clock from the same phase. The
phase is timed like any input on ``core_clk``. It must settle at most 445 ps after the ``core_clk`` edge, and must not
change earlier than that edge, both counted at the block's mean register clock arrival (the reference of every port
budget). The clock gate's setup and hold checks then judge it, and the sign-off times the pin in func and bist mode
against that budget. The timing models carry the pin's setup and hold arcs against ``core_clk`` (at SS and the
tables' smallest slews, 36.6 ps of setup and 14.3 ps of hold on a rising phase, against 35.8 and 15.1 ps in
release 1.0), so a chip times its controller's path into the pin from the models directly.

4 Resets
========

Each domain has its own reset pin, ``core_rst_n`` for the core clock and ``axi_rst_n`` for the AXI clock, both
asynchronous and active low. Each pin passes a two-stage synchronizer of its own domain. One flop after the
synchronizer resets the domain's logic and a second makes its port enable, which every ready and valid output of the
domain is ANDed with. The sequence is listed below in edges of the domain's own clock, with edge 1 the first that
samples the pin's new level.

.. table:: Reset sequence of each domain

   ======  ===========================================  ===========================================
   Edge    Assertion                                    Release
   ======  ===========================================  ===========================================
   1       first stage takes the low level              first stage takes the high level
   2       synchronized level low                       synchronized level high
   3       logic reset and port enable fall             logic leaves reset, port enable stays low
   4       logic cleared                                port enable rises
   5       no transfer                                  first transfer can complete
   ======  ===========================================  ===========================================

The chip keeps the rules below.

1. At power-on both pins are asserted together for at least 4 edges of each clock, so that the epoch starts at 0.
   ``axi_clk_phase`` must toggle meanwhile, or the AXI domain sees no edge.
2. A core reset alone is asserted only with the partition's translated traffic stopped (interface specification,
   section 8.2). After its release the block sends an abort to the MMU and takes no access or descriptor until the
   abort is acknowledged.
3. An AXI reset alone resets the AXI4-Lite master with it (interface specification, section 8.4). The core domain
   continues.
4. A core reset and an AXI reset overlap only at power-on or while no tier reply and no MMU acknowledgement is
   outstanding. The block restarts the epoch at 0 at every core clock edge at which the logic of both domains is in
   reset, other than edge 3 of the core release, so after such an overlap replies from before the reset are taken
   as current if the epoch was 0 (interface specification, section 8.3).

5 Modes
=======

The mode is set by three static test pins, as listed below. They change only while the block is idle between
modes, never within a mode.

.. table:: Modes and test pins

   =======  =============  ===========  =============  ================================================
   Mode     ``test_mode``  ``scan_en``  ``bist_mode``  Function
   =======  =============  ===========  =============  ================================================
   func     0              0            0              normal operation
   shift    1              1            0              scan shift at 100 MHz
   capture  1              0            0              one capture edge of the scan test
   bist     0              0            1              memory BIST at 900 MHz, functional ports closed
   =======  =============  ===========  =============  ================================================

Entry to and exit from each test mode follow the steps below.

1. Scan test. With the clock stopped, ``test_mode`` goes to 1, then ``scan_en`` to 1. Shift and capture alternate
   (section 7). After the test both resets are asserted together as at power-on, then ``test_mode`` and ``scan_en``
   return to 0 before the release, because the scanned state means nothing to the function.
2. BIST. With both domains out of reset and idle, ``bist_mode`` goes to 1, and ``acc_in_ready`` and ``desc_ready``
   fall. The run follows section 6. Afterwards ``bist_mode`` returns to 0 and a core reset is applied, because the
   macros then hold test patterns.

6 Memory BIST
=============

The BIST controller tests all 14 macros at once with March C- in two data backgrounds, solid and checkerboard. The
twelve two-port macros share one bus and the two single-port macros another. The procedure is as follows.

1. Enter the bist mode (section 5) and wait 10 core cycles.
2. Raise ``bist_start`` and hold it high. The run starts when the controller is idle.
3. Wait for ``bist_done``. The run takes 5,124 core cycles from ``bist_start`` (the bench of run R14, also on
   the routed netlist of release 1.1), within the specification's 30,000.
4. Read ``bist_fail``, high if any macro failed, and the register ``BIST_FAIL`` (offset 0x01C) over AXI4-Lite for the
   failing macro. Both hold while ``bist_start`` stays high.
5. Lower ``bist_start``. ``bist_done`` and ``bist_fail`` fall, and ``BIST_FAIL`` holds until the next run starts.

The fail bits, their macros and places are listed below. The place is the lower left corner of the macro in the
routed layout, in um from the die's origin. ``make handoff`` writes the same map as ``bist_map.csv``, traced from
each fail bit through the routed netlist to its macro.

.. table:: BIST map

   ===  ==========================================  ====================  =================================  ===============
   Bit  Instance                                    Macro                 Contents                           Place (x, y)
   ===  ==========================================  ====================  =================================  ===============
   0    ``copy.buffer[0].memory.macro``             fakeregfile_128x64    copy-buffer bytes 0 to 7           40.770, 56.160
   1    ``copy.buffer[1].memory.macro``             fakeregfile_128x64    copy-buffer bytes 8 to 15          57.132, 56.160
   2    ``copy.buffer[2].memory.macro``             fakeregfile_128x64    copy-buffer bytes 16 to 23         66.690, 56.160
   3    ``copy.buffer[3].memory.macro``             fakeregfile_128x64    copy-buffer bytes 24 to 31         83.052, 56.160
   4    ``copy.buffer[4].memory.macro``             fakeregfile_128x64    copy-buffer bytes 32 to 39         92.610, 56.160
   5    ``copy.buffer[5].memory.macro``             fakeregfile_128x64    copy-buffer bytes 40 to 47         108.972, 56.160
   6    ``copy.buffer[6].memory.macro``             fakeregfile_128x64    copy-buffer bytes 48 to 55         118.530, 56.160
   7    ``copy.buffer[7].memory.macro``             fakeregfile_128x64    copy-buffer bytes 56 to 63         134.892, 56.160
   8    ``held_queue.memory[0].entries.macro``      fakeregfile_128x64    held headers, entries 0 to 127     7.290, 75.600
   9    ``held_queue.memory[1].entries.macro``      fakeregfile_128x64    next pointers, entries 0 to 127    23.652, 75.600
   10   ``held_queue.memory[2].entries.macro``      fakeregfile_128x64    held headers, entries 128 to 255   7.290, 34.560
   11   ``held_queue.memory[3].entries.macro``      fakeregfile_128x64    next pointers, entries 128 to 255  23.652, 34.560
   12   ``desc_queue.bank[0].memory.macro``         fakeram_256x64        descriptor bits 63 to 0            152.982, 28.080
   13   ``desc_queue.bank[1].memory.macro``         fakeram_256x64        descriptor bits 127 to 64          152.982, 75.600
   ===  ==========================================  ====================  =================================  ===============

7 Scan
======

Every flop of the block is a mux-D scan flop except the four stages of the two reset synchronizers, which are left
out so that a scan load can never reach a domain's reset. The 11,154 scan flops form 16 chains, from ``scan_in[i]``
to ``scan_out[i]``, stitched by location. The ASAP7 scan flop has only an inverting output, so every stage inverts.
The chains are listed below.

.. table:: Scan chains

   ========  ======  ============================================
   Chain     Flops   Output against the bit shifted in
   ========  ======  ============================================
   0 to 6    697     inverted
   7         698     true
   8 to 14   697     inverted
   15        698     true
   ========  ======  ============================================

The protocol is as follows.

1. Shift. ``test_mode`` and ``scan_en`` at 1, ``bist_mode`` at 0, and ``core_clk`` at up to 100 MHz. Every flop
   shifts on the rising edge, and the AXI clock gate passes every edge. A chain loads in 698 edges.
2. Capture. ``scan_en`` falls with the clock stopped, one ``core_clk`` pulse captures, and ``scan_en`` rises again
   before the next shift. ``test_mode`` stays at 1. The capture edge is timed only at the shift clock's period, so
   the scan test is not at speed. Each change of ``scan_en`` must settle before the next ``core_clk`` edge, within
   the 4 ns budget of item 3 on the 10 ns clock. The shift constraints of releases 1.0 to 1.4 hold ``scan_en`` at
   1 and do not time this change. Those of release 1.5 time it (section 15.2).
3. The scan inputs and outputs have a budget of 4 ns on the 10 ns clock. ``scan_out`` is unknown after a functional
   reset until the first shift, since scan flops have no reset.

``make handoff`` writes the order of every chain, one flop a line from the scan input, as ``scan_chains.txt``,
traced through the routed netlist. The routed netlist's chains are shifted through in simulation by
``make own-checks`` (scan-shift).

8 Power and IR drop
===================

The block's supply is 0.63 V at SS. Its workload power is 120.1 mW at SS, of which 2.1 mW is leakage. The
macros' share rests on the specification's estimates of 3 mW per two-port and 2 mW per 256x64 macro and on their
typical-only views, so the figure is an estimate. The static IR drop inside the block is 1.79% on VDD and 1.68% on VSS at SS, with ideal supplies at the block's M9
pins. The specification allows 3% per rail, shared between the levels because their drops add. The chip's grid must
therefore deliver the supply at the block's M9 pins within 1.2% on VDD and 1.3% on VSS, or the chip must budget the
two levels otherwise.

9 Views and constraints
=======================

Each release's package holds the files below, with a ``MANIFEST`` that names the release and the commit it was
built from and gives each file's size and SHA-256. ``make handoff`` builds the current release's (section 15.3);
release 1.1's layout is packaged by ``make RELEASE=1.2 handoff`` into ``build/pme_eco/handoff/``. Nothing of it is
committed.

.. table:: Hand-off package

   ==================================  ===========================================================================
   File                                Contents
   ==================================  ===========================================================================
   ``pme.gds``                         layout with the cells' layouts, the SRAMs as empty cells
   ``pme.lef``                         abstract: pins, M9 supply pins, obstructions on M1 to M7 and M8's straps
   ``pme_slow.lib``                    timing model at SS, functional mode
   ``pme_typical.lib``                 timing model at TT, functional mode
   ``pme_fast.lib``                    timing model at FF, functional mode
   ``pme.v``                           scan-inserted routed netlist
   ``pme.spef``                        parasitics of the routed block, one extraction for every corner
   ``pme_func.sdc``                    standalone constraints of the functional mode
   ``pme_shift.sdc``                   standalone constraints of scan shift
   ``pme_bist.sdc``                    standalone constraints of the BIST mode
   ``scan_chains.txt``                 chain order, one flop a line from each scan input
   ``bist_map.csv``                    fail bit, macro, contents and place of each macro
   ==================================  ===========================================================================

The views go together as listed below.

.. table:: Views by use

   ===================================  =============================================================================
   Use                                  Files
   ===================================  =============================================================================
   Chip floorplan and routing           ``pme.lef``, then ``pme.gds`` at the merge
   Chip timing, block as a hard macro   ``pme_slow.lib``, ``pme_typical.lib``, ``pme_fast.lib`` with the chip's SDC
   Timing of the block alone            ``pme.v``, ``pme.spef`` and the SDC of the mode, one corner a session
   Scan and BIST test                   ``scan_chains.txt``, ``bist_map.csv``, ``pme_shift.sdc``, ``pme_bist.sdc``
   ===================================  =============================================================================

The timing models are written from the functional mode's constraints, with ``test_mode``, ``scan_en`` and
``bist_mode`` held at 0, so these three pins have no timing arcs. Each corner's model is written in a session of
its own, without the constraints' driving cell, so that the chip times its own drivers into the block's pins. The
same models serve the chip's timing of the other two modes. In BIST mode the ports keep the clocks and budgets of
the functional mode, and the BIST controller runs inside the block. In scan shift the chip times ``scan_in`` and
``scan_out``, whose arcs the models keep, against its scan clock of 10 ns, and the other ports stay static. The
standalone SDC of each mode states the block's own budgets in plain numbers for either use.

The standalone SDC files are written by ``make sdc`` from the routed database after the clock tree, from the mode
files in ``constraints/``, which remain the source for sign-off. They hold the clocks with the generated AXI clock
on the clock gate's output pin, the uncertainty, the derates, the case analysis, the port delays as numbers, the
drivers, the loads and the two reset exceptions, each under its reason. The port delays are grouped as in the mode
files, by interface and clock (access, MMU, tier A, tier B, descriptor, AXI4-Lite, and the clock phase with the
test pins), each group under its label. A group has one command for each direction and for each of ``-max`` and
``-min``, and a bus whose bits all share a command is named once (``tiera_rdata_data[*]``). In shift mode every
port is in one group on ``scan_clk``. The drivers and the loads are one command each, over every input and every
output. Every port delay counts from the clock arrival at one register of the block's
tree, named by ``-reference_pin``, the register nearest the mean arrival at both SS and FF (``seq.free_slots[3]``
for ``core_clk`` and ``regs.s_axi_rdata[25]`` for ``axi_clk``). The reset pins also get a zero input delay, which
the mode files leave out, so that a timer counts their synchronizers' first stages as constrained, on two lines of
their own. The files of release 1.1 are listed below, and those of release 1.0 have the same lines.

.. table:: Standalone SDC files of release 1.1

   =================  ======  ===========  ===================  ======================
   File               Lines   Port groups  Port delay commands  One-bit delays in them
   =================  ======  ===========  ===================  ======================
   ``pme_func.sdc``   181     7            28                   5,632
   ``pme_shift.sdc``  130     1            4                    5,632
   ``pme_bist.sdc``   181     7            28                   5,632
   =================  ======  ===========  ===================  ======================

``make sdc-check`` reads each file back in OpenSTA on the routed netlist and its extraction, with the kit's
libraries unchanged and one corner a session. It fails on any message while the file is read, on any finding of
``check_setup``, and on any of the 11,172 registers that is left without a clock or without a setup check at a data
pin that no case analysis holds. The worst slack of that read-back on the layout of release 1.1 is listed below
beside the sign-off's of run R13. On release 1.0's layout (run R12) the worst paths are the same as with the earlier
files of one port bit a line, which were read with a copy of the libraries that took the clock gate's condition
off. Both sets of files, written out again once by
OpenSTA's ``write_sdc`` outside ``make``, give the same constraints but for the case analysis of ``test_mode`` in
shift mode. For another layout of the block, such as an ECO, the make variables ``BUILD`` and ``SDC_SIGNOFF`` name
its folder and its sign-off run.

.. table:: Worst slack with the standalone SDC of release 1.1, against the sign-off of run R13 on the same layout

   ======  ======  ==============  ==============  ==============  ==============
   Mode    Corner  Setup           Sign-off setup  Hold            Sign-off hold
   ======  ======  ==============  ==============  ==============  ==============
   func    SS      +65.2 ps        +66.9 ps        +15.8 ps        +14.3 ps
   func    TT      +178.2 ps       +180.0 ps       +12.6 ps        +12.0 ps
   func    FF      +229.8 ps       +229.8 ps       +6.4 ps         +5.4 ps
   shift   SS      +589.6 ps       +590.0 ps       +15.8 ps        +14.3 ps
   shift   TT      +606.4 ps       +606.6 ps       +12.6 ps        +11.7 ps
   shift   FF      +615.3 ps       +615.5 ps       +6.4 ps         +5.3 ps
   bist    SS      +65.2 ps        +66.9 ps        +15.8 ps        +14.3 ps
   bist    TT      +178.2 ps       +180.0 ps       +12.6 ps        +12.0 ps
   bist    FF      +237.7 ps       +238.5 ps       +6.4 ps         +5.4 ps
   ======  ======  ==============  ==============  ==============  ==============

The differences, within 2 ps, come from two sources. The sign-off extracts its own parasitics for each corner, and
picks the reference register for each corner alone, where one SDC must serve all three. On release 1.0's layout
(run R12), the same read-back with the sign-off's parasitics and its SS reference register gave the sign-off's
+67.2 and +14.6 ps exactly. That comparison was not repeated on release 1.1's layout. Shift
mode's worst setup path is the reset pins' maximum delay of 636 ps. Its ``scan_clk`` paths have about 5.4 ns of
slack.

In scan shift the mode files hold ``test_mode`` at 1, and its one load in the routed netlist is the AXI clock
gate's SE pin. The kit's Liberty gives the gate's falling arc the condition ``(ENA) + (!ENA * SE)``, which SE at 1
makes true, and OpenSTA then drops the gate's unconditional rising arc, so no rising edge reaches the 138 registers
behind the gate. ``pme_shift.sdc`` therefore leaves ``test_mode`` free, with the reason written in its case
analysis. The pin's budget of 4 ns then times the gate's setup and hold on SE, with 5.7 ns and 159 ps of slack in a
read-back session at SS, and a free pin can only add paths. The fault case of ``make sdc-check-fault`` puts the
case analysis back, and the read-back at SS then fails with 160 registers untimed, 137 of those behind the gate and
23 core registers whose scan input comes from them. A generated clock on the gate's output, mastered by
``scan_clk``, was tried as well. It times the registers, but OpenSTA finds no rising path through the gate for its
source latency and starts it at 0 ps, which gives false hold violations of down to -52.3 ps at SS between the two
clocks.

10 Chip-level rules
===================

The chip must keep the rules below, which the block relies on.

1. ``axi_clk_phase`` and the AXI4-Lite master follow section 3.
2. Both resets are asserted together at power-on, a core reset alone only with the partition's traffic stopped, and
   the two overlap at no other time while a tier reply or an MMU acknowledgement is outstanding (section 4).
3. The MMU keeps the rules of section 6.3 of the interface specification, and the logic after ``acc_out`` answers
   the drain of section 5.4.
4. The static test pins change only between modes (section 5).
5. The chip's supply drop at the block's M9 pins stays within the share of section 8.

11 Known limits
===============

The limits below are known and stated in the run records.

.. table:: Known limits

   ====================================  =========================================================================
   Limit                                 Effect
   ====================================  =========================================================================
   SRAM views typical only               macro timing carries a 10% derate, and macro paths, power and IR drop
                                         are estimates
   IR drop with ideal supplies           the chip's grid drop at the M9 pins comes on top (section 8)
   Page time and the MMU's delivery      the page time of 1,044 cycles (run R06) holds where the MMU delivers a
                                         page's kept-back old translations within about 192 cycles of its entry
                                         write, and later delivery lengthens it (run R07, 1,062 on one seed)
   Compare points on random cycles       the sign-off's rtl check rests 5 of 36,820 compare points (bits of
                                         ``seq.free_slots``) on 20,000 random cycles, not a proof
   Scan capture                          timed at the shift period only, no at-speed capture
   Clock gate in shift mode              OpenSTA with the kit's unchanged Liberty passes no rising edge through
                                         the AXI clock gate while ``test_mode`` is held at 1, so
                                         ``pme_shift.sdc`` leaves the pin free, and an SDC that holds it leaves
                                         160 of the block's registers untimed (section 9)
   Hold cells                            1,052 hold cells and 237 delay cells (113.6 um2) remain after the ECO
                                         (run R13). The least hold slack at a macro pin is +9.9 ps at FF
                                         in the sign-off, 0.1 ps under the margin that the ECO kept before
                                         routing, and no endpoint fails
   Hold in the chip's flat timing        the block's hold was timed with the block alone (worst +5.3 ps at FF
                                         for release 1.1, run R14); the chip's flat timing with both netlists
                                         was not run here, and hold inside a block can read a few ps worse
                                         there, so the 900 MHz grade's margin is thin: time its hold flat
   DRC windows                           the sign-off's DRC deck runs on 54 of the die's 270 windows in each
                                         draw, and five draws (run R13) left 69 of the 237 delay cells
                                         outside every checked window
   ====================================  =========================================================================

12 The 1 GHz grade
==================

The GPU's faster bin runs each partition's engine at 1 GHz. Its grade of the block has release 1.0's outline, die
and core, ports, pin shapes and pin order, and M9 supply straps, so it drops into the place of the 900 MHz grade
in the chip's floorplan: the sign-off's frozen check (configuration ``pme-1g``) holds ports, pins, pin order,
outline and every M9 shape to release 1.0's routed layout. Sections 2 (pin map), 4 to 7 (resets, modes, BIST,
scan) and 10 (chip-level rules) hold for it as written. Inside the outline it is a layout of its own, from the same
RTL synthesized at 1 GHz, with the same floorplan, macro places and power grid; its scan chains and its BIST map
are its own files.

.. table:: Packages by bin

   ===========  ============  =======================================  ========================================
   Bin          Grade         Package                                  Layout
   ===========  ============  =======================================  ========================================
   standard     900 MHz       ``make RELEASE=1.2 handoff``,            release 1.1's (the ECO on release 1.0)
                              ``build/pme_eco/handoff/``
   faster       1 GHz         ``make GRADE=1g RELEASE=1.2 handoff``,   the 1 GHz grade's (runs R17 and R22)
                              ``build/pme_1g/handoff/``
   ===========  ============  =======================================  ========================================

Each package's ``MANIFEST`` names its release (1.2) and its grade. The files are those of section 9, and the views
go together as section 9 lists, but every file of one package belongs to its own grade: the two netlists, scan
chain orders and timing models differ, and a chip must not mix them. The two abstracts ``pme.lef`` are the same
file in run R22, since the grades share outline, pins and M9 straps, and each ``pme.gds`` holds the date of its
writing, so its SHA-256 in ``MANIFEST`` changes from one build to the next.

12.1 Clocks
-----------

.. table:: Clocks of the 1 GHz grade at the chip

   ==============  ============  =========  ================================================================
   Clock           Pin           Period     Use
   ==============  ============  =========  ================================================================
   ``core_clk``    ``core_clk``  1.000 ns   func and bist modes
   ``axi_clk``     none          2.000 ns   made inside by the same clock gate, every second core edge
   ``scan_clk``    ``core_clk``  10.0 ns    shift mode, unchanged
   ==============  ============  =========  ================================================================

``axi_clk_phase`` keeps the scheme of section 3 with the grade's budget: it must settle at most 400 ps after the
``core_clk`` edge at the block's mean register clock arrival.

.. table:: Clock tree of the 1 GHz grade (run R17)

   ======  ==================================  ==========================
   Corner  Mean insertion delay, ``core_clk``  Mean insertion, ``axi_clk``
   ======  ==================================  ==========================
   SS      249 ps                              255 ps
   TT      188 ps                              191 ps
   FF      152 ps                              153 ps
   ======  ==================================  ==========================

The skew between registers is 21.1 ps at SS and the clock slew at most 34 ps. The tree is about 27 ps later than
the 900 MHz grade's at SS, so a chip that carries both grades balances its tree to the grade it builds.

12.2 Port timing
----------------

Every port keeps its 900 MHz budget's share of the period (plan, section 17). The partner's side of each port, as
the chip must meet it, is listed below with the worst setup slack of each group's paths inside the block, from the
flow's extraction by ``make GRADE=1g classes``. The sign-off meets every port in all three modes at SS, TT and FF.

.. table:: Port budgets of the 1 GHz grade

   ==============================  ==========  ==========  ======================================
   Ports                           Clock       Budget      Worst setup slack, SS (run R17)    
   ==============================  ==========  ==========  ======================================
   ``acc_in_*``, ``acc_out_*``     core_clk    450 ps      +79.5 ps
   ``mmu_*``                       core_clk    500 ps      +85.0 ps
   ``tiera_*``                     core_clk    400 ps      +36.1 ps
   ``tierb_*``                     core_clk    550 ps      +31.3 ps
   ``desc_*``                      core_clk    400 ps      +39.5 ps
   ``s_axi_*``                     axi_clk     1,000 ps    +123.2 ps, the AXI domain
   phase and test pins             core_clk    400 ps      more than 200 ps
   every port in shift             scan_clk    4 ns        more than 5 ns
   ==============================  ==========  ==========  ======================================

The reset pins' maximum delay is 570 ps. The standalone SDC files of the 1 GHz grade (``make GRADE=1g sdc``) have the
lines of section 9 with the grade's numbers, and their read-back (``make GRADE=1g sdc-check``) gave the worst slack
below on the grade's routed netlist and flow extraction.

.. table:: Worst slack with the 1 GHz grade's standalone SDC (run R17)

   ======  ===========  ===========  ===========  ===========  ===========  ===========
   Corner  func setup   func hold    shift setup  shift hold   bist setup   bist hold
   ======  ===========  ===========  ===========  ===========  ===========  ===========
   SS      +31.9 ps     +26.2 ps     +492.3 ps    +26.2 ps     +31.9 ps     +26.2 ps
   TT      +137.1 ps    +16.1 ps     +516.6 ps    +16.1 ps     +137.1 ps    +16.1 ps
   FF      +192.5 ps    +9.3 ps      +530.3 ps    +9.3 ps      +192.5 ps    +9.3 ps
   ======  ===========  ===========  ===========  ===========  ===========  ===========

Shift mode's worst setup path is the reset pins' maximum delay.

12.3 Power and IR drop
----------------------

The 1 GHz grade's workload power at SS is 133.6 mW (run R17), 11.3% over the 900 MHz grade's 120.09 mW (run R15),
of which 2.1 mW is leakage and 116.3 mW is counted in the macros, whose estimates the specification raises with the
clock to 3.34 mW per two-port and 2.23 mW per 256x64 macro. The workload runs the bench at the grade's 1.000 ns
period. The static IR drop inside the block is 1.99% on VDD and 1.87% on VSS at SS with ideal supplies at the
block's M9 pins, so the chip's grid must deliver the supply at the pins within 1.0% on VDD and 1.1% on VSS for the
3% of the specification, or budget the two levels otherwise.

12.4 Hold and known limits
--------------------------

The 1 GHz grade's layout holds 3,810 hold cells (321.1 um2) and no delay cells: the hold-cell ECO of release 1.1 was
not applied to it. The least hold slack at FF is +9.2 ps in the sign-off, and the least at a macro pin is +11.7 ps
in the flow's extraction. The known limits of section 11 hold for this grade, but for the hold-cell and DRC-window
rows, which are of release 1.1's ECO.

13 Release 1.3: the descriptor pause
====================================

Release 1.3 adds a pause of the descriptor queue and two status bits to both grades, as a functional ECO on their
routed layouts: release 1.1's for the 900 MHz grade and release 1.2's for the 1 GHz grade. The outline, the pins and
their order, the placement of every released cell, the clock tree and the M8 and M9 straps are those of the
releases, so each grade drops into the same place of the chip as before. The registers and their timing are
specified in the interface specification, sections 4.1, 4.2 and 9.

13.1 Registers
--------------

The new fields are listed below.

.. table:: Register fields of release 1.3

   ========  ================  ======  ==========================================================================
   Offset    Field             Access  Function
   ========  ================  ======  ==========================================================================
   0x004     [8] ``PAUSE``     RW      1 holds every descriptor in the queue; reset 0 by an AXI reset, kept by a
                                       core reset
   0x008     [3] ``QUIET``     RO      1 while the pause is in effect and no page is in flight
   0x008     [4] ``ACC_IDLE``  RO      1 while no access is inside between ``acc_in`` and ``acc_out``
   ========  ================  ======  ==========================================================================

A write that sets ``PAUSE`` takes effect within 2 core clock edges of ``s_axi_bvalid``, and a write that clears it
lets the head descriptor leave at the second edge. Bit 8 of ``CONFIG`` was ignored before release 1.3, so a driver
that writes ``CONFIG`` must now keep it at 0 except to pause.

13.2 Core reset sequence
------------------------

A core reset discards every descriptor, slot, held header, access inside and copy in progress. From release 1.3 the
driver resets the core domain in this order:

1. Write ``CONFIG.PAUSE`` = 1.
2. Poll ``STATUS`` until ``QUIET`` = 1.
3. Stop the partition's translated traffic and the descriptor source.
4. Poll ``STATUS`` until ``ACC_IDLE`` = 1, with ``acc_out_ready`` given.
5. Read ``DESC_COUNT``.
6. Reset the core domain (section 4).
7. Submit again the descriptors that ``DESC_COUNT`` showed queued, the last ones pushed, in their order, and clear
   ``PAUSE`` when the queue may run.

The traffic must not stop before ``QUIET``, because a page ends only after the MMU's second invalidate
acknowledgement, which follows the last access translated through the old entry. An AXI reset during the sequence
clears ``PAUSE``, and the sequence starts again from step 1. The chip rule of section 4, that a core reset alone is
asserted only with the partition's translated traffic stopped, is met by step 3.

13.3 Packages and bins
----------------------

Each grade's package is built from its ECO layout by ``make RELEASE=1.3 handoff`` (900 MHz) and ``make GRADE=1g
RELEASE=1.3 handoff`` (1 GHz), with a manifest that names release 1.3, the grade and the commit. Release 1.2's
packages are still built from the same checkout with ``RELEASE=1.2``.

.. table:: Packages of release 1.3

   =========  ===================  =============================  ==========================================
   Bin        Grade                Layout                         Package
   =========  ===================  =============================  ==========================================
   slower     900 MHz              release 1.1's with the pause   ``build/pme_pause/handoff/``
   faster     1 GHz                release 1.2's with the pause   ``build/pme_1g_pause/handoff/``
   =========  ===================  =============================  ==========================================

The GDS of every release is now written without the time of writing, so its hash repeats from build to build.

13.4 Figures of release 1.3
---------------------------

The figures below are those of the sign-off of each grade's release 1.3 layout in run R28, beside those of the
layout that it starts from in the same run. Every other figure of sections 1 to 12 stays as given there.

.. table:: Release 1.3 against release 1.2, run R28

   ================================  ============  ============  ============  ============
   Figure                            900 MHz, 1.2  900 MHz, 1.3  1 GHz, 1.2    1 GHz, 1.3
   ================================  ============  ============  ============  ============
   Worst setup at SS                 +66.9 ps      +63.1 ps      +33.9 ps      +34.3 ps
   Worst hold at FF                  +5.3 ps       +5.0 ps       +9.2 ps       +9.0 ps
   Cell area                         8,483.9 um2   8,490.0 um2   8,679.7 um2   8,689.0 um2
   Workload power at SS              120.09 mW     120.11 mW     133.62 mW     133.65 mW
   Static IR drop, VDD               1.79%         1.79%         1.99%         1.99%
   Registers                         11,158        11,162        11,158        11,162
   Scan chain lengths                697, 698      697 to 700    697, 698      697 to 699
   ================================  ============  ============  ============  ============

The four new flops are in the chain order file ``scan_chains.txt`` of each package, which replaces release 1.2's.
The worst hold of the 900 MHz grade is still at the input ``desc_data[67]`` into the descriptor queue's write
register, 0.3 ps thinner than in release 1.2, so the margin for a chip's flat timing of section 11 is thinner by
as much.

14 Release 1.4: spare cells
===========================

Release 1.4 puts 51 clusters of spare cells into the routed layout of release 1.3 of each grade, so that a later
functional fix can be made on the metal and via layers alone (plan, section 19). The function, the ports, the
registers, the chains and every timing view's arcs are those of release 1.3. No released cell moved or went, and
the outline, pins, pin order, clock tree and power grid are unchanged. The spare cells are not part of the design's
size and are counted apart in every figure below.

14.1 The spare cells
--------------------

Every cluster holds the 14 cells listed below, all in RVT, the flavour of most of the design's cells. The 51
clusters hold 714 cells, 91.5 um2 in all. Each instance is named ``spare_NN_MEMBER``, with ``NN`` the cluster's
number from 00 to 50 and ``MEMBER`` as listed, so that ``spare_07_nand1`` is the second NAND2 of cluster 7.

.. table:: Members of a cluster

   ==============  =============================  ================================================
   Member          Cell                           Inputs
   ==============  =============================  ================================================
   flop0, flop1    ``SDFHx1_ASAP7_75t_R``         ``D``, ``SI``, ``SE`` tied low; ``CLK`` on a leaf
   inv0, inv1      ``INVx1_ASAP7_75t_R``          tied low
   nand0, nand1    ``NAND2x1_ASAP7_75t_R``        tied high
   nor0, nor1      ``NOR2x1_ASAP7_75t_R``         tied low
   aoi             ``AOI22x1_ASAP7_75t_R``        tied high
   oai             ``OAI22x1_ASAP7_75t_R``        tied low
   xor             ``XOR2x1_ASAP7_75t_R``         tied low
   buf             ``BUFx2_ASAP7_75t_R``          tied low
   tiehi, tielo    ``TIEHIx1``, ``TIELOx1``       drive the nets ``spare_NN_one`` and ``spare_NN_zero``
   ==============  =============================  ================================================

Every spare output is open. The clusters stand at both ends of every macro channel, just outside the macro band,
and on a staggered grid over the open rows, so that every standard-cell site lies within 25 um, along x plus along
y, of a cluster's centre: at most 23.98 um in the 900 MHz grade and 24.16 um in the 1 GHz grade (run R29). The
picture ``runs/pme_spare_clusters.png`` marks them over the core (``make picture-spare``; the 1 GHz grade's is
``runs/pme_1g_spare_clusters.png``).

Each spare flop takes ``core_clk`` from the leaf of the clock tree nearest to it. The 102 flops load 56 of the 219 leaves in
the 900 MHz grade and 62 of the 221 in the 1 GHz grade, up to four flops a leaf, with 45.7 fF of clock pins and
1.6 to 1.7 um of wire a flop on average (22.4 um at most, at the south-east corner). The leaves' arrival moved by at most 2.6 ps at SS
and 1.8 ps at FF. The spare flops stand in no scan chain, so the chain order file
lists release 1.3's chains flop for flop, and after them the count of spare flops, which are on none.

14.2 A metal-only change
------------------------

A functional fix on this base keeps every cell and every base layer and changes only the metal and via layers. The
gates of the fix are taken from the clusters beside the logic that it changes: a spare input is cut from its tie
net and joined to the fix's net, and a spare output is joined to the net that it drives. A NAND2 or NOR2 with one
input left on its tie serves as an inverter, and an AOI22 or OAI22 with a pair held at its tie as a NAND2 or NOR2
(plan, section 19.1). A new register is a spare flop: its ``D`` is joined to the fix's logic, and it can join a
chain by taking ``SI`` from the chain's flop before it and giving ``QN`` to the one after it, with ``SE`` on the
scan enable, so that the chains stay within their 5%. The cluster's tie cells keep holding every spare input that
the fix does not use. Each cluster holds enough for any one gate of the pause ECO of release 1.3; a full adder and
the two largest AND-OR and OR-AND gates take a cell from a neighbouring cluster, at most about 50 um away.

14.3 Packages
-------------

Each grade's package of release 1.4 is built from its spare layout by ``make RELEASE=1.4 handoff`` (900 MHz) and
``make GRADE=1g RELEASE=1.4 handoff`` (1 GHz), with a manifest that names release 1.4, the grade and the commit.
Release 1.3's and release 1.2's packages are still built from the same checkout with ``RELEASE=1.3`` and
``RELEASE=1.2``.

.. table:: Packages of release 1.4

   =========  ===================  =============================  ==========================================
   Bin        Grade                Layout                         Package
   =========  ===================  =============================  ==========================================
   slower     900 MHz              release 1.3's with spares      ``build/pme_spare/handoff/``
   faster     1 GHz                release 1.3's with spares      ``build/pme_1g_spare/handoff/``
   =========  ===================  =============================  ==========================================

The netlist of the package holds the spare cells, and the GDS their layouts. The timing views and the LEF abstract
have the same pins and arcs as release 1.3's.

14.4 Figures of release 1.4
---------------------------

The figures below are those of the sign-off of each grade's release 1.4 layout in run R33, beside those of its
release 1.3 layout in the same run. The spare cells' area and leakage are counted in the sign-off's figures and
shown apart here. Every other figure of sections 1 to 13 stays as given there.

.. table:: Release 1.4 against release 1.3, run R33

   ================================  ============  ============  ============  ============
   Figure                            900 MHz, 1.3  900 MHz, 1.4  1 GHz, 1.3    1 GHz, 1.4
   ================================  ============  ============  ============  ============
   Worst setup at SS                 +63.1 ps      +62.8 ps      +34.3 ps      +33.7 ps
   Worst hold at FF                  +5.0 ps       +4.7 ps       +9.0 ps       +9.1 ps
   Cell area, with the spares        8,490.0 um2   8,581.5 um2   8,689.0 um2   8,780.5 um2
   Utilization                       55.4%         55.7%         56.2%         56.6%
   Workload power at SS              120.11 mW     120.22 mW     133.65 mW     133.77 mW
   Leakage at SS                     2.085 mW      2.086 mW      2.124 mW      2.125 mW
   Clock skew at SS                  16.6 ps       16.6 ps       21.0 ps       21.2 ps
   Static IR drop, VDD               1.79%         1.79%         1.99%         1.99%
   Registers, spare flops            11,162, none  11,162, 102   11,162, none  11,162, 102
   ================================  ============  ============  ============  ============

The worst hold of the 900 MHz grade is still at the input ``desc_data[67]`` into the descriptor queue's write
register, 0.3 ps thinner than in release 1.3, so the margin for a chip's flat timing of section 11 is thinner
by as much.

15 Release 1.5: logic repairs
=============================

Release 1.5 repairs three faults of release 1.4's logic and times ``scan_en`` in the shift mode (plan, section 20).
Each grade is laid out anew from the repaired RTL in release 1.4's outline, with the same ports, pin shapes and
order, macro places, power grid and M9 straps, and with the same 51 clusters of spare cells (section 14.1). The
placement, clock tree and routing inside the outline are new. Its layouts were first signed off in run R35 and
again, byte for byte the same, with every other release's by one ``make signoff`` from a clean checkout in run R38.

15.1 Function
-------------

The interface specification states the repaired behaviour in its sections 4.1, 5.7 and 5.8, with the earlier
releases' noted where it differs. The changes seen at the ports are listed below.

.. table:: Changes seen at the ports

   ==========================================  ===============================================================
   Case                                        Release 1.5
   ==========================================  ===============================================================
   descriptors queued across a BIST run        stay queued until the core reset after the run
   release request behind another request      names the entry index and page of the page that ended, whose
                                               slot stays busy until the request is offered
   held headers of released pages              replay at one a cycle with ``mmu_replay_ready`` high, the
                                               final one and those around another page's release included
   ==========================================  ===============================================================

The registers, the chains' protocol and the BIST procedure are unchanged. The design has 11,196 registers, 34 more
than release 1.4, so the 16 chains hold 699 or 700 flops each, and ``scan_chains.txt`` gives their new order.

15.2 Scan enable
----------------

The shift constraints of release 1.5 leave ``scan_en`` free, so the sign-off times each change of ``scan_en`` at the
scan enables on ``scan_clk`` against the pin's 4 ns budget. The settle time from the pin to the latest scan enable,
measured on each routed layout by ``make repair-scan-enable``, is listed below. A change of ``scan_en`` with the
clock stopped must come at least this long, plus the flop's setup time, before the next ``core_clk`` edge, and the
4 ns budget covers it with margin.

.. table:: Settle time of scan_en, release 1.5 (runs R35, R36 and R38)

   ===========  ==========  ==========  ==================================
   Grade        SS          FF          Hold slack at the scan enables
   ===========  ==========  ==========  ==================================
   900 MHz      392 ps      228 ps      +64.5 ps at SS, +38.6 ps at FF
   1 GHz        1,213 ps    589 ps      +178.2 ps at SS, +81.1 ps at FF
   ===========  ==========  ==========  ==================================

The 1 GHz grade's scan enable tree is slower because its flow constraints leave the pin's setup at the core clock
untimed (plan, section 20.3).

15.3 Packages
-------------

Each grade's package of release 1.5 is built from its new layout with the spare cells by ``make handoff``
(900 MHz, ``build/pme_repair_spare/handoff/``) and ``make GRADE=1g handoff`` (1 GHz,
``build/pme_1g_repair_spare/handoff/``), with a manifest that names release 1.5, the grade and the commit. The netlist, parasitics, GDS,
timing views, chain order and standalone constraints are new, and ``pme_shift.sdc`` leaves ``scan_en`` free. The
LEF abstract is byte for byte release 1.4's in both grades (runs R35, R36 and R38), and the BIST map lists the same
macros at the same places. Release 1.4's packages are still built from the same checkout with ``RELEASE=1.4``
(section 14.3).

15.4 Figures of release 1.5
---------------------------

The figures below are those of the sign-offs of each grade's release 1.5 layout and release 1.4's in run R38,
which equal those of runs R35 and R33. The spare cells are counted in the area and power. The figures of sections 1
to 14 are those of the releases that they name; release 1.5's layouts differ from them in every figure that rests
on placement, and the record of run R38 gives its main figures.

.. table:: Release 1.5 against release 1.4, run R38

   ================================  ============  ============  ============  ============
   Figure                            900 MHz, 1.4  900 MHz, 1.5  1 GHz, 1.4    1 GHz, 1.5
   ================================  ============  ============  ============  ============
   Worst setup at SS                 +62.8 ps      +68.0 ps      +33.7 ps      +34.5 ps
   Worst hold at FF                  +4.7 ps       +7.9 ps       +9.1 ps       +9.2 ps
   Cell area, with the spares        8,581.5 um2   8,730.4 um2   8,780.5 um2   8,762.4 um2
   Utilization                       55.7%         56.4%         56.6%         56.5%
   Workload power at SS              120.22 mW     120.26 mW     133.77 mW     134.14 mW
   Leakage at SS                     2.086 mW      2.080 mW      2.125 mW      2.049 mW
   Clock skew at SS                  16.6 ps       13.8 ps       21.2 ps       19.6 ps
   Static IR drop, VDD               1.79%         1.79%         1.99%         1.99%
   Registers, spare flops            11,162, 102   11,196, 102   11,162, 102   11,196, 102
   ================================  ============  ============  ============  ============

The worst hold of the 900 MHz grade rose to +7.9 ps at FF in the shift mode, so the thin margin for a chip's flat
timing of section 11 is wider in release 1.5, which has not been timed flat either.
