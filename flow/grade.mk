# ============================================================================
# grade.mk : folders, constraints and sign-off configuration of each grade
# ============================================================================
# GRADE is empty for the 900 MHz grade (releases 1.0 and 1.1) and 1g for the
# 1 GHz grade. The grade's layout scripts read PME_GRADE (flow/settings.tcl).

GRADE ?=

ifeq ($(GRADE),)
BUILD           := build/pme
CONSTRAINTS_DIR := constraints
GRADE_CONFIG    := signoff/pme.toml
else ifeq ($(GRADE),1g)
BUILD           := build/pme_1g
CONSTRAINTS_DIR := constraints/1g
GRADE_CONFIG    := signoff/pme_1g.toml
export PME_GRADE := 1g
else
$(error GRADE is '$(GRADE)': the grades are '' (900 MHz) and 1g)
endif
