.. ============================================================================
.. README.rst : table of runs and their records
.. ============================================================================

====
Runs
====

Each run that decided something has a record in this folder, failed runs too. The runs are listed below with the
stage that each reached. Slack is the worst at the slow corner (setup) and at the fast corner (hold), in ps, and the
area is that of cells, taps and macros without fill.

.. table:: Runs

   =====  ==========  ===================  ========  =========  ========  ========  ==========  =============
   Run    Commit      Stage reached        WNS       TNS        Hold      Overflow  DRC         Area (um2)
   =====  ==========  ===================  ========  =========  ========  ========  ==========  =============
   R01    3623fa6     synthesis, 4 sizes   -196 *    not read   not read  n/a       n/a         11,607.6 **
   R02    dab1475     GDS                  +22.7     0          +10.0     none      0 router    13,325
   R03    ad63d53     GDS                  +39.1     0          +3.3      none      0 router    13,509
   R04    ad63d53     sign-off, stopped    +49.2     0          +2.4      none      pass        13,509
   R05    4e61b62     sign-off, PASS       +67.2     0          +5.1      none      pass        13,359
   R06    47e78b9     sign-off, PASS       +67.2     0          +5.1      none      pass        13,359
   R07    59fd73a     bench probe          n/a       n/a        n/a       n/a       n/a         n/a
   R08    7f974cd     mutant proof         n/a       n/a        n/a       n/a       n/a         n/a
   R09    9f6971e     hold report (R06)    n/a       n/a        +5.8      n/a       n/a         n/a
   R10    5fcf186     bench, 16 seeds      n/a       n/a        n/a       n/a       n/a         n/a
   R11    04b2be0     sign-off, PASS       +67.2     0          +5.1      none      pass        13,359
   R12    e86aaa8     sign-off, PASS       +67.2     0          +5.1      none      pass        13,359
   R13    d2d2afe     ECO sign-off, PASS   +66.9     0          +5.3      none      pass        13,259
   R14    2d4e170     two sign-offs, PASS  +66.9     0          +5.3      none      pass        13,259
   R15    ebc4e2c     two sign-offs, PASS  +66.9     0          +5.3      none      pass        13,259
   R16    2ec8217     timing at 1 GHz      -53.4     -275.9     +5.9      n/a       n/a         13,259
   R17    9c54545     1 GHz sign-off PASS  +33.9     0          +9.2      3 GCells  pass        13,455
   R18    6301905     clean run, stopped   n/a       n/a        n/a       n/a       n/a         n/a
   R19    5b95210     pme PASS, 1g FAIL    +67.2     0          +5.1      none      pass        13,359
   R20    e19223a     1 GHz layout again   n/a       n/a        n/a       n/a       n/a         n/a
   R21    7be4c4d     3 sign-offs, PASS    not kept  not kept   not kept  not kept  pass        not kept
   R22    ef4359b     3 sign-offs, PASS    +66.9     0          +5.3      none      pass        13,259
   R23    2658950     3 sign-offs, PASS    +66.9     0          +5.3      none      pass        13,259
   R24    56f22a7     ECO trial, routed    +17.0 *   0          +5.0      none      0 router    n/a
   R25    5ddae94     2 ECO sign-offs      +63.1     0          +5.0      none      pass        13,265
   R26    87c7c2e     2 ECO sign-offs      +63.1     0          +5.0      none      pass        13,265
   R27    9d8b3ba     clean run, stopped   +34.3     0          +9.0      none      pass        13,464
   R28    21ff4fa     5 sign-offs, PASS    +63.1     0          +5.0      none      pass        13,265
   R29    52dd9dc     2 spare sign-offs    +62.8     0          +4.7      none      pass        13,357
   R30    fd20e7b     clean run, stopped   +67.2     0          +5.1      none      pass        13,359
   R31    32a122d     clean run, cut off   not kept  not kept   not kept  not kept  not kept    not kept
   R32    6f27fc1     7 sign-offs, PASS    +62.8     0          +4.7      none      pass        13,357
   R33    58f9a46     7 sign-offs, PASS    +62.8     0          +4.7      none      pass        13,357
   R34    4e14c22     clean run, stopped   +67.2     0          +5.1      none      pass        13,359
   R35    d14622a     2 sign-offs, PASS    +68.0     0          +7.9      none      pass        13,639
   R36    0f2760b     9 sign-offs, PASS    +68.0     0          +7.9      none      pass        13,639
   R37    94749a6     classes, 16 seeds    +59.1     0          +6.1      n/a       n/a         n/a
   =====  ==========  ===================  ========  =========  ========  ========  ==========  =============

\* before repair, by ideal clocks and fan-out wires. \** at 33 slots, with macros, as synthesized.
R09's hold is that of R06's layout in the flow's own extraction, functional mode at FF. R13's row is the ECO's
layout, whose start is R12's, and R14's and R15's are release 1.1's, whose runs also signed off release 1.0 as R12
did. R16 timed release 1.1's layout with the 1 GHz grade's constraints in the flow's extraction (bist mode's
setup, shift mode's hold). R17's row is the 1 GHz grade's layout, whose slack is at its own period of 1.000 ns; its
global route left three GCells one track over, which detailed routing cleared. R18 was a clean run of ``make
signoff`` stopped after 34 minutes when R17 found the grade's power check failing; it decided nothing and has no
record. R19's row is release 1.0's sign-off; its 1 GHz part laid out the 900 MHz netlist and failed, and its ECO
part, whose layout is byte for byte R15's, had not ended its sign-off when this table was written. R20 built the
1 GHz grade from a clean checkout of the fix through the same recipe, with a layout byte for byte R17's; its record
is R19's. R21, a clean ``make signoff`` of commit 7be4c4d, gave SIGNOFF PASS for ``pme``, ``pme-eco`` and
``pme-1g``, but its build folder and logs were lost with the machine's cache before its record was written, so its
figures are not kept and R22 repeated it. R22's row is release 1.1's layout; its run also signed off release 1.0
(+67.2 ps, +5.1 ps) and the 1 GHz grade (+33.9 ps at 1.000 ns, +9.2 ps), and it is release 1.2's run. R23's row
is release 1.1's layout again, built anew on this machine with all three layouts byte for byte R22's. R24's
slack is the edit's estimate (\*) on release 1.0's layout in the functional mode, and its hold the flow's at FF.
R25's and R26's rows are the 900 MHz grade's pause ECO; both runs also signed off the 1 GHz grade's (+34.3 ps at
1.000 ns, +9.0 ps, 13,464 um2). R25 failed only ``record``, for want of rows, and R26 ran both sign-offs again with
``--record``. R27, a clean ``make signoff`` of 9d8b3ba, gave SIGNOFF PASS for ``pme``, ``pme-1g`` and
``pme-1g-pause`` (its row, at 1.000 ns) before it was stopped with ``pme-eco`` and ``pme-pause`` still running; it
is repeated whole for the release. R28, that repetition on 21ff4fa, gave SIGNOFF PASS for all five
configurations in 124 minutes and is release 1.3's run; its row is the 900 MHz grade's pause layout, and the 1 GHz
grade's gave +34.3 ps at 1.000 ns and +9.0 ps, as in R25 to R27. R29's row is the 900 MHz grade's spare layout,
on R28's build with one line of the edit that counted fill in the flavour vote not yet fixed (the layouts came out
byte for byte the same after the fix); the 1 GHz grade's gave +33.7 ps at 1.000 ns, +9.1 ps and 13,556 um2. Its
first sign-offs failed only ``record``, for want of rows, and passed when run again with ``--record``. R30's row is
release 1.0's layout, the first of its two sign-offs to end; ``pme-1g`` gave +33.9 ps at 1.000 ns and +9.2 ps as
before. R31, a clean ``make signoff`` of 32a122d, was cut off when its machine was shut down, and its build folder
and logs were lost with the machine, so it decided nothing and has no record. R32, the same run on 6f27fc1 (whose
build files are those of 32a122d) on a new machine, gave SIGNOFF PASS for all seven configurations, but release
1.4's ``make handoff`` then stopped at the spare flops, which the chain order trace took for chain members; its row
is the 900 MHz grade's spare layout, and the 1 GHz grade's gave +33.7 ps at 1.000 ns, +9.1 ps and 13,556 um2, as
in R29. R33, a clean ``make signoff`` of the fix, 58f9a46, is release 1.4's run; its row is again the 900 MHz
grade's spare layout. R34, a clean ``make signoff`` of 4e14c22 on a new machine, rebuilt every routed file of
releases 1.0 to 1.4 byte for byte and passed four sign-offs before it was stopped to free memory; its row is release
1.0's layout. R35 is release 1.5's trial in a working build folder; its row is the 900 MHz grade's new layout with
the spare cells, and the 1 GHz grade's gave +34.5 ps at 1.000 ns and +9.2 ps. R36, a clean ``make signoff`` of
a8493d6, passed the seven sign-offs of releases 1.0 to 1.4 with every routed file byte for byte R33's, and its
third round stopped on a folder that both grades' repair lanes shared; the fix, 0f2760b, ran that round again in
the same checkout (``make signoff-repairs``), where both release 1.5 sign-offs passed. Its row is the 900 MHz
grade's new layout, byte for byte R35's, and the 1 GHz grade's gave +34.5 ps at 1.000 ns and +9.2 ps. R37's slack is the flow's own
extraction of release 1.5's 900 MHz layout (func mode, setup at SS and hold at FF), from ``make repair-classes``;
the 1 GHz grade's gave +3.2 ps in the bist mode and +8.8 ps.

The records are listed below.

.. table:: Records

   =====  ============================  ====================================================================
   Run    Record                        What it decided
   =====  ============================  ====================================================================
   R01    ``r01_slots.rst``             ``SLOTS`` = 33, the value whose synthesis comes nearest 50,000 cells
   R02    ``r02_first_route.rst``       the flow reaches GDS at full size; macro rows on tracks, held macros
                                        facing east, four-cut via stacks; growth allowances measured
   R03    ``r03_floorplan_56.rst``      the outline for 56%, copy pairs back to back at twelve strap pitches
   R04    ``r04_signoff.rst``           the first whole sign-off: netlist structure, a port buffer, two bench
                                        faults in gate simulation, and the mutants
   R05    ``r05_signoff.rst``           the sign-off after those fixes, on the frozen outline
   R06    ``r06_signoff.rst``           the same sign-off repeated on a newly built layout: equal figures
   R07    ``r07_workload_late.rst``     page time when the MMU delivers old translations after the entry
                                        write: the limit then rests on the MMU's delivery time
   R08    ``r08_bist_mutant.rst``       the surviving BIST mutant is equal to the RTL from reset; a bench
                                        case for a fault seen only by the last read
   R09    ``r09_hold_macros.rst``       the hold cells are set by the macros' 50 ps hold time, no fault;
                                        1,031 of 2,512 are spare, recovery left for later
   R10    ``r10_workload_seeds.rst``    the page time is 1,043 cycles on all 16 seeds, within the goal
   R11    ``r11_signoff_clean.rst``     ``make signoff`` from a clean checkout: SIGNOFF PASS with the
                                        die-area goal, figures equal to R06's
   R12    ``r12_release.rst``           release 1.0: ``make signoff`` and ``make handoff`` from a clean
                                        checkout, with the view checks, SIGNOFF PASS and the package built
   R13    ``r13_hold_eco.rst``          the hold-cell ECO of release 1.0: 1,460 hold cells out and 237 delay
                                        cells in, SIGNOFF PASS of pme-eco with the ECO's goals
   R14    ``r14_release.rst``           release 1.1: ``make signoff`` of a clean checkout passes both sign-offs,
                                        release 1.0's and the ECO's, and ``make handoff`` builds its package
   R15    ``r15_release_checks.rst``    the same from a clean checkout with fault cases for the ECO's
                                        selection and edit and for the SDC writer: equal layouts and figures
   R16    ``r16_first_timing_1g.rst``   release 1.1's layout at 1 GHz misses by 53 ps on 20 logic endpoints;
                                        every macro and port class passes, so no RTL change
   R17    ``r17_grade_1g.rst``          the 1 GHz grade at its own constraints closes with 3.4% SLVT; the
                                        macro clock schedule saves 683 hold cells for 18.5 ps of setup and is
                                        not taken; the workload needs the grade's period; SIGNOFF PASS
   R19    ``r19_release.rst``           a clean ``make signoff`` laid out the 900 MHz netlist in the 1 GHz
                                        grade's folder, through variables exported into its sub-make; fixed
   R22    ``r22_release.rst``           release 1.2: a clean checkout of ef4359b gives SIGNOFF PASS for
                                        ``pme``, ``pme-eco`` and ``pme-1g`` in one ``make signoff``, and both
                                        grades' packages build
   R23    ``r23_rebuild.rst``           releases 1.0 to 1.2 build again byte for byte on a new machine, the
                                        start of the pause ECO
   R24    ``r24_pause_trial.rst``       the pause patch must prove every reused net; the edit reads the
                                        functional constraints; repair of new cells only keeps the logic
   R25    ``r25_pause_eco.rst``         the pause ECO on both grades: 14 registers changed and 4 added, no
                                        released cell moved, every check of both sign-offs passed but
                                        ``record``
   R26    ``r25_pause_eco.rst``         both ECO sign-offs again with ``--record``: the rows of
                                        ``runs/signoff.csv`` for ``pme-pause`` and ``pme-1g-pause``
   R28    ``r28_release.rst``           release 1.3: a clean checkout of 21ff4fa gives SIGNOFF PASS for all
                                        five configurations in one ``make signoff``, with every routed file
                                        byte for byte R22's or R26's, and both grades' packages build
   R29    ``r29_spare_trial.rst``       the spare stage on both grades' release 1.3 layouts: 51 clusters of 14
                                        cells, every check but ``record`` passed, then both sign-offs again
                                        with ``--record`` for the rows of ``pme-spare`` and ``pme-1g-spare``
   R30    ``r30_out_of_memory.rst``     a clean ``make signoff`` of all seven: ``pme`` and ``pme-1g`` passed,
                                        then with five sign-offs at once one ran out of memory, so the run
                                        was stopped and ``make signoff`` now runs at most four at once
   R32    ``r32_seven_signoffs.rst``    a clean checkout of 6f27fc1 gives SIGNOFF PASS for all seven
                                        configurations, with the routed files of releases 1.0 to 1.3 byte
                                        for byte R28's; the hand-off's chain trace must leave spare flops out
   R33    ``r33_release.rst``           release 1.4: the same from a clean checkout of the fix, 58f9a46, with
                                        every routed file byte for byte R32's, and both grades' packages of
                                        release 1.4 build
   R34    ``r34_rebuild.rst``           release 1.4 rebuilt on a new machine: every routed file byte for byte
                                        R33's, four sign-offs passed, then stopped to free memory for R35
   R35    ``r35_repair_trial.rst``      release 1.5: a functional ECO of the repairs was tried and dropped,
                                        both grades laid out anew with the spare cells, and both sign-offs
                                        pass from a working build folder; four new mutants killed by the bench
   R36    ``r36_release.rst``           release 1.5 from a clean checkout: seven sign-offs pass at a8493d6;
                                        the grades' repair lanes must not share a bench folder (0f2760b),
                                        then both release 1.5 sign-offs pass; not yet one ``make signoff``
   R37    ``r37_classes_seeds.rst``     release 1.5's path classes against release 1.4's, and the page time
                                        over 16 seeds on the repaired RTL: 1,043 cycles on every seed
   R38    ``r38_release.rst``           release 1.5: a clean checkout of 1a4277f gives SIGNOFF PASS for all
                                        nine configurations in one ``make signoff``, every routed file byte
                                        for byte R33's or R35's, and both grades' packages of release 1.5
   R39    ``r39_interface_probes.rst``  release 1.5's RTL and bench at ``SLOTS`` of 16 and 48: every check of
                                        the block passes, but two scenario checks of the bench do not arise
                                        and one test needs a longer time limit at 48; the pop latency after
                                        a push into an empty queue, as the specification's section 4 states
   =====  ============================  ====================================================================

R02 ran from a copy of the synthesized netlist of 32 slots with a constraints file that differed from the committed
one only in the test-pin and reset lines that commit 4a1dbd9 then made; its commit is the flow's. The layout picture
``pme_placed.png`` is of R03's placed design. ``pme_eco_routed.png`` and ``pme_eco_edits.png`` are of the ECO's
layout of R13, which R14 and R15 built again byte for byte; ``make picture-eco`` draws them. ``pme_1g_routed.png`` is of
the 1 GHz grade's layout of R17; ``make picture-1g`` draws it.
