# ============================================================================
# flow.sdc : every mode's paths at the core clock, for synthesis and layout
# ============================================================================

# The test pins are left free, so that the BIST collar paths are built for 900 MHz and scan shift paths
# get hold repair. The files of each mode hold the test pins by case analysis for sign-off.
source constraints/clocks.sdc
source constraints/common.sdc
source constraints/ports.sdc

# Static test pins
# The test pins hold one value through each mode and change only between modes, so their own paths never
# switch at speed. The mode files hold them by case analysis instead.
set_false_path -from [get_ports {test_mode scan_en bist_mode}]
