.. ============================================================================
.. r22_release.rst : release 1.2, the three sign-offs and both packages of a clean checkout
.. ============================================================================

===========================================================================
R22 Release 1.2: three sign-offs and both packages from a clean checkout
===========================================================================

Commit ef4359b holds the fix of run R19 (commit e19223a: each grade sets its own netlist and flow constraints) and,
after it, only records and documents. It was cloned afresh from the repository with ``build/`` linked to an empty
folder under /var/cache, and ``make signoff`` ran once with nothing done by hand. It built release 1.0's layout
first, then the 900 MHz grade (release 1.0's views, own checks and sign-off, then the ECO of release 1.1 with its
own checks and sign-off) and the 1 GHz grade (its synthesis, layout, views, own checks and sign-off) side by side.
``make handoff`` and ``make GRADE=1g handoff`` followed in the same checkout. The tools were those of
tools/README.rst and ``signoff`` 1.6d.

Run R21, a clean checkout of commit 7be4c4d with the same build files, had given the same three verdicts, but its
build folder and logs were lost with the machine's cache before its record was written, so it is listed in the
runs table without figures, and this run, R22, is the release's run.

Verdicts
========

``make signoff`` ended with exit status 0 after 71 minutes (11:36 to 12:48 UTC). The three verdict lines:

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on each layout, and each check's fault case failed as it must: the floorplan and scan check,
scan shift through all 16 chains, the reset checks, the layout figures, the abstract against the routed DEF and
the read-back of the standalone SDC files; on the ECO's layout also the check of the committed list of removed
cells, the ECO's selection and its edit. ``make handoff`` (7 s) and ``make GRADE=1g handoff`` (6 s) ended with exit
status 0.

Figures
=======

The sign-offs' figures, from each sign-off's report:

.. table:: Figures of run R22

   ==============================  =================  =================  =================
   Figure                          ``pme`` (1.0)      ``pme-eco`` (1.1)  ``pme-1g``
   ==============================  =================  =================  =================
   Period of ``core_clk``          1.111 ns           1.111 ns           1.000 ns
   Worst setup, SS                 +67.2 ps           +66.9 ps           +33.9 ps
   Worst hold                      +5.1 ps            +5.3 ps            +9.2 ps
   Cell area                       8,583.8 um2        8,483.9 um2        8,679.7 um2
   Wire length                     521,790 um         520,950 um         514,190 um
   Workload power, SS              120.11 mW          120.09 mW          133.62 mW
   Static IR drop, VDD and VSS     1.79%, 1.68%       1.79%, 1.68%       1.99%, 1.87%
   Cells synthesized               50,195             50,195             50,282
   Timed endpoints, exceptions     74,405, 11         74,405, 11         74,405, 11
   Cells removed less added        n/a                1,223              n/a
   ==============================  =================  =================  =================

The wire lengths are the sign-off's, to five significant digits. The bench gave 1,044 cycles a page, a miss latency of 3
cycles, a first replay of 4 and a BIST run of 5,124 cycles, the same for each configuration. The 1 GHz grade's
layout figures: ``core_clk`` insertion up to 279.2 ps with 31.3 ps of skew over 11,184 registers and macros (limit
50 ps), ``axi_clk`` up to 270.1 ps with 6.7 ps. The worst setup path at SS runs from ``tierb_cmd_ready`` to
``copy.used[7]`` in release 1.1's layout and in the 1 GHz grade's; the worst hold at FF runs from ``desc_data[67]``
into the descriptor queue's write register in release 1.1's layout, and along the scan path between two of the copy
unit's order registers (``copy.order_data[1][222]`` to ``[226]``) in the 1 GHz grade's.

Every figure of the table equals the one recorded for the same layout in runs R14 and R15 (``pme``, ``pme-eco``)
and R17 (``pme-1g``). The routed files of those runs were on the machine's cache and are gone, so R22 compared figures, not
bytes; runs R19 and R20 had found the layouts byte for byte R15's and R17's. The SHA-256 of this run's routed
files are listed below, so that a later build can be compared byte for byte.

.. table:: Routed files of run R22 (SHA-256, first 16 digits)

   ==========================  ==================  ==================  ==================
   Layout                      ``pme.def``         ``pme.v``           ``pme.spef``
   ==========================  ==================  ==================  ==================
   release 1.0, ``build/pme``  edbc3de28644c817    5d979e487f8bb708    4fb29e2a06b811df
   release 1.1 (ECO)           a0e0074e87e27142    a8703f8a4dc2096e    cccbfcd399b3dc77
   1 GHz grade                 d5c1f229c6dd02d6    c95a4794be7bb383    fa07e2a8a0cc2989
   ==========================  ==================  ==================  ==================

Packages
========

Each ``MANIFEST`` names release 1.2, its grade (900 MHz or 1 GHz), commit ef4359b and a clean checkout, and lists
the twelve files of the hand-off package. The two grades' abstracts ``pme.lef`` are byte for byte the same file,
as the same outline, pins and M9 straps require. Each ``pme.gds`` carries the time of its writing in its library
and structure records (for example 2026-12-22 12:16:03 in the 900 MHz grade's), so its SHA-256 differs from one
build to the next even where the layout does not.

Not run
=======

``.ci/run`` was not run on commit ef4359b itself. It ran on a clean clone of commit 47f8199, which adds to ef4359b
only this record and documents, with an empty HOME, and ended with exit status 0 after 10 minutes. The
chip's flat timing of the block's netlist with a top was not run, and the hold margins above are those of the
block timed alone (integration notes, section 11). No package was read by a tool other than the project's own
checks within ``make signoff``.
