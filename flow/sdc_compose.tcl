# ============================================================================
# sdc_compose.tcl : standalone mode constraints with sections and reasons
# ============================================================================

lassign $argv mode folder output
set sources [expr {[info exists ::env(SDC_SOURCES)] ? $::env(SDC_SOURCES) : "."}]
set failures 0

proc fail {message} {
  puts "FAIL sdc $::mode: $message"
  exit 1
}

# The first findings are printed, the rest only counted
proc finding {message} {
  if {[incr ::failures] <= 20} {
    puts "FAIL sdc $::mode: $message"
  }
}

proc read_file {path} {
  if {![file exists $path]} {
    fail "$path not found"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------------
# Record of the layout session
# ----------------------------------------------------------------------------
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
                        set_disable_timing}
set files       {}
set called      {}
set references  {}
set exceptions  {}
set additions   {}
set releases    {}
set budgets     {}
set design_ports {}
set recorded_mode ""
foreach line [split [read_file $folder/record.txt] \n] {
  if {$line eq ""} continue
  set rest [lassign $line kind]
  switch $kind {
    mode      { lassign $rest recorded_mode top }
    units     { lassign $rest time_unit capacitance_unit }
    sourced   { lappend files [lindex $rest 0] }
    called    { dict set called [lindex $rest 0] 1 }
    ports     { set design_ports [lindex $rest 0] }
    budget    { lappend budgets $rest }
    exception { lappend exceptions $rest }
    added     { lappend additions $rest }
    released  { lappend releases $rest }
    reference {
      lassign $rest clock pin
      if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
        finding "two reference pins for $clock: [dict get $references $clock] and $pin"
      }
      dict set references $clock $pin
    }
    default   { fail "unknown record '$kind' in $folder/record.txt" }
  }
}
if {$recorded_mode ne $mode} {
  fail "$folder/record.txt holds mode '$recorded_mode'"
}
if {![regexp {^1(\w+)$} $time_unit -> time_unit] || ![regexp {^1(\w+)$} $capacitance_unit -> capacitance_unit]} {
  fail "units $time_unit and $capacitance_unit are not plain units"
}

# ----------------------------------------------------------------------------
# Written constraints, one command a line
# ----------------------------------------------------------------------------
# With two corners loaded the writer names the slow library of the driving
# cell and repeats the derates for each copy of a macro library. The cell name
# alone serves every corner, as in the mode files, and a repeated line is dropped.
set commands {}
set unnamed 0
set repeated 0
foreach line [split [regsub -all {\\\n\s*} [read_file $folder/raw.sdc] { }] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  incr unnamed [regsub {^set_driving_cell -library \S+ } $line {set_driving_cell } line]
  if {[info exists seen($line)]} {
    incr repeated
    continue
  }
  set seen($line) 1
  lappend commands $line
}
if {![llength $commands]} {
  fail "$folder/raw.sdc holds no command"
}

# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------
set sections {
  "Design and units"  {current_design set_units}
  "Clocks"            {create_clock create_generated_clock set_clock_latency set_clock_transition set_propagated_clock}
  "Clock margins"     {set_clock_uncertainty}
  "On-chip variation" {set_timing_derate}
  "Case analysis"     {set_case_analysis set_logic_zero set_logic_one}
  "Port delays"       {set_input_delay set_output_delay}
  "Drivers"           {set_driving_cell set_input_transition}
  "Loads"             {set_load}
  "Design rules"      {set_max_transition set_max_capacitance set_max_fanout}
}
set getters {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins list}
set allowed [concat {*}[dict values $sections] $exception_commands]

# No path of this machine, no helper of the sign-off command, and no command
# but the constraints and their object queries
proc screen {place line} {
  if {[regexp {(/(opt|work|var|tmp|usr|home|root|srv|mnt)\M)|(\mbuild/)} $line path]} {
    finding "$place names the path $path: $line"
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|clock_arrival|set_port_budget} $line procedure]} {
    finding "$place names $procedure: $line"
  }
  if {$line eq "" || [string index $line 0] eq "#"} return
  set word [lindex [split $line] 0]
  if {$word ni $::allowed} {
    finding "$place runs $word: $line"
  }
  # Names in braces may hold bus brackets
  foreach {match getter} [regexp -all -inline {\[(\S+)} [regsub -all {\{[^\}]*\}} $line {{}}]] {
    if {$getter ni $::getters} {
      finding "$place runs $getter: $line"
    }
  }
}

set added_lines {}
foreach addition $additions {
  lassign $addition reason lines
  foreach line $lines {
    if {$line ni $commands} {
      finding "added line missing from the written constraints: $line"
    }
    lappend added_lines $line
  }
}

foreach release $releases {
  lassign $release reason lines
  foreach line $lines {
    if {$line in $commands} {
      finding "released case analysis still in the written constraints: $line"
    }
  }
}

set content [dict create]
dict set content "Design and units" [list "set_units -time $time_unit -capacitance $capacitance_unit"]
set exception_lines {}
foreach line $commands {
  set word [lindex [split $line] 0]
  if {$line in $added_lines} continue
  if {$word in $exception_commands} {
    lappend exception_lines $line
    continue
  }
  set placed 0
  foreach {title words} $sections {
    if {$word in $words} {
      dict lappend content $title $line
      set placed 1
      break
    }
  }
  if {!$placed} {
    finding "no section for command $word: $line"
    screen "a written line" $line
  }
}

# Nothing that the mode files set may be missing from the written lines
set written_words [lsort -unique [lmap line $commands { lindex [split $line] 0 }]]
foreach word [dict keys $called] {
  if {$word ni $written_words} {
    finding "the mode files call $word, which the written constraints lack"
  }
}

# ----------------------------------------------------------------------------
# Comments above a call in the mode files
# ----------------------------------------------------------------------------
# The comment block above the call, passing over variable settings between the
# comments and the call
proc comments_above {file line} {
  set lines [split [read_file $::sources/$file] \n]
  set comments {}
  for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {$text eq ""} break
    if {[string index $text 0] eq "#"} {
      set comments [linsert $comments 0 [string trim [string range $text 1 end]]]
    } elseif {[llength $comments] || ![regexp {^set\s+\w+\s} $text]} {
      break
    }
  }
  return $comments
}

# A reason holds at least one sentence
proc reason_of {file line} {
  set comments [comments_above $file $line]
  if {![llength [lsearch -all -regexp $comments {\.$}]]} {
    return {}
  }
  return $comments
}

# File and line of a recorded call. A call in the file that the session read
# directly is found by its text, and line 0 means not found.
proc call_site {type file line command} {
  if {$type eq "source"} {
    return [list $file $line]
  }
  set first [string trim [lindex [split $command \n] 0]]
  set found [lsearch -all -exact [lmap text [split [read_file $::sources/$::top] \n] { string trim $text }] $first]
  if {[llength $found] != 1} {
    return [list $::top 0]
  }
  return [list $::top [expr {[lindex $found 0] + 1}]]
}

# ----------------------------------------------------------------------------
# Port delays by interface
# ----------------------------------------------------------------------------
# Each port budget call of the mode files is a group, labelled by the comments
# above the call.
set group_of [dict create]
set group_labels {}
foreach budget $budgets {
  lassign $budget type file line command ports
  lassign [call_site $type $file $line $command] file line
  if {$line == 0} {
    finding "budget call '$command' not found in $file"
    continue
  }
  set label [comments_above $file $line]
  if {![llength $label]} {
    finding "$file line $line: port group without a label: $command"
  }
  foreach port $ports {
    if {[dict exists $group_of $port]} {
      finding "port $port in two port groups"
    }
    dict set group_of $port [llength $group_labels]
  }
  lappend group_labels $label
}

proc comment {sentences} {
  return [join [lmap sentence $sentences { string cat "# " $sentence }] \n]
}

# Values without trailing zeros
proc plain_number {value} {
  if {[string first . $value] >= 0} {
    set value [string trimright [string trimright $value 0] .]
  }
  return $value
}

# The ports of a delay with identical value, clock, reference pin and options
# share one command.
set delay_lines {}
if {[dict exists $content "Port delays"]} {
  set delay_lines [dict get $content "Port delays"]
}
set delay_count [dict create]
set delays [dict create]
set slots [dict create]
foreach line $delay_lines {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) \[get_ports \{([^\}]*)\}\]$} $line -> command value options port]} {
    finding "port delay not parsed: $line"
    continue
  }
  set clock ""
  set pin ""
  regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock
  regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $options -> pin
  set flags [regsub -all {\-(clock|reference_pin) \[get_\w+ \{[^\}]*\}\]} $options {}]
  if {$clock eq ""} {
    finding "port delay without a clock: $line"
    continue
  }
  if {[regexp {[\[\]\{\}]} $flags] || [llength [lsearch -all -inline -not -regexp $flags {^-\w+$}]]} {
    finding "port delay not parsed: $line"
    continue
  }
  if {[dict exists $references $clock]} {
    dict incr delay_count $clock
    if {$pin ne [dict get $references $clock]} {
      finding "port delay of $clock with reference pin '$pin', the mode files give '[dict get $references $clock]': $line"
    }
  }
  if {![dict exists $group_of $port]} {
    finding "port delay outside every port group: $line"
    continue
  }
  set bound [lsearch -all -inline -regexp $flags {^-(min|max)$}]
  set flags [lsearch -all -inline -not -regexp $flags {^-(min|max)$}]
  dict incr slots [list $command $port $bound [lsearch -all -inline -not -exact $flags -add_delay]]
  dict lappend delays [list [dict get $group_of $port] $command $bound [plain_number $value] $clock $pin $flags] $port
}
dict for {clock pin} $references {
  if {![dict exists $delay_count $clock]} {
    finding "no port delay counts from the arrival of $clock"
  }
}

# -add_delay is kept only where a port has two delays of one kind
set add_delay 0
dict for {slot count} $slots {
  if {$count > 1} {
    set add_delay 1
  }
}

# A bus whose every bit shares a command is named once
set bus_width [dict create]
foreach port $design_ports {
  if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
    dict incr bus_width $bus
  }
}
proc port_names {ports} {
  set names {}
  set seen {}
  foreach port [lsort -dictionary $ports] {
    if {![regexp {^(.+)\[\d+\]$} $port -> bus]} {
      lappend names $port
      continue
    }
    if {![dict exists $seen $bus]} {
      dict set seen $bus [llength [lsearch -all -glob $ports "$bus\\\[*\\\]"]]
    }
    if {[dict get $seen $bus] == [dict get $::bus_width $bus]} {
      if {"$bus\[*\]" ni $names} {
        lappend names "$bus\[*\]"
      }
    } else {
      lappend names $port
    }
  }
  return $names
}

# Ports on continuation lines of at most 110 characters
proc wrapped {head names} {
  set text "$head \\\n  \[get_ports \{"
  set width 15
  set first 1
  foreach name $names {
    if {!$first && $width + [string length $name] > 108} {
      append text " \\\n    "
      set width 4
    } elseif {!$first} {
      append text " "
      incr width
    }
    append text $name
    incr width [string length $name]
    set first 0
  }
  return "$text\}\]"
}

set port_text ""
set delay_commands 0
foreach index [lsort -integer -unique [lmap key [dict keys $delays] { lindex $key 0 }]] {
  append port_text [expr {$port_text eq "" ? "" : "\n"}]
  append port_text [comment [lindex $group_labels $index]] \n
  foreach key [lsort -dictionary [lsearch -all -inline -index 0 -integer [dict keys $delays] $index]] {
    lassign $key group command bound value clock pin flags
    if {!$add_delay} {
      set flags [lsearch -all -inline -not -exact $flags -add_delay]
    }
    set head [join [list $command $value -clock $clock {*}$flags] " "]
    if {$pin ne ""} {
      append head " -reference_pin \[get_pins \{$pin\}\]"
    }
    append head [expr {$bound eq "" ? "" : " $bound"}]
    append port_text [wrapped $head [port_names [dict get $delays $key]]] \n
    incr delay_commands
  }
}

# ----------------------------------------------------------------------------
# Exceptions and their reasons
# ----------------------------------------------------------------------------
set exception_blocks {}
foreach entry $exceptions {
  lassign $entry type file line command lines
  lassign [call_site $type $file $line $command] file line
  if {$line == 0} {
    finding "call '$command' not found in $file"
    continue
  }
  if {![llength $lines]} {
    finding "$file line $line: '$command' left no line in the written constraints"
  }
  foreach written $lines {
    dict lappend sites $written [list $file $line]
  }
}
foreach written $exception_lines {
  if {![info exists sites] || ![dict exists $sites $written]} {
    finding "exception without a call in the mode files: $written"
    continue
  }
  set places [dict get $sites $written]
  if {[llength $places] != 1} {
    finding "exception written by [llength $places] calls: $written"
    continue
  }
  lassign [lindex $places 0] file line
  set reason [reason_of $file $line]
  if {![llength $reason]} {
    finding "$file line $line: exception without a written reason: $written"
    continue
  }
  lappend exception_blocks [list {*}$reason "($file, line $line)"] $written
}

# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------
if {![regexp -line {^# \S+ : (.+)$} [read_file $sources/$top] -> description]} {
  fail "$top has no banner"
}
set inputs [list $top]
foreach file $files {
  if {[file pathtype $file] eq "relative" && [file extension $file] eq ".sdc" && $file ni $inputs} {
    lappend inputs $file
  }
}
if {[catch {exec git rev-parse --short HEAD} commit]} {
  fail "no commit: $commit"
}
set scripts {flow/sdc_write.tcl flow/sdc_compose.tcl flow/load.tcl flow/settings.tcl}
if {[catch {exec git status --porcelain -- {*}$inputs {*}$scripts} changes]} {
  fail "no status of the sources: $changes"
}
if {$changes ne ""} {
  append commit ", with changes not yet committed"
}

set rule [string repeat - 76]
set name [file tail $output]
set text ""
append text "# [string repeat = 76]\n# $name : standalone constraints, $description\n# [string repeat = 76]\n\n"
append text [format "# %-10s %s\n" Mode "$mode, $description"]
append text [format "# %-10s %s\n" Units "time $time_unit, capacitance $capacitance_unit"]
append text [format "# %-10s %s\n" Files [join $inputs ", "]]
append text [format "# %-10s %s\n" Commit $commit]
append text "# Port delays count from the clock arrival at one register of the routed tree, the one\n"
append text "# nearest the mean arrival at both the slow and the fast corner.\n"
append text "# Generated by flow/sdc_write.tcl and flow/sdc_compose.tcl; do not edit.\n"

# Drivers and loads of identical options share one command
proc port_groups {title lines} {
  set groups [dict create]
  foreach line $lines {
    if {![regexp {^(\S+ .*) \[get_ports \{([^\}]*)\}\]$} $line -> head port] || [regexp {[\[\]]} $head]} {
      finding "[string tolower $title] line not parsed: $line"
      continue
    }
    dict lappend groups $head $port
  }
  set text ""
  foreach head [lsort [dict keys $groups]] {
    append text [wrapped $head [port_names [dict get $groups $head]]] \n
  }
  return $text
}

proc section {title} {
  return "\n# $::rule\n# $title\n# $::rule\n"
}

foreach {title words} $sections {
  if {$title eq "Port delays"} {
    if {$port_text ne ""} {
      append text [section $title] $port_text
    }
    foreach addition $additions {
      lassign $addition reason lines
      if {![llength $lines]} continue
      append text [section "Reset arrival"] [comment $reason] \n [join $lines \n] \n
    }
  } elseif {$title in {Drivers Loads} && [dict exists $content $title]} {
    append text [section $title] [port_groups $title [dict get $content $title]]
  } elseif {[dict exists $content $title]} {
    set lines {}
    foreach word $words {
      foreach line [dict get $content $title] {
        if {[lindex [split $line] 0] eq $word} {
          lappend lines $line
        }
      }
    }
    append text [section $title] [join $lines \n] \n
  }
  if {$title eq "Case analysis"} {
    foreach release $releases {
      lassign $release reason lines
      append text \n [comment $reason] \n
    }
  }
}
if {[llength $exception_blocks]} {
  append text [section Exceptions]
  set first 1
  foreach {reason line} $exception_blocks {
    append text [expr {$first ? "" : "\n"}]
    append text [comment $reason] \n $line \n
    set first 0
  }
}

# ----------------------------------------------------------------------------
# Output screened
# ----------------------------------------------------------------------------
set number 0
set command ""
foreach line [split $text \n] {
  incr number
  if {[string index $line end] eq "\\"} {
    append command [string range $line 0 end-1]
    continue
  }
  screen "line $number of the output" [string trim [string cat $command $line]]
  set command ""
}

if {$failures} {
  puts "FAIL sdc $mode: $failures findings, $output not written"
  exit 1
}
set channel [open $output.tmp w]
puts -nonewline $channel $text
close $channel
file rename -force $output.tmp $output

set counts {}
foreach {title words} $sections {
  if {$title eq "Port delays"} {
    lappend counts "port delays [llength $delay_lines] in $delay_commands commands of [llength $group_labels] groups"
  } elseif {[dict exists $content $title]} {
    lappend counts "[string tolower $title] [llength [dict get $content $title]]"
  }
}
lappend counts "case analysis released [llength $releases]"
lappend counts "exceptions [llength $exception_lines] with reasons"
lappend counts "library names dropped $unnamed" "repeated lines $repeated"
puts "pass sdc $mode: $output, [join $counts {, }]"
