# ============================================================================
# timing.tcl : placed timing of one mode at the slow corner
# ============================================================================

source flow/load.tcl
load_stage place_detail
set mode $::env(MODE)
if {![dict exists $sdc_modes $mode]} {
  fail "no constraints for mode $mode"
}
read_constraints [dict get $sdc_modes $mode]
report_mode_timing $mode [stage_dir place]
