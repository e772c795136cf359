.. ============================================================================
.. integration.rst : views, chip-level rules, scan chains and BIST map
.. ============================================================================

=====================
Ajuga-PME integration
=====================

The block is instantiated once per HBM partition as module ``pme`` with its default parameter (``SLOTS`` = 33). It
is a hard macro with its supply pins on M9, signals on M1 to M7, and every port registered inside the block. This
document gives what chip integration and the test team need beyond the ports and rules of the Ajuga-PME interface
specification.

1 Views
=======

The views are built from the repository by ``make final views`` and are listed below. None of them is committed.

.. table:: Hand-off views

   ===========================================  ======================================================
   File under ``build/pme/``                    Contents
   ===========================================  ======================================================
   ``final/pme.gds``                            layout, with the cells' layouts; the SRAMs as empty cells
   ``views/pme.lef``                            abstract for the chip's floorplan and router
   ``views/pme_slow.lib``, ``pme_fast.lib``     timing models at SS and FF, each written in its own session
   ``final/pme.v``                              scan-inserted, routed netlist
   ``final/pme.spef``                           parasitics of the routed block
   ``constraints/func.sdc``, ``bist.sdc``,      constraints of the three modes (in the repository)
   ``shift.sdc``
   ===========================================  ======================================================

The SRAM macros are the kit's ``fakeregfile_128x64`` and ``fakeram_256x64``, whose Liberty views are typical only.
Their timing carries a 10% derate, and every figure that rests on them is an estimate.

The worst hold slack inside the block is +5.1 ps at FF (runs R05 and R06). The timing models give the block's paths
from and to its ports only, so a chip that times the block flat, with its own clock arrival and parasitics at the
block's edge, should judge hold at the block's internal registers there as well: a few ps of difference take that
margin.

2 Chip-level rules
==================

The chip must keep the rules below, which the block relies on.

1. ``axi_clk_phase`` comes from the chip's clock controller, high in the core cycle before each AXI edge, and the
   AXI4-Lite master takes its clock from the same phase (interface specification, section 1).
2. At power-on both ``core_rst_n`` and ``axi_rst_n`` are asserted together, so that the epoch starts at 0.
3. A core reset is asserted only with the partition's translated traffic stopped, so that no access translated before
   the reset waits at ``acc_in`` (interface specification, section 8.2).
4. The MMU keeps the rules of section 6.3 of the interface specification, and the logic after ``acc_out`` answers
   the drain of section 5.4.
5. The static test pins (``test_mode``, ``scan_en``, ``bist_mode``) change only between modes.

The block's share of the static IR-drop limit is set at the block level by the specification's 3% per rail at SS.
Because the drops of the chip's grid and the block's grid add, the chip's own grid must be budgeted so that its drop
at the block's M9 pins plus the block's drop stays within the chip's limit. The block's measured drop is in the
README's table.

3 Scan chains
=============

Scan is inserted after the floorplan. Every flop except the two stages of each reset synchronizer is an ``SDFH``
flop, whose only output is QN, so each stage inverts. The flops are stitched by location after global placement
into 16 chains, from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at 100 MHz on ``core_clk`` with ``test_mode`` and
``scan_en`` at 1, and the AXI clock gate then passes every edge. The chains are listed below as the placed design
of the latest run gives them.

.. table:: Scan chains

   ========  ==============  ===============  ======  ==================================================
   Chain     Input           Output           Flops   Polarity at the output
   ========  ==============  ===============  ======  ==================================================
   0 to 6    ``scan_in[i]``  ``scan_out[i]``  697     inverted once per flop, so true after 697 stages
   7         ``scan_in[7]``  ``scan_out[7]``  698     true after an even number of stages
   8 to 14   ``scan_in[i]``  ``scan_out[i]``  697     as chains 0 to 6
   15        ``scan_in[15]`` ``scan_out[15]`` 698     as chain 7
   ========  ==============  ===============  ======  ==================================================

The order of the flops in each chain is written by ``make place`` to ``build/pme/scan_stitch/chains.map``, one
flop a line from the input end. A chain of an odd length delivers the complement of the shifted-in bit.

4 BIST map
==========

A BIST run is started by ``bist_start`` with ``bist_mode`` at 1 (interface specification, section 10). It tests
all 14 macros in parallel and ends in 5,124 core cycles. The fail bit of each macro, as read in ``BIST_FAIL``, is
listed below with the macro's instance and its place in the placed design of the latest run (lower left corner,
in um from the die's origin).

.. table:: BIST fail bits

   ========  ==========================================  ==================================  ===============
   Bit       Instance                                    Contents                            Place (x, y)
   ========  ==========================================  ==================================  ===============
   0 to 7    ``copy.buffer[k].memory.macro``             copy-buffer bytes 8k to 8k+7        row at y 56.16
   8         ``held_queue.memory[0].entries.macro``      held headers, entries 0 to 127      7.29, 75.60
   9         ``held_queue.memory[1].entries.macro``      next pointers, entries 0 to 127     23.65, 75.60
   10        ``held_queue.memory[2].entries.macro``      held headers, entries 128 to 255    7.29, 34.56
   11        ``held_queue.memory[3].entries.macro``      next pointers, entries 128 to 255   23.65, 34.56
   12        ``desc_queue.bank[0].memory.macro``         descriptor bits 63 to 0             152.98, 28.08
   13        ``desc_queue.bank[1].memory.macro``         descriptor bits 127 to 64           152.98, 75.60
   ========  ==========================================  ==================================  ===============

The copy-buffer macros stand in one row from west to east in the order of k, macro 0 at x 40.77 and macro 7 at
x 134.89, each 8.36 um wide, with the macros of each pair mirrored to share one pin channel.
