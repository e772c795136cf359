# ============================================================================
# bist_mutant_drain_set.sed : drain_last set on entry to DRAIN
# ============================================================================

# DRAIN lasts one cycle, so the last read's error misses bist_fail
s/^            drain_last <= 1'b0;$/            drain_last <= 1'b1;/
