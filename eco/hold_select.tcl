# ============================================================================
# hold_select.tcl : hold cells the released layout can spare
# ============================================================================

source flow/load.tcl
source eco/procs.tcl

proc setting {variable} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
  return $::env($variable)
}


# Parts: spare (margin left by each hold cell once the removed ones are timed
# without their delay), verify (the same removals timed without delay), trial
# (removals and delay cells made for real)
set part     [setting ECO_PART]
set mode     [setting ECO_MODE]
set spef     [setting ECO_SPEF]
set result   [setting ECO_RESULT]
set removals [read_list [expr {[info exists ::env(ECO_REMOVE)] ? $::env(ECO_REMOVE) : ""}]]
set swaps    [read_list [expr {[info exists ::env(ECO_SWAP)] ? $::env(ECO_SWAP) : ""}]]
if {$part ni {spare verify trial}} {
  fail "no part $part"
}
if {![dict exists $sdc_modes $mode]} {
  fail "no mode $mode in the settings"
}
if {![file exists $spef]} {
  fail "$spef is missing"
}

# ----------------------------------------------------------------------------
# Released layout at the fast corner, one mode
# ----------------------------------------------------------------------------
load_stage final fast
read_spef $spef
read_tree_constraints [dict get $sdc_modes $mode]
set hold_pattern {^hold[0-9]+$}


proc cell_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $name/A] arrival_min_$edge]
    set out [get_property [get_pins $name/Y] arrival_min_$edge]
    if {[finite $in] && [finite $out]} {
      set delay [expr {max($delay, $out - $in)}]
    }
  }
  return $delay
}

proc endpoints_of {name} {
  return [lmap pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {get_full_name $pin}]
}

set hold_names {}
foreach inst [[block] getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    lappend hold_names [$inst getName]
  }
}
if {[llength $hold_names] == 0} {
  fail "no cell named like $hold_pattern"
}
foreach name [concat $removals [lmap swap $swaps {lindex $swap 1}]] {
  if {$name ni $hold_names} {
    fail "$name is not a hold cell of the released layout"
  }
}

# Endpoints behind every hold cell, with their slack as released
set ends [dict create]
set cell_ends [dict create]
foreach name $hold_names {
  set names [endpoints_of $name]
  dict set cell_ends $name $names
  foreach end $names {
    dict set ends $end 1
  }
}
set before [dict create]
foreach end [dict keys $ends] {
  set slack [get_property [get_pins $end] slack_min]
  if {[finite $slack]} {
    dict set before $end $slack
  }
}

# An endpoint must keep the margin, or, where it was already under it, its slack
proc required {end} {
  return [expr {min($::hold_margin, [dict get $::before $end])}]
}

# ----------------------------------------------------------------------------
# Spare and verify: removed cells are timed without their delay
# ----------------------------------------------------------------------------
if {$part in {spare verify}} {
  foreach name $removals {
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
  }
}

set out [open $result.tmp w]
puts $out "mode $mode spef $spef part $part removals [llength $removals] swaps [llength $swaps]"

if {$part eq "spare"} {
  foreach name $hold_names {
    if {$name in $removals} {
      continue
    }
    set slack [get_property [get_pins $name/Y] slack_min]
    set delay [cell_delay $name]
    set spare [expr {[finite $slack] ? $slack - $delay - $hold_margin : 1e6}]
    set master [[[block] findInst $name] getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / pow([[block] getDbUnitsPerMicron], 2)}]
    puts $out "cell $name [format %.3f $spare] [format %.3f $delay] [format %.5f $area] [join [dict get $cell_ends $name]]"
  }

  # Chains: a hold cell that is the only load of another follows it
  foreach name $hold_names {
    set loads {}
    foreach term [[[[[block] findInst $name] findITerm Y] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [[$term getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [regexp $hold_pattern [lindex $loads 0]]} {
      puts $out "link $name [lindex $loads 0]"
    }
  }
}

# ----------------------------------------------------------------------------
# Trial: the removals and delay cells made in the netlist
# ----------------------------------------------------------------------------
# A swap line names the delay cell and the chain of hold cells it stands for.
# The chain goes, and one delay cell drives the chain's loads from its place.
proc chain_loads {name} {
  set loads {}
  foreach term [[[[[block] findInst $name] findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads [get_full_name [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]]
    }
  }
  return $loads
}

if {$part eq "trial"} {
  set planned {}
  foreach swap $swaps {
    set chain [lrange $swap 1 end]
    lappend planned [list [lindex $swap 0] [lindex $chain 0] [[[block] findInst [lindex $chain 0]] getLocation] \
      [chain_loads [lindex $chain end]]]
  }
  set gone [concat $removals {*}[lmap swap $swaps {lrange $swap 1 end}]]
  if {[llength $gone] > 0} {
    remove_buffers {*}$gone
  }
  foreach name $gone {
    if {[[block] findInst $name] ne "NULL"} {
      fail "$name was not removed"
    }
  }
  foreach plan $planned {
    lassign $plan master first location loads
    lassign $location x y
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] -buffer_name eco_delay_$first \
      -net_name eco_delay_$first -location [list [um $x] [um $y]]
  }
}

# ----------------------------------------------------------------------------
# Endpoints against their requirement
# ----------------------------------------------------------------------------
if {$part in {verify trial}} {
  set failing 0
  set worst 1e6
  dict for {end slack_before} $before {
    set slack [get_property [get_pins $end] slack_min]
    if {![finite $slack]} {
      continue
    }
    set excess [expr {$slack - [required $end]}]
    set worst [expr {min($worst, $slack)}]
    if {$excess < -0.005} {
      incr failing
      puts $out "fail $end [format %.3f $slack_before] [format %.3f $slack]"
    }
    if {$part eq "trial"} {
      puts $out "end $end [format %.3f $slack_before] [format %.3f $slack]"
    }
  }
  puts $out "summary failing $failing worst [format %.3f $worst] design_worst [format %.3f [sta::worst_slack -min]]"
  foreach name $hold_names {
    puts $out "feeds $name [join [dict get $cell_ends $name]]"
  }
}

close $out
file rename -force $result.tmp $result
puts "pass hold selection: $part $mode [file tail $spef]"
