# ============================================================================
# sdc_label_removed.sed : one port group of ports.sdc without its label
# ============================================================================

# The label above the descriptor port budget becomes a blank line, so that the
# line numbers stay as the layout session recorded them
/^# Descriptor port, east edge$/s/.*//
