# ============================================================================
# sdc_gate_pin_held.sed : shift mode file that holds the clock gate's enable
# ============================================================================

# The AXI clock gate's functional enable is held at 1 on the pin itself, by
# no port, so that releasing held ports can not free the gate's rising arc
/^set_case_analysis 0 \[get_ports bist_mode\]$/a\
set_case_analysis 1 [get_pins {clk_rst.axi_gate.gate/ENA}]
