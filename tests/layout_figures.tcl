# ============================================================================
# layout_figures.tcl : routed design against area, Vt, scan and clock targets
# ============================================================================

source flow/settings.tcl

# Targets of the specification
set utilization_target 0.56
set slvt_limit         0.25
set chains_expected    16
set chain_spread_limit 0.05

# Bounds of this check
# The outline is fixed so that the routed design fills 56%. The band of two
# points either way (510 um2, about 6% of the logic area) leaves room for the
# buffers that hold repair and an ECO add after routing.
set utilization_band   0.02
# Every register and macro is held to the skew that sign-off allows between
# port registers, 5% of the grade's core period (55.5 ps at 900 MHz, 50 ps at
# 1 GHz), because the tree is balanced for internal paths as well as ports.
set skew_limit_ps      [expr {0.05 * $core_period_ps}]
# The insertion delay is held to 300 ps. With 5% early and late derates on two
# branches that share only the root, it then costs a path at most 30 ps, the
# setup uncertainty.
set insertion_limit_ps 300.0

set failures 0

proc check {condition group message} {
  if {$condition} {
    puts "pass $group: $message"
  } else {
    puts "FAIL $group: $message"
    incr ::failures
  }
}

proc input_file {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file exists $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
  return $path
}

proc um2 {dbu_area} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($dbu_area) / ($units * $units)}]
}

# ----------------------------------------------------------------------------
# Routed design at the slow corner
# ----------------------------------------------------------------------------
set def_file  [input_file LAYOUT_DEF build/pme/final/pme.def]
set spef_file [input_file LAYOUT_SPEF build/pme/final/pme.spef]
set sdc_file  [input_file LAYOUT_SDC constraints/func.sdc]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach lib [dict get $corner_libs slow] {
  read_liberty $lib
}
foreach cell $macro_cells {
  read_liberty $lib_dir/$cell.lib
}
read_def $def_file
set block [ord::get_db_block]

# A fault case edits the design in memory before it is measured
if {[info exists ::env(LAYOUT_CASE)]} {
  source [input_file LAYOUT_CASE ""]
}

# ----------------------------------------------------------------------------
# Utilization and threshold mix
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [um2 [expr {[$core dx] * [$core dy]}]]
set cell_area 0.0
set macro_area 0.0
set cells 0
set fillers 0
set spare_cells 0
set spare_area 0.0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }

  # Taps count in the area, not in the threshold mix
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    check 0 "vt mix" "cell [$inst getName] of [$master getName] has no threshold flavour"
    continue
  }
  dict incr flavours $flavour
}

set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "figure utilization %.4f cells %.1f um2 macros %.1f um2 core %.1f um2 (%d fill cells left out)" \
  $utilization $cell_area $macro_area $core_area $fillers]
puts [format "figure spare_cells %d of %.1f um2, in the cells above" $spare_cells $spare_area]
check [expr {abs($utilization - $utilization_target) <= $utilization_band}] utilization \
  [format "%.1f%% of the core, target %.0f%% +- %.0f points" [expr {100 * $utilization}] \
    [expr {100 * $utilization_target}] [expr {100 * $utilization_band}]]

set slvt_share [expr {double([dict get $flavours SL]) / $cells}]
puts [format "figure vt_mix cells %d rvt %d lvt %d slvt %d" $cells [dict get $flavours R] [dict get $flavours L] \
  [dict get $flavours SL]]
check [expr {$slvt_share <= $slvt_limit}] "vt mix" \
  [format "SLVT %.1f%% of cells, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

# ----------------------------------------------------------------------------
# Scan chains, traced from scan_in to scan_out
# ----------------------------------------------------------------------------
# Scan inputs and scan outputs that a net reaches through buffers and
# inverters. Repair buffers scan paths with inverter pairs too.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && $pin eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Spare flops stand outside the chains until a fix joins one
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}

set lengths {}
set chained 0
for {set index 0} {$index < $chains_expected} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    check 0 chains "port scan_in\[$index\] not found"
    continue
  }
  set net [$port getNet]
  set length 0
  set seen [dict create]
  set ending "no scan_out"
  while 1 {
    set loads [scan_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $ports] > 0} {
      set ending "ends at [join [lmap load $ports {lindex $load 1}] {, }]"
      if {$ports eq [list [list port "scan_out\[$index\]"]] && [llength $flops] == 0} {
        set ending ""
      }
      break
    }
    if {[llength $flops] != 1} {
      set ending "forks or stops after $length flops"
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $seen [$inst getName]]} {
      set ending "loops at [$inst getName]"
      break
    }
    dict set seen [$inst getName] 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  check [expr {$ending eq ""}] chains "chain $index from scan_in\[$index\]: $length flops [expr {$ending eq {} ? {to scan_out} : $ending}]"
  if {$ending eq ""} {
    lappend lengths $length
    incr chained $length
  }
}
puts "figure chains [llength $lengths] lengths [lsort -integer -unique $lengths]"
check [expr {[llength $lengths] == $chains_expected}] chains "[llength $lengths] whole chains, target $chains_expected"
check [expr {$chained == $scan_flops}] chains "$chained of $scan_flops scan flops on a chain"
puts "figure spare_flops $spare_flops off the chains"
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {double($longest - $shortest) / $longest}]
  check [expr {$spread <= $chain_spread_limit}] chains \
    [format "lengths %d to %d, %.1f%% apart, limit %.0f%%" $shortest $longest [expr {100 * $spread}] \
      [expr {100 * $chain_spread_limit}]]
}

# ----------------------------------------------------------------------------
# Clock arrival at registers and macros, functional mode, slow corner
# ----------------------------------------------------------------------------
# Some nets of the scan enable tree share an instance's name, so the reader
# misplaces their inner nodes. They are static in functional mode.
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set macro_clocks {}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $cell"]] {
    if {[regexp {/(\w+)$} [get_full_name $pin] -> port] && $port in $macro_clock_pins} {
      lappend macro_clocks $pin
    }
  }
}
check [expr {[llength $macro_clocks] > 0}] clocks "[llength $macro_clocks] macro clock pins"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create flop {} macro {}]
  set pins [dict create flop {} macro {}]
  foreach pin [all_registers -clock $name -rise_clock $name -clock_pins] {
    if {[regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} {
      dict lappend pins flop $pin
    }
  }
  foreach pin $macro_clocks {
    if {$name in [lmap found [get_property $pin clocks] {get_name $found}]} {
      dict lappend pins macro $pin
    }
  }
  dict for {kind members} $pins {
    foreach pin $members {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        check 0 clocks "$name: no arrival at [get_full_name $pin]"
        continue
      }
      dict lappend arrivals $kind $arrival
    }
  }
  set every [concat [dict get $arrivals flop] [dict get $arrivals macro]]
  if {[llength [dict get $arrivals flop]] == 0} {
    check 0 clocks "$name: no register clock pin found"
    continue
  }
  foreach kind {flop macro} {
    set values [dict get $arrivals $kind]
    if {[llength $values] > 0} {
      puts [format "figure clock %s %s pins %d arrival min %.1f mean %.1f max %.1f ps" $name $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::max {*}$values]]
    }
  }
  set earliest [tcl::mathfunc::min {*}$every]
  set latest [tcl::mathfunc::max {*}$every]
  check [expr {$latest - $earliest <= $skew_limit_ps}] clocks \
    [format "%s: skew %.1f ps over %d registers and macros, limit %.1f ps" $name [expr {$latest - $earliest}] \
      [llength $every] $skew_limit_ps]
  check [expr {$latest <= $insertion_limit_ps}] clocks \
    [format "%s: insertion delay up to %.1f ps, limit %.1f ps" $name $latest $insertion_limit_ps]
}

if {$failures > 0} {
  puts "FAIL layout figures: $failures findings"
  exit 1
}
puts "pass layout figures"
exit 0
