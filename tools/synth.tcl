# ============================================================================
# synth.tcl : gatesyn synthesis of pme at the slow corner
# ============================================================================

# Words: output folder, thread count, constraints, Liberty files, LEF files, wire RC script, RTL files
# The first Liberty file sets the units (ps, fF); the macros' views are in ns and pF, so they come last.
lassign $argv out_dir threads sdc_file liberty_files lef_files rc_script rtl_files

set_thread_count $threads
read_liberty $liberty_files

# Layout estimate from the technology's wires and the cells' sizes
# Paths between registers get 5% more than the sign-off derate, as room for what placement and the tree
# lose. The leakier thresholds are priced at 1% over their twins: SLVT stays far under its 25% share.
read_lef $lef_files
flow_source $rc_script
set_layout_estimate -figures {derate 0.05 leak_price 0.01}

# Cells kept out
# Plain flops must have a scan twin (SDFH) for the scan swap after the floorplan: DFFHQx4 and DFFLQx4 (Q
# output) and DFFASRHQNx1 have none. Scan flops come from the scan step, and the one clock gate from the
# RTL. The fractional sizes follow the platform's own exclusion.
set_dont_use {
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*
  SDF*
  *x1p*_ASAP7* *xp*_ASAP7*
}
set_clock_gating -off
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers as written
# Every register of the RTL keeps its cell, name and polarity, so that the equivalence and RTL checks
# pair them one to one. Choices whose arms agree stay gates where a four-state simulation of the cells
# would otherwise show an unknown that the RTL does not.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -needed_arms

read_rtl -top pme $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages
write_netlist $out_dir/pme.v

# Reports
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt

# Threshold mix and flops
# The specification allows at most 25% of the cells in SLVT, to hold leakage across eight instances.
set mix [dict create SLVT 0 LVT 0 RVT 0 macro 0]
set flops 0
foreach cell [get_cells *] {
  set cell_type [get_property $cell ref_name]
  switch -glob $cell_type {
    *_ASAP7_75t_SL { dict incr mix SLVT }
    *_ASAP7_75t_L { dict incr mix LVT }
    *_ASAP7_75t_R { dict incr mix RVT }
    default { dict incr mix macro }
  }
  if {[string match DFF* $cell_type]} {
    incr flops
  }
}
set cells [expr {[dict get $mix SLVT] + [dict get $mix LVT] + [dict get $mix RVT]}]
set slvt_share [expr {100.0 * [dict get $mix SLVT] / $cells}]
set report [open $out_dir/mix.txt w]
puts $report [format "%-12s %8d" cells $cells]
dict for {vt count} $mix {
  puts $report [format "%-12s %8d  %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "%-12s %8d" flops $flops]
close $report
if {$slvt_share > 25.0} {
  error [format "SLVT holds %.1f%% of the cells, over the 25%% allowed" $slvt_share]
}
