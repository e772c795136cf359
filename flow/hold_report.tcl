# ============================================================================
# hold_report.tcl : hold repair cells and hold paths into the macros
# ============================================================================

source flow/load.tcl

proc input_file {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

proc setting {variable default} {
  return [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
}

# ----------------------------------------------------------------------------
# Routed design, one mode, one corner
# ----------------------------------------------------------------------------
# Parts: report (cells, macros, paths), recovery (which hold cells could go),
# verify (time a list of hold cells without their delay)
set part           [setting HOLD_PART report]
set mode           [setting HOLD_MODE func]
set corner         [setting HOLD_CORNER fast]
set spef           [input_file [setting HOLD_SPEF [stage_dir final]/$design.spef]]
set folder         [setting HOLD_DIR $build_dir/hold]
set signoff_dir    build/signoff/$design
set signoff_report [input_file $signoff_dir/report.json]
input_file [stage_dir final]/$design.odb
if {![dict exists $sdc_modes $mode]} {
  fail "no mode $mode in the settings"
}
if {$part ni {report recovery verify}} {
  fail "no part $part"
}
file mkdir $folder

load_stage final $corner
read_spef $spef
read_tree_constraints [dict get $sdc_modes $mode]
set worst [sta::worst_slack -min]
set units [[block] getDbUnitsPerMicron]

# The resizer names every hold buffer it inserts hold<N>
set hold_pattern {^hold[0-9]+$}

# The worst slack may differ from the sign-off's by this much. Both time the
# same layout, but the flow's own extraction sets its own via resistances.
set tolerance_ps 2.0

# ----------------------------------------------------------------------------
# Sign-off figures and agreement
# ----------------------------------------------------------------------------
set fd [open $signoff_report]
set json [read $fd]
close $fd
foreach {name key} [list signoff_hold_ns hold_slack_${mode}_FF_ns signoff_area cell_area_um2] {
  if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $json -> value]} {
    fail "no figure $key in $signoff_report"
  }
  set $name $value
}
set signoff_hold [expr {$signoff_hold_ns * 1000.0}]

puts "figure worst hold slack, mode $mode: [format %.2f $worst] ps, sign-off [format %.2f $signoff_hold] ps, spef $spef"
if {abs($worst - $signoff_hold) > $tolerance_ps} {
  puts "FAIL agreement: worst hold slack [format %.2f $worst] ps is more than $tolerance_ps ps from the sign-off's\
    [format %.2f $signoff_hold] ps"
  exit 1
}

# ----------------------------------------------------------------------------
# Hold cells
# ----------------------------------------------------------------------------
proc area_um2 {master} {
  return [expr {[$master getWidth] * [$master getHeight] / double($::units * $::units)}]
}

# Unconstrained pins give an infinite arrival or slack
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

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

# Endpoints by name, pins and output ports alike
proc endpoints_of {name} {
  set ends [dict create]
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    dict set ends [get_full_name $pin] $pin
  }
  return $ends
}

set hold_cells {}
set by_master [dict create]
foreach inst [[block] getInsts] {
  if {[regexp $hold_pattern [$inst getName]]} {
    lappend hold_cells $inst
    dict update by_master [[$inst getMaster] getName] entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count area
      set entry [list [incr count] [expr {$area + [area_um2 [$inst getMaster]]}]]
    }
  }
}
if {[llength $hold_cells] == 0} {
  fail "no cell named like $hold_pattern"
}
set hold_names [lmap inst $hold_cells {$inst getName}]

# ----------------------------------------------------------------------------
# Recovery: hold cells that every path through them can spare
# ----------------------------------------------------------------------------
# Each round takes out, by their timed delay, the cells that keep the repair
# margin without it, at most one on any endpoint's fan-in, and times again.
# The cells are only timed without their delay: the layout stays as it is, and
# the load each one takes off its driver is not counted.
if {$part eq "recovery"} {
  set removed [dict create]
  set rounds 0
  while {1} {
    set candidates {}
    foreach name $hold_names {
      if {[dict exists $removed $name]} {
        continue
      }
      set slack [get_property [get_pins $name/Y] slack_min]
      if {![finite $slack]} {
        lappend candidates [list 1e6 $name]
      } elseif {$slack - [cell_delay $name] >= $hold_margin} {
        lappend candidates [list [expr {$slack - [cell_delay $name]}] $name]
      }
    }
    if {[llength $candidates] == 0} {
      break
    }
    set taken [dict create]
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      set name [lindex $candidate 1]
      set ends [dict keys [endpoints_of $name]]
      set overlap 0
      foreach end $ends {
        if {[dict exists $taken $end]} {
          set overlap 1
        }
      }
      if {$overlap} {
        continue
      }
      foreach end $ends {
        dict set taken $end 1
      }
      set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
      dict set removed $name 1
    }
    incr rounds
  }
  set fd [open $folder/removable.txt w]
  puts -nonewline $fd [join [lmap name [dict keys $removed] {string cat $name \n}] ""]
  close $fd
  puts "figure removable hold cells, mode $mode: [dict size $removed] of [llength $hold_names] in $rounds rounds"
  puts "pass hold report: $folder"
  exit 0
}

# A listed set of cells is timed without their delay: no endpoint that they
# feed may fall under the repair margin that it kept with them.
if {$part eq "verify"} {
  set fd [open [input_file [setting HOLD_REMOVE_LIST $folder/removable.txt]]]
  set listed [split [string trim [read $fd]] \n]
  close $fd
  set ends [dict create]
  foreach name $hold_names {
    set ends [dict merge $ends [endpoints_of $name]]
  }
  set under_before [dict create]
  dict for {end pin} $ends {
    set slack [get_property $pin slack_min]
    if {[finite $slack] && $slack < $hold_margin} {
      dict set under_before $end 1
    }
  }
  foreach name $listed {
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
  }
  set under 0
  dict for {end pin} $ends {
    set slack [get_property $pin slack_min]
    if {[finite $slack] && $slack < $hold_margin && ![dict exists $under_before $end]} {
      incr under
    }
  }
  puts "figure verify, mode $mode: [llength $listed] cells without delay, [dict size $under_before] endpoints under\
    $hold_margin ps before, $under more after, worst [format %.2f [sta::worst_slack -min]] ps"
  if {$under > 0} {
    puts "FAIL recovery: $under endpoints fall under the hold margin of $hold_margin ps without the listed cells"
    exit 1
  }
  puts "pass hold report: $folder"
  exit 0
}

# ----------------------------------------------------------------------------
# Cell area as the sign-off counts it: no macros, taps or fill
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getName] ni $physical_cells} {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}

# ----------------------------------------------------------------------------
# Hold cells by what they feed
# ----------------------------------------------------------------------------
proc is_macro_pin {pin} {
  return [expr {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_cells}]
}

proc is_hold_cell {inst} {
  return [regexp $::hold_pattern [$inst getName]]
}

proc driver_of {inst} {
  foreach term [[[$inst findITerm A] getNet] getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

proc loads_of {inst} {
  set loads {}
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}

# A chain goes on while a hold cell is the only load of the net
proc chain_from {inst} {
  set chain [list $inst]
  set loads [loads_of $inst]
  while {[llength $loads] == 1 && [is_hold_cell [[lindex $loads 0] getInst]]} {
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set loads [loads_of $inst]
  }
  return $chain
}

set classes {
  macro_direct    "macro input pin at the end of the chain"
  macro_logic     "macro input pins through logic"
  port_register   "registers, from input ports"
  register        "registers, from registers only"
  other           "no timed endpoint"
}
set class_count [dict create]
set class_area  [dict create]
set macro_count [dict create]
set chains      [dict create]
foreach {class text} $classes {
  dict set class_count $class 0
  dict set class_area $class 0.0
}

set listing [open $folder/hold_cells.txt w]
foreach inst $hold_cells {
  set name [$inst getName]
  set direct 0
  foreach term [loads_of [lindex [chain_from $inst] end]] {
    if {[[[$term getInst] getMaster] isBlock]} {
      set direct 1
    }
  }
  set macros {}
  set others 0
  foreach pin [get_fanout -from [get_pins $name/Y] -endpoints_only -flat] {
    if {[is_macro_pin $pin]} {
      lappend macros [get_full_name [get_cells -of_objects $pin]]
    } else {
      incr others
    }
  }
  set from_port 0
  foreach pin [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      set from_port 1
    }
  }

  if {$direct} {
    set class macro_direct
  } elseif {[llength $macros] > 0} {
    set class macro_logic
  } elseif {$others == 0} {
    set class other
  } elseif {$from_port} {
    set class port_register
  } else {
    set class register
  }
  puts $listing [format "%s %s %.5f %s" $name [[$inst getMaster] getName] [area_um2 [$inst getMaster]] $class]
  dict incr class_count $class
  dict set class_area $class [expr {[dict get $class_area $class] + [area_um2 [$inst getMaster]]}]
  foreach macro [lsort -unique $macros] {
    dict incr macro_count $macro
  }
}
close $listing

# Chains by length, counted at their first cell
foreach inst $hold_cells {
  set driver [driver_of $inst]
  if {$driver eq "" || ![is_hold_cell $driver]} {
    dict incr chains [llength [chain_from $inst]]
  }
}

set report [open $folder/hold_cells.rpt w]
puts $report "Hold cells (named like $hold_pattern) of [stage_dir final]/$design.odb"
puts $report "with $spef, mode $mode, corner $corner\n"
puts $report [format "%-28s %7s %10s" master cells area_um2]
set total_area 0.0
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] count area
  puts $report [format "%-28s %7d %10.2f" $master $count $area]
  set total_area [expr {$total_area + $area}]
}
puts $report [format "%-28s %7d %10.2f" total [llength $hold_cells] $total_area]
puts $report [format "\n%-40s %10.2f" "cell area of the block (um2)" $cell_area]
puts $report [format "%-40s %10.2f" "cell area of the sign-off (um2)" $signoff_area]
puts $report [format "%-40s %10.2f" "hold cells, share of the sign-off's (%)" [expr {100.0 * $total_area / $signoff_area}]]

puts $report "\nWhat the cells feed\n"
puts $report [format "%-44s %7s %10s" feeds cells area_um2]
foreach {class text} $classes {
  puts $report [format "%-44s %7d %10.2f" $text [dict get $class_count $class] [dict get $class_area $class]]
}

puts $report "\nChains of hold cells, by length\n"
puts $report [format "%-8s %7s %7s" length chains cells]
foreach length [lsort -integer [dict keys $chains]] {
  puts $report [format "%-8d %7d %7d" $length [dict get $chains $length] [expr {$length * [dict get $chains $length]}]]
}
close $report

# ----------------------------------------------------------------------------
# Hold at the macro data pins
# ----------------------------------------------------------------------------
proc data_pins {macro} {
  set pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property [get_property $pin liberty_port] name] ni $::macro_clock_pins} {
      lappend pins $pin
    }
  }
  return $pins
}

proc clock_pins {macro} {
  set pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[get_property [get_property $pin liberty_port] name] in $::macro_clock_pins} {
      lappend pins $pin
    }
  }
  return $pins
}

proc worst_hold {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {[finite $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc median {values} {
  set values [lsort -real $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} {
    return [lindex $values $middle]
  }
  return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

proc ps {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.2f $value]
}

set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros] == 0} {
  fail "no macro found"
}
set macro_rows [dict create]
set macro_launches [dict create]
foreach macro $macros {
  set name [get_full_name $macro]
  set pins [data_pins $macro]
  set held {}
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    set fanin [lmap cell [get_fanin -to $pin -flat -only_cells] {get_full_name $cell}]
    if {[finite $slack] && [llength [lsearch -all -regexp $fanin $hold_pattern]] > 0} {
      lappend held $slack
    }
  }
  set launches {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
      lappend launches $pin
    }
  }
  if {[llength $launches] == 0} {
    fail "no register launches into $name"
  }
  dict set macro_launches $name [list $macro $launches]
  dict set macro_rows $name [list [get_property $macro ref_name] \
    [expr {[dict exists $macro_count $name] ? [dict get $macro_count $name] : 0}] [llength $held] \
    [ps [worst_hold $pins]] [ps [expr {[llength $held] ? [median $held] : ""}]]]
}

# Paths launched by the macros, which an earlier macro clock makes shorter
set ends [find_timing_paths -path_delay min -from [clock_pins $macros] -group_path_count 1]
if {[llength $ends] == 0} {
  fail "no hold path from a macro"
}
set from_macros [get_property [lindex $ends 0] slack]

# ----------------------------------------------------------------------------
# Worst paths into one copy buffer and one descriptor macro
# ----------------------------------------------------------------------------
proc worst_macro {pattern} {
  set chosen ""
  foreach macro [get_cells $pattern -filter "ref_name =~ fake*"] {
    set slack [worst_hold [data_pins $macro]]
    if {$chosen eq "" || $slack < $worst} {
      set chosen $macro
      set worst $slack
    }
  }
  if {$chosen eq ""} {
    fail "no macro matches $pattern"
  }
  return $chosen
}

# A path of report_checks -format full_clock_expanded, with input pins shown
proc read_paths {file} {
  set fd [open $file]
  set paths {}
  set number {(-?[0-9]+\.[0-9]+)}
  while {[gets $fd line] >= 0} {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      set path [dict create start $start lines {} capture_lines {} uncertainty 0.0 crpr 0.0]
      set section launch
    } elseif {[regexp "^\\s*$number\\s+$number\\s+(\[\\^v\])\\s+(\\S+)\\s+\\((\[^)\]+)\\)" $line -> delay time edge pin cell]} {
      dict lappend path [expr {$section eq "launch" ? "lines" : "capture_lines"}] [list $delay $time $pin]
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty" $line -> delay]} {
      dict set path uncertainty $delay
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock reconvergence pessimism" $line -> delay]} {
      dict set path crpr $delay
    } elseif {[regexp "^\\s*$number\\s+$number\\s+library hold time" $line -> delay]} {
      dict set path hold $delay
    } elseif {[regexp "^\\s*$number\\s+data arrival time" $line -> time] && $section eq "launch"} {
      dict set path arrival $time
      set section capture
    } elseif {[regexp "^\\s*$number\\s+data required time" $line -> time] && ![dict exists $path required]} {
      dict set path required $time
    } elseif {[regexp "^\\s*$number\\s+slack" $line -> slack]} {
      dict set path slack $slack
      lappend paths [split_path $path $file]
    }
  }
  close $fd
  return $paths
}

# Launch at the start register's clock pin, capture at the macro clock pin
proc split_path {path file} {
  set start [dict get $path start]
  foreach key {hold arrival required slack} {
    if {![dict exists $path $key]} {
      fail "path from $start in $file has no $key"
    }
  }
  set launch_index -1
  set index 0
  foreach entry [dict get $path lines] {
    if {$launch_index < 0 && [string first "$start/" [lindex $entry 2]] == 0} {
      set launch_index $index
    }
    incr index
  }
  if {$launch_index < 0 || [llength [dict get $path capture_lines]] == 0} {
    fail "path from $start in $file: no launch or capture clock pin"
  }
  lassign [lindex [dict get $path lines] $launch_index] delay launch clock_pin
  set data_lines [lrange [dict get $path lines] [expr {$launch_index + 1}] end]
  set hold_count 0
  set hold_delay 0.0
  foreach entry $data_lines {
    if {[regexp {^(.*)/Y$} [lindex $entry 2] -> cell] && [regexp $::hold_pattern $cell]} {
      incr hold_count
      set hold_delay [expr {$hold_delay + [lindex $entry 0]}]
    }
  }
  set capture [lindex [dict get $path capture_lines] end 1]
  dict with path {
    set check [expr {$capture + $uncertainty + $crpr + $hold}]
    if {abs($check - $required) > 0.02 || abs($arrival - $required - $slack) > 0.02} {
      fail "path from $start in $file does not add up"
    }
  }
  return [dict merge $path [dict create clock_pin $clock_pin launch $launch capture $capture \
    end [lindex $data_lines end 2] through [lmap entry [lrange $data_lines 0 end-1] {lindex $entry 2}] \
    data [expr {[dict get $path arrival] - $launch}] hold_count $hold_count hold_delay $hold_delay]]
}

# Endpoint hold slacks of the sign-off's own timing run, in ns
set signoff_slacks [input_file $signoff_dir/timing/$mode/FF/sta.tsv]
set signoff_endpoint [dict create]
set fd [open $signoff_slacks]
while {[gets $fd line] >= 0} {
  set fields [split $line "\t"]
  if {[lrange $fields 0 2] eq {slack min hold}} {
    dict set signoff_endpoint [lindex $fields 5] [lindex $fields 4]
  }
}
close $fd
if {[dict size $signoff_endpoint] == 0} {
  fail "no hold slack in $signoff_slacks"
}

set picks [list [worst_macro copy.buffer*] [worst_macro desc_queue*]]
set derated_file $folder/paths.rpt
set nominal_file $folder/paths_nominal.rpt
file delete $derated_file $nominal_file
foreach macro $picks {
  report_checks -path_delay min -format full_clock_expanded -to [data_pins $macro] \
    -group_path_count 3 -endpoint_path_count 1 -fields {input_pin} >> $derated_file
}
set derated [read_paths $derated_file]
if {[llength $derated] != 6} {
  fail "expected 6 paths in $derated_file, found [llength $derated]"
}

# The same paths with every derate at one
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
foreach macro $macro_cells {
  set_timing_derate -early -cell_delay 1.0 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.0 [get_lib_cells */$macro]
}
foreach path $derated {
  set command [list report_checks -path_delay min -format full_clock_expanded -fields {input_pin} \
    -from [dict get $path clock_pin] -to [dict get $path end]]
  foreach pin [dict get $path through] {
    lappend command -through $pin
  }
  {*}$command >> $nominal_file
}
set nominal [read_paths $nominal_file]
if {[llength $nominal] != 6} {
  fail "expected 6 paths in $nominal_file, found [llength $nominal]"
}

set report [open $folder/paths.txt w]
puts $report "Hold paths into [join [lmap macro $picks {get_full_name $macro}] { and }],"
puts $report "mode $mode, corner $corner, in ps. Required is the data delay that the check asks for (skew + crpr +"
puts $report "uncertainty + hold). The derate columns give the slack that the derates cost on the clocks and on the"
puts $report "data. Sign-off is the endpoint's hold slack in the sign-off's own timing run.\n"
puts $report [format "%-44s %-34s %7s %7s %6s %7s %4s %5s %8s %7s %4s %6s %7s %6s %6s %8s" endpoint start \
  launch capture skew crpr unc hold required data bufs bufs_d slack der_ck der_dt sign-off]
foreach path $derated reference $nominal {
  dict with path {}
  set skew [expr {$capture - $launch}]
  set clock_derate [expr {$skew + $crpr - ([dict get $reference capture] - [dict get $reference launch] \
    + [dict get $reference crpr])}]
  set data_derate [expr {[dict get $reference data] - $data}]
  if {![dict exists $signoff_endpoint $end]} {
    fail "the sign-off's timing run lists no hold slack for $end"
  }
  puts $report [format "%-44s %-34s %7.2f %7.2f %6.2f %7.2f %4.1f %5.1f %8.2f %7.2f %4d %6.2f %7.2f %6.2f %6.2f %8.2f" \
    $end $start $launch $capture $skew $crpr $uncertainty $hold [expr {$required - $launch}] $data \
    $hold_count $hold_delay $slack $clock_derate $data_derate [expr {[dict get $signoff_endpoint $end] * 1000.0}]]
}
close $report

# ----------------------------------------------------------------------------
# Macro clock arrival against the registers that launch into each macro
# ----------------------------------------------------------------------------
# Read with the derates at one, so that the figures give the tree's own skew
set report [open $folder/macro_clocks.rpt w]
puts $report "Hold slack (ps) at the data pins of each macro, of all and of those with a hold cell in their fan-in,"
puts $report "then the clock arrival (ps) without derates at the macro and, mean and earliest, at the registers"
puts $report "that launch into it, mode $mode, corner $corner\n"
puts $report [format "%-36s %-18s %6s %6s %8s %8s %8s %8s %8s %8s" \
  macro master cells pins worst held_md macro_ck reg_ck reg_min skew]
dict for {name row} $macro_rows {
  lassign [dict get $macro_launches $name] macro launch_pins
  set capture 0.0
  foreach pin [clock_pins $macro] {
    set capture [expr {max($capture, [get_property $pin arrival_max_rise])}]
  }
  set launches [lmap pin $launch_pins {get_property $pin arrival_min_rise}]
  set mean [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
  puts $report [format "%-36s %-18s %6d %6d %8s %8s %8.2f %8.2f %8.2f %8.2f" $name {*}$row \
    $capture $mean [tcl::mathfunc::min {*}$launches] [expr {$capture - $mean}]]
}
puts $report [format "\n%-44s %8.2f" "worst hold slack from a macro output (ps)" $from_macros]
close $report

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
puts "figure hold cells: [llength $hold_cells], [format %.2f $total_area] um2,\
  [format %.2f [expr {100.0 * $total_area / $signoff_area}]]% of the sign-off's cell area"
foreach {class text} $classes {
  puts "figure hold cells, $text: [dict get $class_count $class]"
}
puts "pass hold report: $folder"
