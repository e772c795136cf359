.. ============================================================================
.. r16_first_timing_1g.rst : release 1.1's layout timed at the 1 GHz grade
.. ============================================================================

====================================================
R16 Release 1.1's layout at the 1 GHz grade's clocks
====================================================

Before any change for the 1 GHz grade, release 1.1's routed layout (its DEF byte for byte that of runs R14 and R15)
was timed with the grade's constraints (``constraints/1g/``: core clock 1.000 ns, AXI clock 2.000 ns, the grade's
port budgets) by ``make classes-first`` at commit 2ec8217: setup at SS and hold at FF, each of the three modes in a
session of its own, on the flow's extraction of the layout. ``flow/path_classes.py`` groups every endpoint under
200 ps of setup slack and 40 ps of hold slack by path class (its rules are in its header). Slack is in ps.

Setup at SS
===========

.. table:: Setup by path class, func and bist (shift: +523.6, no endpoint under 200)

   ==========================  ===========  =========  ========  ===========  =========  ========
   Class                       func worst   func TNS   func <0   bist worst   bist TNS   bist <0
   ==========================  ===========  =========  ========  ===========  =========  ========
   all                         -46.8        -260.4     19        -53.4        -275.9     20
   logic held_queue            -46.8        -229.2     14        -53.4        -244.7     15
   logic seq                   -18.5        -22.7      3         -18.5        -22.7      3
   logic inval                 -6.4         -8.5       2         -6.4         -8.5       2
   port tier b                 +12.8        0          0         +12.8        0          0
   port descriptor             +21.5        0          0         +43.1        0          0
   axi domain                  +24.5        0          0         +24.5        0          0
   logic copy                  +33.6        0          0         +33.6        0          0
   copy buffer                 +40.9        0          0         +138.3       0          0
   port access                 +53.7        0          0         +53.7        0          0
   fence compare               +56.2        0          0         +56.2        0          0
   port tier a                 +58.2        0          0         +58.2        0          0
   port mmu                    +76.1        0          0         +76.1        0          0
   held queue write            +91.6        0          0         +165.4       0          0
   descriptor macros           +140.0       0          0         +140.0       0          0
   held queue read             over 200     0          0         over 200     0          0
   ==========================  ===========  =========  ========  ===========  =========  ========

Every endpoint under zero is a register-to-register path inside the core clock:

- ``logic held_queue``: 15 of the 33 per-slot held counters (``held_queue.count``), from the replay queue's head
  (``rest_queue.head_data``, ``first_queue.head_valid``) or from another counter, through the serve-slot decode into
  each counter's increment and decrement. Worst -53.4 ps, ``count[59]`` to ``count[287]``.
- ``logic seq``: the pages-done step and one phase bit, from the phase registers, worst -18.5 ps.
- ``logic inval``: the chosen request kind, from the phase registers, worst -6.4 ps.

The classes that the plan names as binding at 900 MHz all pass at 1 GHz in release 1.1's layout: the fence compare
by +56.2 ps, the copy buffer's buses through the collar muxes by +40.9 ps, the held queue's macro reads into replay
by more than 200 ps, and the descriptor macros by +140.0 ps. Every port group passes, tier B by the least
(+12.8 ps), and the AXI domain by +24.5 ps.

Hold at FF
==========

No endpoint is under zero in any mode: the worst is +6.2 ps (func and bist, a descriptor port) and +5.9 ps (shift).
The port groups hold the least (descriptor +6.2, other +8.5, tier A and B +9.9), then the copy buffer (+10.7) and the
fence (+11.6). Hold does not depend on the period, so these are release 1.1's margins.

What it decided
===============

- No class needs RTL work: the deepest miss is 53 ps (5.3% of the period) on 20 endpoints in three units, all of
  them logic between registers that the 900 MHz layout placed and repaired for 1.111 ns.
- No class needs macro moves or a clock schedule for setup: the macro classes have 40 ps or more.
- The plan is an implementation at the grade's constraints from synthesis on, with the SLVT allowance on the
  failing logic; the grade's own layout is judged at placement and global route against the same classes.

Not run: timing at TT, and timing on the sign-off's extraction; the layout was not changed.
