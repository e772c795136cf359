# ============================================================================
# func.sdc : functional mode
# ============================================================================

source constraints/clocks.sdc

# Functional mode
# The test pins are static in this mode and hold their logic at the functional values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source constraints/common.sdc
source constraints/ports.sdc
