# ============================================================================
# scan_enable.tcl : scan_en settle time at the scan enables of one corner
# ============================================================================
# LAYOUT_DIR names the layout's folder (its final stage is read), MODE_SDC the
# shift mode's constraints, CORNER slow or fast, RESULT the figures.

source flow/load.tcl
foreach variable {LAYOUT_DIR MODE_SDC CORNER RESULT} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set build_dir $::env(LAYOUT_DIR)
set corner $::env(CORNER)

load_stage final $corner
read_spef [stage_dir final]/$design.spef
read_tree_constraints $::env(MODE_SDC)

# Scan enable pins of the flops
set enables [get_pins -hierarchical */SE]
if {![llength $enables]} {
  fail "no scan enable pin in the layout"
}

# The worst path of each check from the pin, and the clock arrival it meets
set figures {}
foreach {check path_delay} {setup max hold min} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $path_delay -group_path_count 1 \
    -sort_by_slack]
  if {![llength $paths]} {
    fail "no timed $check path from scan_en to a scan enable: the mode holds scan_en"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set arrival [get_property $path arrival]
  set endpoint [get_full_name [get_property $path endpoint]]
  lappend figures [format "%s %s slack_ps %.2f arrival_ps %.2f at %s" $corner $check $slack $arrival $endpoint]
}

# Delay from the pin to the latest scan enable, without the port budget
set latest [lindex [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay max -group_path_count 1 \
  -sort_by_slack] 0]
set budget 0
foreach point [get_property $latest points] {
  if {[get_full_name [get_property $point pin]] eq "scan_en"} {
    set budget [get_property $point arrival]
    break
  }
}
lappend figures [format "%s pin_to_enable_ps %.2f" $corner [expr {[get_property $latest arrival] - $budget}]]

set fd [open $::env(RESULT).tmp w]
foreach line $figures {
  puts $fd "figure scan_en $line"
}
close $fd
file rename -force $::env(RESULT).tmp $::env(RESULT)
foreach line $figures {
  puts "figure scan_en $line"
}
