# ============================================================================
# spec_copy_after_ack.sed : copy waits for the full invalidate acknowledgement
# ============================================================================

# expect: deadlock
s/SPLIT_ACK      : true/SPLIT_ACK      : false/
