# ============================================================================
# floorplan.tcl : outline, macros, taps and pins from the data flow
# ============================================================================

source flow/load.tcl
set folder [stage_dir floorplan]
file mkdir $folder

read_libraries
read_layouts
read_verilog $netlist
link_design $design

# ----------------------------------------------------------------------------
# Area of the netlist
# ----------------------------------------------------------------------------
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "cell $name not in the libraries"
  }
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
set macro_inputs 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        incr macro_inputs
      }
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Scan flops replace plain ones of the same drive
set scan_growth 0.0
set flops 0
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
    set scan_name SDFHx${drive}_ASAP7_75t_$flavour
    set scan_growth [expr {$scan_growth + [master_area $scan_name] - [master_area $name]}]
    incr flops
  }
}
set scan_en_growth [expr {ceil(double($flops) / $scan_leaf_fanout) * [master_area $scan_leaf_buffer]}]

set ports 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL"} {
    incr ports
  }
}
set port_growth [expr {$ports * [master_area $port_buffer]}]
set hold_growth [expr {$macro_inputs * $hold_per_input * [master_area $hold_buffer]}]
set repair_growth [expr {$cell_area * ($growth_repair + $growth_tree)}]

# Taps first from a core sized without them, then the core again with them
set planned_cells [expr {$cell_area + $scan_growth + $scan_en_growth + $port_growth + $hold_growth + $repair_growth}]
set core_area [expr {($planned_cells + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set tap_count [expr {($core_height / $row_height) * (ceil($aspect_ratio * $core_height / (2.0 * $tap_distance)) + 2)}]
set tap_growth [expr {$tap_count * [master_area $tap_master]}]
set planned_cells [expr {$planned_cells + $tap_growth}]
set core_area [expr {($planned_cells + $macro_area) / $utilization}]

# Rows and sites are whole numbers, and the die keeps the ratio of the core
# The outline frozen at RTL freeze stands in place of the estimate; the estimate is still reported.
set estimated_rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set rows [expr {$frozen_rows > 0 ? $frozen_rows : $estimated_rows}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($aspect_ratio * $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core [[block] getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_mid_y [expr {($core_y0 + $core_y1) / 2.0}]

# ----------------------------------------------------------------------------
# Macros by data flow
# ----------------------------------------------------------------------------

# Tier read ports that reach a macro input, nearest stage first
proc source_ports {iterm patterns depth} {
  set frontier [list $iterm]
  set seen [dict create]
  for {set level 0} {$level < $depth} {incr level} {
    set found {}
    set next {}
    foreach sink $frontier {
      set net [$sink getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        foreach pattern $patterns {
          if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
          }
        }
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isOutputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next $input
          }
        }
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
    set frontier $next
  }
  return {}
}

# The macros' pins lie on their layer's tracks only where the macro's origin
# does too, so of the row edges near y the nearest on that grid is taken
proc pin_track_row {inst y} {
  set pin ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin $mterm
      break
    }
  }
  set shape [lindex [[lindex [$pin getMPins] 0] getGeometry] 0]
  set pin_y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set grid [[block] findTrackGrid [$shape getTechLayer]]
  lassign [lindex [$grid getGridPatternY 0]] origin count pitch
  set base [dbu [snap $y $::core_y0 $::row_height]]
  set row [dbu $::row_height]
  for {set step 0} {$step < $pitch} {incr step} {
    foreach candidate [list [expr {$base + $step * $row}] [expr {$base - $step * $row}]] {
      if {($candidate + $pin_y - $origin) % $pitch == 0} {
        return [um $candidate]
      }
    }
  }
  fail "no row edge near $y um puts the pins of [$inst getName] on their tracks"
}

proc place_at {inst x y orientation} {
  set x [snap $x $::core_x0 $::site_width]
  set y [pin_track_row $inst $y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set copy_macros {}
set held_macros {}
set desc_macros {}
foreach inst $macros {
  set cell [[$inst getMaster] getName]
  if {$cell eq "fakeram_256x64"} {
    lappend desc_macros $inst
    continue
  }
  set bits {}
  foreach port [source_ports [$inst findITerm wdata_in\[0\]] $copy_ports $copy_trace_depth] {
    regexp {\[(\d+)\]} $port -> bit
    lappend bits [expr {$bit / $copy_bits}]
  }
  set columns [lsort -unique -integer $bits]
  if {[llength $columns] == 0} {
    lappend held_macros $inst
  } elseif {[llength $columns] == 1} {
    lappend copy_macros [list [lindex $columns 0] $inst]
  } else {
    fail "macro [$inst getName] takes tier data of columns $columns"
  }
}
set copy_macros [lsort -integer -index 0 $copy_macros]
set held_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $held_macros]
set desc_macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $desc_macros]
if {[llength $copy_macros] != 8 || [llength $held_macros] != 4 || [llength $desc_macros] != 2} {
  fail "expected 8 copy-buffer, 4 held-queue and 2 descriptor macros, found [llength $copy_macros], [llength $held_macros], [llength $desc_macros]"
}
for {set k 0} {$k < 8} {incr k} {
  if {[lindex $copy_macros $k 0] != $k} {
    fail "no copy-buffer macro for column $k"
  }
}

set rf_master [[lindex $held_macros 0] getMaster]
set rf_width  [um [$rf_master getWidth]]
set rf_height [um [$rf_master getHeight]]
set sp_master [[lindex $desc_macros 0] getMaster]
set sp_width  [um [$sp_master getWidth]]
set sp_height [um [$sp_master getHeight]]

# Held queue: two banks of two macros, every pin edge facing east to the fence
# logic. Facing pairs put all four macros' nets into one channel that the
# router could not clear.
set held_x0 [expr {$core_x0 + $held_west}]
set held_x1 [expr {$held_x0 + 2 * $rf_width + $held_channel}]
foreach {bank y} [list 0 [expr {$core_mid_y + $held_gap / 2.0}] 1 [expr {$core_mid_y - $held_gap / 2.0 - $rf_height}]] {
  place_at [lindex $held_macros [expr {2 * $bank}]]     $held_x0 $y MY
  place_at [lindex $held_macros [expr {2 * $bank + 1}]] [expr {$held_x1 - $rf_width}] $y MY
}

# Descriptor queue at the east edge, pins facing the logic
set desc_x [expr {$core_x1 - $desc_east - $sp_width}]
place_at [lindex $desc_macros 0] $desc_x [expr {$core_mid_y - $desc_gap / 2.0 - $sp_height}] R0
place_at [lindex $desc_macros 1] $desc_x [expr {$core_mid_y + $desc_gap / 2.0}] R0

# Copy buffer: column k holds macro k, pairs face each other across the column
# boundary, neighbouring pairs abut back to back, and the field is centred
# Back to back the macros have no pins, so they need no halo between them; a halo
# there would leave rows too narrow for a power strap pair.
set column_width [expr {$copy_pair_pitch / 2.0}]
if {$column_width < $rf_width + $copy_channel / 2.0 + $site_width} {
  fail "copy pair pitch $copy_pair_pitch um leaves the macros no room"
}
set space_x0 [expr {$held_x1 + 2 * $halo + $fence_gap}]
set space_x1 [expr {$desc_x - 2 * $halo - $fence_gap}]
if {$space_x1 - $space_x0 < 8 * $column_width} {
  fail "copy buffer needs [expr {8 * $column_width}] um between the held and descriptor queues, has [expr {$space_x1 - $space_x0}]"
}
set field_x0 [snap [expr {($space_x0 + $space_x1) / 2.0 - 4 * $column_width}] $core_x0 $site_width]

# The M5 straps over the macros follow one pitch from the core's edge. A strap
# that lands close inside a pin edge blocks the router's access to the pins, so
# the field moves until the first strap stands macro_m5_clearance inside the
# pin edge of every macro: the pair pitch is a whole number of strap pitches.
set first_pin_edge [expr {$field_x0 + $column_width + $copy_channel / 2.0}]
set phase [expr {fmod($first_pin_edge - $core_x0 - $macro_m5_offset, $macro_m5_pitch)}]
set shift [expr {fmod($macro_m5_pitch - $macro_m5_clearance - $phase + 2 * $macro_m5_pitch, $macro_m5_pitch)}]
if {$shift > $macro_m5_pitch / 2.0} {
  set shift [expr {$shift - $macro_m5_pitch}]
}
set field_x0 [snap [expr {$field_x0 + $shift}] $core_x0 $site_width]
set copy_y [expr {$core_mid_y - $rf_height / 2.0}]
for {set pair 0} {$pair < 4} {incr pair} {
  set boundary [expr {$field_x0 + (2 * $pair + 1) * $column_width}]
  place_at [lindex $copy_macros [expr {2 * $pair}] 1]     [expr {$boundary - $copy_channel / 2.0 - $rf_width}] $copy_y MY
  place_at [lindex $copy_macros [expr {2 * $pair + 1}] 1] [expr {$boundary + $copy_channel / 2.0}] $copy_y R0
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc track {layer_name axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch  [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch  [lindex [$grid getGridPatternY 0] 2]
  }
  return [list [um $origin] [um $pitch]]
}

# Spread ports evenly over a stretch of one edge, on the tracks of one layer
proc place_row {ports edge layer begin end} {
  if {[llength $ports] == 0} {
    return
  }
  set axis [expr {$edge in {south north} ? "x" : "y"}]
  lassign [track $layer $axis] origin pitch
  set step [expr {($end - $begin) / [llength $ports]}]
  if {$step < 2 * $pitch} {
    fail "[llength $ports] pins on $layer do not fit between $begin and $end um of the $edge edge"
  }
  set die [[block] getDieArea]
  set position [expr {$begin + $step / 2.0}]
  foreach port $ports {
    set along [snap $position $origin $pitch]
    switch $edge {
      south { set location [list $along [um [$die yMin]]] }
      north { set location [list $along [um [$die yMax]]] }
      west  { set location [list [um [$die xMin]] $along] }
      east  { set location [list [um [$die xMax]] $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

proc by_bit {ports} {
  set keyed {}
  foreach port $ports {
    lappend keyed [list [regsub {\[\d+\]$} $port ""] [bus_bit $port] $port]
  }
  set sorted {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

# Ports by edge, in the order of their patterns
set edge_ports [dict create]
set placed [dict create]
foreach {edge patterns} $pin_edges {
  dict set edge_ports $edge {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] eq "SIGNAL" && [string match $pattern $name] && ![dict exists $placed $name]} {
        lappend group $name
        dict set placed $name $edge
      }
    }
    dict lappend edge_ports $edge {*}[by_bit $group]
  }
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
    fail "port [$bterm getName] has no edge"
  }
}

# West and east: whole edge, groups in order
place_row [dict get $edge_ports west] west $pin_layer_west $core_y0 $core_y1
place_row [dict get $edge_ports east] east $pin_layer_east $core_y0 $core_y1

# Tier edges: data bits over their copy-buffer column, control west of the field
foreach {edge prefix} {south tiera north tierb} {
  set ports [dict get $edge_ports $edge]
  set read_ports  [lsearch -all -inline -glob $ports "${prefix}_${tier_read_bus}\\\[*"]
  set write_ports [lsearch -all -inline -glob $ports "${prefix}_${tier_write_bus}\\\[*"]
  set control     {}
  foreach port $ports {
    if {$port ni $read_ports && $port ni $write_ports} {
      lappend control $port
    }
  }
  for {set k 0} {$k < 8} {incr k} {
    set begin [expr {$field_x0 + $k * $column_width}]
    set end   [expr {$begin + $column_width}]
    set low   [expr {$k * $copy_bits}]
    set high  [expr {$low + $copy_bits - 1}]
    place_row [lrange $read_ports $low $high]  $edge $tier_read_layer  $begin $end
    place_row [lrange $write_ports $low $high] $edge $tier_write_layer $begin $end
  }
  lassign $tier_ctrl_span low high
  place_row $control $edge $tier_ctrl_layer \
    [expr {$core_x0 + $low * ($field_x0 - $core_x0)}] [expr {$core_x0 + $high * ($field_x0 - $core_x0)}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $folder/floorplan.rpt w]
puts $report [format "%-24s %12.1f um2" "cells, synthesized"   $cell_area]
puts $report [format "%-24s %12d"       "flops to scan"        $flops]
puts $report [format "%-24s %12.1f um2" "growth, scan flops"   $scan_growth]
puts $report [format "%-24s %12.1f um2" "growth, scan enable"  $scan_en_growth]
puts $report [format "%-24s %12.1f um2" "growth, port buffers" $port_growth]
puts $report [format "%-24s %12d"       "macro inputs"         $macro_inputs]
puts $report [format "%-24s %12.1f um2" "growth, macro hold"   $hold_growth]
puts $report [format "%-24s %12.1f um2" "growth, repair, tree" $repair_growth]
puts $report [format "%-24s %12.1f um2" "growth, taps"         $tap_growth]
puts $report [format "%-24s %12.1f um2" "cells, planned"       $planned_cells]
puts $report [format "%-24s %12.1f um2" "macros"               $macro_area]
puts $report [format "%-24s %12d"       "rows, estimated"      $estimated_rows]
puts $report [format "%-24s %12d"       "rows"                 $rows]
puts $report [format "%-24s %12.3f"     "utilization, planned" [expr {($planned_cells + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %12.3f um"  "core width"           $core_width]
puts $report [format "%-24s %12.3f um"  "core height"          $core_height]
puts $report [format "%-24s %12.3f"     "core x0"              $core_x0]
puts $report [format "%-24s %12.3f"     "core y0"              $core_y0]
puts $report [format "%-24s %12.3f um"  "die width"            $die_width]
puts $report [format "%-24s %12.3f um"  "die height"           $die_height]
puts $report [format "%-24s %12.3f um"  "copy field x0"        $field_x0]
puts $report [format "%-24s %12.3f um"  "copy column width"    $column_width]
for {set k 0} {$k < 8} {incr k} {
  puts $report [format "%-24s %12s" "copy macro $k" [[lindex $copy_macros $k 1] getName]]
}
foreach inst $held_macros {
  puts $report [format "%-24s %12s" "held macro" [$inst getName]]
}
foreach inst $desc_macros {
  puts $report [format "%-24s %12s" "descriptor macro" [$inst getName]]
}
close $report

save_stage floorplan
