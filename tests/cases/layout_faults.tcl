# ============================================================================
# layout_faults.tcl : routed design edited to miss four layout targets
# ============================================================================

set block [ord::get_db_block]
set database [ord::get_db]

# Logic for 3,000 um2 more, unplaced
set master [$database findMaster BUFx16f_ASAP7_75t_R]
set added 0.0
set units [$block getDbUnitsPerMicron]
set each [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
for {set index 0} {$added < 3000.0} {incr index} {
  odb::dbInst_create $block $master extra_logic_$index
  set added [expr {$added + $each}]
}

# Two of every five RVT logic cells become SLVT
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_R$} $name -> base] || [string match SDFH* $name] || [string match TAP* $name]} {
    continue
  }
  incr count
  set fast [$database findMaster ${base}_ASAP7_75t_SL]
  if {$count % 5 < 2 && $fast ne "NULL"} {
    $inst swapMaster $fast
  }
}

# The first flop of chain 5 loses its scan input
# Repair may have put buffers between the port buffer and the flop, so the
# scan input is followed through buffers to the first SI pin.
set net [[[$block findInst scan_in_5_port_buffer] findITerm Y] getNet]
set cut 0
while {!$cut && $net ne "NULL"} {
  set next "NULL"
  foreach term [$net getITerms] {
    set pin [[$term getMTerm] getName]
    if {$pin eq "SI"} {
      $term disconnect
      set cut 1
      break
    }
    if {$pin eq "A" && [string match BUF* [[[$term getInst] getMaster] getName]]} {
      set next [[[$term getInst] findITerm Y] getNet]
    }
  }
  set net $next
}
if {!$cut} {
  error "no scan input of chain 5 found to cut"
}

# One register clocked from the clock pin, ahead of the tree
set root [[$block findBTerm core_clk] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set clock_term [$inst findITerm CLK]
    $clock_term disconnect
    $clock_term connect $root
    break
  }
}
