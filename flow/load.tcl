# ============================================================================
# load.tcl : libraries, checkpoints and constraints for every stage
# ============================================================================

source flow/settings.tcl
set_thread_count $threads

proc fail {message} {
  puts "FLOW-ERROR: $message"
  exit 1
}

proc check_supplies {} {
  foreach inst [[block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        fail "supply pin [[$term getMTerm] getName] of [$inst getName] is not connected"
      }
    }
  }
}

# Each corner gets its own libraries. The macros have one typical view, which
# serves every corner.
proc read_libraries {{corners slow}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $::corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach cell $::macro_cells {
      read_liberty -corner $corner $::lib_dir/$cell.lib
    }
  }
}

proc read_layouts {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  foreach cell $::macro_cells {
    read_lef $::platform_dir/lef/$cell.lef
  }
}

proc stage_dir {stage} {
  return $::build_dir/$stage
}

proc load_stage {stage {corners slow}} {
  read_libraries $corners
  read_db [stage_dir $stage]/$::design.odb
}

# Written under a temporary name first, so that a failed run leaves no checkpoint
proc save_stage {stage} {
  set folder [stage_dir $stage]
  file mkdir $folder
  write_db $folder/$::design.odb.tmp
  file rename -force $folder/$::design.odb.tmp $folder/$::design.odb
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc snap {value origin pitch} {
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

# Any warning while the constraints are read means an object that matched nothing.
# Behind the tree the clock arrivals in the constraints time the design for the
# first time, which brings the fast libraries' notes on missing arcs (STA-1122).
proc read_constraints {sdc} {
  if {![file exists $sdc]} {
    fail "constraints $sdc not found"
  }
  tee -variable ::sdc_log [list read_sdc $sdc]
  set warnings [regexp -all -line {^(\[WARNING (?!STA-1122)|\[ERROR|Warning|Error)} $::sdc_log]
  if {$warnings > 0} {
    fail "$warnings warnings while reading $sdc"
  }
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use
}

# Behind the tree the port budgets count from the registers' mean clock arrival
proc read_tree_constraints {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer $::clock_wire_layer
}

# Setup and hold of every corner, with the worst paths of each
proc report_corner_timing {folder name corners} {
  set paths $folder/timing_$name.rpt
  set table [open $folder/slack_$name.rpt w]
  puts $table [format "%-8s %-6s %12s %14s" corner check wns_ps tns_ps]
  file delete $paths
  foreach corner $corners {
    foreach {check path_delay} {setup max hold min} {
      report_checks -path_delay $path_delay -corner $corner -group_path_count 5 -fields {slew capacitance fanout} >> $paths
      set wns [sta::worst_slack -$path_delay -corner $corner]
      set tns [sta::total_negative_slack -$path_delay -corner $corner]
      puts $table [format "%-8s %-6s %12.1f %14.1f" $corner $check $wns $tns]
      puts "timing $name $corner $check: wns $wns tns $tns"
    }
  }
  foreach {check path_delay} {setup max hold min} {
    puts $table [format "%-15s %12d" "failing $check" [sta::endpoint_violation_count $path_delay]]
  }
  close $table
}

# Detailed route on the signal layers. The router's markers and the antenna
# findings are counted into route.rpt, and any of them stops the stage.
proc route_in_detail {folder} {
  lassign $::route_layers bottom_layer top_layer
  file delete $folder/drc.rpt
  detailed_route -output_drc $folder/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $::route_iterations -verbose 1

  set violations 0
  if {[file exists $folder/drc.rpt]} {
    set fd [open $folder/drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $fd]]
    close $fd
  }
  set antennas [check_antennas -report_file $folder/antenna.rpt]
  set summary [open $folder/route.rpt w]
  puts $summary [format "%-24s %8d" "router violations" $violations]
  puts $summary [format "%-24s %8d" "antenna violations" $antennas]
  close $summary

  if {$violations > 0} {
    fail "$violations violations left by the router, see $folder/drc.rpt"
  }
  if {$antennas > 0} {
    fail "$antennas nets break the antenna rules, see $folder/antenna.rpt"
  }
}

proc report_mode_timing {mode folder} {
  estimate_parasitics -placement
  set report $folder/timing_$mode.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
  report_checks -path_delay min -group_path_count 5 >> $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  puts "timing $mode: wns [sta::worst_slack -max] tns [sta::total_negative_slack -max]"
}
