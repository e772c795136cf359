.. ============================================================================
.. r03_floorplan_56.rst : outline for 56% and the copy-buffer field
.. ============================================================================

============================================
R03 Outline for 56% and the copy-buffer field
============================================

The netlist of 33 slots (50,165 cells) was laid out with the growth allowances measured in R02: 3% for repair, 2%
for the tree and two hold buffers for each macro input. The core shrank from 25,509 to 24,204 um2 (170.4 by 142.0
um), and the row of eight copy-buffer macros no longer fitted between the held and descriptor queues: it needed
114.88 um and had 110.98.

The attempts that followed are listed below with the stage at which each stopped.

.. table:: Attempts

   ===================================  ==================  =====================================================
   Change                               Stopped at          Finding
   ===================================  ==================  =====================================================
   pin channel 7 um                     power grid          rows 2.9 um wide in the channels, too narrow for an
                                                            M9 pair of 3.1 um
   halo 1.5 um as well                  detailed route      1,002 markers, M4 spacing at the macros' pin edges
   pairs back to back, no halo          power grid          four copy macros cut off from VDD: the regular M9
   between them                                             pairs crossed them but reached none of their M8
   an M9 pair centred on each macro     detailed route      202 and then 127 markers, all at the pin edge of
                                                            copy macro 3, whose first M5 strap stood 0.32 um
                                                            inside the pin edge
   pair pitch of 12 M5 strap pitches,   finished            no marker, no overflow
   first strap 1.4 um inside
   ===================================  ==================  =====================================================

The cause of the last markers was the phase of the macros' M5 straps, which follow one pitch of 2.16 um from the
core's edge. Copy macros 1 and 5, which routed clean, had their first strap 1.40 um inside the pin edge; macro 3 had
it at 0.32 um, where its M4-to-M5 vias crowd the router's access to the signal pins. The pairs now stand 25.92 um
apart, twelve strap pitches, and the field is moved so that every macro sees its first strap 1.4 um inside its pin
edge. The pairs abut back to back, where the macros have no pins, which gave the field the width it needed.

The figures of the routed design are listed below, from the flow's own reports.

.. table:: Routed design

   ===============================  =====================
   Figure                           Value
   ===============================  =====================
   Utilization                      56% (13,509 um2)
   Core                             170.424 x 142.020 um
   Die                              173.016 x 144.180 um
   Setup WNS at SS                  +39.1 ps, TNS 0
   Hold WNS at SS and FF            +18.8 ps and +3.3 ps
   Global-route overflow            none (3 gcell edges over the reduced capacity, all with free tracks)
   Router markers                   0
   Scan chains                      16 of 697 or 698 flops
   ===============================  =====================

The flow's timing reads ``constraints/flow.sdc`` at each corner in its own session. The sign-off timing of this
layout is in R04.
