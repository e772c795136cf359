# ============================================================================
# sdc_readback.tcl : standalone constraints read back at one corner
# ============================================================================

source flow/settings.tcl

proc setting {variable default} {
  expr {[info exists ::env($variable)] ? $::env($variable) : $default}
}

set mode    $::env(MODE)
set corner  $::env(CORNER)
set sdc     [setting SDC_FILE $build_dir/sdc/${design}_$mode.sdc]
set spef    [setting SPEF_FILE $build_dir/final/$design.spef]
set result  [setting RESULT $build_dir/sdc/check/${mode}_$corner.row]
set netlist $build_dir/final/$design.v
set signoff build/signoff/$design/report.json

proc fail {message} {
  puts "FAIL sdc readback $::mode $::corner: $message"
  exit 1
}

# Output of a command. OpenSTA's with_output_to_variable returns an error as
# its result, so the output is taken here and an error fails the check.
proc captured {what command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} error]
  set text [sta::redirect_string_end]
  if {$code} {
    fail "$what: $error"
  }
  return $text
}

# A command that must print nothing
proc quiet {what command} {
  set text [uplevel 1 [list captured $what $command]]
  set lines [lsearch -all -inline -not -regexp [split $text \n] {^\s*$}]
  if {[llength $lines]} {
    puts [join [lrange $lines 0 19] \n]
    fail "$what printed [llength $lines] output lines"
  }
}

# ----------------------------------------------------------------------------
# Libraries of the corner
# ----------------------------------------------------------------------------
# Typical cells follow the slow files' names. The macros have one typical view.
switch $corner {
  SS      { set libraries [dict get $corner_libs slow] }
  FF      { set libraries [dict get $corner_libs fast] }
  TT      { set libraries [lmap file [dict get $corner_libs slow] { string map {_SS_ _TT_} $file }] }
  default { fail "unknown corner $corner" }
}
foreach cell $macro_cells {
  lappend libraries $lib_dir/$cell.lib
}
foreach file [list {*}$libraries $netlist $spef $sdc] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# The falling arc of each clock gate holds the condition ENA + !ENA*SE, which
# is true while SE is held at 1. OpenSTA then drops the gate's unconditional
# arcs, so in scan shift no rising edge would pass the gate. The sequential
# libraries are read from copies without that condition on GCLK.
proc gate_library {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set cell ""
  set pin ""
  set depth 0
  set timing -1
  set removed 0
  foreach line $lines {
    regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell
    regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing $depth
    }
    if {$timing >= 0 && [string match ICG* $cell] && $pin eq "GCLK"
        && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
      incr removed
      continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing >= 0 && $depth <= $timing} {
      set timing -1
    }
    lappend kept $line
  }
  if {$removed == 0} {
    fail "no clock gate condition found in $file"
  }
  set copy $::build_dir/sdc/liberty/[file tail $file]
  file mkdir [file dirname $copy]
  set channel [open $copy.[pid] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
  file rename -force $copy.[pid] $copy
  return [list $copy $removed]
}

# The cells' own views hold timing groups on output pins (STA 1212)
suppress_msg 1212
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    lassign [gate_library $library] library removed
    puts "figure clock gate conditions removed: $removed in [file tail $library]"
  }
  quiet "read_liberty [file tail $library]" [list read_liberty $library]
}

# ----------------------------------------------------------------------------
# Routed netlist and wires
# ----------------------------------------------------------------------------
quiet read_verilog [list read_verilog $netlist]
quiet link_design [list link_design $design]
quiet read_spef [list read_spef $spef]
set annotation [captured report_parasitic_annotation report_parasitic_annotation]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "parasitic annotation not parsed: $annotation"
}
if {$partial > 0} {
  fail "$partial drivers with partial parasitics in $spef"
}
puts "figure drivers without parasitics: $unannotated"

# ----------------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------------
quiet "read_sdc $sdc" [list read_sdc $sdc]
set clocks [llength [all_clocks]]
if {$clocks == 0} {
  fail "no clock in $sdc"
}

# Every warning of check_setup is a failure; a line that is neither a warning
# nor one of the objects it lists can't be read, which fails as well.
set report [captured check_setup {check_setup -verbose}]
set warnings 0
set listed 0
set unconstrained 0
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
    puts "FAIL check_setup: $count $what"
    incr warnings $count
    if {[string match "unconstrained endpoint*" $what]} {
      incr unconstrained $count
    }
  } elseif {[regexp {^\s+\S} $line] && $warnings > 0} {
    if {[incr listed] <= 20} {
      puts "  $line"
    }
  } else {
    fail "check_setup line not parsed: $line"
  }
}
if {$listed != $warnings} {
  fail "check_setup listed $listed objects for $warnings findings"
}
if {$warnings > 0} {
  fail "check_setup findings: $warnings, unconstrained endpoints among them: $unconstrained"
}

# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
file mkdir [file dirname $result]
set report_file [file rootname $result].rpt
report_checks -path_delay max -format full_clock_expanded > $report_file
report_checks -path_delay min -format full_clock_expanded >> $report_file
set slack {}
foreach {check side} {setup max hold min} {
  set seconds [sta::worst_slack_cmd $side]
  if {abs($seconds) > 1e-6} {
    fail "no $check path is timed"
  }
  dict set slack $check [format %.4f [expr {$seconds * 1e9}]]
}

# Sign-off figures of the same mode and corner, for comparison only
package require json
set figures {}
if {[file exists $signoff]} {
  set channel [open $signoff]
  set figures [dict get [json::json2dict [read $channel]] figures]
  close $channel
}
set signoff_slack {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  dict set signoff_slack $check -
  if {[dict exists $figures $key]} {
    dict set signoff_slack $check [format %.4f [dict get $figures $key]]
  }
}

set channel [open $result w]
puts $channel [format "%-6s %-6s %10s %10s %14s %14s" $mode $corner [dict get $slack setup] [dict get $slack hold] \
  [dict get $signoff_slack setup] [dict get $signoff_slack hold]]
close $channel
puts "figure sdc $mode $corner: setup [dict get $slack setup] ns, hold [dict get $slack hold] ns\
  (sign-off [dict get $signoff_slack setup] and [dict get $signoff_slack hold] ns)"
puts "pass sdc readback $mode $corner: $sdc read with no message, clocks $clocks, no unconstrained endpoint"
