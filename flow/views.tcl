# ============================================================================
# views.tcl : abstract and functional timing model of one corner
# ============================================================================

source flow/load.tcl
set corner $::env(CORNER)

# Layout folder, release 1.0's unless the ECO's is given
if {[info exists ::env(LAYOUT_DIR)]} {
  set build_dir $::env(LAYOUT_DIR)
}

# Typical corner, for the hand-off models only
dict set corner_libs typical {}
foreach vt {R L SL} {
  foreach family {AO_VT_PC_nldm_211120 INVBUF_VT_PC_nldm_220122 OA_VT_PC_nldm_211120 SIMPLE_VT_PC_nldm_211120} {
    dict lappend corner_libs typical $lib_dir/asap7sc7p5t_[string map [list VT ${vt}VT PC TT] $family].lib.gz
  }
  dict lappend corner_libs typical $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
if {![dict exists $corner_libs $corner]} {
  fail "no libraries for corner $corner"
}

load_stage final $corner
set folder [stage_dir views]
file mkdir $folder
read_spef [stage_dir final]/$design.spef

# The model carries no input drive: a top times its own drivers into the
# block's pins, so the constraints' driving cell is left out here.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
read_tree_constraints [dict get $sdc_modes func]

write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib

# The abstract is the same at every corner, so the slow session alone writes it.
# Its obstructions above M7 are then taken from the routed DEF, because the
# whole-outline ones would cover the supply pins on M9 and all of M8.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/${design}_full.lef
  set cell_views [concat $cell_lefs [lmap cell $macro_cells { string cat $platform_dir/lef/$cell.lef }]]
  if {[catch {exec python3 flow/lef_obstructions.py --lef $folder/${design}_full.lef \
                --def [stage_dir final]/$design.def --tech-lef $tech_lef --cell-lef {*}$cell_views \
                --out $folder/$design.lef 2>@1} result]} {
    fail "abstract obstructions: $result"
  }
  puts $result
}
