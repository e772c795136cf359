# ============================================================================
# last_on_first.sed : last mark on the first replayed header
# ============================================================================

# expect: replay of a page whose hold has ended|release of an entry not held
s/FAULT_LAST_ON_FIRST  : false/FAULT_LAST_ON_FIRST  : true/
