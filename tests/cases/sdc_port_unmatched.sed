# ============================================================================
# sdc_port_unmatched.sed : one port name of the func SDC matches nothing
# ============================================================================

# The loads' command names the AXI write response valid with a typo
/^set_load /,/}\]$/s/ s_axi_bvalid / s_axi_b_valid /
