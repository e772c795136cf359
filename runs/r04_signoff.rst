.. ============================================================================
.. r04_signoff.rst : first whole sign-off of the routed design
.. ============================================================================

=======================================
R04 First whole sign-off of the design
=======================================

``signoff run signoff/pme.toml`` was run on the routed design of run R03 (commit ad63d53). It was stopped after 38
minutes, while its timing audit of the exceptions, which belongs to the checks sdc, constrained and exceptions, was
still running in the SS corner of each mode; the checks clocks, sdc, constrained, exceptions, goals and record gave no
verdict. An early run on the placed DEF passed sdc (29 items), constrained (26) and exceptions (3) in 11 minutes. The
lines of the report are below.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   FAIL  structure    4 of 6 items passed
           fail constant_output: 4 constant outputs not listed under [[allow]] ...: s_axi_bresp[0], s_axi_bresp[1], ...
           fail unread_input: 18 unread inputs not listed under [[allow]] ...: s_axi_araddr[0], s_axi_araddr[1], ...
   PASS  grid         7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: acc_out_drain_ready
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  gatesim      10 of 22 items passed
           fail synth/test=bist_fault: fails from seed1, seed2, seed3, ones: ... bist_fail is 0, expected 1
           fail final/test=workload: fails from seed3: ... ERROR cycle 3: bist_done or bist_fail high with no BIST run
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  routing      6 of 6 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 53.333 % (at least 85), 16 of 30 caught (0 others proved equivalent)
   PASS  ir           2 of 2 items passed

The slack and drop that these checks measured are listed below.

.. table:: Figures of R04

   ============================  =====================================================
   Figure                        Value
   ============================  =====================================================
   Setup, worst, SS              +49.2 ps in func and bist (core_clk), +5,398 ps in shift
   Hold, worst, FF               +2.4 ps in func and bist, +2.6 ps in shift
   Static IR drop, SS            VDD 1.79% (11.3 mV), VSS 1.68% (10.6 mV)
   ============================  =====================================================

The causes and fixes were these.

- structure: the register block answers OKAY to every transfer, so both response buses are constant, and the byte
  offsets of the AXI addresses and the line bits of the write-completion tags are not read. They are now listed
  under ``[[allow]]`` in ``signoff/pme.toml`` with these reasons.
- electrical: timing repair after the clock tree had taken out the port buffer of ``acc_out_drain_ready``. The port
  nets are now held from repair (commit 2a42725).
- gatesim, every run from the third random start: the bench judged ``bist_done`` and ``bist_fail`` at the edge at which
  the port enables fall, one edge before the logic reset clears those two registers. The bench now judges them from
  the next edge (commit 4151d82).
- gatesim, the BIST fault run on both netlists: the flattened netlist names the faulty macro
  ``u_copy.buffer[5].memory.macro``, which the fault package's match did not accept. It now does (commit 4151d82).
- mutants: most survivors sit in slots that no run used, since the bench had never filled more than a few of the 33
  slots. Better tests followed; their figures are in the table of runs.
