# ============================================================================
# reset_with_access_waiting.sed : core reset while a translation waits for acc_in
# ============================================================================

# expect: data: 
s/RESET_ANYTIME  : false/RESET_ANYTIME  : true/
