# ============================================================================
# sdc_library_unknown.sed : one func SDC command that stops with an error
# ============================================================================

# The drivers' command names a library that is not loaded, so that reading
# stops there and every later line is lost
/^set_driving_cell /s/-lib_cell /-library asap7sc7p5t_INVBUF_LVT_XX_nldm -lib_cell /
