# ============================================================================
# route_global.tcl : global route, repair on routed wires, antennas
# ============================================================================

source flow/load.tcl
load_stage cts $corners
set folder [stage_dir route_global]
file mkdir $folder
read_tree_constraints $sdc_flow

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Without -allow_congestion an overflow stops the route with an error
set_global_routing_layer_adjustment $signal_layers $route_adjustment
if {[catch {tee -file $folder/global_route.log [list global_route -congestion_report_file $folder/congestion.rpt]} message]} {
  fail "global route overflows: $message"
}
estimate_parasitics -global_routing
report_corner_timing $folder routed $corners

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
if {[catch {tee -append -file $folder/global_route.log [list global_route -end_incremental -congestion_report_file $folder/congestion_repaired.rpt]} message]} {
  fail "global route overflows after repair: $message"
}
if {[catch {check_placement -verbose -report_file_name $folder/placement.rpt} message]} {
  fail "placement is not legal: $message"
}
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas -report_file $folder/antenna.rpt]
if {$antennas > 0} {
  fail "$antennas nets break the antenna rules after global route, see $folder/antenna.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_clock_skew > $folder/skew.rpt
report_design_area > $folder/area.rpt
report_corner_timing $folder repaired $corners
save_stage route_global
