# ============================================================================
# sdc_readback.tcl : standalone constraints read back at one corner
# ============================================================================

source flow/settings.tcl

proc setting {variable default} {
  expr {[info exists ::env($variable)] ? $::env($variable) : $default}
}

set build_dir [setting BUILD_DIR $build_dir]

set mode    $::env(MODE)
set corner  $::env(CORNER)
set sdc     [setting SDC_FILE $build_dir/sdc/${design}_$mode.sdc]
set spef    [setting SPEF_FILE $build_dir/final/$design.spef]
set result  [setting RESULT $build_dir/sdc/check/${mode}_$corner.row]
set netlist $build_dir/final/$design.v
set signoff [setting SDC_SIGNOFF build/signoff/$design]/report.json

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

# The cells' own views hold timing groups on output pins (STA 1212)
suppress_msg 1212
foreach library $libraries {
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

# ----------------------------------------------------------------------------
# Registers clocked and timed
# ----------------------------------------------------------------------------
# A register that its clock reaches only on the inactive edge has no check, and
# check_setup names at most some of its pins. Every register needs a clock and
# a setup check at each data pin that no case analysis holds.
set registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set registers [get_full_name [get_cells -of_objects $pin]] clocked [llength [get_property $pin clocks]]
}
foreach pin [all_registers -edge_triggered -data_pins] {
  set register [get_full_name [get_cells -of_objects $pin]]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    dict lappend registers $register untimed [get_property $pin lib_pin_name]
  }
}
set untimed {}
dict for {register state} $registers {
  if {![dict get $state clocked] || [dict exists $state untimed]} {
    lappend untimed $register
  }
}
set register_count [dict size $registers]
if {$register_count == 0} {
  fail "no register found"
}
if {[llength $untimed]} {
  puts "FAIL registers unclocked or untimed: [llength $untimed] of $register_count"
  foreach register [lrange [lsort -dictionary $untimed] 0 19] {
    set state [dict get $registers $register]
    set pins [expr {[dict exists $state untimed] ? [dict get $state untimed] : {}}]
    puts "  $register [expr {[dict get $state clocked] ? "" : "no clock "}]untimed: [join $pins {, }]"
  }
}
puts "figure registers clocked and timed: [expr {$register_count - [llength $untimed]}] of $register_count"

if {$warnings > 0 || [llength $untimed]} {
  fail "check_setup findings: $warnings, unconstrained endpoints among them: $unconstrained,\
    registers unclocked or untimed: [llength $untimed]"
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
} else {
  puts "sign-off figures: none, $signoff not found"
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
puts "pass sdc readback $mode $corner: $sdc read with no message, clocks $clocks, no unconstrained endpoint,\
  every register clocked and timed"
