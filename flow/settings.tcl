# ============================================================================
# settings.tcl : layout settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------
set design            pme
# A release laid out anew names its own folder
set build_dir         [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pme"}]
set threads           4
set netlist           [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/pme.v"}]

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set lib_dir           $platform_dir/lib/NLDM
set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs         [list $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                            $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                            $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells       {fakeregfile_128x64 fakeram_256x64}
set site              asap7sc7p5t
set row_height        0.270
set site_width        0.054
set tap_master        TAPCELL_ASAP7_75t_R
set tie_high          TIEHIx1_ASAP7_75t_R/H
set tie_low           TIELOx1_ASAP7_75t_R/L
set port_buffer       BUFx4_ASAP7_75t_R
set dont_use          {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF* DFFL* DHL* DLL*}

# Slow and fast corners, every threshold flavour the netlist may use
set corner_libs       [dict create slow {} fast {}]
foreach {corner process} {slow SS fast FF} {
  foreach vt {R L SL} {
    foreach family {AO_VT_PC_nldm_211120 INVBUF_VT_PC_nldm_220122 OA_VT_PC_nldm_211120 SIMPLE_VT_PC_nldm_211120} {
      dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_[string map [list VT ${vt}VT PC $process] $family].lib.gz
    }
    dict lappend corner_libs $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${process}_nldm_220123.lib
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set sdc_flow          [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/flow.sdc"}]
set sdc_modes         {func constraints/func.sdc bist constraints/bist.sdc shift constraints/shift.sdc}
# Core clock period of the grade, for the project's own checks; the constraints set the clocks
set core_period_ps    1111

# ----------------------------------------------------------------------------
# Floorplan: outline
# ----------------------------------------------------------------------------
set utilization       0.56
set aspect_ratio      1.2
# Outline frozen at RTL freeze: 526 rows give the core of 170.424 by 142.020 um in which the routed design of
# run R03 fills 56%. Zero sizes the core from the estimate below instead.
set frozen_rows       526
set margin_y          1.080
set margin_x          1.296
# Growth after synthesis, from the first routed run: scan, ports and taps added 1,194 um2 and repair, tree
# and hold buffers another 680 um2 on 6,681 um2 of synthesized cells.
set growth_repair     0.03
set growth_tree       0.02
set hold_per_input    2
set hold_buffer       BUFx2_ASAP7_75t_R
set tap_distance      25.0

# ----------------------------------------------------------------------------
# Floorplan: macros
# ----------------------------------------------------------------------------
set halo              2.0
set copy_channel      8.0
# Twelve M5 macro strap pitches, so every pair sees the straps at one phase
set copy_pair_pitch   25.92
set copy_trace_depth  8
set copy_ports        {tiera_rdata_data* tierb_rdata_data*}
set copy_bits         64
set held_west         6.0
set held_channel      8.0
set held_gap          6.0
set fence_gap         3.0
set desc_east         2.0
set desc_gap          6.0

# ----------------------------------------------------------------------------
# Floorplan: pins
# ----------------------------------------------------------------------------
set pin_edges {
  west   {acc_in_* acc_out_* mmu_req_* mmu_ack_* mmu_replay_*}
  east   {scan_in* scan_out* test_mode scan_en bist_* core_clk core_rst_n axi_rst_n axi_clk_phase desc_* s_axi_*}
  south  {tiera_*}
  north  {tierb_*}
}
set pin_layer_west    M4
set pin_layer_east    M6
set tier_read_layer   M5
set tier_write_layer  M7
set tier_ctrl_layer   M5
set tier_read_bus     rdata_data
set tier_write_bus    wdata
set tier_ctrl_span    {0.25 0.95}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width        0.018
set m9_width          0.800
# Straps wider than 0.5 um need 0.5 um of space on M9 along long runs
set m9_gap            0.500
set m9_pitch          10.80
set m9_offset         2.00
set macro_m5_width    0.120
set macro_m5_pitch    2.160
set macro_m5_offset   1.080
set macro_m5_clearance 1.400
set macro_m8_width    1.600
set macro_m8_pitch    8.000
set macro_m8_offset   1.000
set cut_pitch_stack   0.114
set stack_cuts        4
set cut_pitch_m8_m9   0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.64
set place_seed        1
set tie_separation    2.0
set route_adjustment  0.25

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains       16
set scan_tolerance    0.05
set scan_enable       scan_en
set scan_in_bus       scan_in
set scan_out_bus      scan_out
set sync_ports        {core_rst_n axi_rst_n}
set scan_leaf_fanout  48
set scan_leaf_buffer  BUFx4_ASAP7_75t_R
set scan_root_buffer  BUFx12_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set corners           {slow fast}
set clock_wire_layer  M5
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer   BUFx12_ASAP7_75t_L
set cts_max_skew      40
set macro_clock_pins  {clk rclk wclk}
set macro_clock_cell  BUFx16f_ASAP7_75t_L
# Tree levels above the nearest leaf buffer's input at which the macros' clock
# buffers hang: 0 for both grades. One level clocks the macros about 50 ps
# ahead of the registers (run R17's trial, not taken).
set macro_clock_levels_up 0
set clock_gate_cells  ICG*
set setup_margin      0
set hold_margin       10

# The ECO pads only ends under the hold that flat timing at a top takes from a
# block (4 to 6 ps)
set eco_hold_margin   6

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_layers      {M2 M7}
set route_iterations  64

# ----------------------------------------------------------------------------
# Fill and finish
# ----------------------------------------------------------------------------
set fill_cells        {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set physical_cells    [list $tap_master {*}$fill_cells]
set rc_rules          $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Grade: the 1 GHz grade's settings replace some of the above
# ----------------------------------------------------------------------------
if {[info exists ::env(PME_GRADE)] && $::env(PME_GRADE) ne ""} {
  source flow/grade_$::env(PME_GRADE).tcl
}
