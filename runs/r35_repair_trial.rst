.. ============================================================================
.. r35_repair_trial.rst : release 1.5 laid out anew, trial sign-offs
.. ============================================================================

==================================================================
R35 Release 1.5: the repairs laid out anew on both grades
==================================================================

Run R35 built release 1.5 in a working build folder, not a clean checkout, from commits 8f15814 (the repair
patches) to d14622a, with release 1.4's layouts of run R34 copied in as the frozen checks' start. It decided how
the repair is laid out, and gave the first sign-offs of ``pme-repair`` and ``pme-1g-repair``.

A functional ECO, tried first
=============================

Release 1.3's patch script (``eco/pause_patch.py``) was run on the 1 GHz grade's release 1.4 netlist and the
synthesis of the first version of the repair, with a local option, not committed, that left the 714 spare cells out
of the comparison. It proved 4,059 compare points unchanged, found 1,450 changed, and stopped on the macro pins:

.. code-block:: text

   figure points changed: 1450
   FAIL pause patch: a macro pin or port changes: [('pin', 'desc_queue.bank[0].memory.macro', 'ce_in'),
     ('pin', 'desc_queue.bank[1].memory.macro', 'ce_in'), ('pin', 'held_queue.memory[0].entries.macro',
     'raddr_in[0]'), ... 36 pins in all]

The held queue's read addresses and enables and the descriptor macros' chip enable change with the repair, and the
script rewires registers only. A second trial with the script extended to rewire macro pins was stopped after 12
minutes of cone matching without a result, and the extension was not kept. The pause ECO had changed 14 registers.
A patch of this size would have rebuilt the logic behind 1,414 registers and 36 macro pins in the free sites of a
full layout, far beyond the 102 spare flops and 510 spare gates, so both grades were laid out anew by their flows,
with release 1.4's spare stage on top (plan, section 20.2).

The new layouts
===============

The first version of the repair was laid out on both grades, and a bench round written for the case that it left
(a page released before its kind 3 acknowledgement with an empty list, ahead of a long list) then failed on it, one
cycle lost after the long list's first header. The held queue was changed to keep such pages in a parked set outside
the replay queues, and both grades were laid out again. The figures below are the flow's own extraction of the
final version, before the spare stage.

.. table:: Release 1.5's new layouts, the flow's figures

   =========  ===========  =========  ============  ===========  ========  ==========
   Grade      Cells        Registers  Setup at SS   Hold at FF   Overflow  DRC router
   =========  ===========  =========  ============  ===========  ========  ==========
   900 MHz    50,864       11,196     +59.3 ps      +5.9 ps      none      0
   1 GHz      50,584       11,196     +23.4 ps      +8.9 ps      none      0
   =========  ===========  =========  ============  ===========  ========  ==========

The first version's layouts gave +23.0 ps and +4.0 ps at 900 MHz and +46.0 ps and +3.9 ps at 1 GHz. The spare stage
then placed the 51 clusters in each new layout, every site within 23.89 um (900 MHz) and 23.92 um (1 GHz) of one.

Own checks
==========

``make repair-own-checks`` passed on both grades: the floorplan and scan check of the new placement and its fault
case, the spare check and its five fault cases, the released own checks (scan shift through 16 chains of 699 and
700 flops, the reset checks, the layout figures) and their fault cases, the abstract check, the SDC read-back and its
fault cases, the nine bench runs on the repaired RTL and on the routed netlist, and the three new runs on release
1.4's RTL, each failing on its rule. The SDC fault case that holds ``test_mode`` anchored on the shift file's
``scan_en`` line, which release 1.5 drops, so it changed nothing and failed; it now anchors on the ``bist_mode`` line
(commit 8c8782b), and passed on both grades. The settle time of ``scan_en``, by ``make repair-scan-enable``:

.. code-block:: text

   900 MHz  figure scan_en slow pin_to_enable_ps 391.70    fast 228.28
   1 GHz    figure scan_en slow pin_to_enable_ps 1212.54   fast 588.69

Sign-off
========

The first sign-offs of both configurations read a wrong netlist. The own checks' floorplan check had run the flow's
synthesis rule in the new run's folder without the repaired RTL, so it synthesized the released RTL over the new
run's netlist and placed it again; the routed layouts were untouched. The 900 MHz sign-off's gate-level runs of the
synthesized netlist then failed on the pause's registers, which that netlist lacks:

.. code-block:: text

   fail synth/test=registers: fails from seed1, seed2, seed3, ones: BENCH FAIL: 6 errors in registers,
     after: ERROR cycle 114: STATUS when idle: register 008 reads 00002100, expected 00002110 under mask 0000ff19

Commit d14622a makes every sub-make of the new run name the repaired RTL. The synthesis and placement stages were
run again, came out as the first time (the routed stages were not rerun, since their inputs' content was the same),
and both sign-offs were run again with ``--record``, which wrote their rows of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS pme-repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS pme-1g-repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. table:: Release 1.5's sign-off figures, run R35

   ============================  ====================  ====================
   Figure                        900 MHz               1 GHz
   ============================  ====================  ====================
   Worst setup at SS             +68.0 ps              +34.5 ps
   Worst hold at FF              +7.9 ps               +9.2 ps
   Worst setup in shift, SS      +558.8 ps             +472.5 ps
   Cell area                     8,730.4 um2           8,762.4 um2
   Workload power at SS          120.26 mW             134.14 mW
   Static IR drop, VDD           1.79%                 1.99%
   Wire length                   501,773 um            503,667 um
   Bench figures                 1,044, 3, 4, 5,124    the same
   ============================  ====================  ====================

The routed files' SHA-256, first 16 digits, of the layouts with spares:

.. code-block:: text

   900 MHz  pme.def 5e529f2d1ffa32e1  pme.v 2cae50e250eabbaa  pme.spef 5294bc6aec3e0fc1  pme.gds 04b15a0ad43d5b39
   1 GHz    pme.def 3d2ab1fac15c9bec  pme.v a6ef85ef7ecd4086  pme.spef db15340cbe1eea43  pme.gds 7eca700704850882

Both sign-offs' mutation checks passed their bars, but named four survivors in the new logic: the wake of a parked
page (slot 20), bit 77 of the rest queue's store (the top bit of a slot number), the clear of a parked flag (slot
32) and the lowest closing slot (slot 2). Each was built by hand, and commit 19397fa adds ``replay_rate`` rounds
that sweep the slots and fail on all four, while the repaired RTL passes. The sign-off run again on the 900 MHz
configuration with that bench (``--only design,bench,coverage,mutants``) named no survivor but mutant 99 of the BIST
controller, which run R08 proved equal to the RTL:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 363 s
           note: survivor 99 (control): .../pme_bist.sv:195: bit 0 of a constant inverted in 'RUN: begin'

``make RELEASE=1.5 handoff`` and ``make GRADE=1g RELEASE=1.5 handoff`` built both packages in the working folder;
their ``pme.lef`` is byte for byte release 1.4's.

What was not run
================

No clean checkout's ``make signoff`` of the nine configurations has run, so release 1.5 is not declared. Release
1.4's 900 MHz sign-offs did not run on this machine (run R34 was stopped), so the frozen start of ``pme-repair`` is
R34's layout, which is byte for byte R33's. The path classes of the new layouts (``make repair-classes``) were not
run.
