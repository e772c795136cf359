# ============================================================================
# route_detail.tcl : detailed route of the signal layers, antennas, checks
# ============================================================================

source flow/load.tcl
load_stage route_global $corners
set folder [stage_dir route_detail]
file mkdir $folder
read_tree_constraints $sdc_flow

route_in_detail $folder
global_connect
check_supplies

save_stage route_detail
