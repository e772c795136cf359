# ============================================================================
# scan_swap.tcl : plain flops become scan flops, synchronizers stay
# ============================================================================

source flow/load.tcl
load_stage floorplan
set folder [stage_dir scan_swap]
file mkdir $folder

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return NULL
}

proc is_single_input {inst} {
  set inputs 0
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1 && ![is_flop $inst] && ![[$inst getMaster] isBlock]}]
}

# Flop inputs reached from a net through buffers and inverters only
proc flop_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[is_flop $inst]} {
        lappend loads $term
      } elseif {[is_single_input $inst]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Reset synchronizers by connection
# ----------------------------------------------------------------------------
set first_stage [dict create]
foreach port $sync_ports {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    fail "reset port $port not found"
  }
  foreach term [flop_loads [$bterm getNet]] {
    dict set first_stage [[$term getInst] getName] $port
  }
}
set second_stage [dict create]
foreach name [dict keys $first_stage] {
  foreach term [flop_loads [output_net [[block] findInst $name]]] {
    if {[[$term getMTerm] getName] eq "D"} {
      dict set second_stage [[$term getInst] getName] [dict get $first_stage $name]
    }
  }
}
if {[dict size $first_stage] < [llength $sync_ports] || [dict size $second_stage] < [llength $sync_ports]} {
  fail "found [dict size $first_stage] first and [dict size $second_stage] second synchronizer stages for $sync_ports"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
set enable_bterm [[block] findBTerm $scan_enable]
if {$enable_bterm eq "NULL"} {
  fail "scan enable port $scan_enable not found"
}
set enable_net [$enable_bterm getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create [block] $scan_enable]
  $enable_bterm connect $enable_net
}

# The scan flop has only QN, so a flop with Q gets an inverter at D
set swapped 0
set inverted 0
set kept {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQ(N?)x(\d)_ASAP7_75t_(\w+)$} $cell -> has_qn drive flavour]} {
    if {[is_flop $inst]} {
      lappend kept "$name $cell"
    }
    continue
  }
  if {[dict exists $first_stage $name] || [dict exists $second_stage $name]} {
    lappend kept "$name $cell"
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net  [[$inst findITerm D] getNet]
  if {$has_qn eq "N"} {
    set out_net [[$inst findITerm QN] getNet]
  } else {
    set out_net [[$inst findITerm Q] getNet]
    set inverter [odb::dbInst_create [block] [[ord::get_db] findMaster INVx2_ASAP7_75t_$flavour] ${name}_scan_inverter]
    set inverted_net [odb::dbNet_create [block] ${name}_scan_data]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    set data_net $inverted_net
    incr inverted
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  [$scan_inst findITerm CLK] connect $clock_net
  [$scan_inst findITerm D]   connect $data_net
  [$scan_inst findITerm QN]  connect $out_net
  [$scan_inst findITerm SE]  connect $enable_net
  incr swapped
}

set report [open $folder/scan_swap.rpt w]
puts $report [format "%-24s %8d" "flops swapped" $swapped]
puts $report [format "%-24s %8d" "inverters at D" $inverted]
puts $report [format "%-24s %8d" "flops kept" [llength $kept]]
foreach name [lsort [dict keys $first_stage]] {
  puts $report [format "%-24s %s %s" "synchronizer first" $name [dict get $first_stage $name]]
}
foreach name [lsort [dict keys $second_stage]] {
  puts $report [format "%-24s %s %s" "synchronizer second" $name [dict get $second_stage $name]]
}
foreach entry $kept {
  puts $report [format "%-24s %s" "kept" $entry]
}
close $report

# A flop kept for another reason than a synchronizer would break the chains
if {[llength $kept] != [dict size $first_stage] + [dict size $second_stage]} {
  fail "[llength $kept] flops kept, of which [expr {[dict size $first_stage] + [dict size $second_stage]}] synchronizer stages: see $folder/scan_swap.rpt"
}

save_stage scan_swap
