.. ============================================================================
.. r34_rebuild.rst : release 1.4 rebuilt on a new machine, stopped in round two
.. ============================================================================

=================================================================
R34 Release 1.4 rebuilt from a clean checkout on a new machine
=================================================================

A clean clone of commit 4e14c22, release 1.4's last documentation commit, with ``build/`` linked to an empty
folder under /var/cache, ran ``make signoff`` from 19:47 UTC on a machine that had not built the block before (15
cores, 47 GB and a 16 GB swap file).

What passed
===========

Every layout of releases 1.0 to 1.4 was built, and all 21 routed files were byte for byte those of runs R32 and
R33 (SHA-256 of ``pme.def``, ``pme.v`` and ``pme.spef`` of the seven layouts, against the table of R32's record).
The first round ended with four verdicts:

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-pause: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g-spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was stopped
================

At 22:23 UTC the second round's three sign-offs (``pme-eco``, ``pme-pause`` and ``pme-spare``) ran beside the two
trial sign-offs of release 1.5 and their own checks (run R35), and 12 of the 15 GB of swap were in use. The run
was stopped then, so that the trials could finish. The three second-round sign-offs gave no verdict, and no
package was built. The run shows that the checkout rebuilds release 1.4 exactly on this machine. It is not a
sign-off of release 1.4, which stays that of run R33.
