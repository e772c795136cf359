# ============================================================================
# ack_early.sed : MMU reports before old translations enter
# ============================================================================

# expect: ownership: access lands
s/FAULT_ACK_EARLY      : false/FAULT_ACK_EARLY      : true/
