# ============================================================================
# scan_stitch.tcl : scan chains by location and the scan enable tree
# ============================================================================

source flow/load.tcl
load_stage place_global
set folder [stage_dir scan_stitch]
file mkdir $folder

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  return [odb::dbNet_create [block] $name]
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "port $name not found"
  }
  return $bterm
}

# A net left with its driver alone goes, and so does the driver and its own inputs
proc remove_unloaded {net} {
  set terms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $terms] > 1} {
    return
  }
  if {[llength $terms] == 1} {
    if {![[lindex $terms 0] isOutputSignal]} {
      return
    }
    set driver [[lindex $terms 0] getInst]
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs [$term getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_unloaded $input
    }
  }
  odb::dbNet_destroy $net
}

# Sizes that differ by one at most
proc split_sizes {total parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {($total * ($part + 1)) / $parts - ($total * $part) / $parts}]
  }
  return $sizes
}

# ----------------------------------------------------------------------------
# Scan flops and synchronizers
# ----------------------------------------------------------------------------
set synchronizers {}
set report [open [stage_dir scan_swap]/scan_swap.rpt r]
while {[gets $report line] >= 0} {
  if {[regexp {^synchronizer \w+\s+(\S+)} $line -> name]} {
    lappend synchronizers $name
  }
}
close $report

set flops {}
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
if {[llength $flops] < $scan_chains} {
  fail "only [llength $flops] scan flops"
}

# ----------------------------------------------------------------------------
# Chains: four bands by y, four groups by x in each, then rows in a snake
# ----------------------------------------------------------------------------
set bands_per_side [expr {int(sqrt($scan_chains))}]
if {$bands_per_side * $bands_per_side != $scan_chains} {
  fail "$scan_chains chains do not form a square grid"
}
set sizes [split_sizes [llength $flops] $scan_chains]
set by_y [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set band 0} {$band < $bands_per_side} {incr band} {
  set band_sizes [lrange $sizes [expr {$band * $bands_per_side}] [expr {($band + 1) * $bands_per_side - 1}]]
  set band_total [::tcl::mathop::+ {*}$band_sizes]
  set members [lsort -integer -index 1 [lrange $by_y $start [expr {$start + $band_total - 1}]]]
  incr start $band_total
  set offset 0
  foreach size $band_sizes {
    set group [lrange $members $offset [expr {$offset + $size - 1}]]
    incr offset $size
    set row_pitch [dbu [expr {10 * $row_height}]]
    set rows [dict create]
    foreach flop $group {
      dict lappend rows [expr {[lindex $flop 2] / $row_pitch}] $flop
    }
    set ordered {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -integer -index 1 [dict get $rows $row]]
      if {!$forward} {
        set line [lreverse $line]
      }
      lappend ordered {*}$line
      set forward [expr {!$forward}]
    }
    lappend chains $ordered
  }
}

set lengths {}
foreach chain $chains {
  lappend lengths [llength $chain]
}
set shortest [::tcl::mathfunc::min {*}$lengths]
set longest  [::tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > $scan_tolerance * $longest} {
  fail "chain lengths from $shortest to $longest differ by more than [expr {100 * $scan_tolerance}]%"
}

# ----------------------------------------------------------------------------
# Stitch: scan_in, then QN into the next SI, the last QN to scan_out
# ----------------------------------------------------------------------------
set map [open $folder/chains.map w]
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  set first [lindex $chain 0 0]
  set last  [lindex $chain end 0]
  if {[$last getName] in $synchronizers} {
    fail "chain $index ends on synchronizer [$last getName]"
  }

  set in_port  [port_net $scan_in_bus\[$index\]]
  set in_net   [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net ${scan_in_bus}_$index]
    $in_port connect $in_net
  }
  set in_buffer [new_buffer $port_buffer ${scan_in_bus}_${index}_port_buffer {*}[center $first]]
  set first_net [new_net ${scan_in_bus}_${index}_buffered]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $first_net

  set previous $first_net
  foreach flop $chain {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [new_net [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan outputs low until the chains exist
  set out_port [port_net $scan_out_bus\[$index\]]
  set old_net  [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_unloaded $old_net
  }
  set out_buffer [new_buffer $port_buffer ${scan_out_bus}_${index}_port_buffer {*}[center $last]]
  set out_net [new_net ${scan_out_bus}_$index]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  $out_port connect $out_net

  puts $map "chain $index length [llength $chain] in $scan_in_bus\[$index\] out $scan_out_bus\[$index\] inverting"
  foreach flop $chain {
    puts $map "  [[lindex $flop 0] getName]"
  }
}
close $map

# ----------------------------------------------------------------------------
# Scan enable tree: root at the port, one buffer a chain, leaves along the chain
# ----------------------------------------------------------------------------
set enable_port [port_net $scan_enable]
set enable_net  [$enable_port getNet]
foreach term [$enable_net getITerms] {
  if {[[$term getMTerm] getName] eq "SE" && [string match SDFH* [[[$term getInst] getMaster] getName]]} {
    $term disconnect
  }
}
set die [[block] getDieArea]
set port_box [$enable_port getBBox]
set root [new_buffer $scan_root_buffer ${scan_enable}_root_buffer \
  [expr {min([$port_box xMin], [$die xMax] - [dbu 5])}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root_net [new_net ${scan_enable}_root]
[$root findITerm A] connect $enable_net
[$root findITerm Y] connect $root_net

set leaf_count 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [lindex $chains $index]
  set sum_x 0
  set sum_y 0
  foreach flop $chain {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set count [llength $chain]
  set trunk [new_buffer $scan_leaf_buffer ${scan_enable}_chain_${index}_buffer [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set trunk_net [new_net ${scan_enable}_chain_$index]
  [$trunk findITerm A] connect $root_net
  [$trunk findITerm Y] connect $trunk_net

  for {set offset 0} {$offset < $count} {incr offset $scan_leaf_fanout} {
    set group [lrange $chain $offset [expr {$offset + $scan_leaf_fanout - 1}]]
    lassign [lindex $group [expr {[llength $group] / 2}]] middle x y
    set leaf [new_buffer $scan_leaf_buffer ${scan_enable}_leaf_${leaf_count}_buffer $x $y]
    set leaf_net [new_net ${scan_enable}_leaf_$leaf_count]
    [$leaf findITerm A] connect $trunk_net
    [$leaf findITerm Y] connect $leaf_net
    foreach flop $group {
      [[lindex $flop 0] findITerm SE] connect $leaf_net
    }
    incr leaf_count
  }
}
global_connect

# Port buffers of the scan ports stay, as the other ports' do
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {$name eq $scan_enable || [string match ${scan_in_bus}* $name] || [string match ${scan_out_bus}* $name]} {
    [$bterm getNet] setDoNotTouch 1
  }
}

set report [open $folder/scan_stitch.rpt w]
puts $report [format "%-24s %8d" "scan flops" [llength $flops]]
puts $report [format "%-24s %8d" "chains" $scan_chains]
puts $report [format "%-24s %8d" "shortest chain" $shortest]
puts $report [format "%-24s %8d" "longest chain" $longest]
puts $report [format "%-24s %8d" "scan enable leaves" $leaf_count]
for {set index 0} {$index < $scan_chains} {incr index} {
  puts $report [format "%-24s %8d" "chain $index" [lindex $lengths $index]]
}
close $report

save_stage scan_stitch
