# ============================================================================
# ports.sdc : port budgets of the 1 GHz grade, functional and BIST modes
# ============================================================================

set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# Access ports, west edge
set_port_budget $core_outside 450 {acc_in_* acc_out_*}

# MMU ports, west edge
set_port_budget $core_outside 500 {mmu_*}

# Tier A, local fabric, south edge
set_port_budget $core_outside 400 {tiera_*}

# Tier B, host and peer link, north edge
set_port_budget $core_outside 550 {tierb_*}

# Descriptor port, east edge
set_port_budget $core_outside 400 {desc_*}

# AXI4-Lite registers, east edge
set_port_budget $axi_outside 1000 {s_axi_*}

# Clock phase and test pins, east edge
# The phase drives the AXI clock gate's enable directly, so the gate's setup check times it.
set_port_budget $core_outside 400 {axi_clk_phase test_mode scan_en scan_in* scan_out* bist_*}
