# ============================================================================
# sdc_write.tcl : one mode's constraints as held after routing
# ============================================================================

source flow/load.tcl
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set mode $::env(MODE)
if {![dict exists $sdc_modes $mode]} {
  fail "no constraints for mode $mode"
}
set mode_sdc [dict get $sdc_modes $mode]
set folder $build_dir/sdc/work/$mode
# A fault case gives a patched copy of the mode file and a folder of its own
if {[info exists ::env(MODE_SDC)] && [info exists ::env(SDC_WORK)]} {
  set mode_sdc $::env(MODE_SDC)
  set folder $::env(SDC_WORK)
}
file mkdir $folder
file delete $folder/raw.sdc
set record [open $folder/record.txt w]
puts $record [list mode $mode $mode_sdc]

# With both corners loaded, the port budgets count from the register nearest
# the mean clock arrival at either corner, which serves a hold check at the
# fast corner as well as setup at the slow one.
load_stage final $corners
read_spef [stage_dir final]/$design.spef
puts $record [list units [sta::unit_scale_suffix time] [sta::unit_scale_suffix capacitance]]
puts $record [list ports [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]]]

# ----------------------------------------------------------------------------
# What the mode files call
# ----------------------------------------------------------------------------
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                        set_disable_timing}
set constraint_commands [list create_clock create_generated_clock set_clock_latency set_clock_transition \
  set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis set_logic_zero set_logic_one \
  set_input_delay set_output_delay set_driving_cell set_input_transition set_load set_max_transition \
  set_max_capacitance set_max_fanout {*}$exception_commands]

proc repo_path {path} {
  set root [pwd]/
  if {[string first $root $path] == 0} {
    return [string range $path [string length $root] end]
  }
  return $path
}

# Written lines of the given commands, each on one line
proc written_lines {commands} {
  write_sdc -no_timestamp $::folder/partial.sdc
  set channel [open $::folder/partial.sdc]
  set text [regsub -all {\\\n\s*} [read $channel] { }]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    if {[lindex [split $line] 0] in $commands} {
      lappend lines $line
    }
  }
  return $lines
}

proc note_source {command op} {
  puts $::record [list sourced [repo_path [lindex $command end]]]
}

proc note_call {command op} {
  puts $::record [list called [lindex $command 0]]
}

proc note_procedures {command code result op} {
  if {[info commands at_mean_arrival] ne "" && ![llength [trace info execution at_mean_arrival]]} {
    trace add execution at_mean_arrival leave note_reference
  }
  if {[info commands set_port_budget] ne "" && [info commands ::budget::set_port_budget] eq ""} {
    rename set_port_budget ::budget::set_port_budget
    proc set_port_budget {outside budget names} {
      set frame [info frame -1]
      set ports [lmap port [get_ports $names] { get_full_name $port }]
      uplevel 1 [list ::budget::set_port_budget $outside $budget $names]
      set file [expr {[dict exists $frame file] ? [repo_path [dict get $frame file]] : ""}]
      puts $::record [list budget [dict get $frame type] $file [dict get $frame line] [dict get $frame cmd] $ports]
    }
  }
}

proc note_reference {command code result op} {
  set clock [lindex $result [lsearch -exact $result -clock]+1]
  set at [lsearch -exact $result -reference_pin]
  set pin [expr {$at < 0 ? "" : [get_full_name [lindex $result $at+1]]}]
  puts $::record [list reference $clock $pin]
}

# Each exception is followed by a write of the constraints, so that the lines
# it added are known exactly, with the file and line of its call.
namespace eval ::recorded {}
namespace eval ::budget {}
foreach command $exception_commands {
  rename $command ::recorded::$command
  proc $command {args} [string map [list COMMAND $command] {
    set frame [info frame -1]
    set before [written_lines $::exception_commands]
    uplevel 1 [list ::recorded::COMMAND {*}$args]
    set added {}
    foreach line [written_lines $::exception_commands] {
      if {$line ni $before} {
        lappend added $line
      }
    }
    set file [expr {[dict exists $frame file] ? [repo_path [dict get $frame file]] : ""}]
    puts $::record [list exception [dict get $frame type] $file [dict get $frame line] [dict get $frame cmd] $added]
  }]
}

foreach command $constraint_commands {
  trace add execution $command enter note_call
}
trace add execution source enter note_source
trace add execution source leave note_procedures

# ----------------------------------------------------------------------------
# Mode constraints behind the tree
# ----------------------------------------------------------------------------
read_tree_constraints $mode_sdc

trace remove execution source enter note_source
trace remove execution source leave note_procedures
foreach command $constraint_commands {
  trace remove execution $command enter note_call
}

# ----------------------------------------------------------------------------
# Clock gate held open
# ----------------------------------------------------------------------------
# A port held at 1 that holds a pin of the clock gate at 1 is released, so
# that a timer with the kit's Liberty still passes the clock's rising edge.
set gate_output [get_pins -hierarchical */GCLK]
if {[llength $gate_output] != 1} {
  fail "expected one clock gate output, found [llength $gate_output]"
}
set gate [get_cells -of_objects $gate_output]
set held_ports {}
foreach line [written_lines set_case_analysis] {
  if {[regexp {^set_case_analysis 1 \[get_ports \{([^\}]+)\}\]$} $line -> port]} {
    dict set held_ports $port $line
  }
}
foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
  if {[sta::pin_sim_logic_value $pin] ne "1"} continue
  set pin_name [get_full_name $pin]
  set released {}
  set lines {}
  foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
    set port [get_full_name $start]
    if {[dict exists $held_ports $port]} {
      unset_case_analysis [get_ports $port]
      lappend released $port
      lappend lines [dict get $held_ports $port]
    }
  }
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    fail "clock gate pin $pin_name stays at 1 with every port held at 1 released"
  }
  set gate_reason [list \
    "The port [join $released { and }] is left free here, though the mode holds it at 1." \
    "Held, it holds the clock gate's pin $pin_name at 1, and with the kit's Liberty OpenSTA then drops" \
    "the gate's rising arc, so the registers behind the gate would get no clock edge." \
    "Free, the port only adds paths, such as the gate's own setup and hold check on that pin."]
  puts $record [list released $gate_reason $lines]
}

# ----------------------------------------------------------------------------
# Reset arrival
# ----------------------------------------------------------------------------
set reset_reason {
  "The mode files give the reset pins no arrival, so a timer counts the first synchronizer stages as"
  "unconstrained endpoints. The pins get a zero input delay at the base clock, as in the layout constraints."
  "The maximum delay below still sets their required time, and the hold false path covers them."
}
set base_clocks {}
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    lappend base_clocks $clock
  }
}
if {[llength $base_clocks] != 1} {
  fail "expected one base clock in mode $mode, found [llength $base_clocks]"
}
set before [written_lines set_input_delay]
foreach port $sync_ports {
  if {[lsearch -glob $before "* \\\[get_ports {$port}\\\]"] < 0} {
    set_input_delay 0 -clock [lindex $base_clocks 0] [get_ports $port]
  }
}
set added {}
foreach line [written_lines set_input_delay] {
  if {$line ni $before} {
    lappend added $line
  }
}
puts $record [list added [lrange $reset_reason 0 end] $added]

# ----------------------------------------------------------------------------
# Constraints as written
# ----------------------------------------------------------------------------
write_sdc -no_timestamp $folder/raw.sdc.tmp
file rename -force $folder/raw.sdc.tmp $folder/raw.sdc
file delete $folder/partial.sdc
close $record
puts "written $folder/raw.sdc"
