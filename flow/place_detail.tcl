# ============================================================================
# place_detail.tcl : repair, legal placement, checks and the placed views
# ============================================================================

source flow/load.tcl
load_stage scan_stitch
set folder [stage_dir place_detail]
set handoff [stage_dir place]
file mkdir $folder
file mkdir $handoff
read_constraints $sdc_flow

# ----------------------------------------------------------------------------
# Repair and legalize
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $folder/placement.rpt} message]} {
  fail "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Constraint checks: every endpoint timed, no loop, every register clocked
# ----------------------------------------------------------------------------
tee -variable ::setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set findings [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error)} $::setup_log]
set fd [open $folder/check_setup.rpt w]
puts $fd $::setup_log
close $fd
if {$findings > 0} {
  fail "$findings findings of the constraint checks, see $folder/check_setup.rpt"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $folder/$net.grid.rpt} message]} {
    fail "grid of $net is not whole: $message"
  }
}
check_supplies

# ----------------------------------------------------------------------------
# Congestion from a trial global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -file $folder/global_route.log \
  [list global_route -allow_congestion -congestion_report_file $folder/congestion.rpt]

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------
report_design_area > $folder/area.rpt
report_mode_timing flow $folder
save_stage place_detail
write_def $handoff/$design.def
write_verilog -remove_cells [list $tap_master] $handoff/$design.v
file copy -force [stage_dir place_detail]/$design.odb $handoff/$design.odb
