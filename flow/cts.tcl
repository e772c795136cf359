# ============================================================================
# cts.tcl : core clock tree, macro clock pins, repair at both corners
# ============================================================================

source flow/load.tcl
load_stage place_detail $corners
set folder [stage_dir cts]
file mkdir $folder
read_constraints $sdc_flow
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They join the register tree after it is built.
set macro_clocks {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach pin $macro_clock_pins {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    lappend macro_clocks $term
    $term disconnect
    incr found
  }
  if {$found == 0} {
    fail "macro [$inst getName] has no connected clock pin among $macro_clock_pins"
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# ----------------------------------------------------------------------------
# Macro clock pins on the register tree
# ----------------------------------------------------------------------------
proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets behind the AXI clock gate, through the tree's buffers
set gated [dict create]
set frontier {}
foreach inst [[block] getInsts] {
  if {[string match $clock_gate_cells [[$inst getMaster] getName]]} {
    lappend frontier [[$inst findITerm GCLK] getNet]
  }
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [dict exists $gated [$net getName]]} {
    continue
  }
  dict set gated [$net getName] 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match {BUF*} [[$inst getMaster] getName]]} {
      lappend frontier [[$inst findITerm Y] getNet]
    }
  }
}

# Leaf nets of the core clock: nets from a tree buffer into register clock pins
set leaves [dict create]
foreach inst [[block] getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $gated [$net getName]] || [dict exists $leaves [$net getName]]} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal] && [string match {BUF*} [[[$term getInst] getMaster] getName]]} {
      dict set leaves [$net getName] [list $net [center [[$term getInst] getBBox]] [$term getInst]]
    }
  }
}
if {[dict size $leaves] == 0} {
  fail "no leaf net of the core clock tree found"
}

# Each macro gets a buffer of its own beside its clock pins, fed from the net
# that feeds the nearest leaf buffer. One macro clock pin loads a leaf as much
# as 50 registers, so on a leaf net it would come late with a slow edge.
set macro_terms [dict create]
foreach term $macro_clocks {
  dict lappend macro_terms [[$term getInst] getName] $term
}
set buffer_master [[ord::get_db] findMaster $macro_clock_cell]
set placement [open $folder/macro_clocks.rpt w]
puts $placement [format "%-36s %-30s %-30s %10s" macro buffer "branch net" distance_um]
dict for {macro terms} $macro_terms {
  set x 0
  set y 0
  foreach term $terms {
    lassign [center [$term getBBox]] term_x term_y
    incr x $term_x
    incr y $term_y
  }
  set x [expr {$x / [llength $terms]}]
  set y [expr {$y / [llength $terms]}]

  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign [lindex $leaf 1] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set branch [[[lindex [dict get $leaves $best] 2] findITerm A] getNet]
  # A planned schedule clocks the macros earlier: their buffer hangs that many
  # tree levels above the leaf's input
  for {set level 0} {$level < $macro_clock_levels_up} {incr level} {
    set driver ""
    foreach term [$branch getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} {
      fail "no tree buffer [expr {$level + 1}] levels above the leaf nearest $macro"
    }
    set branch [[$driver findITerm A] getNet]
  }

  # Outside the halo, on the side of the pins
  set inst [[block] findInst $macro]
  set box [$inst getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set buffer_x [expr {[$box xMin] - [dbu [expr {$halo + 1.0}]]}]
  } else {
    set buffer_x [expr {[$box xMax] + [dbu $halo]}]
  }
  set name [regsub -all {[^A-Za-z0-9_]} $macro _]
  set buffer [odb::dbInst_create [block] $buffer_master clkbuf_macro_$name]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create [block] clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
  }
  puts $placement [format "%-36s %-30s %-30s %10.1f" $macro [$buffer getName] [$branch getName] [um $best_distance]]
}
close $placement

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
read_tree_constraints $sdc_flow
estimate_parasitics -placement
report_clock_skew > $folder/skew_before_repair.rpt
report_corner_timing $folder tree $corners

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $folder/placement.rpt} message]} {
  fail "placement is not legal: $message"
}

global_connect
check_supplies

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $folder/skew.rpt
report_clock_latency -include_internal_latency > $folder/latency.rpt
report_design_area > $folder/area.rpt
report_corner_timing $folder repaired $corners
save_stage cts
