# ============================================================================
# no_abort.sed : no abort request after a core reset
# ============================================================================

# expect: deadlock
s/FAULT_NO_ABORT       : false/FAULT_NO_ABORT       : true/
