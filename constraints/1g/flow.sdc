# ============================================================================
# flow.sdc : 1 GHz grade, every mode's paths at the core clock, for synthesis and layout
# ============================================================================

# The test pins are left free, so that the BIST collar paths are built for 1 GHz and scan shift paths
# get hold repair at the core clock. The files of each mode hold the test pins by case analysis.
source constraints/1g/clocks.sdc
source constraints/1g/common.sdc
source constraints/1g/ports.sdc

# Reset arrival for the layout checks
# The layout tool counts an endpoint as constrained only when its start point has an arrival, so the reset
# pins get a zero input delay here. The maximum delay of common.sdc still sets their required time.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n axi_rst_n}]
