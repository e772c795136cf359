.. ============================================================================
.. r01_slots.rst : first synthesis and the choice of SLOTS
.. ============================================================================

==========================================
R01 First synthesis and the choice of SLOTS
==========================================

The plan sets ``SLOTS`` after the first synthesis, within 16 to 48, to the value whose cell count comes nearest
50,000 (Ajuga-PME plan, section 14). The RTL of commit 3623fa6 was synthesized at the slow corner with the project's
synthesis script, 4 threads, once for each value below, by overriding the top's parameter in a copy of the script.
Nothing else differed between the runs.

The counts are listed below, as the synthesis results report gives them (cells include the 14 macros).

.. table:: Cells by SLOTS

   =======  ======  =========  ==========  ==========  ================  ==================
   SLOTS    Cells   Registers  Area (um2)  Off 50,000  Layout estimate   Slack before repair
   =======  ======  =========  ==========  ==========  ================  ==================
   32       48,535  10,956     11,430.5    -1,465      met, 1 ps         -196 ps
   33       50,165  11,158     11,607.6    +165        met, 3 ps         -194 ps
   34       51,074  11,348     11,720.3    +1,074      met, 5 ps         -125 ps
   40       56,453  12,488     12,467.2    +6,453      met, 0 ps         -195 ps
   =======  ======  =========  ==========  ==========  ================  ==================

Each slot costs about 1,000 cells, mostly its tag, descriptor fields and phase state. ``SLOTS`` = 33 comes nearest,
and is now the top's default. No cell was added to reach the size.

The layout estimate is the synthesis tool's own estimate of the placed design, with wires, clock tree and port
buffers. The slack before repair is its report by ideal clocks and fan-out wires, before any buffering, and its worst
paths run from the tier B command ready to the copy-buffer read enables. Placement decides whether those paths
close.

Not checked in this run: timing after placement, and the testbench at 33 slots (run afterwards, see the table of
runs).
