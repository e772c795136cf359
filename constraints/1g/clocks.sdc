# ============================================================================
# clocks.sdc : core and AXI clocks of the 1 GHz grade, functional and BIST modes
# ============================================================================

# Core clock, 1 GHz
create_clock -name core_clk -period 1000 [get_ports core_clk]

# AXI clock, 500 MHz
# The chip raises axi_clk_phase in the core cycle before each AXI edge, so the AXI clock gate passes
# core edges 1 and 5 and the fall between. The design holds exactly one clock gate, found by its output pin.
set axi_gate_output [get_pins -hierarchical */GCLK]
if {[llength $axi_gate_output] != 1} {
  error "expected one clock gate output, found [llength $axi_gate_output]"
}
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} $axi_gate_output
