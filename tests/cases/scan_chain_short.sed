# ============================================================================
# scan_chain_short.sed : chain 5 of the routed netlist one flop short
# ============================================================================

# The second flop of chain 5 takes the chain's scan input
/^ *SDFH\w* \\fence\.tag_page\[584\]\$_DFFE_PP_ /,/;$/s/\.SI([^)]*)/.SI(scan_in_5_buffered)/
