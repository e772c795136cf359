# ============================================================================
# no_mark_wait.sed : last mark ignores hits in the pipeline
# ============================================================================

# expect: hit written to a slot that has ended
s/FAULT_NO_MARK_WAIT  : false/FAULT_NO_MARK_WAIT  : true/
