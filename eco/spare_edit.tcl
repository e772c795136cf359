# ============================================================================
# spare_edit.tcl : spare cell clusters in the released routed layout
# ============================================================================

source flow/load.tcl
source eco/procs.tcl

set release_dir $::env(ECO_RELEASE)
set site_lines [read_list $::env(SPARE_SITES)]

# ----------------------------------------------------------------------------
# Released layout, both corners, the flow's extraction
# ----------------------------------------------------------------------------
set build_dir $release_dir
load_stage final $corners
read_spef [stage_dir final]/$design.spef
read_tree_constraints [dict get $sdc_modes func]

set build_dir $::env(ECO_BUILD)
set folder [stage_dir edit]
file mkdir $folder
report_corner_timing $folder release $corners

# ----------------------------------------------------------------------------
# Spare mix and flavour
# ----------------------------------------------------------------------------
# Kinds of one cluster: name, cell, count, and the tie that holds its inputs.
# The flop is the scan swap's cell, named here because the don't-use list
# keeps SDF* out of synthesis only.
set spare_mix {
  flop  SDFHx1  2 zero
  inv   INVx1   2 zero
  nand  NAND2x1 2 one
  nor   NOR2x1  2 zero
  aoi   AOI22x1 1 one
  oai   OAI22x1 1 zero
  xor   XOR2x1  1 zero
  buf   BUFx2   1 zero
  tiehi TIEHIx1 1 {}
  tielo TIELOx1 1 {}
}
# Two rows of a cluster, upper first
set cluster_rows {
  {flop0 nand0 nor0 inv0 aoi tiehi buf}
  {flop1 nand1 nor1 inv1 oai tielo xor}
}

# The threshold flavour that most released logic cells have; fill and taps are not counted
set flavours [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set spare_flavour [lindex [lsort -stride 2 -index 1 -integer -decreasing $flavours] 0]
puts "spare flavour $spare_flavour, released logic cells by flavour: $flavours"

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "cell $name is not in the libraries"
  }
  return $master
}

# Member names of a cluster, with their cells and ties
set members {}
foreach {kind cell count tie} $spare_mix {
  set master [find_master ${cell}_ASAP7_75t_$spare_flavour]
  if {$count == 1} {
    lappend members $kind $master $tie
  } else {
    for {set index 0} {$index < $count} {incr index} {
      lappend members $kind$index $master $tie
    }
  }
}

# ----------------------------------------------------------------------------
# Clusters at the planned places
# ----------------------------------------------------------------------------
remove_fillers
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

set core [[block] getCoreArea]
set row_dbu [dbu $row_height]
set spares {}
set clusters {}
foreach line $site_lines {
  if {[lindex $line 0] ne "cluster"} {
    continue
  }
  lassign $line word index x y
  set stem [format spare_%02d $index]
  set centre_x [dbu $x]
  set centre_y [snap [dbu $y] [$core yMin] $row_dbu]
  set cells [dict create]
  foreach {member master tie} $members {
    set inst [odb::dbInst_create [block] $master ${stem}_$member]
    if {$inst eq "NULL"} {
      fail "${stem}_$member could not be made"
    }
    dict set cells $member $inst
    lappend spares $inst
  }

  # Each row side by side about the planned place; the legalizer then finds free sites
  set row_y $centre_y
  foreach row $cluster_rows {
    set width 0
    foreach member $row {
      incr width [[[dict get $cells $member] getMaster] getWidth]
    }
    set cell_x [snap [expr {$centre_x - $width / 2}] [$core xMin] [dbu $site_width]]
    foreach member $row {
      set inst [dict get $cells $member]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
    }
    set row_y [expr {$row_y - $row_dbu}]
  }
  lappend clusters [list $stem $centre_x $centre_y $cells]
}
if {[llength $clusters] == 0} {
  fail "no cluster in $::env(SPARE_SITES)"
}

# Every released cell is locked while the spares are legalized
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $spares} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Ties
# ----------------------------------------------------------------------------
# Every spare input is held by its cluster's tie cells; every output stays open
proc attach {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  $term connect $net
}

foreach cluster $clusters {
  lassign $cluster stem centre_x centre_y cells
  set ties [dict create]
  foreach {level cell pin} {one tiehi H zero tielo L} {
    set net [odb::dbNet_create [block] ${stem}_$level]
    attach [dict get $cells $cell] $pin $net
    dict set ties $level $net
  }
  foreach {member master tie} $members {
    if {$tie eq ""} {
      continue
    }
    set inst [dict get $cells $member]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$mterm getName] eq "CLK"} {
        continue
      }
      attach $inst [$mterm getName] [dict get $ties $tie]
    }
  }
}

# ----------------------------------------------------------------------------
# Clock of the spare flops
# ----------------------------------------------------------------------------
# A leaf is a net of the tree that clocks registers and reaches core_clk
# through buffers alone, so that no gated or divided clock is taken
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set leaf_pins {}
set leaf_count 0
foreach net [[block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks [lsearch -all -inline -exact [lmap term [$net getITerms] {[$term getMTerm] getName}] CLK]
  if {[llength $sinks] == 0 || [clock_root $net] ne "core_clk"} {
    continue
  }
  incr leaf_count
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend leaf_pins [list $x $y $net]
  }
}
if {$leaf_count == 0} {
  fail "no leaf of core_clk found"
}
puts "core_clk leaves: $leaf_count"

# Each spare flop takes the leaf with a pin nearest to it
set clock_taps {}
foreach inst $spares {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach pin $leaf_pins {
    lassign $pin pin_x pin_y net
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  lassign $best distance net
  attach $inst CLK $net
  lappend clock_taps [list [$inst getName] [$net getName] [um $distance]]
}

# ----------------------------------------------------------------------------
# Wires that the spares displace
# ----------------------------------------------------------------------------
# A released net is routed again where one of its wires or vias on M1, V1 or
# M2 overlaps, or comes closer than the layer's spacing to, a spare's pin or
# obstruction on that layer
set spacing [dict create]
foreach layer {M1 V1 M2} {
  dict set spacing $layer [[[[ord::get_db] getTech] findLayer $layer] getSpacing]
}

# A box of a cell in master coordinates, placed at the instance
proc placed_box {inst box} {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 {}
    MX {lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1}
    MY {lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1}
    R180 {lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1}
    default {fail "[$inst getName] has orientation [$inst getOrient]"}
  }
  return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
}

# Spare shapes by layer, in buckets of one row each
set spare_shapes [dict create]
foreach inst $spares {
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    if {![dict exists $spacing $layer]} {
      continue
    }
    set bloat [expr {[dict get $spacing $layer] - 1}]
    lassign [placed_box $inst $box] x0 y0 x1 y1
    set shape [list [expr {$x0 - $bloat}] [expr {$y0 - $bloat}] [expr {$x1 + $bloat}] [expr {$y1 + $bloat}]]
    for {set bucket [expr {[lindex $shape 1] / $row_dbu}]} {$bucket <= [lindex $shape 3] / $row_dbu} {incr bucket} {
      dict lappend spare_shapes $layer,$bucket $shape
    }
  }
}

proc overlaps_spare {layer x0 y0 x1 y1} {
  for {set bucket [expr {$y0 / $::row_dbu}]} {$bucket <= $y1 / $::row_dbu} {incr bucket} {
    if {![dict exists $::spare_shapes $layer,$bucket]} {
      continue
    }
    foreach shape [dict get $::spare_shapes $layer,$bucket] {
      lassign $shape a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        return 1
      }
    }
  }
  return 0
}

set displaced {}
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [string match spare_* [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  set hit 0
  while {!$hit && [$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer [lsort -unique $layers] {
      if {[dict exists $spacing $layer] && [overlaps_spare $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    lappend displaced $net
  }
}

# ----------------------------------------------------------------------------
# Wires of the new nets, the leaves and the displaced nets are routed again
# ----------------------------------------------------------------------------
set touched [dict create]
foreach net [[block] getNets] {
  if {[string match spare_* [$net getName]]} {
    dict set touched [$net getName] tie
  }
}
foreach tap $clock_taps {
  dict set touched [lindex $tap 1] leaf
}
foreach net $displaced {
  if {![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] displaced
  }
}
dict for {name reason} $touched {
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
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
  }
}
set removed 0
dict for {name state} $cells_before {
  if {[[block] findInst $name] eq "NULL" && ![string match FILLER* [lindex $state 0]]} {
    incr removed
  }
}

estimate_parasitics -global_routing
report_corner_timing $folder edited $corners

# Each cluster's place: the centre of its cells' box, and how far it lies from the plan
set fd [open $folder/changes.txt w]
set farthest 0
foreach cluster $clusters {
  lassign $cluster stem centre_x centre_y cells
  set box {}
  dict for {member inst} $cells {
    set cell [$inst getBBox]
    puts $fd "added [$inst getName] [[$inst getMaster] getName] [um [$cell xMin]] [um [$cell yMin]]"
    if {$box eq {}} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$cell xMin])}] [expr {min($y0, [$cell yMin])}] \
                    [expr {max($x1, [$cell xMax])}] [expr {max($y1, [$cell yMax])}]]
    }
  }
  lassign $box x0 y0 x1 y1
  set shift [um [expr {abs(($x0 + $x1) / 2 - $centre_x) + abs(($y0 + $y1) / 2 - $centre_y)}]]
  set farthest [expr {max($farthest, $shift)}]
  puts $fd [format "cluster %s %.3f %.3f %.3f %.3f" $stem [um $x0] [um $y0] [um $x1] [um $y1]]
}
foreach tap $clock_taps {
  puts $fd "clock [join $tap { }]"
}
dict for {name reason} $touched {
  puts $fd "routed $name $reason"
}
close $fd

set reasons [dict values $touched]
set summary [open $folder/eco.rpt w]
puts $summary [format "%-28s %8d" "clusters" [llength $clusters]]
puts $summary [format "%-28s %8d" "cells added" [llength $spares]]
puts $summary [format "%-28s %8d" "cells removed" $removed]
puts $summary [format "%-28s %8d" "start cells moved" $moved]
puts $summary [format "%-28s %8d" "tie nets" [llength [lsearch -all $reasons tie]]]
puts $summary [format "%-28s %8d" "clock leaves taken" [llength [lsearch -all $reasons leaf]]]
puts $summary [format "%-28s %8d" "nets displaced" [llength [lsearch -all $reasons displaced]]]
puts $summary [format "%-28s %8d" "nets routed again" [dict size $touched]]
puts $summary [format "%-28s %8.3f" "largest cluster shift, um" $farthest]
close $summary
if {$moved > 0 || $removed > 0} {
  fail "$moved cells of the released layout moved and $removed were removed, see $folder/eco.rpt"
}

global_connect
check_supplies
write_verilog -remove_cells $physical_cells $folder/$design.v
save_stage edit
