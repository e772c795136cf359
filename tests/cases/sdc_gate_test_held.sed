# ============================================================================
# sdc_gate_test_held.sed : shift SDC that holds the clock gate's test pin
# ============================================================================

# test_mode is held at 1 as in the mode files, which keeps every rising edge
# from the registers behind the AXI clock gate
/^set_case_analysis 0 \[get_ports {bist_mode}\]$/a\
set_case_analysis 1 [get_ports {test_mode}]
