# ============================================================================
# spec_free_arbitration.sed : MMU sends new translations ahead of replays
# ============================================================================

# expect: order: access overtakes|data: read returns a stale value
s/REPLAY_FIRST   : true/REPLAY_FIRST   : false/
