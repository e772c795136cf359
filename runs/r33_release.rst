.. ============================================================================
.. r33_release.rst : release 1.4, the seven sign-offs and both packages of a clean checkout
.. ============================================================================

===========================================================================
R33 Release 1.4: seven sign-offs and both packages from a clean checkout
===========================================================================

Commit 58f9a46 holds the build files of commit 32a122d and the hand-off's fix of run R32 (the chain order trace
leaves the spare flops out), and after them only records. It was cloned afresh from the repository with ``build/``
linked to an empty folder under /var/cache, on the machine of run R32, and ``make signoff`` ran once with nothing
done by hand. ``make handoff``, ``make GRADE=1g handoff`` and the earlier releases' packages followed in the same
checkout. The tools were those of tools/README.rst and ``signoff`` 1.6d.

Verdicts
========

``make signoff`` ended with exit status 0 after 157 minutes (2026-12-23 08:57:50 to 11:34:30 UTC), with the
rounds and thread counts of run R32; no other build ran on the machine meanwhile. The seven verdict lines, in the
order in which they were written (09:51, 10:22, 10:33, 10:34, 11:21, 11:34 and 11:34 UTC):

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed in all seven. Every own check passed on each layout, and each fault case failed as it must.

Figures
=======

Every figure of every sign-off's report equals run R32's (runs/r32_seven_signoffs.rst, table "Figures of run R32"),
and every routed DEF, netlist and SPEF of the seven layouts came out byte for byte R32's (and, for releases 1.0 to
1.3, R28's): all 21 files' SHA-256 equal to those listed in R32's record. The worst paths are R32's. The release's figures, from this run:

- 900 MHz grade, release 1.4 (``pme-spare``): setup +62.8 ps at SS, hold +4.7 ps at FF, 8,581.5 um2 of cells with
  the spares' 91.5, 120.22 mW of workload power at SS, skew 16.6 ps, port register spread 9.7 ps; 714 cells added,
  none removed or moved, 287 nets routed again.
- 1 GHz grade, release 1.4 (``pme-1g-spare``): +33.7 ps, +9.1 ps, 8,780.5 um2, 133.77 mW, 21.2 ps, 14.8 ps; 714, 0,
  0, 318.

Packages
========

``make handoff`` and ``make GRADE=1g handoff`` each ended with exit status 0. Each ran the chain trace's fault
case first, which failed as it must, and each ``MANIFEST`` names release 1.4, its grade, commit 58f9a46 and a
clean checkout, and lists the twelve files of the package. The GDS files are R32's bytes (c141637497ace656...
at 900 MHz, 0e162b9ab87bff7d... at 1 GHz). The earlier releases' packages were built in run R32's checkout with
the same three files (runs/r32_seven_signoffs.rst), not in this one.

Not run
=======

``.ci/run`` ran on a clean clone of commit 7bccc2b (the fix and R32's record) with an empty HOME while this run was in its second round, and ended with exit status 0. Path classes before and after (``make spare-classes``) and the clock
arrival on the leaves that took spare flops (``make spare-leaves``) are not part of ``make signoff`` and were not
run again; their figures are run R29's. No package was read by a tool other than the project's own checks within
``make signoff`` and ``make handoff``. The chip's flat timing of the block's netlist with a top was not run.
