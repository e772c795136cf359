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
GRADE_CHECKS    := build/own-checks
else ifeq ($(GRADE),1g)
BUILD           := build/pme_1g
CONSTRAINTS_DIR := constraints/1g
GRADE_CONFIG    := signoff/pme_1g.toml
GRADE_CHECKS    := $(BUILD)/own-checks
SDC_SIGNOFF     := build/signoff/pme-1g
HANDOFF_LAYOUT  := $(BUILD)
HANDOFF_RELEASE := 1.2
HANDOFF_GRADE   := 1 GHz
export PME_GRADE := 1g
else
$(error GRADE is '$(GRADE)': the grades are '' (900 MHz) and 1g)
endif
