# ============================================================================
# no_drain.sed : copy starts without the drain
# ============================================================================

# expect: ownership: access lands
s/FAULT_NO_DRAIN       : false/FAULT_NO_DRAIN       : true/
