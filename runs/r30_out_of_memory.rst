.. ============================================================================
.. r30_out_of_memory.rst : clean seven-configuration run stopped by memory
.. ============================================================================

==================================================================
R30 Seven sign-offs from a clean checkout, stopped by memory
==================================================================

A clean clone of commit fd20e7b, with ``build/`` linked to an empty folder under /var/cache, ran ``make signoff``
from 02:56 UTC. As in run R28 it built release 1.0's layout and then ran two lanes side by side, but each pause
lane now ran the spare stage, its own checks and its sign-off beside the pause layout's sign-off, so that up to six
sign-offs ran at once (release 1.1's on 6 cores, release 1.2's 1 GHz layout on 4, each pause and spare layout on 3).

What passed
===========

Every layout was built and every routed DEF, netlist and SPEF was byte for byte that of run R28 (releases 1.0 to
1.3) or of run R29 (both spare layouts). Two sign-offs ended, both passing ``record``:

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The spare layouts' own checks passed on both grades, each fault case failing as it must.

What failed
===========

At about 04:31 UTC five sign-offs ran at once (``pme-eco``, ``pme-pause``, ``pme-spare``, ``pme-1g-pause`` and
``pme-1g-spare``), and the kernel stopped one of them for want of memory:

.. code-block:: text

   Out of memory: Killed process 15318 (python3) total-vm:11810524kB, anon-rss:7509056kB
   make[3]: *** [eco/pause.mk:225: signoff-pause] Killed

That was ``pme-pause``'s sign-off, 211 s in, with 38 of the machine's 47 GB in use. The run could no longer give
SIGNOFF PASS for all seven configurations, so it was stopped at 04:34 with the other four still running; their
partial reports had no failure.

Fix
===

A sign-off can take about 8 GB at its peak, and run R28 had at most four at once. ``make signoff`` now runs in two
rounds of at most four (commit 32a122d): release 1.0's sign-off on 6 cores beside the whole 1 GHz grade, whose
three sign-offs take 3 cores each, and then the 900 MHz grade's three ECO layouts side by side, release 1.1's on 6
cores and the pause and spare layouts' on 4 each. Run R31 repeats the clean run on that commit.

Not run: the sign-offs of ``pme-eco``, ``pme-pause``, ``pme-spare``, ``pme-1g-pause`` and ``pme-1g-spare`` to
their end, and the packages.
