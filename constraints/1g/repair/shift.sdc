# ============================================================================
# shift.sdc : 1 GHz grade, scan shift and capture, scan_en timed
# ============================================================================

# Scan clock, 100 MHz, on the core clock pin
create_clock -name scan_clk -period 10000 [get_ports core_clk]

# Scan shift and capture
# test_mode and bist_mode are static in this mode: every flop is clocked, the AXI clock gate passes every
# edge, and the collars select the functional side. scan_en is left free, because the capture protocol
# changes it with the clock stopped. Its paths to the scan enables are timed on scan_clk against the port
# budget below, and the capture paths at the scan clock's period.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_mode]

source constraints/1g/common.sdc

# Every port but the clock and the resets
set scan_outside [at_mean_arrival scan_clk]
set_port_budget $scan_outside 4000 {acc_* mmu_* tiera_* tierb_* desc_* s_axi_* axi_clk_phase test_mode scan_en scan_in* scan_out* bist_*}
