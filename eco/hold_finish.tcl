# ============================================================================
# hold_finish.tcl : fill, routed database, DEF, netlist and parasitics
# ============================================================================

source flow/load.tcl
set build_dir $::env(ECO_BUILD)
load_stage route
set folder [stage_dir final]
file mkdir $folder

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_supplies
if {[catch {check_placement -verbose -report_file_name $folder/placement.rpt} message]} {
  fail "placement is not legal after fill: $message"
}

# Every site of every row must be covered by a cell or a filler
set open_sites 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set covered 0
  foreach inst [[block] getInsts] {
    set cell [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$cell yMin] != [$box yMin]} {
      continue
    }
    set low [expr {max([$cell xMin], [$box xMin])}]
    set high [expr {min([$cell xMax], [$box xMax])}]
    if {$high > $low} {
      incr covered [expr {$high - $low}]
    }
  }
  incr open_sites [expr {([$box xMax] - [$box xMin] - $covered) / [dbu $site_width]}]
}
if {$open_sites != 0} {
  fail "$open_sites sites of the rows are not covered after fill"
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# The DEF is written before extraction, which drops the router's patches
write_def $folder/$design.def
write_verilog -remove_cells $physical_cells $folder/$design.v
extract_parasitics -ext_model_file $rc_rules
write_spef $folder/$design.spef
report_design_area > $folder/area.rpt
save_stage final
