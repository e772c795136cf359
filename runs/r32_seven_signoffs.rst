.. ============================================================================
.. r32_seven_signoffs.rst : seven sign-offs from a clean checkout, and the hand-off's chain trace
.. ============================================================================

=========================================================================================
R32 Seven sign-offs from a clean checkout; release 1.4's hand-off stopped at the chains
=========================================================================================

Commit 6f27fc1 holds the build files of commit 32a122d (``make signoff`` in two rounds of at most four sign-offs)
and one record more. It was cloned afresh from the repository on a new machine, with ``build/`` linked to an empty
folder under /var/cache, and ``make signoff`` ran once with nothing done by hand. Run R31, the same run on commit
32a122d, had been cut off when its machine was shut down, and its build and logs were lost with the machine. The
tools were those of tools/README.rst and ``signoff`` 1.6d. A swap file of 16 GB was added to the machine's 47 GB of
memory before the run; the machine has 15 cores.

Verdicts
========

``make signoff`` ended with exit status 0 after 169 minutes (2026-12-23 05:57:53 to 08:47:09 UTC). It built release
1.0's layout, then ran release 1.0's own checks and sign-off on 6 cores beside the whole 1 GHz grade (its layout,
its pause ECO and spare stage, and their three sign-offs on 3 cores each), and then the 900 MHz grade's hold ECO,
pause ECO and spare stage, with release 1.1's sign-off on 6 cores and the pause and spare layouts' on 4 each. Four
sign-offs at most ran at once, and of six readings of the memory in use the highest was 34 GB (08:09 UTC). The seven verdict lines, in
the order in which they were written (07:04, 07:34, 07:46, 07:46, 08:33, 08:46 and 08:47 UTC):

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` passed in all seven, so the rows of ``runs/signoff.csv`` written by run R29 for ``pme-spare`` and
``pme-1g-spare`` hold from a clean checkout. Every own check passed on each layout, and each fault case failed as
it must; on the spare layouts these were the spare check (count by kind and cluster, cover, ties, chains) with its
five fault cases, the except list's check with its two, and the released own checks on the spare layout.

Figures
=======

The sign-offs' figures, from each sign-off's report:

.. table:: Figures of run R32

   =======================  ============  ============  ============  =============  ================  =============  ================
   Figure                   ``pme``       ``pme-eco``   ``pme-1g``    ``pme-pause``  ``pme-1g-pause``  ``pme-spare``  ``pme-1g-spare``
   =======================  ============  ============  ============  =============  ================  =============  ================
   Release                  1.0           1.1           1.2           1.3, 900 MHz   1.3, 1 GHz        1.4, 900 MHz   1.4, 1 GHz
   Period of ``core_clk``   1.111 ns      1.111 ns      1.000 ns      1.111 ns       1.000 ns          1.111 ns       1.000 ns
   Worst setup, SS          +67.2 ps      +66.9 ps      +33.9 ps      +63.1 ps       +34.3 ps          +62.8 ps       +33.7 ps
   Worst hold               +5.1 ps       +5.3 ps       +9.2 ps       +5.0 ps        +9.0 ps           +4.7 ps        +9.1 ps
   Cell area                8,583.8 um2   8,483.9 um2   8,679.7 um2   8,490.0 um2    8,689.0 um2       8,581.5 um2    8,780.5 um2
   Utilization              55.7%         55.3%         56.1%         55.4%          56.2%             55.7%          56.6%
   Wire length              521,790 um    520,950 um    514,190 um    524,140 um     519,910 um        524,860 um     520,640 um
   Workload power, SS       120.11 mW     120.09 mW     133.62 mW     120.11 mW      133.65 mW         120.22 mW      133.77 mW
   Leakage, SS              2.088 mW      2.084 mW      2.117 mW      2.085 mW       2.124 mW          2.086 mW       2.125 mW
   Clock skew, port spread  16.7, 10.1    16.5, 9.8     21.1, 14.4    16.6, 9.7      21.0, 14.4        16.6, 9.7      21.2, 14.8
   Static IR drop, VDD      1.79%         1.79%         1.99%         1.79%          1.99%             1.79%          1.99%
   Cells synthesized        50,195        50,195        50,282        50,012         50,372            50,012         50,372
   Registers                11,158        11,158        11,158        11,162         11,162            11,162         11,162
   Cells added              n/a           237           n/a           90             114               714            714
   Cells removed, moved     n/a           1,460, 0      n/a           42, 0          41, 0             0, 0           0, 0
   Nets routed again        n/a           2,815         n/a           311            330               287            318
   Line, branch coverage    99.50, 95.35  99.50, 95.35  99.50, 95.35  99.51, 95.40   99.51, 95.40      99.51, 95.40   99.51, 95.40
   =======================  ============  ============  ============  =============  ================  =============  ================

Skew and spread are in ps, coverage in percent, and the wire lengths are the sign-off's to five significant
figures. The spare layouts' cell area and leakage include the spare cells (91.5 um2 and 0.9 uW at SS). The bench
gave 1,044 cycles a page, a miss latency of 3 cycles, a first replay of 4 and a BIST run of 5,124 cycles in every
configuration; mutants were killed 100% and control mutants 95%, with mutant 99 listed as a survivor as in every
release (run R08). The spare layouts' ``goals`` read: cells added 714 (exactly 714), removed 0 and moved 0 (at most
0), nets routed again 287 and 318 (at most 1,460), with the grade's bench and die-area targets. Their ``frozen``
check found no change in ports, pins, pin order, outline, placement, clock tree and M8 and M9 beyond the 102 spare
flops' clock sinks that the except lists name, and no except entry that matches nothing.

The worst paths of the spare layouts, from the sign-off's slack check:

- 900 MHz, setup at SS: ``held_queue.o_valid`` to ``held_queue.count[287]``, +62.8 ps, in the functional and the
  bist mode (release 1.3: the same path, +63.1 ps). Hold: ``desc_data[67]`` into the descriptor queue's write
  register, +4.7 ps at FF in the functional and the bist mode and +4.8 ps in shift mode (release 1.3: +5.0 ps).
- 1 GHz, setup at SS: ``tierb_cmd_ready`` to ``copy.used[7]``, +33.7 ps (release 1.3: +34.3 ps). Hold:
  ``s_axi_awaddr[2]`` to ``regs.write_word[0]``, +9.1 ps at FF in shift mode, and the scan path between
  ``copy.order_data[1][222]`` and ``[226]``, +9.2 ps, in the functional mode.

Every figure of the table equals the one recorded for the same layout in run R28 (releases 1.0 to 1.3) and run R29
(the spare layouts). The routed files of releases 1.0 to 1.3 came out byte for byte those of R28; R29's hashes of
the spare layouts were not recorded, so only their figures can be compared with it, and their hashes are given
here for later runs:

.. table:: Routed files of run R32 (SHA-256, first 16 digits)

   ==========================  ==================  ==================  ==================
   Layout                      ``pme.def``         ``pme.v``           ``pme.spef``
   ==========================  ==================  ==================  ==================
   release 1.0, ``build/pme``  edbc3de28644c817    5d979e487f8bb708    4fb29e2a06b811df
   release 1.1 (hold ECO)      a0e0074e87e27142    a8703f8a4dc2096e    cccbfcd399b3dc77
   release 1.2, 1 GHz grade    d5c1f229c6dd02d6    c95a4794be7bb383    fa07e2a8a0cc2989
   release 1.3, 900 MHz        e5c6c995f6fcec9e    e86f8d7e2de3dc65    6ff4cd3abb871065
   release 1.3, 1 GHz          4902b5698efe9376    390b156db702d607    0d0604ef34e44e56
   release 1.4, 900 MHz        3f0b84d4264be728    96a446fc3cd383c0    4024f79e43d7d17d
   release 1.4, 1 GHz          b77bc4feb1166f7b    2a67a890181c6aeb    e031f512150c1028
   ==========================  ==================  ==================  ==================

``make picture-spare`` and ``make GRADE=1g picture-spare``, run in the same checkout afterwards, drew both cluster
pictures byte for byte as committed from run R29's layouts.

What failed
===========

``make handoff`` in the same checkout stopped at the package's chain order file:

.. code-block:: text

   FAIL chain order: SI of spare_00_flop0 is fed through TIELOx1_ASAP7_75t_R spare_00_tielo, not a buffer or inverter

The trace of ``flow/chain_order.py`` took every scan flop for a member of a chain, and release 1.4's 102 spare
flops, SDFHx1 cells on no chain, stopped it. ``make GRADE=1g handoff`` stopped the same way. Run R29 had built no
package, so this was the first hand-off of a spare layout.

Fix
===

Commit 58f9a46: the trace takes a prefix of spare flop names (``spare_``, given by the hand-off of release 1.4
only), checks that each such flop's ``SE`` is driven by a TIELO cell and its ``SI`` by a tie cell, and leaves them
out of the chains; a spare flop that a chain passes through then fails, since its ``SI`` is not tied, and one whose
output feeds a chain leaves a link of no chain, which already failed. ``scan_chains.txt`` names the spare flops'
count after the chains. A fault case (``tests/cases/chain_spare_enable.sed``) ties the first spare flop's ``SE``
to its cluster's TIEHI net, and ``make handoff`` requires the trace to fail on it with that finding before it
writes the file.

With the three changed files of 58f9a46 copied into this checkout, and nothing else changed, ``make handoff``,
``make GRADE=1g handoff`` and ``make RELEASE=1.3 handoff`` each ended with exit status 0: the fault case failed as it
must, the traces found 16 chains of 697 to 700 flops (1 GHz: 697 to 699) and 102 spare flops on no chain, and the
chains listed are release 1.3's, flop for flop. The manifests name commit 6f27fc1 with ``checkout modified`` and the
three files, so these packages are not the release's. Release 1.3's GDS came out as 262d39955bc8da88..., run R28's,
and release 1.4's as c141637497ace656... (900 MHz) and 0e162b9ab87bff7d... (1 GHz); the abstract ``pme.lef`` is
release 1.3's file (3a8ebceaee6fe79d...) in both grades.

Not run
=======

Path classes before and after (``make spare-classes``) and the clock arrival on the leaves that took spare flops
(``make spare-leaves``) are not part of ``make signoff`` and were not run again; their figures are run R29's.
``.ci/run`` was not run within this run. A clean ``make signoff`` of commit 58f9a46 is run R33.
