# ============================================================================
# picture.tcl : image of the placed or the routed design
# ============================================================================
# STAGE names the stage folder whose DEF is drawn: place (default) or final.

source flow/settings.tcl
# LAYOUT_DIR names another layout folder, such as the ECO's.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
if {[info exists ::env(LAYOUT_DIR)]} {
  set build_dir $::env(LAYOUT_DIR)
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $build_dir/$stage/$design.def
# The supply straps on M8 and M9 would hide the signal wiring below them.
set hidden {}
if {$stage ne "place"} {
  set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
}
save_image -resolution 0.25 {*}$hidden $build_dir/$stage/$design.png
