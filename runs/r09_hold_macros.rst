.. ============================================================================
.. r09_hold_macros.rst : hold cells at the SRAM macros of the routed block
.. ============================================================================

===============================================
R09 Hold cells at the SRAM macros (report only)
===============================================

``make hold-report`` was run on the routed layout of run R06. The layout tool loads the fast libraries alone, the
routed database, the flow's extraction and the functional constraints behind the tree, and reports the hold cells,
the hold at each macro and the three worst hold paths into the copy-buffer and the descriptor macro with the least
slack. A second run reads the sign-off's fast-corner extraction instead. The layout is not changed. Every macro
figure rests on the SRAMs' typical-only views and is an estimate.

The worst hold slack reads +5.78 ps with the flow's extraction and +5.14 ps with the sign-off's, against +5.15 ps in
R06's sign-off. The 0.6 ps come from the extraction, whose via resistances the sign-off sets on its own. The
sign-off's worst path runs from the port ``desc_data[67]`` to a register, and the least slack at a macro pin reads
+15.4 ps.

The resizer names every cell it inserts for hold ``hold<N>``. R02 recorded about 4,000 of them on the first route.
The layout of R06 holds 2,512, and fewer than half of them feed the macros, as the table below shows.

.. table:: Hold cells of the R06 layout, functional mode

   ==============================================  =====  ==========
   Cells                                           Count  Area (um2)
   ==============================================  =====  ==========
   BUFx2_ASAP7_75t_R                               1,468      107.02
   BUFx4_ASAP7_75t_R                               1,044      106.55
   All, 2.49% of the cell area of 8,583.8 um2      2,512      213.57
   ending a chain on a macro input pin               305       23.40
   reaching macro input pins through logic           647       54.14
   reaching registers, fed from input ports        1,287      114.12
   reaching registers, fed from registers only       271       21.74
   reaching no timed endpoint                          2        0.17
   ==============================================  =====  ==========

They stand as 1,050 single cells, 716 chains of two and 10 chains of three. The 952 cells at the macros feed 569 of
their 1,876 inputs besides the clocks. The clock tree stage inserted 1,545 of the 2,512 and the repair after global
route 967, for 43 and then 125 endpoints that it found inside the 10 ps margin while its worst was +1.75 ps. That
split was read from the clock tree stage's checkpoint in a session that is not kept.

The worst paths are below in ps, from ``build/pme/hold/func/paths.txt``. Required is the data delay that the check
asks for, the sum of skew, CRPR, uncertainty and hold time. Derate is the slack that the 5% derates cost on the
clocks and on the data, from the same paths timed with every derate at one. Sign-off is the endpoint's slack in
R06's sign-off, which the run with the sign-off's extraction meets within 0.05 ps on ``copy.buffer[4]`` and reads
0.7 ps higher on ``desc_queue.bank[0]``, a difference that was not traced.

.. table:: Worst hold paths into copy.buffer[4], launched by copy.reply_data[1][316], [313] and [317]

   ============  ======  =======  ====  =====  ===  ====  ========  ====  ==========  =====  =========  ========
   Pin           Launch  Capture  Skew  CRPR   Unc  Hold  Required  Data  Hold cells  Slack  Derate     Sign-off
   ============  ======  =======  ====  =====  ===  ====  ========  ====  ==========  =====  =========  ========
   wdata_in[60]  125.5   143.4    17.9  -12.9  8    50    63.0      82.7  none        +19.7  3.3 + 4.4  +18.8
   wdata_in[57]  125.5   143.4    17.9  -12.9  8    50    63.1      83.6  none        +20.5  3.3 + 4.4  +19.0
   wdata_in[61]  125.4   143.4    18.0  -12.9  8    50    63.2      85.9  none        +22.8  3.3 + 4.5  +21.2
   ============  ======  =======  ====  =====  ===  ====  ========  ====  ==========  =====  =========  ========

.. table:: Worst hold paths into desc_queue.bank[0], launched by desc_queue.write_data[57], [61] and [53]

   ============  ======  =======  ====  =====  ===  ====  ========  ====  ==========  =====  =========  ========
   Pin           Launch  Capture  Skew  CRPR   Unc  Hold  Required  Data  Hold cells  Slack  Derate     Sign-off
   ============  ======  =======  ====  =====  ===  ====  ========  ====  ==========  =====  =========  ========
   wd_in[57]     118.6   130.3    11.8  -11.6  8    50    58.2      73.6  1, 18.8     +15.4  3.5 + 3.9  +13.8
   wd_in[61]     118.8   130.3    11.5  -11.6  8    50    57.9      73.5  1, 18.7     +15.6  3.5 + 3.9  +14.0
   wd_in[53]     118.4   130.3    11.9  -11.6  8    50    58.3      74.0  1, 18.9     +15.7  3.4 + 3.9  +14.0
   ============  ======  =======  ====  =====  ===  ====  ========  ====  ==========  =====  =========  ========

The first descriptor path reads as follows (``paths.rpt``, lines cut).

.. code-block:: text

   39.71  158.27 ^ desc_queue.write_data[57]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   18.76  177.13 ^ hold10245/Y (BUFx4_ASAP7_75t_R)
   14.35  191.52 v _068021_/Y (OAI21x1_ASAP7_75t_R)
    0.62  192.14 v desc_queue.bank[0].memory.macro/wd_in[57] (fakeram_256x64)
    2.52  130.34 ^ desc_queue.bank[0].memory.macro/clk (fakeram_256x64)
   50.00  176.72   library hold time
           15.41   slack (MET)

The requirement is set by the macros' hold time. Both views give a flat 50 ps on every input at every
slew, the same figure as their setup time, and it holds unchanged at FF, where a register's own hold time is 6 to
8 ps. With the 8 ps uncertainty a macro pin needs 58 ps of data delay behind its clock, while the launching
register's clock-to-output takes 38 to 40 ps. A path with one small gate after the register falls short and gets
one or two cells, as the descriptor path shows (3.4 ps short without its cell). A path through an AO331 gate meets
without any, as the three worst copy-buffer paths do. All pins of both macros stand on their west edge, and the last
wire into a pin takes under 1 ps on all six paths. Placing the launching registers farther away would add little.

The clocks are not at fault. Without derates the copy-buffer macros' clock arrives 8 to 11 ps after the mean of
their launching registers and the descriptor macros' 2 to 4 ps before, and the skew less CRPR is +1.7 ps and -3.3 ps
on the two worst paths. The derates cost 7.3 to 7.9 ps a path, 3.3 to 3.5 on the clocks and 3.9 to 4.5 on the data.
The 10% on the macros derates cell delays, not their hold check, and touches no arc of these paths. Its only arcs are
the read outputs, whose worst hold slack is +172 ps. The derates are as the constraints intend.

The report shows over-repair. The pins with a hold cell have a median slack of 24 to 39 ps at the copy-buffer and
descriptor macros, against the 10 ps margin that the repair keeps. Timed without their delay, 1,031 cells (79.9 um2,
0.93% of the cell area) move no endpoint under that margin in any of the three modes at FF, and 637 of them are at
the macros. Of the 967 cells from the repair after global route, 616 are among them. FF binds hold at the macros,
where R06's sign-off reads its least slack as +13.8 ps at FF, +41.8 ps at TT and +90.4 ps at SS.

What a recovery would try, in order of the figures.

1. Take out the 1,031 spare cells by an ECO on the routed database, with the touched nets routed again and the
   sign-off repeated. The figure leaves out the load that each cell takes off its driver and the new wires.
2. Attach each macro's clock buffer to the branch that feeds most of its launching registers. On the same branch
   CRPR returns 12.9 ps (``copy.buffer[4]``), across branches 3.9 ps (``copy.buffer[0]``, read in a session that is
   not kept), so up to 9 ps a path.
3. Bring the copy-buffer macros' clock 8 to 11 ps earlier, which gives each of their pins that much hold slack. The
   setup slack at the macro inputs at SS is at least +106 ps in R06's functional sign-off, and the worst hold from a
   macro output is +172 ps. The setup of the read paths at SS was not read.
4. Allow the kit's delay cells for hold repair alone. The flow's dont-use pattern bars HB1xp67 to HB4xp67. The
   kit's fast RVT tables give HB3xp67 33 ps in 0.087 um2 and HB4xp67 42 ps in 0.102 um2 (rising, 10 ps input slew,
   1.44 fF), against 14 ps in 0.073 um2 for BUFx2, so one cell could stand for a chain of two or three (726 chains,
   1,462 cells).

Not run here were any change to the layout, the slow and typical corners in the report's own sessions, and the
sign-off. The macro-clock and delay-cell figures are readings, not trials. ``make hold-report-fault`` failed on both
of its cases, as it must. The slow libraries gave +15.20 ps against the sign-off's +5.15 ps, and all 2,512 cells
timed without their delay left 1,196 more endpoints under the margin.

Hold and the chip's timing
==========================

The integration notes had said that a chip timing the block flat might read hold inside the block a few ps
differently. The block is handed off as a hard macro with its own routed clock tree, and the chip times it from
the Liberty models, which hold only the paths from and to its ports. The paths between the block's registers and
into its macros are closed at the block level, on the block's own tree and extraction, and no chip-level view
reopens them. A chip's clock arrival at ``core_clk`` moves every register of the block alike. The sentence was
therefore taken out, and no flat run was made. Each corner's model is written in a session with that corner
alone, so the fast model's port arcs carry fast delays (``acc_in_valid`` hold 70.5 ps at FF, 84.2 ps at SS).
