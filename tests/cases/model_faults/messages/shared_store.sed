# ============================================================================
# shared_store.sed : MMU replay storage shared with acc_in path
# ============================================================================

# expect: deadlock
s/FAULT_SHARED_STORE   : false/FAULT_SHARED_STORE   : true/
s/MMU_OUT      : 2/MMU_OUT      : 1/
