# ============================================================================
# hold_route.tcl : detailed route of the ECO's touched nets
# ============================================================================

source flow/load.tcl
set build_dir $::env(ECO_BUILD)
load_stage edit $corners
set folder [stage_dir route]
file mkdir $folder
read_tree_constraints $sdc_flow

# The router goes on from the wires that the edit left, so only the nets whose
# wires were destroyed are routed anew
route_in_detail $folder
global_connect
check_supplies

save_stage route
