.. ============================================================================
.. r11_signoff_clean.rst : make signoff from a clean checkout
.. ============================================================================

================================================
R11 Whole sign-off of a clean checkout, one make
================================================

Commit 04b2be0, which adds the specification's die-area goal to the limits, was cloned afresh into a new folder with
``build/`` linked to an empty folder under /var/cache, and ``make signoff`` was run once, with an empty HOME and
nothing done by hand between the stages. It synthesized the RTL, built the layout to GDS, wrote the hand-off views,
ran the project's own checks and their fault cases, and then ``signoff run signoff/pme.toml -j 8`` with signoff
1.6d. The layout stages ran at their fixed 4 threads.

The report's lines are below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  placement    4 of 4 items passed, 104 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 594 s
   PASS  crossings    6 of 6 items passed, 719 s
   PASS  bench        15 of 15 items passed, 827 s
   PASS  grid         7 of 7 items passed, 847 s
   PASS  coverage     3 of 3 items passed, 998 s
   PASS  rtl          7 of 7 items passed, 1165 s
   PASS  parasitics   3 of 3 items passed, 1197 s
   PASS  electrical   19 of 19 items passed, 1199 s
   PASS  corners      14 of 14 items passed, 1207 s
   PASS  slack        54 of 54 items passed, 1208 s
   PASS  macros       11 of 11 items passed, 1214 s
   PASS  power        3 of 3 items passed, 1517 s
   PASS  gatesim      24 of 24 items passed, 1560 s
   PASS  routing      6 of 6 items passed, 1611 s
   PASS  drc          3 of 3 items passed, 1891 s
   PASS  ir           2 of 2 items passed, 1901 s
   PASS  mutants      2 of 2 items passed, 2081 s
   PASS  exceptions   3 of 3 items passed, 3499 s
   PASS  clocks       21 of 21 items passed, 3500 s
   PASS  constrained  26 of 26 items passed, 3500 s
   PASS  sdc          29 of 29 items passed, 3508 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals item now holds five goals, the die area among them: 24,945.4 um2 against at most 24,945.5. The record
item compared the 19 figures of ``runs/signoff.csv`` and found each equal.

Every figure of the report equals R06's, as listed below. Of the 108 figures in the report, only the RTL
simulation's run time differs (6.4 s against 5.9 s).

.. table:: R11 against R06

   ===================================  ==============  ==============
   Figure                               R06             R11
   ===================================  ==============  ==============
   Setup slack, SS                      +67.2 ps        +67.2 ps
   Hold slack, FF                       +5.1 ps         +5.1 ps
   Die area                             24,945.4 um2    24,945.4 um2
   Synthesized cells                    50,195          50,195
   Placed cells                         60,092          60,092
   Cell area                            8,583.8 um2     8,583.8 um2
   Wire length                          521,794 um      521,794 um
   Static IR drop, VDD                  1.79%           1.79%
   Workload power, SS                   120.1 mW        120.1 mW
   Page time, miss and replay latency   1,044, 3, 4     1,044, 3, 4
   BIST cycles                          5,124           5,124
   ===================================  ==============  ==============

The project's own checks passed on the same layout: the floorplan and scan check and its fault case, scan shift
through all 16 chains of the routed netlist (697 or 698 shifts, each bit inverted once per flop), the reset-X checks
on the RTL and the netlist (18 control outputs known from cycle 8), and the layout figures (utilization 55.75%,
SLVT 1,776 of 60,092 cells, 16 chains, core clock arrival 231.6 to 250.3 ps at the flops in the flow's extraction).
Each fault case failed as it must.

The notes of the run are those of R06. 5 of 36,820 compare points of the rtl check rest on 20,000 random cycles, the
mutants item still lists survivor 99 (proved equal from reset in run R08), the drc deck ran on 54 of the die's 270
windows, the IR drop is static with ideal supplies at the M9 pins, and power, IR drop and macro paths rest on the
SRAMs' typical-only views.

The command took 74 minutes in all. Synthesis ended after 1.2 minutes, detailed placement after 1.8, detailed
routing after 5.9 and the GDS after 7.8. The views were written by 8.5 minutes, and the own checks and the sign-off
took the remaining 65. The sign-off's last items, which wait for the timing audit of the three modes at SS, ended
3,508 s after it started.
