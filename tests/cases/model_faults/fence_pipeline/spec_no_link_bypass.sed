# ============================================================================
# spec_no_link_bypass.sed : append links the tail the replay is reading
# ============================================================================

# expect: link read and written at one address
s/LINK_BYPASS : true/LINK_BYPASS : false/
