.. ============================================================================
.. r14_release.rst : release 1.1 sign-off of a clean checkout and the package
.. ============================================================================

==============================================================
R14 Release 1.1: sign-off of a clean checkout and the package
==============================================================

Commit 2d4e170, which holds the hold-cell ECO, its sign-off configuration and the standalone SDC files grouped by
interface and clock, was cloned afresh with ``build/`` linked to an empty folder under /var/cache and an empty HOME.
``make signoff`` and then ``make handoff`` ran once, with nothing done by hand. ``make signoff`` rebuilt release 1.0
from the RTL to GDS and its views, ran its own checks and ``signoff run signoff/pme.toml``, then ran the ECO on that
layout, the ECO's own checks and ``signoff run signoff/pme_eco.toml``. Both gave SIGNOFF PASS.

Release 1.0
===========

The release DEF is byte for byte that of runs R12 and R13. The sign-off's lines are below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 78 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  structure    7 of 7 items passed, 100 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  lvs          7 of 7 items passed, 430 s
   PASS  equiv        6 of 6 items passed, 564 s
   PASS  crossings    6 of 6 items passed, 880 s
   PASS  grid         7 of 7 items passed, 883 s
   PASS  bench        15 of 15 items passed, 934 s
   PASS  parasitics   3 of 3 items passed, 980 s
   PASS  electrical   19 of 19 items passed, 982 s
   PASS  slack        54 of 54 items passed, 985 s
   PASS  corners      14 of 14 items passed, 985 s
   PASS  routing      6 of 6 items passed, 1131 s
   PASS  coverage     3 of 3 items passed, 1223 s
   PASS  macros       11 of 11 items passed, 1233 s
   PASS  rtl          7 of 7 items passed, 1402 s
   PASS  power        3 of 3 items passed, 1509 s
   PASS  gatesim      24 of 24 items passed, 1533 s
   PASS  drc          3 of 3 items passed, 1672 s
   PASS  ir           2 of 2 items passed, 1810 s
   PASS  mutants      2 of 2 items passed, 1910 s
   PASS  exceptions   3 of 3 items passed, 3315 s
   PASS  constrained  26 of 26 items passed, 3317 s
   PASS  clocks       21 of 21 items passed, 3317 s
   PASS  sdc          29 of 29 items passed, 3324 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal R12's: setup +67.2 ps at SS, hold +5.1 ps at FF, cell area 8,583.8 um2, power 120.11 mW, and the
bench figures 1,044, 3, 4 and 5,124.

Release 1.1
===========

The ECO's selection, edits and route gave the layout of run R13 again, byte for byte in the DEF, with the same
1,460 cells removed and 237 delay cells added. The sign-off's lines are below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 100 s
   PASS  structure    7 of 7 items passed, 120 s
   PASS  design       14 of 14 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  placement    4 of 4 items passed, 371 s
   PASS  grid         7 of 7 items passed, 418 s
   PASS  frozen       10 of 10 items passed, 422 s
   PASS  crossings    6 of 6 items passed, 523 s
   PASS  lvs          7 of 7 items passed, 603 s
   PASS  parasitics   3 of 3 items passed, 705 s
   PASS  electrical   19 of 19 items passed, 707 s
   PASS  slack        54 of 54 items passed, 712 s
   PASS  corners      14 of 14 items passed, 712 s
   PASS  power        3 of 3 items passed, 1063 s
   PASS  routing      6 of 6 items passed, 1368 s
   PASS  bench        15 of 15 items passed, 1433 s
   PASS  macros       11 of 11 items passed, 1438 s
   PASS  coverage     3 of 3 items passed, 1451 s
   PASS  rtl          7 of 7 items passed, 1549 s
   PASS  gatesim      24 of 24 items passed, 1686 s
   PASS  ir           2 of 2 items passed, 1746 s
   PASS  drc          3 of 3 items passed, 1776 s
   PASS  mutants      2 of 2 items passed, 1978 s
   PASS  exceptions   3 of 3 items passed, 2780 s
   PASS  clocks       21 of 21 items passed, 2781 s
   PASS  constrained  26 of 26 items passed, 2781 s
   PASS  sdc          29 of 29 items passed, 2788 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures equal R13's: setup +66.9 ps at SS, hold +5.3 ps at FF, cell area 8,483.9 um2 against the goal of
8,510, power 120.09 mW against 120.11, and 1,223 cells recovered against 1,000. The record check compared its 20
items with the rows of runs/signoff.csv that run R13 wrote. Control-logic mutants stand at 19 of 20 in both
sign-offs, with survivor 99, which run R08 proves equal from reset.

Own checks
==========

The project's own checks passed on both layouts in the same command, and every fault case failed as it must.

.. table:: Own checks of run R14

   =======================================  ===============================  ===============================
   Check                                    Release 1.0                      Release 1.1
   =======================================  ===============================  ===============================
   Floorplan and scan targets               pass, fault case fails           not run, placed design unchanged
   Scan shift, routed netlist               16 chains of 697 or 698          16 chains of 697 or 698
   Reset X, RTL and netlist                 18 control outputs known         18 control outputs known
   Layout figures                           utilization 55.75%, SLVT 3.0%    utilization 55.33%, SLVT 3.0%
   Abstract against the routed DEF          pass, fault cases fail           pass, fault cases fail
   Standalone SDC read-back                 9 modes and corners, every       9 modes and corners, every
                                            register clocked and timed       register clocked and timed
   Removed cells against the except list    n/a                              1,460 names, fault case fails
   =======================================  ===============================  ===============================

The read-back ran before each sign-off, so its report leaves the sign-off's columns empty. Its slack on release
1.1's layout equals the rows that the integration notes, section 9, give from run R13's working tree.

Package
=======

``make handoff`` wrote the 12 files and the manifest of release 1.1 from the ECO's layout in 23 s. The manifest
names release 1.1 and commit 2d4e170 with a clean checkout. The LEF is byte for byte release 1.0's, since the ECO
changes no pin, obstruction or strap. The netlist, SPEF, Liberty models, SDC files, chain order and BIST map equal
those built from run R13's working tree, and the GDS differs only in its creation dates.

Run time
========

The whole command took 158 minutes. Synthesis ended after 1.1 minutes, release 1.0's GDS after 9.4, its views after
11.1 and its own checks after 31.9. Its sign-off ended at 90.7 minutes. The ECO's selection took 2.2 minutes, its GDS
was written at 95.2 minutes and its views at 96.8, its own checks ended at 108.6, and its sign-off took the
remaining 49.
