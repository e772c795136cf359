.. ============================================================================
.. r23_rebuild.rst : releases 1.0 to 1.2 built again before the pause ECO
.. ============================================================================

==================================================================
R23 Releases 1.0 to 1.2 built again before the pause ECO
==================================================================

The pause ECO of release 1.3 starts from the routed databases of release 1.1 (900 MHz grade) and release 1.2
(1 GHz grade), which no folder held on this machine. ``make signoff`` ran in the working checkout at commit
2658950, with ``build/`` linked to an empty folder under /var/cache. The first attempt was stopped by hand about
20 minutes in, during release 1.0's sign-off, and ``make signoff`` was started again; the stages already built were
kept by their content stamps. The checkout also held the pause ECO's first, uncommitted files, which no stage of
the three releases reads.

All three sign-offs passed, with every figure of run R22:

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routed files are byte for byte those of run R22, by their SHA-256 (first 16 digits):

.. table:: Routed files of run R23 against run R22

   ===========  ==================  ==================  ==================  =======
   Layout       DEF                 netlist             SPEF                Equal
   ===========  ==================  ==================  ==================  =======
   ``pme``      edbc3de28644c817    5d979e487f8bb708    4fb29e2a06b811df    yes
   ``pme-eco``  a0e0074e87e27142    a8703f8a4dc2096e    cccbfcd399b3dc77    yes
   ``pme-1g``   d5c1f229c6dd02d6    c95a4794be7bb383    fa07e2a8a0cc2989    yes
   ===========  ==================  ==================  ==================  =======

Release 1.0's layout took about 3 minutes from synthesis to GDS on this machine. The run's wall time is not a
clean figure, since it was restarted and shared the machine with the ECO's first trials.
