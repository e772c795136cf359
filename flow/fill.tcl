# ============================================================================
# fill.tcl : filler cells in every row around the routed cells
# ============================================================================

source flow/load.tcl
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "route_detail"}]
load_stage $routed
set folder [stage_dir fill]
file mkdir $folder

# Filler cells carry only the supply rails. Decap cells are left out because
# their M1 can break the spacing to wires that are already routed.
filler_placement $fill_cells
global_connect
check_supplies
if {[catch {check_placement -verbose -report_file_name $folder/placement.rpt} message]} {
  fail "placement is not legal after fill: $message"
}

# ----------------------------------------------------------------------------
# Every site of every row covered
# ----------------------------------------------------------------------------
set spans [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set gaps 0
set report [open $folder/gaps.rpt w]
foreach row [[block] getRows] {
  set box [$row getBBox]
  set reach [$box xMin]
  if {[dict exists $spans [$box yMin]]} {
    foreach span [lsort -integer -index 0 [dict get $spans [$box yMin]]] {
      lassign $span low high
      if {$high <= [$box xMin] || $low >= [$box xMax]} {
        continue
      }
      if {$low > $reach} {
        puts $report [format "%-16s %10.3f %10.3f %10.3f" [$row getName] [um $reach] [um $low] [um [$box yMin]]]
        incr gaps
      }
      set reach [expr {max($reach, $high)}]
    }
  }
  if {$reach < [$box xMax]} {
    puts $report [format "%-16s %10.3f %10.3f %10.3f" [$row getName] [um $reach] [um [$box xMax]] [um [$box yMin]]]
    incr gaps
  }
}
close $report
if {$gaps > 0} {
  fail "$gaps gaps left in the rows, see $folder/gaps.rpt"
}

save_stage fill
