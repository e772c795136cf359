# ============================================================================
# spare_leaves.tcl : clock arrival on the leaves that took spare flops
# ============================================================================

source flow/load.tcl
source eco/procs.tcl
set build_dir $::env(LAYOUT_DIR)
set corner $::env(CORNER)
load_stage final $corner
read_spef [stage_dir final]/$design.spef
read_tree_constraints [dict get $sdc_modes func]

# Leaves named by the spare stage's change list
set leaves [dict create]
foreach line [read_list $::env(SPARE_CHANGES)] {
  if {[lindex $line 0] eq "clock"} {
    dict incr leaves [lindex $line 2]
  }
}
if {[dict size $leaves] == 0} {
  fail "no leaf in $::env(SPARE_CHANGES)"
}

# Rise arrival at every released register clock pin of each leaf; the spare
# flops are left out, so the same pins are read before and after
set fd [open $::env(RESULT) w]
puts $fd [format "%-32s %6s %6s %10s %10s" leaf sinks spares min_ps max_ps]
dict for {name spares} $leaves {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    fail "leaf $name is not in the layout"
  }
  set values {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] ne "CLK" || [string match spare_* [$inst getName]]} {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {![finite $arrival]} {
      fail "no arrival at [$inst getName]/CLK"
    }
    lappend values $arrival
  }
  if {[llength $values] == 0} {
    fail "leaf $name clocks no released register"
  }
  puts $fd [format "%-32s %6d %6d %10.2f %10.2f" $name [llength $values] $spares \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $fd
