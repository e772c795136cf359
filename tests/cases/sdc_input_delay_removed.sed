# ============================================================================
# sdc_input_delay_removed.sed : one input port of the func SDC left free
# ============================================================================

# The descriptor valid pin is taken out of both input delays of its group,
# which span a command line and its continuations
/^set_input_delay .* \\$/,/}\]$/{
  s/{desc_valid /{/
  s/ desc_valid\([ }]\)/\1/
}
