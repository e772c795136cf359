# ============================================================================
# reserve_below_depth.sed : reserve one below the pipeline depth
# ============================================================================

# expect: hit with no free held entry
s/RESERVE  : 2/RESERVE  : 1/
s/MISSQ    : 3/MISSQ    : 4/
