# ============================================================================
# final.tcl : routed database, DEF, netlist and parasitics
# ============================================================================

source flow/load.tcl
load_stage fill
set folder [stage_dir final]
file mkdir $folder

# The database and the DEF come before extraction, which drops the router's
# patches
write_def $folder/$design.def
write_verilog -remove_cells $physical_cells $folder/$design.v

# The kit has one set of extraction rules, so one SPEF serves both corners
extract_parasitics -ext_model_file $rc_rules
write_spef $folder/$design.spef

report_design_area > $folder/area.rpt
save_stage final
