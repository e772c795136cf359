# ============================================================================
# no_first_jump.sed : new page waits behind an older list
# ============================================================================

# expect: first header later than the replay latency
s/FAULT_NO_FIRST_JUMP : false/FAULT_NO_FIRST_JUMP : true/
