// ============================================================================
// lint.vlt : lint waivers for the RTL
// ============================================================================

`verilator_config

// Scan ports are connected by scan insertion after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/pme.sv" -match "*'scan_en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pme.sv" -match "*'scan_in'*"

// Byte offset inside a 32-bit register
lint_off -rule UNUSEDSIGNAL -file "*rtl/pme_regs.sv" -match "*'s_axi_awaddr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pme_regs.sv" -match "*'s_axi_araddr'*"

// Outputs that a parent does not need
lint_off -rule PINCONNECTEMPTY -file "*rtl/*.sv"
