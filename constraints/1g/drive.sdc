# ============================================================================
# drive.sdc : drivers and loads at the pins, 1 GHz grade (the same as the 900 MHz grade's)
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
