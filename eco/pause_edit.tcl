# ============================================================================
# pause_edit.tcl : functional patch into the released routed layout
# ============================================================================

source flow/load.tcl
source eco/procs.tcl

set release_dir $::env(ECO_RELEASE)
set patch_lines [read_list $::env(ECO_PATCH)]

# ----------------------------------------------------------------------------
# Released layout, both corners, the flow's extraction
# ----------------------------------------------------------------------------
# The functional mode's constraints: the flow's own leave the static test pins
# free, which times paths from bist_mode that no mode has
set build_dir $release_dir
load_stage final $corners
read_spef [stage_dir final]/$design.spef
read_tree_constraints [dict get $sdc_modes func]

set build_dir $::env(ECO_BUILD)
set folder [stage_dir edit]
file mkdir $folder
report_corner_timing $folder release $corners

# Names in the patch are the netlist's, without the escapes of the database
set net_by_name [dict create]
foreach net [[block] getNets] {
  dict set net_by_name [string map {\\ {}} [$net getName]] $net
}
set inst_by_name [dict create]
foreach inst [[block] getInsts] {
  dict set inst_by_name [string map {\\ {}} [$inst getName]] $inst
}

proc find_net {name} {
  if {![dict exists $::net_by_name $name]} {
    fail "net $name of the patch is not in the layout"
  }
  return [dict get $::net_by_name $name]
}

proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    fail "instance $name of the patch is not in the layout"
  }
  return [dict get $::inst_by_name $name]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "cell $name is not in the libraries"
  }
  return $master
}

proc attach {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $net
}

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

# Centre of the placed cells on an instance's nets, new cells left out
proc centre_of {inst} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
remove_fillers
set cells_before [cell_state]
set pins_before [net_pins]
global_route -start_incremental

# New nets first, then the copied gates and new flops on them
set added {}
set flops {}
foreach line $patch_lines {
  if {[lindex $line 0] eq "net"} {
    set name [lindex $line 1]
    dict set net_by_name $name [odb::dbNet_create [block] $name]
  }
}
foreach line $patch_lines {
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master
      set inst [odb::dbInst_create [block] [find_master $master] $name]
      foreach {pin net} [lrange $line 3 end] {
        attach $inst $pin [find_net $net]
      }
      lappend added $inst
    }
    flop {
      # The scan twin of the synthesized flop, as the flow's scan swap takes it
      lassign $line kind name master data output
      if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        fail "new register $name is a $master, which has no scan twin here"
      }
      set inst [odb::dbInst_create [block] [find_master SDFHx${drive}_ASAP7_75t_$flavour] $name]
      attach $inst D [find_net $data]
      attach $inst QN [find_net $output]
      lappend added $inst
      lappend flops [list $inst [lrange $line 5 end]]
    }
  }
}

# Changed registers take their new next state; the gates left without loads go
foreach line $patch_lines {
  if {[lindex $line 0] eq "rewire"} {
    lassign $line kind name pin net
    attach [find_inst $name] $pin [find_net $net]
  }
}
set removed {}
foreach line $patch_lines {
  if {[lindex $line 0] eq "remove"} {
    lappend removed [find_inst [lindex $line 1]]
  }
}
set emptied {}
foreach inst $removed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ni $removed} {
          fail "[$inst getName] still drives [[$load getInst] getName] on [$net getName]"
        }
      }
    }
    lappend emptied $net
  }
}
set removed_names [lmap inst $removed {$inst getName}]
foreach inst $removed {
  odb::dbInst_destroy $inst
}

# Nets that the removals left with no pin go too
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Placement of the new cells beside their logic
# ----------------------------------------------------------------------------
# A new cell starts at the centre of the placed cells it connects to; cells
# that connect only to new ones wait a round for them
set waiting $added
for {set round 0} {$round < 8 && [llength $waiting] > 0} {incr round} {
  set later {}
  foreach inst $waiting {
    set centre [centre_of $inst]
    if {$centre eq {}} {
      lappend later $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
if {[llength $waiting] > 0} {
  fail "[llength $waiting] new cells have no placed neighbour"
}

# Only the new cells move: every released cell is locked while they are legalized
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Clock and scan of the new flops
# ----------------------------------------------------------------------------
# Each new flop takes the clock leaf of the nearest released register of its
# clock, and enters the scan chain after the nearest released scan flop whose
# output feeds the next flop's scan input
set chain_inserts {}
set taken {}
foreach entry $flops {
  lassign $entry inst peers
  set nearest {}
  foreach peer $peers {
    set other [find_inst $peer]
    if {$nearest eq {} || [distance $inst $other] < [distance $inst $nearest]} {
      set nearest $other
    }
  }
  attach $inst CLK [[$nearest findITerm CLK] getNet]

  set before {}
  set after {}
  foreach other [[block] getInsts] {
    if {[$other findITerm SI] eq "NULL"} {
      continue
    }
    if {$other in $added || [$other getName] in $taken} {
      continue
    }
    set output [[$other findITerm QN] getNet]
    set next {}
    foreach term [$output getITerms] {
      if {[[$term getMTerm] getName] eq "SI"} {
        set next [$term getInst]
      }
    }
    if {$next eq {}} {
      continue
    }
    if {$before eq {} || [distance $inst $other] < [distance $inst $before]} {
      set before $other
      set after $next
    }
  }
  if {$before eq {}} {
    fail "no scan flop to follow for [$inst getName]"
  }
  lappend taken [$before getName]
  attach $inst SI [[$before findITerm QN] getNet]
  attach $inst SE [[$before findITerm SE] getNet]
  attach $after SI [[$inst findITerm QN] getNet]
  lappend chain_inserts [list [$before getName] [$inst getName] [$after getName]]
}

# ----------------------------------------------------------------------------
# Sizes and buffers of the new logic
# ----------------------------------------------------------------------------
# The copied gates come at the synthesis's sizes. Every released cell and net
# is kept as it is while the repair sizes the new cells and buffers their nets,
# and the cells it adds are legalized with the released ones locked.
set new_names [lmap inst $added {$inst getName}]
set new_nets {}
foreach inst $added {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend new_nets [[$term getNet] getName]
    }
  }
}
set released_cells {}
foreach inst [[block] getInsts] {
  if {[$inst getName] ni $new_names && ![[$inst getMaster] isBlock]} {
    lappend released_cells [$inst getName]
  }
}
set released_nets {}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getName] ni $new_nets} {
    lappend released_nets [$net getName]
  }
}
estimate_parasitics -placement
set_dont_touch [get_cells $released_cells]
set_dont_touch [get_nets $released_nets]
report_corner_timing $folder placed $corners
# Without pin swaps the repair keeps the patch's logic as synthesized
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_touch [get_cells $released_cells]
unset_dont_touch [get_nets $released_nets]

# The repair may replace new cells, so they are listed again by name
set added {}
set new_names {}
foreach inst [[block] getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
    lappend new_names [$inst getName]
  }
}
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Wires of every net whose pins changed or moved are routed again
# ----------------------------------------------------------------------------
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
  }
}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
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
estimate_parasitics -global_routing
report_corner_timing $folder edited $corners

set fd [open $folder/changes.txt w]
foreach name [lsort $removed_names] {
  puts $fd "removed $name"
}
foreach inst $added {
  puts $fd "added [$inst getName] [[$inst getMaster] getName]"
}
foreach insert $chain_inserts {
  puts $fd "chain [join $insert { }]"
}
close $fd

set summary [open $folder/eco.rpt w]
puts $summary [format "%-24s %8d" "cells removed" [llength $removed_names]]
puts $summary [format "%-24s %8d" "cells added" [llength $added]]
puts $summary [format "%-24s %8d" "start cells moved" $moved]
puts $summary [format "%-24s %8d" "nets routed again" [dict size $touched]]
close $summary
if {$moved > 0} {
  fail "$moved cells of the released layout moved, see $folder/eco.rpt"
}

global_connect
check_supplies
write_verilog -remove_cells $physical_cells $folder/$design.v
save_stage edit
