# ============================================================================
# sdc_library_unknown.sed : one func SDC command that stops with an error
# ============================================================================

# The driver of the descriptor valid pin names a library that is not loaded,
# so that reading stops there and every later line is lost
/^set_driving_cell .*\[get_ports {desc_valid}\]$/s/-lib_cell /-library asap7sc7p5t_INVBUF_LVT_XX_nldm -lib_cell /
