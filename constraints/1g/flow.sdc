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

# Scan enable at the core clock: hold only
# scan_en is held at 0 by case analysis in func and bist, the modes timed on core_clk, and switches only in shift,
# whose file times it on scan_clk (10 ns) against the 4 ns budget. Its setup on core_clk belongs to no mode: at
# 1 GHz the 400 ps budget leaves its 11,000-flop tree under 500 ps, which no mode asks for. Hold stays timed, so
# that the shift paths get hold repair at the core clock.
set_false_path -setup -from [get_ports scan_en]
