# ============================================================================
# sdc_port_unmatched.sed : one port name of the func SDC matches nothing
# ============================================================================

# The load of the AXI write response valid names a port with a typo
/^set_load .*\[get_ports {s_axi_bvalid}\]$/s/s_axi_bvalid/s_axi_b_valid/
