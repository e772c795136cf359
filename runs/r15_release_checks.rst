.. ============================================================================
.. r15_release_checks.rst : both sign-offs again, with the ECO's fault cases
.. ============================================================================

===================================================================
R15 Both sign-offs of a clean checkout, with the new fault cases
===================================================================

Commit ebc4e2c adds fault cases to three checks that had none in ``make`` and changes nothing that the layouts are
built from:

- ``eco-select-fault``: one verify session of the ECO's selection, func mode at FF on the flow's extraction, with
  all 2,512 hold cells of release 1.0 listed as removed. The check must report endpoints under their requirement,
  and it reported 1,220, each listed, as run R13 had seen by hand.
- ``eco-edit-fault``: the edit is given a removal list that names ``_088750_``, the first buffer of release 1.0 that
  is not a hold cell. The edit must stop before ``remove_buffers``, and it stopped with "is not a hold cell of the
  released layout".
- ``sdc-fault-gate-pin``: a copy of the shift mode file that holds the AXI clock gate's enable pin at 1 on the pin
  itself, which no released port frees. The standalone SDC writer must stop, and it stopped with "clock gate pin
  clk_rst.axi_gate.gate/ENA stays at 1". Its written files are unchanged but for the commit in their banner.

The first two run in ``eco-own-checks`` and the third in ``sdc-check-fault`` on both layouts. The commit also adds
``make picture-eco``, which is not part of ``make signoff``.

The commit was cloned afresh with ``build/`` linked to an empty folder under /var/cache and an empty HOME, and
``make signoff`` and then ``make handoff`` ran once, with nothing done by hand.

Results
=======

Both sign-offs gave SIGNOFF PASS, with the same items as run R14:

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pme-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The routed DEF, netlist and SPEF of both layouts are byte for byte those of runs R13 and R14, and the figures
equal R14's: release 1.0 setup +67.2 ps at SS, hold +5.1 ps at FF, cell area 8,583.8 um2, power 120.11 mW;
release 1.1 setup +66.9 ps at SS, hold +5.3 ps at FF, cell area 8,483.9 um2, power 120.09 mW, 1,460 cells removed
and 237 added, 0 moved, 2,815 nets rerouted. The bench figures are 1,044, 3, 4 and 5,124 in both. The record
checks (19 and 20 items) compared the figures with the rows of runs/signoff.csv, which the run left unchanged.

Every own check passed on both layouts, and every fault case failed as it must, the three new ones among them.
``make handoff`` wrote the 12 files and the manifest of release 1.1 in 21 s; the manifest names release 1.1 and
commit ebc4e2c with a clean checkout.

Run time
========

The whole ``make signoff`` took 144 minutes. Release 1.0's GDS was written at 4.6 minutes and its sign-off ended at
74.5. The ECO's selection ended at 76.3 minutes, its GDS at 78.7, its views at 80.5, its own checks with the SDC
read-back at 99, and its sign-off at 144. R14 took 158 minutes for the same command; the stage times differ with
the load of the machine, which was not recorded.
