# ============================================================================
# common.sdc : margins, derates, drive, load and resets of every mode of the 1 GHz grade
# ============================================================================

# Clock margins
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their delays take a 10% derate.
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Drive and load at the pins
source constraints/1g/drive.sdc

# Asynchronous resets
# Each reset pin changes at any time and feeds only the first stage of its domain's two-flop synchronizer.
# The wire is bounded by the internal time of an east-edge input (1000 - 400 - 30 ps), and has no hold check.
set reset_ports [get_ports {core_rst_n axi_rst_n}]
set_max_delay 570 -ignore_clock_latency -from $reset_ports
# The reset pins have no clock, so hold at the synchronizer is not defined.
set_false_path -hold -from $reset_ports

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc set_port_budget {outside budget names} {
  set inputs [get_ports $names -filter "direction == input"]
  set outputs [get_ports $names -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}
