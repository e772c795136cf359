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
set recorded_mode ""
foreach line [split [read_file $folder/record.txt] \n] {
  if {$line eq ""} continue
  set rest [lassign $line kind]
  switch $kind {
    mode      { lassign $rest recorded_mode top }
    units     { lassign $rest time_unit capacitance_unit }
    sourced   { lappend files [lindex $rest 0] }
    called    { dict set called [lindex $rest 0] 1 }
    exception { lappend exceptions $rest }
    added     { lappend additions $rest }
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
  "Input delays"      {set_input_delay}
  "Output delays"     {set_output_delay}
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
# Reference pins of the port delays
# ----------------------------------------------------------------------------
set delay_count [dict create]
set delay_lines {}
foreach title {"Input delays" "Output delays"} {
  if {[dict exists $content $title]} {
    lappend delay_lines {*}[dict get $content $title]
  }
}
foreach line $delay_lines {
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock]} {
    finding "port delay without a clock: $line"
    continue
  }
  if {![dict exists $references $clock]} continue
  dict incr delay_count $clock
  set pin ""
  regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $line -> pin
  if {$pin ne [dict get $references $clock]} {
    finding "port delay of $clock with reference pin '$pin', the mode files give '[dict get $references $clock]': $line"
  }
}
dict for {clock pin} $references {
  if {![dict exists $delay_count $clock]} {
    finding "no port delay counts from the arrival of $clock"
  }
}

# ----------------------------------------------------------------------------
# Exceptions and their reasons
# ----------------------------------------------------------------------------
# The reason is the comment block above the call. Variable settings between
# the comments and the call are passed over, and at least one sentence is needed.
proc reason_of {file line} {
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
  if {![llength [lsearch -all -regexp $comments {\.$}]]} {
    return {}
  }
  return $comments
}

# Line of a call in the file that the session read directly
proc line_of {file command} {
  set first [string trim [lindex [split $command \n] 0]]
  set found [lsearch -all -exact [lmap text [split [read_file $::sources/$file] \n] { string trim $text }] $first]
  if {[llength $found] != 1} {
    return 0
  }
  return [expr {[lindex $found 0] + 1}]
}

set exception_blocks {}
foreach entry $exceptions {
  lassign $entry type file line command lines
  if {$type ne "source"} {
    set file $top
    set line [line_of $file $command]
  }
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

proc section {title} {
  return "\n# $::rule\n# $title\n# $::rule\n"
}

foreach {title words} $sections {
  if {[dict exists $content $title]} {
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
  if {$title eq "Input delays"} {
    foreach addition $additions {
      lassign $addition reason lines
      if {![llength $lines]} continue
      append text [section "Reset arrival"]
      append text [join [lmap sentence $reason { string cat "# " $sentence }] \n] \n [join $lines \n] \n
    }
  }
}
if {[llength $exception_blocks]} {
  append text [section Exceptions]
  set first 1
  foreach {reason line} $exception_blocks {
    append text [expr {$first ? "" : "\n"}]
    append text [join [lmap sentence $reason { string cat "# " $sentence }] \n] \n $line \n
    set first 0
  }
}

# ----------------------------------------------------------------------------
# Output screened
# ----------------------------------------------------------------------------
set number 0
foreach line [split $text \n] {
  screen "line [incr number] of the output" $line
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
  if {[dict exists $content $title]} {
    lappend counts "[string tolower $title] [llength [dict get $content $title]]"
  }
}
lappend counts "exceptions [llength $exception_lines] with reasons"
lappend counts "library names dropped $unnamed" "repeated lines $repeated"
puts "pass sdc $mode: $output, [join $counts {, }]"
