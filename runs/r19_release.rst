.. ============================================================================
.. r19_release.rst : the three sign-offs of a clean checkout, and why one failed
.. ============================================================================

==================================================================
R19 Three sign-offs of a clean checkout: the 1 GHz part failed
==================================================================

Commit 5b95210 holds the 1 GHz grade (runs R16 and R17) beside the 900 MHz grade of release 1.1, with the grade's
sign-off figures recorded in ``runs/signoff.csv``. It was cloned afresh with ``build/`` linked to an empty folder
under /var/cache and an empty HOME, and ``make signoff`` ran once, with nothing done by hand. ``make signoff`` built
release 1.0's layout first, then ran the 900 MHz grade (release 1.0's views, own checks and sign-off, then the ECO
of release 1.1) and the 1 GHz grade (``make GRADE=1g signoff-layout``) side by side.

Results
=======

``signoff/pme.toml`` gave SIGNOFF PASS with the items of run R15, and release 1.0's routed DEF is byte for byte
R15's:

.. code-block:: text

   SIGNOFF PASS pme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO's routed DEF, netlist and SPEF (release 1.1, the 900 MHz grade) are byte for byte R15's too, and its own
checks passed with their fault cases; its sign-off had passed every item through ``mutants`` but had not ended
when this record was written, so it has no verdict here.

The 1 GHz part failed. Its make ran no synthesis, and its floorplan stage read ``build/pme/synth/pme.v`` with
``constraints/flow.sdc``: the top-level make exports ``NETLIST`` and ``FLOW_SDC`` to the layout scripts, and the
grade's sub-make, started from a recipe, took the 900 MHz grade's values from its environment, where the Makefile's
``?=`` let them stand. The grade's folder therefore held release 1.0's layout again, its routed DEF byte for byte
release 1.0's. The own checks passed on it, since they judge the layout and not its clock, and ``signoff run
signoff/pme_1g.toml`` reported:

.. code-block:: text

   ERROR size      files.synth: there is no file build/pme_1g/synth/pme.v
   ERROR frozen    frozen.start is the final layout itself
   ERROR equiv     files.synth: there is no file build/pme_1g/synth/pme.v
   FAIL  slack     setup/func/SS: -0.028953 ns, held_queue.count[59] to held_queue.count[287]; 11 endpoints
   ERROR gatesim   files.synth: there is no file build/pme_1g/synth/pme.v

The grade's sign-off was stopped after these findings, before its timing audit ended, so it printed no verdict.
The slack is release 1.0's layout at 1 GHz, as run R16 found on release 1.1's (-46.8 ps there in the flow's
extraction, -29.0 ps here in the sign-off's). The local runs of R17 had started the grade's make from a shell, where
no such variable was set, so they built and signed off the grade's own netlist. ``make ci`` calls the grade's
sub-make the same way, so the continuous integration check of commit 9c54545 had placed the 900 MHz netlist in the
grade's folder too.

What it decided
===============

Commit e19223a sets ``NETLIST`` and ``FLOW_SDC`` in the Makefile from the grade (``:=``), so a value in the
environment no longer reaches a grade's layout, while one given on make's command line still does. With the
900 MHz grade's values in the environment, ``make -p GRADE=1g`` then reads ``build/pme_1g/synth/pme.v`` and
``constraints/1g/flow.sdc``. Release 1.2 is not declared on commit 5b95210; it waits for a clean checkout of a
commit with the fix to pass all three sign-offs.

Check of the fix (run R20)
==========================

Commit e19223a was cloned afresh in the same way, and ``make final`` (release 1.0's layout, as ``make signoff``
builds it first) was followed by ``make signoff-1g``, the recipe that ``make signoff`` starts for the grade. The
grade's sub-make now synthesized with ``constraints/1g/flow.sdc``, its floorplan stage read
``build/pme_1g/synth/pme.v``, and the grade's routed DEF, netlist and SPEF came out byte for byte those of run R17,
whose layout signed off. The own checks then passed on it as far as they had run when this record was written;
the run's sign-off had not ended. ``.ci/run`` on a clean clone of commit e19223a synthesized and placed the grade
from its own netlist as well.

Not run here: ``make handoff`` of either grade, which run R19 would have started after ``make signoff``, and a
clean ``make signoff`` of commit e19223a, which is the next run for release 1.2.
