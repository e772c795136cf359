# ============================================================================
# hold_timing.tcl : routed slack of one mode and corner, macro pins apart
# ============================================================================

source flow/load.tcl
source eco/procs.tcl
set build_dir $::env(ECO_LAYOUT)
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set result $::env(ECO_RESULT)
if {![dict exists $sdc_modes $mode]} {
  fail "no mode $mode in the settings"
}

load_stage final $corner
read_spef [stage_dir final]/$design.spef
read_tree_constraints [dict get $sdc_modes $mode]


# Data pins of the macros, clocks apart
set macro_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property [get_property $pin liberty_port] name] ni $macro_clock_pins} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $macro_pins] == 0} {
  fail "no macro data pin found"
}
set macro_worst 1e6
set macro_name ""
set macro_under 0
foreach pin $macro_pins {
  set slack [get_property $pin slack_min]
  if {[finite $slack]} {
    if {$slack < $macro_worst} {
      set macro_worst $slack
      set macro_name [get_full_name $pin]
    }
    if {$slack < $hold_margin} {
      incr macro_under
    }
  }
}

set hold_cells 0
set delay_cells 0
foreach inst [[block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
  } elseif {[string match eco_delay_* [$inst getName]]} {
    incr delay_cells
  }
}

set fd [open $result w]
puts $fd [format "%-6s %-5s %10.2f %10.2f %10d %10d %10.2f %8d %6d %6d %s" $mode $corner [sta::worst_slack -max] \
  [sta::worst_slack -min] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
  $macro_worst $macro_under $hold_cells $delay_cells $macro_name]
close $fd
report_checks -path_delay min -to [get_pins $macro_name] -format full_clock_expanded -fields {input_pin} \
  > [file rootname $result].rpt
puts "pass routed timing: $mode $corner"
