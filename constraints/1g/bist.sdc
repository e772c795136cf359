# ============================================================================
# bist.sdc : 1 GHz grade, at-speed memory BIST mode
# ============================================================================

source constraints/1g/clocks.sdc

# BIST mode
# The test pins are static in this mode: every collar selects the BIST controller, and scan is off.
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/1g/common.sdc
source constraints/1g/ports.sdc
