# ============================================================================
# picture.tcl : image of the placed design
# ============================================================================

source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
read_def $build_dir/place/$design.def
save_image -resolution 0.25 $build_dir/place/$design.png
