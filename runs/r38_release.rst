.. ============================================================================
.. r38_release.rst : release 1.5, all nine sign-offs in one make signoff of a clean checkout
.. ============================================================================

====================================================================================
R38 Release 1.5: all nine configurations signed off in one clean ``make signoff``
====================================================================================

Commit 1a4277f was cloned afresh from the repository with ``build/`` linked to an empty folder under /var/cache,
on the machine of runs R34 to R37 (15 cores, 47 GB of memory, a swap file of 16 GB), and ``make signoff`` started
at 07:52:35 UTC on 2026-12-24 with nothing done by hand. The tools were those of tools/README.rst and ``signoff``
1.6d. The run ended without a failure after 296 minutes; the last verdict was written at 12:48 UTC. Of the memory
readings taken once a minute the highest was 42.6 GB in use (08:35 UTC), with at most 1 GB of swap.

Verdicts
========

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-repair: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-repair: 30 passed; not applicable: antenna, rebuilt, levels, faults

The verdicts were written at 08:48, 09:20, 09:29, 09:37, 10:36, 10:54, 10:55, 12:30 and 12:48 UTC. ``record``
passed in all nine, every own check passed on each layout and each fault case failed as it must.

Routed files and figures
========================

All 27 routed DEF, netlist and SPEF files came out byte for byte those of runs R32 and R33 (releases 1.0 to 1.4)
and R35 and R36 (release 1.5), by the SHA-256 listed in runs/r32_seven_signoffs.rst and runs/r36_release.rst.
Every figure of the nine reports equals the one recorded for the same layout in those runs; release 1.5's, read
from the reports:

.. table:: Release 1.5's figures in run R38

   =======================  ==============  ================
   Figure                   ``pme-repair``  ``pme-1g-repair``
   =======================  ==============  ================
   Worst setup, SS          +68.0 ps        +34.5 ps
   Worst hold               +7.9 ps         +9.2 ps
   Shift, reset bound       +558.8 ps       +472.5 ps
   Cell area, with spares   8,730.4 um2     8,762.4 um2
   Utilization              56.4%           56.5%
   Wire length              501,770 um      503,670 um
   Workload power, SS       120.26 mW       134.14 mW
   Clock skew, port spread  13.8, 7.6 ps    19.6, 12.7 ps
   Static IR drop, VDD      1.79%           1.99%
   Cells synthesized        50,850          50,570
   Line, branch coverage    99.53, 95.80    99.53, 95.80
   Mutants, control         100, 95         100, 95
   =======================  ==============  ================

Both grades' bench gave 1,044 cycles a page, a miss latency of 3, a first replay of 4 and a BIST run of 5,124
cycles; the only surviving mutant is mutant 99 of the BIST controller, which run R08 proved equal to the RTL from
reset. The 900 MHz grade's ``scan_en`` reaches its last scan enable 391.7 ps after the pin at SS and 228.3 ps at FF.

Packages
========

In the same checkout, ``make RELEASE=1.5 handoff`` and ``make GRADE=1g RELEASE=1.5 handoff`` built both grades'
packages, each with a ``MANIFEST`` naming release 1.5, its grade and commit 1a4277f. The 900 MHz GDS is
04b15a0ad43d5b39... and the 1 GHz GDS 7eca700704850882..., as in run R36, and ``pme.lef`` is 3a8ebceaee6fe79d..., release
1.4's file, in both grades.

What this run is not
====================

The commits after 1a4277f change the interface specification's text, the release that ``make handoff`` builds by
default, records and documents; they were not signed off again. ``.ci/run`` passed on a clean clone of d7cad99 with
that default switched, with an empty HOME, in about 17 minutes.
