# ============================================================================
# bist_mutant_99.sed : mutant 99, drain_last cleared in IDLE
# ============================================================================

# The mutant decodes RUN as 2'd0 for drain_last alone, so the RUN arm's clear
# moves into IDLE and drain_last holds its value through RUN.
/^        IDLE: begin$/a\
\          if (active == '0) begin\
\            drain_last <= 1'b0;\
\          end
/^            drain_last <= 1'b0;$/d
