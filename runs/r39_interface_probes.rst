.. ============================================================================
.. r39_interface_probes.rst : release 1.5's RTL against two statements of the interface specification
.. ============================================================================

======================================================================================
R39 Probes of the interface specification: the range of SLOTS and the pop latency
======================================================================================

Run R39 probes two statements of the interface specification on release 1.5's RTL: the range of ``SLOTS``,
16 to 48 (section 1), and the pop latency after a push into an empty queue (section 4). The layout and every
sign-off are at ``SLOTS`` = 33, the default. The probe ran on 2026-12-24 at commit 1a4277f, beside run R38,
on release 1.5's RTL and bench as ``make repair-src`` writes them (the patches of ``eco/pause/`` and
``eco/repair/`` applied to copies of ``rtl/`` and ``tb/``; the folder was the same, file for file, as run R36's).
For each value the RTL was copied and the one line ``parameter int SLOTS = 33`` of ``pme.sv`` was set to the
value. Each of the bench's 22 tests then ran alone in the four-state simulator, seed 1, one thread, with the same
file list as the repair's bench runs (the cell models of the clock gate, the macro models, the bench, the RTL). The
bench reads the number of slots from ``STATUS`` after reset and accepts 16 to 48. To read the scenario check
below, the copy of the bench used at all three values printed the edges of two pages at one point; nothing else in
it was changed. None of this is a make target, and none of its files are committed.

Range of SLOTS
==============

.. table:: Bench tests by SLOTS, seed 1

   ======  ======  ======  ================================================================================
   SLOTS   Passed  Failed  Failed tests
   ======  ======  ======  ================================================================================
   16      21      1       ``all_slots``: the two pages with late old-translations acknowledgements were
                           not released together
   33      22      0
   48      20      2       ``all_slots``, as at 16; ``release_fields``: the bench's watchdog at 80,000
                           cycles
   ======  ======  ======  ================================================================================

No check of a port rule, a reference comparison or a register failed at any value; the sign-off workload gave a
page time of 1,043 cycles, a miss latency of 3 and a replay latency of 4 at all three.

``all_slots`` ends with a scenario check: its two pages whose old-translations acknowledgement comes 500 cycles
after their release must both be released before either acknowledgement. The pages are the seventh and sixth from
the end of ``SLOTS`` + 3 descriptors. The printed edges were:

.. code-block:: text

   SLOTS 16  late page 1 released 15074, kind 3 15575; late page 2 released 17177, kind 3 17678
   SLOTS 33  late page 1 released 34125, kind 3 34626; late page 2 released 34070, kind 3 34571
   SLOTS 48  late page 1 released 48889, kind 3 49390; late page 2 released 50992, kind 3 51493

Each page's acknowledgement came 501 cycles after its release, as the bench's MMU model plans. At 16 and 48 the two
pages' copies do not overlap, so their releases are 2,103 cycles apart, and the scenario that the check asks for
does not arise; at 33 it does. The check is of the scenario, not of a rule of the block.

``release_fields`` fills every slot, so its run grows with ``SLOTS``. At 48 its watchdog stopped it at 80,000
cycles with 76 of 98 pages done and the rest still copying. With the watchdog raised to 160,000 cycles in a further
copy of the bench, the test passed at 48.

The RTL at 16 and 48 passed every check of the bench except the two above, which are limits of the bench's
scenarios. Only ``SLOTS`` = 33 is synthesized, laid out and signed off, and the hard macro of each grade is built at
33. No run synthesized, linted or proved equal the RTL at 16 or 48 here; run R01 synthesized 32, 33, 34 and 40
(plan, section 14). One seed was run at each value.

Pop latency
===========

A further copy of the bench at ``SLOTS`` = 33 had one added test, ``probe_pop``, which is not committed: from an
idle block with no translated traffic and the MMU taking every request at once, it pushes a descriptor into the
empty queue at edge *T*, pushes further descriptors at the edges of a pattern after it, waits until every page has
ended and prints the edges of the descriptors taken and the edge at which the head's invalidate request was taken,
all counted from *T* in the bench's own counting. Its output, seed 1:

.. code-block:: text

   PROBE pushes after T:  head invalidate taken at T+9
   PROBE pushes after T: T+1  head invalidate taken at T+10
   PROBE pushes after T: T+2  head invalidate taken at T+9
   PROBE pushes after T: T+3  head invalidate taken at T+9
   PROBE pushes after T: T+4  head invalidate taken at T+9
   PROBE pushes after T: T+1 T+2  head invalidate taken at T+11
   PROBE pushes after T: T+1 T+3  head invalidate taken at T+10
   PROBE pushes after T: T+2 T+3  head invalidate taken at T+9
   PROBE pushes after T: T+1 T+2 T+3 T+4 T+5  head invalidate taken at T+14

The head is delayed one edge for each descriptor taken at *T* + 1, *T* + 2 and on without a gap, and not by one
taken after a gap, as section 4 now states. The bench counts a descriptor at the edge after the handshake that its
driver sees, so its absolute edges are not those of the specification's counting; only the delays were compared.
The release order of section 5.7 for a header held after its page's list ran empty was not probed here.
