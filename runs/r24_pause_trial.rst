.. ============================================================================
.. r24_pause_trial.rst : first trial of the pause ECO on release 1.0's layout
.. ============================================================================

========================================================
R24 First trial of the pause ECO on release 1.0's layout
========================================================

The patched RTL was synthesized at the 900 MHz constraints: 50,026 cells, 11,162 registers (4 more than the
release), met by the synthesis's estimate with 5 ps to spare. The patch and the edit were first tried on release
1.0's routed layout, in a scratch folder, before the make rules existed. Five faults were found, each fixed before
the ECO's runs of record (R25).

Patch
=====

The first patch compared the two netlists on 2,048 random patterns. It found 11 changed registers, missed the
read pointer's upper bits and two bits of the AXI read data, and reused every release net whose patterns matched.
Equal patterns are no proof: a decode of ten address bits or the carry of a counter differs from its neighbour on
a few patterns in thousands. The patterns were then drawn in segments with a bias towards 1 and towards 0, and
every point whose cone in the patched netlist holds logic that the release lacks was handed to the SMT solver
(``z3``), which found 14 changed registers. The sign-off's ``equiv`` check on the edited layout still failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 1140 s
           fail registers: 11 of 11162 registers' next states differ from the synthesised netlist:
           desc_queue.read_pending, desc_queue.read_pointer[0], desc_queue.read_pointer[1], ...

A release net had been reused for a patched net that agreed with it on every pattern but not on every input. From
then on every reused net is proved equal by the solver before it is reused (158 to 162 proofs a grade), and the
patched release is proved against the patched netlist, register by register, before the layout is touched. A
fault case drops one rewire and must make that proof fail (``make pause-proof-fault``). The trial's own proof of
its edited netlist then found no register changed.

The list of gates to remove also ignored the loads that the new gates put on reused nets, so the edit refused to
delete a gate that still drove one (``_073181_ still drives pause_eco_cell_45``). The list now counts those loads.

Layout
======

The edit first read the flow's constraints, which leave the static test pins free. With them the worst path ran
from ``bist_mode`` through twelve copied gates into the read pointer, at -724.2 ps. No sign-off mode times that
path, since every mode holds ``bist_mode`` by case analysis, so the edit now reads the functional mode's
constraints.

The copied gates come at the synthesis's sizes, and standing apart they were slow. Timing repair with every
released cell and net held (``set_dont_touch``) sized 112 of the new cells and buffered their nets, and the edit's
estimate of setup at SS went from -724.2 ps (flow constraints) to +24.6 ps (functional constraints). That repair
rebuilt three cones of logic, so it now runs with ``-skip_pin_swap`` and keeps the patch's logic as synthesized.

.. table:: Last edit of the trial, release 1.0's layout, flow extraction with estimates on new wires

   ======================  ==========  ==========
   Figure                  Release     Edited
   ======================  ==========  ==========
   Setup, SS               +64.2 ps    +17.0 ps
   Hold, FF                +6.1 ps     +5.0 ps
   Cells removed           n/a         42
   Cells added             n/a         91
   Released cells moved    n/a         0
   Nets routed again       n/a         243
   ======================  ==========  ==========

An earlier edit of the trial (109 cells added, before the proofs) was routed to the end with no router marker and
no antenna violation. The sign-off's ``frozen`` check, run alone on it, named only the 4 new flops as clock-tree
changes and the 42 removed gates as placement changes, the lists that the except file now holds, and counted 337
nets routed again. Ports, pins, pin order, outline and the M8 and M9 layers were
unchanged.
