.. ============================================================================
.. r06_signoff.rst : whole sign-off repeated on a newly built layout
.. ============================================================================

====================================================
R06 Whole sign-off repeated on a newly built layout
====================================================

The build folder of R05 was not kept, so the whole design was built again from commit 47e78b9 by
``make final views THREADS=8`` (synthesis to GDS and the hand-off views, 10 minutes at 8 threads), and
``signoff run signoff/pme.toml -j 8 --record`` was run on it with signoff 1.6d, the version of R05. The project's own
checks and their fault cases (``make check_floorplan check_floorplan_fault own-checks own-checks-faults``) ran beside
it on the same layout and passed. Commit 9064037, which came during the run, changes only the picture script.

The report's lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 100 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  placement    4 of 4 items passed, 112 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  lvs          7 of 7 items passed, 445 s
   PASS  grid         7 of 7 items passed, 572 s
   PASS  bench        15 of 15 items passed, 831 s
   PASS  coverage     3 of 3 items passed, 930 s
   PASS  crossings    6 of 6 items passed, 964 s
   PASS  rtl          7 of 7 items passed, 1021 s
   PASS  routing      6 of 6 items passed, 1035 s
   PASS  parasitics   3 of 3 items passed, 1176 s
   PASS  electrical   19 of 19 items passed, 1178 s
   PASS  slack        54 of 54 items passed, 1182 s
   PASS  corners      14 of 14 items passed, 1182 s
   PASS  macros       11 of 11 items passed, 1281 s
   PASS  power        3 of 3 items passed, 1347 s
   PASS  gatesim      24 of 24 items passed, 1483 s
   PASS  drc          3 of 3 items passed, 1547 s
   PASS  ir           2 of 2 items passed, 1588 s
   PASS  mutants      2 of 2 items passed, 1798 s
   PASS  exceptions   3 of 3 items passed, 3521 s
   PASS  clocks       21 of 21 items passed, 3522 s
   PASS  constrained  26 of 26 items passed, 3523 s
   PASS  sdc          29 of 29 items passed, 3531 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure that the run wrote to ``runs/signoff.csv`` equals R05's to the last digit written: setup +67.2 ps at SS,
hold +5.1 ps at FF, cell area 8,583.8 um2, wire length 521,794 um, workload power 120.1 mW, and the bench figures
1,044, 3, 4 and 5,124. The file is therefore unchanged. The flow's own routed timing reads +63.9 ps of setup at SS
and +5.8 ps of hold at FF.

The notes of the run are those of R05: 5 of 36,820 compare points of the rtl check rest on 20,000 random cycles, the
one control-logic survivor of the mutants is ``rtl/pme_bist.sv`` line 195 (``drain_last``), the drc deck ran on 54 of
the die's 270 windows, the IR drop is static with ideal supplies at the M9 pins, and power, IR drop and the macro
paths rest on the SRAMs' typical-only views.

The run took 59 minutes at 8 cores, with the own checks running beside it; the timing audit of the three modes took
the last 29 of them.

The routed layout is drawn in ``pme_routed.png`` (``make picture-routed``), without the supply straps on M8 and M9.
