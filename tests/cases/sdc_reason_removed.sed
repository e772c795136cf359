# ============================================================================
# sdc_reason_removed.sed : one exception of common.sdc without its reason
# ============================================================================

# The comment above the hold false path of the resets becomes a blank line,
# so that the line numbers stay as the layout session recorded them
/^# The reset pins have no clock/s/.*//
