.. ============================================================================
.. r13_hold_eco.rst : hold-cell ECO on the routed layout of release 1.0
.. ============================================================================

================================================
R13 Hold-cell ECO on the layout of release 1.0
================================================

Release 1.0 carries 2,512 hold cells (213.6 um2, 2.5% of the cell area), set by the SRAM macros' flat 50 ps hold
time (run R09). The ECO of ``make hold-eco`` takes out those whose delay no endpoint needs, puts one of the kit's
delay cells in place of some of the chains that remain, and routes the touched nets again, on release 1.0's routed
database as ``make final`` builds it. The release layout was rebuilt from commit 1c2aa1c, with a DEF byte for byte
that of run R12, and the ECO's layout was built by the scripts of commit d2d2afe. ``make hold-eco`` built the same
DEF twice more. ``signoff run signoff/pme_eco.toml -j 8
--record`` then judged the ECO's layout (configuration ``pme-eco``).

Selection
=========

The selection times release 1.0 at FF in each of the three modes, once on the flow's extraction and once on the
sign-off's extraction of run R12, so six sessions a round. A hold cell can go when, in all six, the hold slack at its
output less its own delay keeps the flow's hold margin of 10 ps, with the 8 ps uncertainty and the 5% derates of
the mode files. An endpoint that was already under the margin may not lose slack. Each round takes at most one
cell on any endpoint's fan-in, best spare first, and times the chosen cells without their delay in the next round.
The set is then timed again in all six sessions without the cells' delay.

.. table:: Rounds of the selection

   =====  ============  =========================================================
   Round  Cells taken   Note
   =====  ============  =========================================================
   1      814
   2      142
   3      25
   4      0             no further cell keeps the margin in all six sessions
   =====  ============  =========================================================

Run R09 counted 1,031 spare cells from the flow's extraction alone, intersecting three separate selections. The
joint selection over both extractions takes 981.

After the 981 removals, 237 chains of hold cells remain (232 of two cells and 5 of three, 479 cells). Each chain was
tried with one delay cell in its place, in the first chain cell's place and driving the last one's loads. These
trials make the edits in the netlist, each delay cell size on all chains at once in all six sessions, and the
smallest cell that keeps every endpoint's requirement and saves area is chosen for each chain. A last trial with
all removals and the chosen delay cells together kept every endpoint in all six sessions.

.. table:: Delay cells tried in place of the 237 chains

   ====================  ==========  ==================  ===============
   Cell                  Area (um2)  Chains that keep    Chosen
                                     their endpoints
   ====================  ==========  ==================  ===============
   HB1xp67_ASAP7_75t_R   0.0583      2                   2
   HB2xp67_ASAP7_75t_R   0.0729      139                 137
   HB3xp67_ASAP7_75t_R   0.0875      230                 91
   HB4xp67_ASAP7_75t_R   0.1021      237                 7
   ====================  ==========  ==================  ===============

The ECO therefore removes 1,460 hold cells (118.7 um2) and adds 237 delay cells (18.8 um2), a net 1,223 cells and
99.96 um2. The delay cells are barred from the flow's own repair by its dont-use list, so the ECO places them by
name. The router took them with no violation, and the sign-off's DRC, LVS, routing, gate simulation and timing
passed with them (below).

Edit and route
==============

The edit stage removes the fillers, takes the cells out, inserts the delay cells, and legalizes with every other
cell locked. No start cell moved, and the largest displacement of a delay cell was 0.1 um. The wires of the 1,375
nets whose pins changed are destroyed, and global routing is closed incrementally with no overflow. The detailed
router then routed those nets in 18 s with no violation and no antenna finding, and filler cells closed every row
again. The clock tree, the M8 and M9 grid, the pins and the outline are untouched.

Before routing, the flow's own timing with the layout constraints (every mode at the core clock, test pins free)
read the same setup at SS (+64.2 ps) and a worst hold at FF of +3.1 ps against +6.1 ps before. That path starts at
the static pin ``bist_mode``, which every mode file holds by case analysis, so no sign-off mode has it. The routed
timing on the flow's extraction, one mode and corner a session (``make eco-timing``), is below.

.. table:: Routed timing on the flow's extraction, in ps

   ======  ======  ===========  ===========  ==================================
   Mode    Corner  Release 1.0  ECO          Least hold at a macro pin, 1.0/ECO
   ======  ======  ===========  ===========  ==================================
   func    SS      +63.9        +63.8        +91.9 / +87.8
   func    FF      +5.8 (hold)  +6.2 (hold)  +15.4 / +10.7
   shift   FF      +5.7 (hold)  +5.9 (hold)  +15.4 / +10.7
   bist    SS      +57.6        +57.6        +111.3 / +111.2
   bist    FF      +5.8 (hold)  +6.2 (hold)  +22.6 / +22.1
   ======  ======  ===========  ===========  ==================================

Sign-off
========

The report's lines are below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 126 s
   PASS  design       14 of 14 items passed, 139 s
   PASS  structure    7 of 7 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 442 s
   PASS  grid         7 of 7 items passed, 479 s
   PASS  frozen       10 of 10 items passed, 513 s
           note: placement: frozen.except allows 1460 changes
   PASS  placement    4 of 4 items passed, 524 s
   PASS  lvs          7 of 7 items passed, 618 s
   PASS  crossings    6 of 6 items passed, 727 s
   PASS  parasitics   3 of 3 items passed, 740 s
   PASS  electrical   19 of 19 items passed, 741 s
   PASS  slack        54 of 54 items passed, 746 s
   PASS  corners      14 of 14 items passed, 746 s
   PASS  bench        15 of 15 items passed, 835 s
   PASS  macros       11 of 11 items passed, 934 s
   PASS  coverage     3 of 3 items passed, 936 s
   PASS  rtl          7 of 7 items passed, 1158 s
   PASS  routing      6 of 6 items passed, 1197 s
   PASS  power        3 of 3 items passed, 1512 s
   PASS  ir           2 of 2 items passed, 1787 s
   PASS  gatesim      24 of 24 items passed, 1804 s
   PASS  drc          3 of 3 items passed, 1813 s
   PASS  mutants      2 of 2 items passed, 2025 s
   PASS  exceptions   3 of 3 items passed, 3063 s
   PASS  clocks       21 of 21 items passed, 3065 s
   PASS  constrained  26 of 26 items passed, 3065 s
   PASS  sdc          29 of 29 items passed, 3077 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pme-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held ports, pins, pin order, outline, logic, clock tree, placement and the M8 and M9 layers to
release 1.0's DEF, with 0 changes each and the 1,460 removed hold cells named under ``except``. Its items in the
report are below.

.. code-block:: text

   pass  ports        0 changes
   pass  pins         0 changes
   pass  pin_order    0 changes
   pass  outline      0 changes
   pass  logic        0 changes
   pass  clock_tree   0 changes
   pass  placement    0 changes
   pass  layer/M8     0 changes
   pass  layer/M9     0 changes
   pass  listed       0 frozen.except names that match no change
   note  placement: frozen.except allows 1460 changes

Its figures are cells_removed 1,460, cells_added 237, cells_resized 0, cells_moved 0 and nets_rerouted 2,815.
The router rerouted more nets than the ECO destroyed, since it moves neighbouring wires to fit the new ones.

The DRC deck ran on 54 of the die's 270 windows, as in every run. Four more draws on the same GDS
(``signoff run signoff/pme_eco.toml --only drc --seed N`` for N from 2 to 5, 18 to 26 minutes each) also passed.
The five draws covered 151 distinct windows, and 168 of the 237 delay cells lie wholly inside one of them, as read
from the windows' GDS files against the DEF. The other 69 delay cells were not under the deck. The LVS check traced
every pin of the GDS, the delay cells among them.

.. table:: Release 1.0 (run R12) against the ECO (run R13), sign-off figures

   ====================================  ==================  ==================
   Figure                                Release 1.0         ECO
   ====================================  ==================  ==================
   Hold cells                            2,512, 213.6 um2    1,052, 94.8 um2
   Delay cells                           none                237, 18.8 um2
   Cells removed less cells added        n/a                 1,223 (goal 1,000)
   Cell area                             8,583.84 um2        8,483.88 um2 (goal 8,510)
   Power, workload at SS                 120.11 mW           120.09 mW (goal 120.11)
   Setup at SS, func and bist            +67.2 ps            +66.9 ps
   Setup at SS, shift                    +590.0 ps           +590.0 ps
   Hold at FF, func and bist             +5.1 ps             +5.4 ps
   Hold at FF, shift                     +5.2 ps             +5.3 ps
   Least hold at a macro pin, FF         +13.8 ps            +9.9 ps
   Start cells moved                     n/a                 0
   Nets rerouted                         n/a                 2,815
   Router violations, DRC, LVS           none, pass, pass    none, pass, pass
   Wire length                           521,794 um          520,950 um
   ====================================  ==================  ==================

The setup at SS moves by 0.3 ps on the same path, from ``tierb_cmd_ready`` to ``copy.used[7]``. The mean clock
arrival at the registers, from which the port budgets count, reads 0.4 ps later (clock latency 226.7 against
227.1 ps), because the router moved wires beside the tree. The least hold at a macro pin is
``copy.buffer[6].memory.macro/wdata_in[16]`` at +9.9 ps on the sign-off's extraction and +10.7 ps on the flow's.
The last selection trial had put it at +10.25 and +11.0 ps. The 0.3 ps between them is the pin's new wire, which
the trial timed with the released net's parasitics.

The power falls by only 0.02 mW. In the power check's table of instances the 2,512 hold cells of release 1.0 drew
0.025 mW of the workload's 120.1 mW at SS, and the cells left by the ECO draw 0.007 mW with 0.003 mW in the delay
cells. The macros draw 64.8 mW by their Liberty and 40 mW by the specification's estimate.

Figures that rest on the SRAMs' typical-only views, the macro power of the specification or the drop with ideal
supplies are estimates, as the sign-off notes say.

What was not run
================

The DRC deck ran on five draws of its windows, which left 69 delay cells outside every checked window. The check
of the selection was seen to fail on a bad input once, outside ``make``: a verify session in func mode on the
flow's extraction, with all 2,512 hold cells listed as removed, reported 1,220 endpoints under their requirement,
on which the selection stops. The ECO's own checks are recorded in run R14, which repeats the whole
sign-off from a clean checkout. The ECO stage took about 9 minutes in ``make`` and the sign-off 51.
