# ============================================================================
# func.sdc : 1 GHz grade, functional mode
# ============================================================================

source constraints/1g/clocks.sdc

# Functional mode
# The test pins are static in this mode and hold their logic at the functional values.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source constraints/1g/common.sdc
source constraints/1g/ports.sdc
