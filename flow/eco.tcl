# ============================================================================
# eco.tcl : timing repair on the routed design, incremental routes
# ============================================================================

source flow/load.tcl
load_stage route_detail $corners
set folder [stage_dir eco]
file mkdir $folder

# Extracted wires first, so that the port budgets count from routed arrivals
extract_parasitics -ext_model_file $rc_rules
write_spef $folder/before.spef
read_spef $folder/before.spef
read_tree_constraints $sdc_flow
report_corner_timing $folder before $corners

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
proc cell_state {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap term [$net getITerms] {$term getId}]]
  }
  return $pins
}

set cells_before [cell_state]
set pins_before [net_pins]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin

# Only new and resized cells move: the rest is locked while they are legalized
set changed [dict create]
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are routed again
set touched [dict create]
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $changed $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        dict set touched [[$term getNet] getName] 1
      }
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[catch {global_route -end_incremental -congestion_report_file $folder/congestion.rpt} message]} {
  fail "global route overflows after the edits: $message"
}

set summary [open $folder/eco.rpt w]
puts $summary [format "%-24s %8d" "cells changed" [dict size $changed]]
puts $summary [format "%-24s %8d" "nets routed again" [dict size $touched]]
close $summary

# ----------------------------------------------------------------------------
# Detailed route and checks
# ----------------------------------------------------------------------------
route_in_detail $folder
if {[catch {check_placement -verbose -report_file_name $folder/placement.rpt} message]} {
  fail "placement is not legal: $message"
}
global_connect
check_supplies

save_stage eco
