.. ============================================================================
.. r02_first_route.rst : first routed layout of the full netlist
.. ============================================================================

====================================
R02 First routed layout of the netlist
====================================

The synthesized netlist of 32 slots (48,016 cells, 10,820 flops) was taken from the floorplan through the clock
tree, routing, fill and GDS at 4 threads, to prove the flow at full size. The outline was sized from the synthesized
area with growth allowances of 10% for repair, 4% for the tree and five hold buffers for each macro input.

The first attempts stopped in detailed routing or failed the DRC deck of a partial sign-off run, and each cause was
fixed in the floorplan or power-grid script before the next attempt. The markers before and after are listed below.

.. table:: Markers by cause

   ==================================================  ==========  ======  ===================================================
   Cause                                               Markers     After   Fix
   ==================================================  ==========  ======  ===================================================
   Macro pins off their M4 tracks (DRT-0073)           2,798 pins  0       macro rows chosen so that the pins sit on tracks
   Two held-queue macros facing one shared channel     297         0       all four held macros face east, to the fence logic
   Wide M9 straps 0.4 um apart                         22          0       0.5 um between straps
   Full-width via stacks, DRC deck, M6 and M7 width    2,369       0       at most four cuts a row in the stacks
   Five cuts a row, DRC deck, banned M5 width          4,651       0       at most four cuts a row in the stacks
   ==================================================  ==========  ======  ===================================================

With those fixes the design routed with no marker and no global-route overflow (9 to 19 gcell edges over the
router's reduced capacity, all with free tracks). The flow's own timing, each corner in its own session, is listed
below.

.. table:: Slack in the flow, ps

   =============================  =========  =======  =======
   Point                          Setup SS   Hold SS  Hold FF
   =============================  =========  =======  =======
   After the tree, before repair  -32.6      -19.1    -24.9
   After the tree's repair        +19.2      +28.9    +9.2
   Detailed route, extracted      +23.0      +28.2    +10.0
   =============================  =========  =======  =======

About 4,000 hold buffers went in, most at the macro inputs, as the plan expected. The routed design filled only
52.2% of the core (8,550 um2 of cells and taps and 4,775 um2 of macros in 25,509 um2), against 56%: the growth
allowances were larger than the growth that the run measured (1,874 um2 on 6,681 um2 of synthesized cells). Run R03
takes the allowances from this run.

Not run here: the whole sign-off. Partial sign-off runs on this layout passed drc and routing, and on the one before
the last grid change passed slack, electrical, LVS and grid. The sign-off clocks check had not finished after 40
minutes and was stopped.
