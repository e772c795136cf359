# ============================================================================
# reset_x_no_bvalid_reset.sed : AXI write response register without reset
# ============================================================================

# s_axi_bvalid turns X once the AXI port opens
/^      bvalid_q     <= 1'b0;$/d
