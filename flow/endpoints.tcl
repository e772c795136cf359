# ============================================================================
# endpoints.tcl : every endpoint under zero slack of one mode and corner on a
# routed layout, with the start point of its worst path, for the path classes
# ============================================================================
# LAYOUT_DIR names the layout's folder (its final stage is read), MODE_SDC the
# mode's constraints, CORNER slow or fast, CHECK setup or hold, RESULT the list,
# and SLACK_MAX (ps, default 0) the slack under which an endpoint is listed.

source flow/load.tcl
foreach variable {LAYOUT_DIR MODE_SDC CORNER CHECK RESULT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set build_dir $::env(LAYOUT_DIR)
set corner $::env(CORNER)
set check $::env(CHECK)
set path_delay [dict get {setup max hold min} $check]
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]

load_stage final $corner
read_spef [stage_dir final]/$design.spef
read_tree_constraints $::env(MODE_SDC)

set wns [sta::worst_slack -$path_delay]
set tns [sta::total_negative_slack -$path_delay]
set failing [sta::endpoint_violation_count $path_delay]

# One path an endpoint, every endpoint under the listed slack
set ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max [expr {$slack_max - 0.0000001}] -sort_by_slack]
set fd [open $::env(RESULT).tmp w]
puts $fd [format "summary %s %s %.2f %.2f %d" $check $corner $wns $tns $failing]
foreach end $ends {
  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set clocks {}
  foreach property {startpoint_clock endpoint_clock} {
    set clock [get_property $end $property]
    lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
  }
  puts $fd [format "path %.2f %s %s %s %s" [get_property $end slack] {*}$clocks [get_full_name $start_pin] \
    [get_full_name $end_pin]]
}
close $fd
set under 0
foreach end $ends {
  if {[get_property $end slack] < 0} {
    incr under
  }
}
if {$under != $failing} {
  fail "found $under paths under zero for $failing failing endpoints"
}
file rename -force $::env(RESULT).tmp $::env(RESULT)
puts "endpoints $check $corner: wns $wns tns $tns failing $failing"
