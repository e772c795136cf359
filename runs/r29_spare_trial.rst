.. ============================================================================
.. r29_spare_trial.rst : first spare stage and sign-offs on both grades
.. ============================================================================

==================================================================
R29 Spare cells: the first stage and sign-offs on both grades
==================================================================

The spare stage of release 1.4 (``eco/spare_sites.py``, ``eco/spare_edit.tcl``, then release 1.1's route and
finish scripts) ran on each grade's release 1.3 routed database as run R28 had built it, in R28's build folder,
followed by ``signoff run`` of ``pme-spare`` and ``pme-1g-spare`` side by side at 7 cores each. The scripts are
those of commit 52dd9dc but for one line: the first edit counted fill and taps when it chose the threshold flavour.
Both counts gave RVT, and after the fix the stage ran again and its routed DEF, netlist and SPEF came out byte for
byte the same on both grades. The plan's section 19 was committed after this run's first stage; its places, counts
and targets come from the floorplan query and the libraries, and the bound on nets routed again from the M2
tracks, not from the stage's report.

Stage
=====

The places came from release 1.3's routed DEF: 30 channel ends merged into 21 places, and a staggered grid of 16 um
pitch gave 30 more, so 51 clusters of 14 cells in both grades. The legalizer moved the clusters' centres by at
most 4.4 um (900 MHz) and 2.4 um (1 GHz) from their places; at the east end of the gap between the descriptor
macros it moved one flop 7.9 um for want of a free site nearer. Global and detailed routing left no overflow, no
router violation and no antenna violation, so no repair was needed.

.. table:: The edit's report (``build/pme_spare/edit/eco.rpt`` and the 1 GHz grade's)

   ==========================  ==========  ==========
   Figure                      900 MHz     1 GHz
   ==========================  ==========  ==========
   Clusters, cells added       51, 714     51, 714
   Cells removed, moved        0, 0        0, 0
   Tie nets                    102         102
   Leaves that took flops      56          62
   Nets displaced              117         139
   Nets routed again           275         303
   Largest cluster shift       4.4 um      2.4 um
   ==========================  ==========  ==========

Sign-off
========

The first two sign-offs failed only ``record``, since ``runs/signoff.csv`` had no rows for the two names yet:

.. code-block:: text

   SIGNOFF FAIL pme-spare (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL pme-1g-spare (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Both were then run again on the same layouts with ``--record`` (5 cores each), which wrote the 34 rows of the two
names into ``runs/signoff.csv`` and gave SIGNOFF PASS with ``record`` not applicable, and every figure below came
out the same. In the first runs every other check passed, among them ``frozen`` (ports, pins, pin order, outline, placement, clock tree, M8 and M9:
0 changes, the 102 spare flops excepted, and no except name unmatched), ``structure`` with no allowance for the
spares, ``equiv`` and ``rtl`` against release 1.3's netlist and RTL, ``gatesim``, ``drc``, ``lvs`` and the goals.
The figures against release 1.3's sign-off in run R28:

.. table:: Release 1.3 (run R28) against the spare layouts (this run)

   ==========================  ============  ============  ============  ============
   Figure                      900 MHz, 1.3  900, spares   1 GHz, 1.3    1 GHz, spares
   ==========================  ============  ============  ============  ============
   Worst setup at SS           +63.1 ps      +62.8 ps      +34.3 ps      +33.7 ps
   Worst hold at FF            +5.0 ps       +4.7 ps       +9.0 ps       +9.1 ps
   Cell area                   8,490.0 um2   8,581.5 um2   8,689.0 um2   8,780.5 um2
   Workload power at SS        120.107 mW    120.216 mW    133.646 mW    133.769 mW
   Leakage at SS               2.0852 mW     2.0861 mW     2.1236 mW     2.1245 mW
   Clock skew                  16.6 ps       16.6 ps       21.0 ps       21.2 ps
   Port register spread        9.65 ps       9.69 ps       14.42 ps      14.78 ps
   Static IR drop, VDD         1.79%         1.79%         1.99%         1.99%
   Wire length                 524,141 um    524,856 um    519,914 um    520,642 um
   Cells added, removed        n/a           714, 0        n/a           714, 0
   Cells moved                 n/a           0             n/a           0
   Nets routed again           n/a           287           n/a           318
   ==========================  ============  ============  ============  ============

The spares added 0.11 mW and 0.12 mW of workload power, against about 0.09 mW estimated in the plan, nearly all of
it the flops' clock, and 0.9 uW of leakage. The worst paths are the releases': at 900 MHz setup from
``held_queue.o_valid`` to ``held_queue.count[287]`` and hold from ``desc_data[67]`` into the descriptor queue's write
register, both 0.3 ps thinner; at 1 GHz setup from ``tierb_cmd_ready`` to ``copy.used[7]`` and hold on the scan path
``copy.order_data[1][222]`` to ``[226]``, unchanged.

Timing by path class (``make spare-classes``, the flow's extraction, setup at SS and hold at FF) moved by at most
1.5 ps in any class's worst slack; the worst of all classes in the functional mode went from +47.0 to +47.0 ps of
setup and +5.7 to +5.5 ps of hold at 900 MHz, and from +31.1 to +31.0 ps and +9.3 to +9.3 ps at 1 GHz. The leaves
that took spare flops (``make spare-leaves``) were read at both corners: their latest arrival rose by at most 2.64
ps at SS and 1.79 ps at FF at 900 MHz, on ``clknet_leaf_80_core_clk``, which took four flops over 22.4 um from the
south-east corner cluster, and by at most 2.49 and 1.80 ps at 1 GHz.

Own checks
==========

On both layouts the spare check passed (51 clusters of the 14 kinds, 102 ``SDFHx1``, 1,377 inputs tied, every
output open, no spare flop in a chain or on a scan net) with a cover of 23.98 um (900 MHz) and 24.16 um (1 GHz)
against 25 um, and each of its five fault cases failed as it must; leaving out the first copy-buffer channel-end
cluster put a pin-channel site 27.70 um from the nearest cluster. The except-list check and its two fault cases,
scan shift through all 16 chains, the reset-X checks, the layout figures (55.74% utilization with 91.5 um2 of
spares, 102 spare flops off the chains), the six pause runs on the routed netlist, the abstract check and the SDC
read-back passed, each fault case failing. The layout figures first failed on the spare layout with ``FAIL chains:
11158 of 11260 scan flops on a chain``, since they counted the spare flops; they now count them apart.

A second ``make`` of the own checks beside ``make spare-leaves`` stopped on ``mv: cannot stat
'build/pme/cts/inputs.sha.new'``: two makes checking one stage's stamp at once wrote the same draft file. Each
make now writes a draft of its own (commit c99a102 and its synthesis twin), since ``make signoff`` runs up to six
lanes that check the shared stamps.

Not run: flat chip timing, and a metal-only change that uses the spares.
