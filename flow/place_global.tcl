# ============================================================================
# place_global.tcl : ties, port buffers and global placement
# ============================================================================

source flow/load.tcl
load_stage pdn
set folder [stage_dir place_global]
file mkdir $folder
read_constraints $sdc_flow

# ----------------------------------------------------------------------------
# Ties and port buffers
# ----------------------------------------------------------------------------
insert_tiecells $tie_low
insert_tiecells $tie_high

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Inputs under case analysis get no buffer from buffer_ports. The scan enable
# gets its own tree once the chains are stitched.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" || $name in $clock_ports || $name eq $scan_enable} {
    continue
  }
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name ${name}_port_buffer
}

# Timing repair would otherwise take a port buffer out where it adds delay, and
# every port that switches keeps one. The clock's net is left to the tree, and
# the scan ports to the stitching, which holds them the same way.
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || $name in $clock_ports} {
    continue
  }
  if {$name eq $scan_enable || [string match ${scan_in_bus}* $name] || [string match ${scan_out_bus}* $name]} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed
repair_tie_fanout -separation $tie_separation

# ----------------------------------------------------------------------------
# Macros stay where the floorplan put them
# ----------------------------------------------------------------------------
set core [[block] getCoreArea]
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  foreach other $macro_boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      fail "macros [$inst getName] and $name overlap"
    }
  }
  lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Supplies of the new cells
# ----------------------------------------------------------------------------
global_connect
check_supplies

estimate_parasitics -placement
report_design_area > $folder/area.rpt
report_mode_timing flow $folder
save_stage place_global
