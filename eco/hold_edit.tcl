# ============================================================================
# hold_edit.tcl : hold cells out, delay cells in, incremental route
# ============================================================================

source flow/load.tcl
source eco/procs.tcl


set selection $::env(ECO_SELECTION)
set removals  [read_list $selection/remove.txt]
set swaps     [read_list $selection/swap.txt]
if {[llength $removals] == 0} {
  fail "no hold cell to remove in $selection/remove.txt"
}

# ----------------------------------------------------------------------------
# Released layout, both corners, the flow's extraction
# ----------------------------------------------------------------------------
load_stage final $corners
read_spef [stage_dir final]/$design.spef
read_tree_constraints $sdc_flow

set release_dir $build_dir
set build_dir $::env(ECO_BUILD)
set folder [stage_dir edit]
file mkdir $folder
report_corner_timing $folder release $corners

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

proc input_loads {name} {
  set loads {}
  foreach term [[[[[block] findInst $name] findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [[$term getInst] getName]/[[$term getMTerm] getName]
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
remove_fillers
set cells_before [cell_state]
set pins_before [net_pins]
global_route -start_incremental

# A delay cell takes the place of the first cell of its chain and drives the
# loads of the last one
set planned {}
foreach swap $swaps {
  set master [lindex $swap 0]
  set chain [lrange $swap 1 end]
  lassign [[[block] findInst [lindex $chain 0]] getLocation] x y
  lappend planned [list $master [lindex $chain 0] $x $y [input_loads [lindex $chain end]]]
  lappend removals {*}$chain
}

# remove_buffers strips every buffer of the design when it is given no name
foreach name $removals {
  set inst [[block] findInst $name]
  if {$inst eq "NULL" || ![regexp {^hold[0-9]+$} $name]} {
    fail "$name is not a hold cell of the released layout"
  }
}
remove_buffers {*}$removals
foreach name $removals {
  if {[[block] findInst $name] ne "NULL"} {
    fail "$name was not removed"
  }
}

# insert_buffer numbers the names it makes, so the cell and its net are named
# again after the first hold cell of the chain (the net with a suffix, since a
# Verilog module can not hold a cell and a wire of one name)
set added {}
foreach plan $planned {
  lassign $plan master first x y loads
  set inst [insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -buffer_name eco_delay \
    -net_name eco_delay -location [list [um $x] [um $y]]]
  set cell [[block] findInst [get_full_name $inst]]
  $cell rename eco_delay_$first
  [[$cell findITerm Y] getNet] rename eco_delay_${first}_y
  lappend added eco_delay_$first
}

# Only the delay cells move: every other cell is locked while they are legalized
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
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
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    continue
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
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
if {[catch {check_placement -verbose -report_file_name $folder/placement.rpt} message]} {
  fail "placement is not legal: $message"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Untouched nets keep the released extraction, the touched ones their old
# wires' part of it until the detailed route
report_corner_timing $folder edited $corners

set fd [open $folder/changes.txt w]
foreach name [lsort $removals] {
  puts $fd "removed $name"
}
foreach name [lsort $added] {
  puts $fd "added $name [[[[block] findInst $name] getMaster] getName]"
}
close $fd

set summary [open $folder/eco.rpt w]
puts $summary [format "%-24s %8d" "cells removed" [llength $removals]]
puts $summary [format "%-24s %8d" "cells added" [llength $added]]
puts $summary [format "%-24s %8d" "start cells moved" $moved]
puts $summary [format "%-24s %8d" "nets routed again" [dict size $touched]]
close $summary
if {$moved > 0} {
  fail "$moved cells of the released layout moved, see $folder/eco.rpt"
}

global_connect
check_supplies
save_stage edit
