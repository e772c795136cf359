# ============================================================================
# grade_1g.tcl : layout settings of the 1 GHz grade, read after settings.tcl
# ============================================================================
# The grade keeps release 1.0's outline, ports, pin shapes and order, and M9
# straps; what differs from the 900 MHz settings is set here.

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------
# A release laid out anew names its own folder
set build_dir         [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/pme_1g"}]
set netlist           [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/pme.v"}]

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set sdc_flow          [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/1g/flow.sdc"}]
set sdc_modes         {func constraints/1g/func.sdc bist constraints/1g/bist.sdc shift constraints/1g/shift.sdc}
set core_period_ps    1000
