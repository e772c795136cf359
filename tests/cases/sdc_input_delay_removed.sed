# ============================================================================
# sdc_input_delay_removed.sed : one input port of the func SDC left free
# ============================================================================

# Both input delays of the descriptor valid pin are dropped
/^set_input_delay .*\[get_ports {desc_valid}\]$/d
