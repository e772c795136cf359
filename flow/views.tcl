# ============================================================================
# views.tcl : abstract and timing model of one corner
# ============================================================================

source flow/load.tcl
set corner $::env(CORNER)
load_stage final $corner
set folder [stage_dir views]
file mkdir $folder
read_spef [stage_dir final]/$design.spef

# The model carries no input drive: a top times its own drivers into the
# block's pins, so the constraints' driving cell is left out here.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_tree_constraints $sdc_flow

write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
write_abstract_lef -bloat_occupied_layers $folder/$design.lef
