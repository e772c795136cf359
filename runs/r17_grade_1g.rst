.. ============================================================================
.. r17_grade_1g.rst : the 1 GHz grade's implementation and its first sign-off
.. ============================================================================

=====================================================
R17 The 1 GHz grade: implementation and sign-off
=====================================================

Run R16 found release 1.1's layout 53 ps short at 1 GHz on 20 logic endpoints, with every macro and port class
passing. The plan it gave was an implementation at the grade's own constraints from synthesis on, with the same
RTL (``SLOTS`` = 33, no patch), floorplan, macro places, power grid and pins as release 1.0. This run is that
implementation, ``make GRADE=1g``, in ``build/pme_1g/``, with the layout settings of release 1.0 (``flow/settings.tcl``)
and the grade's constraints (``constraints/1g/``), judged at placement and global route before detailed routing,
then signed off with ``signoff/pme_1g.toml`` (``pme-1g``) and the project's own checks. The layout was built by the
scripts of commit 7f2b85d and again, with the same DEF byte for byte, by those of commit 1251a92, on which the
sign-off below ran.

Synthesis
=========

.. table:: Synthesis at each clock (slow corner, the tool's layout estimate)

   ======================  ======================  ======================
   Figure                  900 MHz (release 1.0)   1 GHz
   ======================  ======================  ======================
   Cells, without macros   50,195                  50,282
   Registers               11,158                  11,158
   Area with macros        11,609.2 um2            11,620.8 um2
   SLVT, LVT               4.4%, 2.0%              6.7%, 4.0%
   Estimate at the clock   met by 4 ps             missed by 2 ps
   ======================  ======================  ======================

The estimate's latest path at 1 GHz runs from a port-enable register to ``tierb_cmd_valid``. The RTL was left as
frozen: no path of run R16's classes called for a change.

Placement
=========

The first placement showed 4,074 endpoints failing by up to 96 ps, every one from ``scan_en``: the flow's
constraints leave the test pins free, so that shift paths get hold repair at the core clock, and at 1 GHz the
400 ps budget of the test pins leaves the scan-enable tree of 11,000 flops under 500 ps, which no mode asks for
(func and bist hold ``scan_en`` at 0, and shift times it on the 10 ns scan clock). The grade's flow constraints
(``constraints/1g/flow.sdc``) therefore time ``scan_en`` for hold only, with that reason. The mode files are
unchanged by it.

.. table:: Timing through the stages, slack in ps (flow extraction)

   ==================================  ============  ============  ==================================
   Stage                               Setup, SS     Hold, FF      Note
   ==================================  ============  ============  ==================================
   Global placement (flow SDC)         -19.0                       ideal clocks
   Detailed placement, func and bist   -21.5                       ``tierb_cmd_ready`` into the
                                                                   outstanding count, ideal clocks
   Detailed placement, shift           +447.6
   Clock tree, before repair           -44.2         -23.5
   Clock tree, repaired                +22.1         +9.4
   Global route, repaired              +20.4         +9.4          three GCells with an overflow of
                                                                   one, at the tier A bus
   Routed, func and bist               +31.3         +9.3          ``make GRADE=1g classes``
   Routed, shift                       +492.4        +9.3
   ==================================  ============  ============  ==================================

Placed setup was 21.5 ps under zero, 2.2% of the period, on a port path with ideal clocks, and the global route
had three GCells one track over; the run went on to detailed routing, which ended with no router or antenna
marker. The flow's own report after routing reads +6.2 ps on a path from ``bist_mode`` to a macro, which the flow
constraints leave free and every mode holds static.

.. table:: Routed setup at SS by path class, before (run R16, release 1.1's layout) and after (this run)

   ====================  ===========  ===========  ===========  ===========
   Class                 func, R16    func, R17    bist, R16    bist, R17
   ====================  ===========  ===========  ===========  ===========
   all                   -46.8        +31.3        -53.4        +31.3
   logic held_queue      -46.8        +56.6        -53.4        +56.6
   logic seq             -18.5        +38.5        -18.5        +38.5
   logic inval           -6.4         +38.1        -6.4         +38.1
   port tier b           +12.8        +31.3        +12.8        +31.3
   port tier a           +58.2        +36.1        +58.2        +36.1
   port descriptor       +21.5        +39.5        +43.1        +54.0
   port access           +53.7        +79.5        +53.7        +79.5
   port mmu              +76.1        +85.0        +76.1        +85.0
   copy buffer           +40.9        +51.4        +138.3       +168.9
   fence compare         +56.2        +91.5        +56.2        +91.5
   logic copy            +33.6        +95.5        +33.6        +95.5
   held queue write      +91.6        +109.1       +165.4       +178.7
   axi domain            +24.5        +123.2       +24.5        +123.2
   ====================  ===========  ===========  ===========  ===========

A class not in a column had no endpoint under 200 ps. The worst paths of the grade are now ports: tier B
(+31.3 ps), then tier A (+36.1 ps), then the invalidation and sequencer logic.

Layout figures
==============

The project's own checks on the routed layout (``make GRADE=1g own-checks``): utilization 56.1% of the core
(8,813.3 um2 of cells and 4,775.2 um2 of macros), SLVT 2,068 of 61,640 cells (3.4%, against 3.0% in release 1.0),
LVT 4,969, 16 chains of 697 or 698 flops, and a core clock tree whose registers' arrival spreads by 31.3 ps at SS
(limit 50 ps, 5% of the period) with an insertion delay of at most 279.2 ps (mean 262.7 ps at the flops, 250.3 ps
at most in release 1.0).

The layout holds 3,810 hold cells (321.1 um2), against 2,512 in release 1.0. Followed through the netlist, 905 of
them feed a macro input (through its collar mux), 2,652 a register input and 253 other logic; release 1.0 had 953
at the macros and 1,557 at registers.

Trial: a clock schedule for the macros
======================================

The macros' flat 50 ps hold time sets the hold cells at their inputs (run R09), so a clock that reaches the macros
earlier than the registers would need fewer of them. The flow hangs each macro's clock buffer on the net that feeds
the nearest leaf buffer; ``macro_clock_levels_up`` in the settings hangs it one or two levels higher instead. Both
were built to global route, and the first to the end, in folders of their own from the same placement.

.. table:: Macro clock one and two tree levels earlier, against this run's layout

   ========================================  ==============  ==============  ==============
   Figure                                    This run        One level       Two levels
   ========================================  ==============  ==============  ==============
   Hold cells after global route             3,810           3,127           3,392
   Setup at SS after global route            +20.4 ps        +12.7 ps        +12.2 ps
   Routed setup, func and bist               +31.3 ps        +12.8 ps        not routed
   Routed hold at FF, func                   +9.3 ps         +9.2 ps         not routed
   Mean clock arrival, flops / macros (SS)   262.7 / 267.5   273.0 / 224.1   not routed
   Own skew check (limit 50 ps)              31.3 ps         87.3 ps         not routed
   ========================================  ==============  ==============  ==============

One level saves 683 hold cells (47 um2, 0.5% of the cell area) and costs 18.5 ps of setup, and it puts the macros
49 ps ahead of the registers, so the skew check of the layout figures fails. Two levels save fewer cells, as the
heavier upper nets slow the registers' tree. The schedule was not taken; both grades keep the setting at 0.

Sign-off
========

The first ``make GRADE=1g signoff-layout`` (commit 1251a92) passed the project's own checks with their fault cases
on the grade's layout: the floorplan and pin-side check, scan shift through all 16 chains, the reset checks on RTL
and netlist, the layout figures, the abstract check and the read-back of the grade's standalone SDC files, whose
fault cases had first failed to run on the grade (they copied the 900 MHz mode files) until commit 1251a92 made
them copy the grade's own. Its ``signoff run signoff/pme_1g.toml -j 8`` then gave SIGNOFF FAIL with 27 checks
passed: ``power`` failed because the bench's workload ran the core clock at its default 1.111 ns against the
grade's 1.000 ns, ``ir`` could not run without that power, and ``record`` found no row for ``pme-1g`` in
``runs/signoff.csv``. The frozen check passed: ports, pins, pin order, outline and M9 equal release 1.0's.

Commit 9c54545 gives the workload the grade's period (``[power] workload = "test=workload +period_ns=1.000"``).
``signoff run --only power,ir`` then passed both (133.6 mW; VDD 1.99%, VSS 1.87%), and ``signoff run
signoff/pme_1g.toml -j 12 --record`` at that commit gave **SIGNOFF PASS** (29 passed; antenna, rebuilt, levels,
faults and record not applicable) and wrote the grade's rows of ``runs/signoff.csv``.

.. table:: Sign-off figures of the 1 GHz grade against release 1.1 (run R15)

   ====================================  ==================  ==================
   Figure                                Release 1.1         1 GHz grade
   ====================================  ==================  ==================
   Period of the core clock              1.111 ns            1.000 ns
   Worst setup at SS                     +66.9 ps            +33.9 ps
   Worst setup at TT, FF                 +180.0, +229.8 ps   +139.1, +193.4 ps
   Worst hold at SS, TT, FF              +14.3, +11.7,       +25.8, +15.8,
                                         +5.3 ps             +9.2 ps
   Cell area                             8,483.9 um2         8,679.7 um2
   Utilization (sign-off)                55.3%               56.1%
   Synthesized cells                     50,195              50,282
   Wire length                           520,950 um          514,187 um
   Workload power at SS                  120.09 mW           133.62 mW
   Static IR drop, VDD and VSS           1.79%, 1.68%        1.99%, 1.87%
   Mean core clock arrival, SS           222 ps              249 ps
   Clock skew, port skew                 16.5 ps, 9.8 ps     21.1 ps, 14.4 ps
   ====================================  ==================  ==================

Not run here: a clean checkout's ``make signoff``. Run R19 tried it, and its 1 GHz part laid out the 900 MHz
netlist (its record); timing at SS, TT and FF on the sign-off's own extraction was run only by the sign-off.
