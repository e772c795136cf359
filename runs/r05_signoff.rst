.. ============================================================================
.. r05_signoff.rst : whole sign-off after the fixes of R04
.. ============================================================================

=========================================
R05 Whole sign-off after the fixes of R04
=========================================

``signoff run signoff/pme.toml -j 8 --record`` was run on commit 4e61b62, in a clean checkout beside the build, on the
layout of the frozen outline (commit 2a42725's flow) and the bench of commit a1766bd. A first attempt on commit
1162880, with the older bench, was stopped after 31 minutes to take the new bench; it had passed every check that
had ended, gatesim included, but mutants.

The report's lines are below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 86 s
   PASS  placement    4 of 4 items passed, 93 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  structure    7 of 7 items passed, 106 s
   PASS  grid         7 of 7 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  lvs          7 of 7 items passed, 531 s
   PASS  crossings    6 of 6 items passed, 656 s
   PASS  parasitics   3 of 3 items passed, 900 s
   PASS  electrical   19 of 19 items passed, 901 s
   PASS  slack        54 of 54 items passed, 906 s
   PASS  corners      14 of 14 items passed, 906 s
   PASS  bench        15 of 15 items passed, 915 s
   PASS  power        3 of 3 items passed, 1136 s
   PASS  routing      6 of 6 items passed, 1156 s
   PASS  coverage     3 of 3 items passed, 1158 s
   PASS  macros       11 of 11 items passed, 1264 s
   PASS  rtl          7 of 7 items passed, 1598 s
   PASS  ir           2 of 2 items passed, 1631 s
   PASS  gatesim      24 of 24 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1848 s
   PASS  mutants      2 of 2 items passed, 2038 s
   PASS  exceptions   3 of 3 items passed, 2846 s
   PASS  clocks       21 of 21 items passed, 2848 s
   PASS  constrained  26 of 26 items passed, 2848 s
   PASS  sdc          29 of 29 items passed, 2852 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run's figures are listed below.

.. table:: Figures of R05

   ============================  =====================================================
   Figure                        Value
   ============================  =====================================================
   Setup, worst, SS              +67.2 ps in func and bist (core_clk), +5,422 ps in shift
   Setup, worst, TT and FF       +180.0 ps and +229.8 ps
   Hold, worst                   +14.6 ps at SS, +11.7 ps at TT, +5.1 ps at FF
   Static IR drop, SS            VDD 1.79%, VSS 1.68%
   Bench                         page cycles 1,044, miss latency 3, replay latency 4, BIST 5,124 cycles
   Mutants                       30 of 30 caught over all modules, 19 of 20 in control logic
   Power, workload at SS         120.1 mW, with the macros' power taken as stated in the specification
   Cells                         50,195 synthesized, 8,583.8 um2 of cells in a core of 24,203.6 um2
   Wire length                   521,794 um
   ============================  =====================================================

Against R04, the structure, electrical, gatesim and mutants checks now pass: the causes and fixes are in R04's
record. The slack grew from +49.2 to +67.2 ps at SS because the layout changed with the held port buffers and the
frozen outline; hold at FF went from +2.4 to +5.1 ps.

Notes of the run that say what it left out or estimated:

- rtl: 5 of 36,820 compare points (bits of ``seq.free_slots``) rest on 20,000 random cycles, not on a proof.
- mutants: one survivor in control logic (``rtl/pme_bist.sv`` line 195, ``drain_last``), within the bar. The bench's
  author judges it equivalent: the controller passes through IDLE, where the mutated arm clears the register, before
  every RUN. That was reasoned, not proved.
- drc: the deck ran on 54 of the die's 270 windows; 52,584 markers fall in 16 rules that stock blocks break too.
- ir: the drop is static with ideal supplies over the 26 VDD and 25 VSS pin shapes on M9. The chip's own grid adds
  its drop at those pins (integration notes, section 2).
- power, ir and macro paths rest on the SRAMs' typical-only views and the macros' stated power, so they are
  estimates.

The run took 48 minutes at 8 cores, 35 of them in the timing audit of the three modes at SS. The figures are in
``runs/signoff.csv``, written by ``--record``.
