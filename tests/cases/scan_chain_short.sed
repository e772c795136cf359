# ============================================================================
# scan_chain_short.sed : a chain of the routed netlist cut short
# ============================================================================

# One flop takes the buffered scan input 5 as its scan input, so the chain
# that holds it, whichever it is after stitching, loses the flops before it
/^ *SDFH\w* \\fence\.tag_page\[584\]\$_DFFE_PP_ /,/;$/s/\.SI([^)]*)/.SI(scan_in_5_buffered)/
