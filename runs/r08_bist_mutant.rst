.. ============================================================================
.. r08_bist_mutant.rst : the BIST drain survivor, proved equal from reset
.. ============================================================================

========================================================
R08 The BIST drain survivor and a fault on the last read
========================================================

1 Survivor 99
=============

The sign-off's mutant run leaves one survivor in control logic, number 99: "rtl/pme_bist.sv:195: bit 0 of a
constant inverted in 'RUN: begin', in the logic of bist.drain_last". The logic of ``drain_last`` alone decodes ``RUN``
as 2'd0, so its clear when ``active`` is 0 happens in IDLE instead of RUN, and it holds its value through RUN. It is
read only in DRAIN, and ``active`` is always 0 in IDLE, so both designs enter DRAIN with ``drain_last`` at 0. Mutant
99 is equivalent. The equivalence tool proved it equal to the RTL from reset.

2 Proof from reset
==================

``make mutant-proof`` writes the mutant as a copy of ``pme_bist`` under
``build/pme/mutant_proof/`` with ``tests/cases/bist_mutant_99.sed``, checked by hand against the sign-off's mutated
netlist. The copy's netlist is proved equal to the copy's RTL, as in the flow's equivalence step, and then to the
original RTL from reset: after one edge with the synchronous reset ``rst_n`` low, every output agrees on every later
cycle for every input sequence. Registers pair freely, since ``drain_last`` differs, and no input is held. The form
of the RTL's clock and reset controls is not checked, and the 27 registers without a reset take the tool's default
reading of their power-up values. A scratch run from any power-up state gave no answer, so the claim rests on
the reset. ``mutant-proof-fault`` does the same with ``tests/cases/bist_mutant_drain_set.sed`` (``drain_last`` set to
1 at the edge from RUN to DRAIN) and passes only if the proof from reset finds a difference. Both targets took 3 min
18 s on 4 threads, with the results below. The tool's result lines are in ``tools/mutant_proof.txt``.

.. table:: Proofs of pme_bist copies, with the time of the proof from reset

   ==================================  ========================  ==========================  ======
   Copy                                Netlist against its RTL   Netlist against the RTL     Time
   ==================================  ========================  ==========================  ======
   mutant 99                           equal                     equal from reset            94 s
   ``drain_last`` set at DRAIN entry   equal                     differs at ``bist_done``    100 s
   ==================================  ========================  ==========================  ======

3 A bench case for the last read
================================

With ``drain_last`` set on entry to DRAIN, DRAIN lasts one cycle and the error of the run's last read (the last r0 at
address 255 of the descriptor macros) reaches ``fail_next`` one cycle after DONE is entered, so ``bist_fail`` and
``BIST_FAIL`` miss it. Stuck-at faults cannot show it, as March C- reads every address ten times. With ``fault_read``
at N the macro models show the fault on the N-th read of the fault address only (0 is every read). The ``bist_fault``
run adds a BIST run in which bit 9 of address 255 in ``desc_queue.bank[1]`` reads 1 on the tenth read only and must
end with ``bist_fail`` high and ``BIST_FAIL`` equal to bit 13 alone. ``+test=bist_last_read`` runs it alone, as the
sign-off takes twelve bench runs at most. The runs below used the four-state simulator (seed 1).

.. table:: BIST runs on the design and its mutants

   ================================================  ===============  ===============  ==================
   Design                                            ``bist``         ``bist_fault``   ``bist_last_read``
   ================================================  ===============  ===============  ==================
   RTL                                               pass, 5,124      pass, 5,124      pass, 5,124
   ``drain_last`` set at the edge into DRAIN         pass, 5,123      fail, 5 errors   fail, 5 errors
   mutant 99 written as RTL                          pass, 5,124      pass, 5,124      pass, 5,124
   mutant 99, sign-off's mutated netlist, Verilator  pass, 5,124      pass, 5,124      pass, 5,124
   ================================================  ===============  ===============  ==================

All mutants were caught (100%), 19 of 20 in control logic (95%). The mutants item of the sign-off still lists 99 as
a survivor, since the command cannot see the proof. On the routed layout of R06 the sign-off's gate-level runs of
this bench passed (``--only gatesim``, 24 of 24 items); coverage was left to the next whole sign-off.
``signoff run signoff/pme.toml --only bench,mutants -j 4`` on this bench gave these lines::

   PASS  bench        15 of 15 items passed, 115 s
   PASS  mutants      2 of 2 items passed, 469 s
           note: survivor 99 (control): rtl/pme_bist.sv:195: bit 0 of a constant inverted in 'RUN: begin', ...
