.. ============================================================================
.. r28_release.rst : release 1.3, the five sign-offs and both packages of a clean checkout
.. ============================================================================

===========================================================================
R28 Release 1.3: five sign-offs and both packages from a clean checkout
===========================================================================

Commit 21ff4fa holds the pause ECO's scripts, patches and sign-off configurations as run R26 left them, and after
them only records, pictures and documents. It was cloned afresh from the repository with ``build/`` linked to an
empty folder under /var/cache, and ``make signoff`` ran once with nothing done by hand. It built release 1.0's
layout first, then two lanes side by side: the 900 MHz lane (release 1.0's views, own checks and sign-off, then the
hold-cell ECO of release 1.1 and, side by side, its sign-off and the 900 MHz pause ECO with its own checks and
sign-off) and the 1 GHz lane (the grade's synthesis, layout and views, then, side by side, its own checks and
sign-off and the 1 GHz pause ECO with its own checks and sign-off). ``make handoff`` and ``make GRADE=1g handoff``
followed in the same checkout. The tools were those of tools/README.rst and ``signoff`` 1.6d.

Run R27, a clean checkout of commit 9d8b3ba, whose build files are those of 21ff4fa, had given SIGNOFF PASS for
``pme``, ``pme-1g`` and ``pme-1g-pause`` before it was stopped; this run repeated it whole.

Verdicts
========

``make signoff`` ended with exit status 0 after 124 minutes (2026-12-22 22:02 to 2026-12-23 00:06 UTC), on the 15
cores of the machine with the thread counts that the Makefile pins; no other build ran on the machine meanwhile,
and its load average read 7.0 (one minute) to 9.0 (a quarter of an hour) at 23:31 UTC. The five verdict lines, in the order in which
they were written (22:56, 23:09, 23:17, 23:50 and 00:06 UTC):

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed in all five, so the rows of ``runs/signoff.csv`` written by run R26 for ``pme-pause`` and
``pme-1g-pause`` hold from a clean checkout. Every own check passed on each layout, and each check's fault case
failed as it must (the ``FAIL`` lines in the logs are those of the fault cases, each followed by its ``pass``
line): the floorplan and scan check, scan shift through all 16 chains, the reset-X simulation on RTL and netlist,
the layout figures, the abstract against the routed DEF and the read-back of the standalone SDC files; on the hold
ECO's layout also the check of the committed list of removed cells, the selection and the edit; on each pause
layout also the except list, the patch's refusal of a netlist without a release register, the proof's failure on a
patch that keeps one changed register, the six pause runs on the patched RTL and on the routed netlist, and the
bist-mode run on the released RTL and on the release's routed netlist, which fails with ``a descriptor left the
queue in bist mode``. ``make handoff`` and ``make GRADE=1g handoff`` each ended with exit status 0 in 9 s.

Figures
=======

The sign-offs' figures, from each sign-off's report:

.. table:: Figures of run R28

   ==============================  ==============  ==============  ==============  ==============  ================
   Figure                          ``pme``         ``pme-eco``     ``pme-1g``      ``pme-pause``   ``pme-1g-pause``
   ==============================  ==============  ==============  ==============  ==============  ================
   Release                         1.0             1.1             1.2             1.3, 900 MHz    1.3, 1 GHz
   Period of ``core_clk``          1.111 ns        1.111 ns        1.000 ns        1.111 ns        1.000 ns
   Worst setup, SS                 +67.2 ps        +66.9 ps        +33.9 ps        +63.1 ps        +34.3 ps
   Worst hold                      +5.1 ps         +5.3 ps         +9.2 ps         +5.0 ps         +9.0 ps
   Cell area                       8,583.8 um2     8,483.9 um2     8,679.7 um2     8,490.0 um2     8,689.0 um2
   Utilization                     55.7%           55.3%           56.1%           55.4%           56.2%
   Wire length                     521,790 um      520,950 um      514,190 um      524,140 um      519,910 um
   Workload power, SS              120.11 mW       120.09 mW       133.62 mW       120.11 mW       133.65 mW
   Static IR drop, VDD and VSS     1.79, 1.68%     1.79, 1.68%     1.99, 1.87%     1.79, 1.68%     1.99, 1.87%
   Cells synthesized               50,195          50,195          50,282          50,012          50,372
   Registers                       11,158          11,158          11,158          11,162          11,162
   Timed endpoints, exceptions     74,405, 11      74,405, 11      74,405, 11      74,427, 11      74,427, 11
   Cells added, removed, moved     n/a             237, 1,460, 0   n/a             90, 42, 0       114, 41, 0
   Nets routed again               n/a             2,815           n/a             311             330
   Line, branch coverage           99.50, 95.35%   99.50, 95.35%   99.50, 95.35%   99.51, 95.40%   99.51, 95.40%
   ==============================  ==============  ==============  ==============  ==============  ================

The wire lengths are the sign-off's, to five significant digits. The bench gave 1,044 cycles a page, a miss latency
of 3 cycles, a first replay of 4 and a BIST run of 5,124 cycles in every configuration; mutants were killed 100%
and control mutants 95%, with mutant 99 listed as a survivor as in every release (run R08 proves it equal to the
RTL). The pause layouts' ``goals`` read: cells added 90 (at most 130) and 114 (at most 132), removed 42 (at most 42)
and 41 (at most 41), moved 0 (at most 0), nets routed again 311 and 330 (at most 450), with the grade's bench and
die-area targets. Their ``frozen`` check found no change in ports, pins, pin order, outline, placement, clock tree
and M8 and M9 beyond the except lists (42 and 41 removed gates, the four new flops' clock sinks).

The worst paths of the pause layouts, from the sign-off's slack check:

- 900 MHz, setup at SS: ``held_queue.o_valid`` to ``held_queue.count[287]``, +63.1 ps, in the functional and the
  bist mode. Hold: ``desc_data[67]`` into the descriptor queue's write register, +5.0 ps at FF in shift mode and
  +5.0 ps in the functional mode.
- 1 GHz, setup at SS: ``tierb_cmd_ready`` to ``copy.used[7]``, +34.3 ps. Hold: ``s_axi_awaddr[2]`` to
  ``regs.write_word[0]``, +9.0 ps at FF in shift mode, and the scan path between ``copy.order_data[1][222]`` and
  ``[226]``, +9.2 ps, in the functional mode.

Every figure of the table equals the one recorded for the same layout in run R22 (``pme``, ``pme-eco``,
``pme-1g``) and runs R25 and R26 (the pause layouts). The routed files came out byte for byte those of R22 and of
the working checkout of R25 and R26:

.. table:: Routed files of run R28 (SHA-256, first 16 digits)

   ==========================  ==================  ==================  ==================
   Layout                      ``pme.def``         ``pme.v``           ``pme.spef``
   ==========================  ==================  ==================  ==================
   release 1.0, ``build/pme``  edbc3de28644c817    5d979e487f8bb708    4fb29e2a06b811df
   release 1.1 (hold ECO)      a0e0074e87e27142    a8703f8a4dc2096e    cccbfcd399b3dc77
   release 1.2, 1 GHz grade    d5c1f229c6dd02d6    c95a4794be7bb383    fa07e2a8a0cc2989
   release 1.3, 900 MHz        e5c6c995f6fcec9e    e86f8d7e2de3dc65    6ff4cd3abb871065
   release 1.3, 1 GHz          4902b5698efe9376    390b156db702d607    0d0604ef34e44e56
   ==========================  ==================  ==================  ==================

Packages
========

Each ``MANIFEST`` names release 1.3, its grade (900 MHz or 1 GHz), commit 21ff4fa and a clean checkout, and lists
the twelve files of the hand-off package. The 900 MHz grade's GDS is SHA-256 262d39955bc8da88..., the same bytes as
the GDS written in the working checkout in runs R25 and R26, and the 1 GHz grade's is 1660007ba4ab07df.... The two
grades' abstracts ``pme.lef`` are byte for byte the same file (3a8ebceaee6fe79d...).

In the same checkout ``make RELEASE=1.2 handoff`` and ``make GRADE=1g RELEASE=1.2 handoff`` then built release
1.2's packages, each with exit status 0 and a manifest naming release 1.2, its grade and commit 21ff4fa. Release
1.1's GDS came out as d3a9b3f8a352c3b8..., the hash recorded in run R26's record for the GDS written without a
time, and the 1 GHz grade's of release 1.2 as 2cd1c5e496350b06....

The timing views are written in one session a corner, each with only that corner's libraries loaded, and from the
functional constraints without their driving cell. In the 900 MHz package the clock-to-output of ``acc_out_valid``
at the smallest load reads 418.5 ps in the slow view, 297.6 ps in the typical and 229.1 ps in the fast one, so the
fast view does not carry the slow corner's delays.

Not run
=======

``.ci/run`` was not run within this run. It ran on a clean clone of commit 21ff4fa when that commit landed and
passed in 895 s, and on a clean clone of commit 659d174, which declares the release and adds only documents to
21ff4fa, with an empty HOME, where it ended with exit status 0 after 14 minutes. The chip's flat timing of the
block's netlist with a top was not run, and the hold margins above are those of the block timed alone (integration
notes, section 11). The six pause runs are an extra bench of the sign-off, which counts them in coverage and
mutants but does not simulate them on the routed netlist; the project's own check ran them on both routed
netlists. No package was read by a tool other than the project's own checks within ``make signoff``.
