.. ============================================================================
.. r37_classes_seeds.rst : release 1.5, path classes and page time over seeds
.. ============================================================================

==========================================================================
R37 Release 1.5: path classes of the new layouts and page time over seeds
==========================================================================

Run R37 ran two of release 1.5's checks that ``make signoff`` does not run, in the working build folder of run
R35 (whose layouts run R36 rebuilt byte for byte from a clean checkout), at commits 76917e7 and 94749a6, while R36
ran beside it: the endpoints of release 1.4's and release 1.5's routed layouts by path class (``make
repair-classes``), and the sign-off workload over 16 seeds with the probe of late old translations over 6
(``make repair-workload``), both on each grade where they apply.

Path classes
============

``make repair-classes`` lists, in the flow's own extraction, every endpoint under 200 ps of setup slack at SS and
under 40 ps of hold slack at FF, in each mode, grouped by path class (``flow/path_classes.py``); each mode and check
is one session of the layout tool. Commit 76917e7 makes the new layout's shift sessions read release 1.5's shift
file, which leaves ``scan_en`` free; before it the target named the released shift file, which holds the pin. The
worst slack of each mode, in ps:

.. table:: Worst slack by mode in the flow's extraction, release 1.4's layout against release 1.5's

   ============  ===========  ===========  ===========  ===========  ===========  ===========
   Layout        func setup   bist setup   shift setup  func hold    bist hold    shift hold
   ============  ===========  ===========  ===========  ===========  ===========  ===========
   900 MHz, 1.4  +47.0        +40.4        +589.8       +5.5         +5.5         +5.3
   900 MHz, 1.5  +59.1        +59.1        +554.2       +6.1         +6.1         +6.1
   1 GHz, 1.4    +31.0        +31.0        +492.4       +9.3         +9.3         +9.3
   1 GHz, 1.5    +23.4        +3.2         +477.4       +8.8         +8.8         +8.8
   ============  ===========  ===========  ===========  ===========  ===========  ===========

No endpoint is under zero in any mode of either layout. At 900 MHz the worst setup class of release 1.5 is the tier
B port class (+59.1 ps), and the held queue's logic, release 1.4's worst (+47.0 ps), is now at +88.4 ps. At 1 GHz
release 1.5's worst setup is the held queue's logic in both modes, from the counter ``held_queue.count[16]`` to
``held_queue.count[215]``. In the bist mode this path is 28 ps slower than in func (+3.2 ps against +31.0 ps, read
from one path report of each mode), and the difference lies in two full adders near its end: with ``bist_mode``
held at 1 the tool takes other arcs through their carry outputs, 58.1 ps against 40.8 ps and 54.9 ps against 45.3
ps, with nearly the same input slews. The sign-off times release 1.5's 1 GHz layout at +34.5 ps in both func and
bist at SS (runs R35 and R36), so this difference is the flow's view only; it is positive, and nothing was changed
for it. No shift path is within 200 ps, so the shift lists hold only their summary lines.

Page time over seeds
====================

``make repair-workload`` runs the released checks' workload loop (``tests/checks.mk``) with release 1.5's RTL and
bench, in the four-state simulator, each seed setting both the simulator's seed and the bench's. Every run passed
its own checks:

.. code-block:: text

   figure page_cycles over 16 seeds: smallest 1043 (seed 1), largest 1043 (seed 9)
   figure page_cycles over 6 seeds: smallest 1043 (seed 2), largest 1062 (seed 1)

The first line is the sign-off workload with the MMU's normal delivery, against the specification's 1,056 cycles;
the second is the probe of run R07, every second page's old translations reaching the block only after its entry
write, which has no goal. Both equal release 1.0's (runs R10 and R07). The goal was seen to fail once: ``make
repair-workload PAGE_GOAL=1040 REPAIR_SEEDS="1 2"`` ended with exit status 2 and ``FAIL page_cycles 1043 on seed 1
over the goal of 1040``, and the same for seed 2.

Not run
=======

The workload runs ran on the RTL only, not on the routed netlists. The path classes were not drawn for releases
1.0 to 1.3 again.
