.. ============================================================================
.. r36_release.rst : release 1.5's clean run, its third round stopped and run again after a fix
.. ============================================================================

==============================================================================================
R36 Release 1.5 from a clean checkout: seven sign-offs passed, the third round fixed and rerun
==============================================================================================

Commit a8493d6 holds release 1.5's build files (the repair patches, the new runs' bench, the shift files that leave
``scan_en`` free, the new run and its spare stage, and ``make signoff`` in three rounds) and run R35's records. It
was cloned afresh from the repository with ``build/`` linked to an empty folder under /var/cache, on the machine of
runs R34 and R35, and ``make signoff`` started at 01:19:07 UTC on 2026-12-24 with nothing done by hand. The tools
were those of tools/README.rst and ``signoff`` 1.6d; the machine has 15 cores, 47 GB of memory and a swap file of
16 GB.

The first two rounds
====================

The first two rounds ran as in run R33 and ended at 04:15 UTC, after 176 minutes. Four sign-offs at most ran at
once, and of the memory readings taken the highest was 35 GB in use with 2 GB of swap (02:03 UTC). The seven
verdict lines, in the order in which they were written (02:17, 02:40, 02:56, 02:59, 03:55, 04:08 and 04:15 UTC):

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed in all seven, every own check passed on each layout, and each fault case failed as it must. Every
figure of the seven reports equals the one recorded for the same layout in runs R32 and R33 (runs/r32_seven_signoffs.rst,
table "Figures of run R32"), and all 21 routed DEFs, netlists and SPEF files came out byte for byte R32's, by the
SHA-256 listed there.

The third round and its fault
=============================

The third round laid out the repaired RTL anew on both grades and ran their own checks side by side. Both new
layouts came out byte for byte run R35's, with the SHA-256 below (first 16 digits):

.. table:: Routed files of release 1.5 in run R36

   ==========================  ==================  ==================  ==================
   Layout                      ``pme.def``         ``pme.v``           ``pme.spef``
   ==========================  ==================  ==================  ==================
   release 1.5, 900 MHz        5e529f2d1ffa32e1    2cae50e250eabbaa    5294bc6aec3e0fc1
   release 1.5, 1 GHz          3d2ab1fac15c9bec    a6ef85ef7ecd4086    db15340cbe1eea43
   ==========================  ==================  ==================  ==================

The 900 MHz grade's own checks passed and its sign-off started at about 04:40 UTC. The 1 GHz grade's lane stopped
at its first bench run on the repaired RTL:

.. code-block:: text

   FAIL build/repair/bench/patched/files.f: no line '^pass cell models' in build/repair/bench/patched/cells.v.log
   make[1]: *** [eco/repair.mk:131: signoff-repair-1g] Error 2

Both grades' lanes ran the bench runs on the repaired RTL, and the three repairs' runs on release 1.4's RTL, in one
folder, ``build/repair/bench``. The check that writes the cell models removes its log before it writes it again,
so the 900 MHz lane's check removed the log that the 1 GHz lane's was about to read. Both lanes also made the
repaired sources in ``build/repair/src`` at the same time, which came out right here (both layouts are byte for
byte R35's) but was not safe. Run R35 had run the two lanes one after the other, so it did not show. ``make
signoff`` would have ended with a failure once the 900 MHz sign-off ended, so the run was stopped at 04:42 UTC.

Fix
===

Commit 0f2760b moves the third round into a target of its own, ``make signoff-repairs``, which ``make signoff``
calls: it makes the repaired sources once and then runs the two grades side by side, and the 1 GHz grade's bench
runs go to ``build/repair/bench_1g``. Nothing of the first two rounds changes. In the same checkout, pulled forward
to 0f2760b, ``make signoff-repairs`` ran the third round again from 04:43 UTC.

It ended with exit status 0 at 06:32 UTC, after 109 minutes, with the two verdict lines (06:00 and 06:31 UTC):

.. code-block:: text

   SIGNOFF PASS pme-repair: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-repair: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed in both, so the rows of ``runs/signoff.csv`` written by run R35 hold. The own checks of both
grades passed and each fault case failed as it must: the floorplan and scan check of the new placement, the spare
check with its five fault cases, the settle time of ``scan_en`` with its fault case, the released own checks, the
abstract check and the SDC read-back, the nine bench runs of the pause and the repairs on the repaired RTL and on
each routed netlist, and the three repairs' runs on release 1.4's RTL, each of which failed on its own rule. Both
layouts were taken as they stood, byte for byte as above. The figures, beside release 1.4's of the first two rounds:

.. table:: Release 1.5's figures in run R36

   =======================  =============  ================  ==============  ================
   Figure                   ``pme-spare``  ``pme-1g-spare``  ``pme-repair``  ``pme-1g-repair``
   =======================  =============  ================  ==============  ================
   Release                  1.4, 900 MHz   1.4, 1 GHz        1.5, 900 MHz    1.5, 1 GHz
   Worst setup, SS          +62.8 ps       +33.7 ps          +68.0 ps        +34.5 ps
   Worst hold               +4.7 ps        +9.1 ps           +7.9 ps         +9.2 ps
   Shift, reset bound       +590.2 ps      +493.5 ps         +558.8 ps       +472.5 ps
   Cell area, with spares   8,581.5 um2    8,780.5 um2       8,730.4 um2     8,762.4 um2
   Utilization              55.7%          56.6%             56.4%           56.5%
   Wire length              524,860 um     520,640 um        501,770 um      503,670 um
   Workload power, SS       120.22 mW      133.77 mW         120.26 mW       134.14 mW
   Leakage, SS              2.086 mW       2.125 mW          2.080 mW        2.049 mW
   Clock skew, port spread  16.6, 9.7      21.2, 14.8        13.8, 7.6       19.6, 12.7
   Static IR drop, VDD      1.79%          1.99%             1.79%           1.99%
   Cells synthesized        50,012         50,372            50,850          50,570
   Registers                11,162         11,162            11,196          11,196
   Line, branch coverage    99.51, 95.40   99.51, 95.40      99.53, 95.80    99.53, 95.80
   Mutants, control         100, 95        100, 95           100, 95         100, 95
   =======================  =============  ================  ==============  ================

Skew and spread are in ps, coverage and mutants in percent. Both grades' bench gave 1,044 cycles a page, a miss
latency of 3, a first replay of 4 and a BIST run of 5,124 cycles. The mutation checks of both repair configurations
caught 30 of 30 mutants and 19 of 20 control mutants, with the bench of commit 19397fa; the survivor is mutant 99 of
the BIST controller, which run R08 proved equal to the RTL from reset. By the released twelve runs alone, without
the pause's and the repairs' runs, 86.7% of the mutants were caught, as the sign-off notes. Release 1.5's cells
added, removed and moved are counted against release 1.4's layout, the frozen check's start, and mean nothing for a
new layout, which has no ECO goals; its frozen check found the ports, pins, pin order, outline and M9 unchanged.

Packages
========

In the same checkout, at 0f2760b, ``make RELEASE=1.5 handoff`` and ``make GRADE=1g RELEASE=1.5 handoff`` each ended
with exit status 0. Each ran the chain trace's fault case first, which failed as it must, traced 16 chains of 699
and 700 flops (11,192 scan flops) with the 102 spare flops on no chain, and wrote a ``MANIFEST`` naming release 1.5,
its grade, commit 0f2760b and a clean checkout. Every file of both packages is byte for byte run R35's but the three
standalone SDC files, whose header names the commit at which they were written (here a8493d6 at 900 MHz and
0f2760b at 1 GHz, 4175342 in R35); the
GDS files are 04b15a0ad43d5b39... (900 MHz) and 7eca700704850882... (1 GHz), and ``pme.lef`` is release 1.4's file
(3a8ebceaee6fe79d...) in both grades.

What this run is not
====================

The seven sign-offs of releases 1.0 to 1.4 ran in ``make signoff`` of a8493d6, and the two of release 1.5 in ``make
signoff-repairs`` of 0f2760b in the same checkout, on the same build folder. No single ``make signoff`` of one commit
has yet run all nine, so release 1.5 is not declared by this run.
