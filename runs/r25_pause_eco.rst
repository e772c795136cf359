.. ============================================================================
.. r25_pause_eco.rst : the pause ECO on both grades' routed layouts
.. ============================================================================

=====================================================
R25 The pause ECO on both grades' routed layouts
=====================================================

With the fixes of run R24, ``make pause-layout`` and ``make GRADE=1g pause-layout`` ran the ECO on release 1.1's
routed layout (900 MHz) and on release 1.2's (1 GHz), both as rebuilt in run R23, in the working checkout at the
commits of this release's scripts. Each grade's patched RTL was synthesized at its constraints: 50,026 cells at
900 MHz and 50,386 at 1 GHz, each with 11,162 registers.

Patch
=====

.. table:: Patch of each grade (``build/*/patch/cones.rpt``)

   ============================  ========  ========
   Figure                        900 MHz   1 GHz
   ============================  ========  ========
   Registers changed             14        14
   Registers added               4         4
   Gates copied                  83        84
   Release nets reused, proved   128       128
   Release gates removed         42        41
   ============================  ========  ========

The changed registers are the same in both grades: the sequencer's free-slot register, the descriptor queue's read
pointer (9 bits) and read flag, and bits 3, 4 and 8 of the AXI read data. Every changed and new register of the
patched release was proved against the patched netlist before the edit.

Edit and route
==============

The copied gates, placed beside their logic at their synthesized sizes, missed setup by about half a nanosecond in
the functional mode; the repair of the new cells alone closed it. Both detailed routes ended with no router marker
and no antenna violation.

.. table:: Edit of each grade, functional mode, flow extraction with estimates on the new wires

   ==================================  ==============  ==============
   Figure                              900 MHz         1 GHz
   ==================================  ==============  ==============
   Setup at SS, release                +64.2 ps        +31.2 ps
   Setup at SS, new cells placed       -452.2 ps       -525.4 ps
   Setup at SS, after repair           +17.0 ps        +6.6 ps
   Hold at FF, release and edited      +6.3, +4.0 ps   +9.3, +9.4 ps
   Repair: buffers, cells resized      4, 28           23, 133
   Cells removed, added                42, 90          41, 114
   Released cells moved                0               0
   Nets routed again                   242             272
   New flops on chains                 4 chains        4 chains
   Chain lengths                       697 to 700      697 to 699
   ==================================  ==============  ==============

Path classes
============

``make pause-classes`` timed each release layout and its ECO layout by path class, setup at SS and hold at FF in
every mode, on the flow's extraction of the routed wires.

.. table:: Worst slack by mode, release and ECO (flow extraction)

   ============  =================  =================  =================  =================
   Mode, check   900 MHz release    900 MHz ECO        1 GHz release      1 GHz ECO
   ============  =================  =================  =================  =================
   func setup    +63.8 ps           +47.0 ps           +31.3 ps           +31.1 ps
   bist setup    +57.6 ps           +40.4 ps           +31.3 ps           +31.1 ps
   shift setup   +589.6 ps          +589.6 ps          +492.4 ps          +492.4 ps
   func hold     +6.2 ps            +5.7 ps            +9.3 ps            +9.3 ps
   bist hold     +6.2 ps            +5.7 ps            +9.3 ps            +9.3 ps
   shift hold    +5.9 ps            +5.6 ps            +9.3 ps            +9.3 ps
   ============  =================  =================  =================  =================

The new paths were read one by one:

- The ``PAUSE`` path from the AXI domain into the sequencer (``regs.pause`` to ``seq.pop_slot_ok`` and
  ``seq.pause_seen``) is not among the endpoints under 200 ps in either grade, at 1.111 ns or 1.000 ns.
- At 900 MHz the worst path is now ``held_queue.o_valid`` to the held counters, +47.0 ps against +64.2 ps, because
  the replay stage's valid flag now also feeds ``QUIET`` and its net was routed again with the new pins. The read
  pointer's new cone gives +56.6 ps (``desc_queue.read_pointer[7]`` to ``[8]``), ``ACC_IDLE`` +85.2 ps from
  ``acc_in_valid``.
- At 1 GHz the worst path is still the tier B port into ``copy.used[7]`` (+31.1 ps). The slot phases into
  ``free_slots`` fell from +38.5 ps to +34.0 ps, since the phases also feed ``QUIET``; ``ACC_IDLE`` is at +58.7 ps
  and ``QUIET`` at +111.3 ps, from the core reset tree.
- The new flops' scan paths hold at +17.1 ps and more in shift mode at 1 GHz.

Own checks
==========

On both ECO layouts every own check passed and every fault case failed as it must: the scan shift through all 16
chains of the ECO's chain map, the reset-X simulation on the patched RTL and on the routed netlist, the layout
figures, the abstract against the routed DEF, the read-back of the standalone SDC files, the except list and its
fault cases, the patch's refusal of a netlist without a release register, the proof's failure on a patch that
keeps one changed register as it was, the six new bench runs on the patched RTL, and the bist-mode run on the
released RTL, which fails with ``a descriptor left the queue in bist mode``.

Sign-off
========

``make signoff-pause-900`` and ``make signoff-pause-1g`` then ran each grade's own checks and ``signoff run`` side
by side, 6 cores each, in about 50 minutes. Every check passed but ``record``:

.. code-block:: text

   SIGNOFF FAIL pme-pause (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL pme-1g-pause (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
           error run: runs/signoff.csv has no row for pme-pause: run once with --record, and commit it

``frozen`` passed with the committed except lists (the removed gates and the four new flops), ``equiv`` proved each
routed netlist equal to its grade's patched netlist and ``rtl`` to the patched RTL, and ``goals`` held the ECO's own
targets. ``gatesim`` ran the twelve runs of design.json on both netlists; the six new runs are an extra bench,
which counts in ``coverage`` and ``mutants`` but is not run on the netlists by the sign-off. Mutant 99 is still
listed as a survivor, as in every release (run R08 proves it equal to the RTL).

.. table:: Sign-off figures of the pause ECO, run R25

   ==========================  ================  ================
   Figure                      ``pme-pause``     ``pme-1g-pause``
   ==========================  ================  ================
   Period of ``core_clk``      1.111 ns          1.000 ns
   Worst setup, SS             +63.1 ps          +34.3 ps
   Worst hold                  +5.0 ps           +9.0 ps
   Cell area                   8,490.0 um2       8,689 um2
   Wire length                 524,141 um        519,910 um
   Workload power, SS          120.11 mW         133.65 mW
   Timed endpoints             74,427            74,427
   Cells synthesized           50,012            50,372
   ==========================  ================  ================

The ``record`` check needs a first run with ``--record`` for each new configuration, so both sign-offs were run
again so (run R26). Since the sign-off's netlist simulation leaves out the extra bench, the six new runs were then
also run on each ECO's routed netlist with the cells' models (``make pause-bench-netlist``, now part of
``pause-own-checks``): all six passed in both grades, and the bist-mode run failed on each release's routed netlist
with the same message as on the released RTL. Not run here: flat timing of the block in a chip.

Run R26
=======

Both sign-offs ran again in the working checkout at commit 87c7c2e, on the same layouts, with ``--record``
(19:37 to 20:21 UTC, side by side on 6 cores each). Every figure equalled R25's, and the rows of
``runs/signoff.csv`` for the two configurations were written from them:

.. code-block:: text

   SIGNOFF PASS pme-pause: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme-1g-pause: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own figures from the ``frozen`` check: 90 and 114 cells added, 42 and 41 removed, none resized or moved,
311 and 330 nets routed again, all within the targets of plan section 18.3. Static IR drop was 1.79% and 1.99% on
VDD, as in the releases.

GDS without a time of writing
=============================

``flow/gds.py`` now writes no time into the GDS library and structure records. The same DEF then gives the same
bytes: the 900 MHz ECO's GDS came out as SHA-256 262d39955bc8da88... from two writes a minute apart and again in
its package. The change moves the GDS hash of every release that is built again, releases 1.0, 1.1 and 1.2
included, once and for good; their routed DEF, netlist and SPEF, and so their sign-off figures, do not move. Release
1.1's GDS written so is d3a9b3f8a352c3b8... (in release 1.2's 900 MHz package, ``RELEASE=1.2``).
