.. ============================================================================
.. r12_release.rst : release sign-off of a clean checkout and the package
.. ============================================================================

==============================================================
R12 Release 1.0: sign-off of a clean checkout and the package
==============================================================

Commit e86aaa8, which completes the hand-off views, the standalone SDC files and the integration notes, was cloned
afresh with ``build/`` linked to an empty folder under /var/cache and an empty HOME, and ``make signoff`` and then
``make handoff`` were run once, with nothing done by hand. Against R11, ``make signoff`` now also writes the
Liberty models at TT and from the functional mode, and its own checks include the abstract check and the read-back
of the standalone SDC files, each with its fault cases.

The sign-off's lines are below.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 80 s
   PASS  placement    4 of 4 items passed, 82 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  design       14 of 14 items passed, 116 s
   PASS  lvs          7 of 7 items passed, 437 s
   PASS  grid         7 of 7 items passed, 451 s
   PASS  equiv        6 of 6 items passed, 575 s
   PASS  crossings    6 of 6 items passed, 721 s
   PASS  coverage     3 of 3 items passed, 958 s
   PASS  macros       11 of 11 items passed, 1177 s
   PASS  parasitics   3 of 3 items passed, 1265 s
   PASS  electrical   19 of 19 items passed, 1266 s
   PASS  slack        54 of 54 items passed, 1273 s
   PASS  corners      14 of 14 items passed, 1274 s
   PASS  bench        15 of 15 items passed, 1375 s
   PASS  routing      6 of 6 items passed, 1585 s
   PASS  power        3 of 3 items passed, 1639 s
   PASS  gatesim      24 of 24 items passed, 1677 s
   PASS  rtl          7 of 7 items passed, 1690 s
   PASS  drc          3 of 3 items passed, 1728 s
   PASS  ir           2 of 2 items passed, 1869 s
   PASS  mutants      2 of 2 items passed, 1959 s
   PASS  exceptions   3 of 3 items passed, 3561 s
   PASS  clocks       21 of 21 items passed, 3564 s
   PASS  constrained  26 of 26 items passed, 3564 s
   PASS  sdc          29 of 29 items passed, 3574 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the report equal R11's and R06's, with setup +67.2 ps at SS, hold +5.1 ps at FF, the die at
24,945.4 um2, the workload at 1,044 cycles a page and BIST at 5,124 cycles. Only the RTL simulation's run time
differs (7.0 s). Control-logic mutants stand at 95% (19 of 20) with survivor 99, which run R08 proves equal from
reset.

The project's own checks passed in the same command, and every fault case failed as it must.

.. table:: Own checks of run R12

   =======================================  ==========================================================
   Check                                    Result
   =======================================  ==========================================================
   Floorplan and scan targets               pass, the fault case fails on the pin side
   Scan shift, routed netlist               16 chains of 697 or 698, each bit inverted once per flop
   Reset X, RTL and netlist                 18 control outputs known from cycle 8
   Layout figures                           utilization 55.75%, SLVT 1,776 of 60,092 cells, 16 chains
   Abstract against the routed DEF          2,819 signal pins on their edge and layer, M9 supply pins
   Standalone SDC read-back                 9 modes and corners, no unmatched object, no unconstrained
                                            endpoint
   =======================================  ==========================================================

The read-back's worst slack, on the flow's extraction, is +65.2 ps of setup at SS and +6.2 ps of hold at FF in
the functional mode, as in the table of the integration notes, section 9. In this run it came before the sign-off,
so its report leaves the sign-off's columns empty.

``make handoff`` wrote the 12 files and the manifest in 23 s. The manifest names commit e86aaa8 with a clean
checkout. The netlist, SPEF, LEF, Liberty models, scan chain order and BIST map are byte for byte those of the package built
on R06's layout, and the GDS differs only in the creation dates of its library and structures.

The whole command took 86 minutes. Synthesis ended after 1.1 minutes, detailed routing after 5.6, the GDS after 7.6
and the views after 8.7. The own checks took until 24.4 minutes, the read-back of the SDC files about 11 of them,
and the sign-off the remaining 62.
