# ============================================================================
# final_timing.tcl : routed timing of one corner, from the extracted wires
# ============================================================================

source flow/load.tcl
set corner $::env(CORNER)
load_stage final $corner
set folder [stage_dir final]

# The wires are read first, so that the port budgets count from the routed
# clock arrivals
read_spef $folder/$design.spef
read_tree_constraints $sdc_flow
report_clock_skew > $folder/skew_$corner.rpt
report_corner_timing $folder $corner [list $corner]
