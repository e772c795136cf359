# ============================================================================
# sdc_helper_sourced.sed : raw func constraints that load the sign-off helper
# ============================================================================

/^current_design /a\
source /opt/signoff/sdc.tcl
