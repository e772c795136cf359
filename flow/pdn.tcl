# ============================================================================
# pdn.tcl : rails, M8 and M9 mesh, M5 straps over macros
# ============================================================================

source flow/load.tcl
load_stage scan_swap
set folder [stage_dir pdn]
file mkdir $folder

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins


# M9 pairs at a regular pitch, and one more in every stretch of rows between
# macros that the regular pairs miss, such as a pin channel
set core     [[block] getCoreArea]
set core_x0  [um [$core xMin]]
set core_x1  [um [$core xMax]]
set pair     [expr {2 * $m9_width + $m9_gap}]
set regular  {}
for {set x [expr {$core_x0 + $m9_offset}]} {$x + $pair <= $core_x1} {set x [expr {$x + $m9_pitch}]} {
  lappend regular $x
}
set stretches {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend stretches [list [um [$box xMin]] [um [$box xMax]]]
}
set extra {}
foreach stretch [lsort -unique $stretches] {
  lassign $stretch low high
  set covered 0
  foreach x $regular {
    if {$x >= $low && $x + $pair <= $high} {
      set covered 1
    }
  }
  if {$covered} {
    continue
  }
  if {$high - $low < $pair + 2 * $m9_gap} {
    fail "rows from $low to $high um are too narrow for a strap pair"
  }
  set x [snap [expr {($low + $high - $pair) / 2.0}] $core_x0 $site_width]
  if {$x ni $extra} {
    lappend extra $x
  }
}
set straps $extra
foreach x $regular {
  set clear 1
  foreach y $extra {
    if {abs($x - $y) < $pair + $m9_gap} {
      set clear 0
    }
  }
  if {$clear} {
    lappend straps $x
  }
}

# A pair centred over every macro, so that its M8 straps reach M9; a regular
# pair that merely crosses a macro left its M8 cut off in this floorplan
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [snap [expr {([um [$box xMin]] + [um [$box xMax]] - $pair) / 2.0}] $core_x0 $site_width]
  set kept {}
  foreach y $straps {
    if {abs($x - $y) >= $pair + 2 * $m9_gap} {
      lappend kept $y
    }
  }
  set straps [concat $kept [list $x]]
}

foreach x [lsort -real $straps] {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_gap -pitch [expr {$core_x1 - $core_x0}] \
    -offset [expr {$x - $core_x0}] -number_of_straps 1
}

# Stacks through M5 to M7 keep their pads under those layers' width limits
# (0.48 and 0.64 um) and off the even multiples of their least width that the
# deck bars, so a via has at most four cuts a row
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch_stack -max_rows $stack_cuts -max_columns $stack_cuts

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters "^[$master getName]\$"
    }
  }
}
define_pdn_grid -name macros -macro -cells $macro_masters -halo [list $halo $halo] \
  -voltage_domains CORE -grid_over_boundary

# M8 stays over the macros: along the rails it would block the M9 stacks to
# the rails beside it
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset $macro_m5_offset
add_pdn_stripe -grid macros -layer M8 -width $macro_m8_width -pitch $macro_m8_pitch -offset $macro_m8_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch $cut_pitch_stack -max_rows $stack_cuts -max_columns $stack_cuts
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $folder/$net.grid.rpt} message]} {
    fail "grid of $net is not whole: $message"
  }
}
check_supplies

save_stage pdn
