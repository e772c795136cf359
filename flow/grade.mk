# ============================================================================
# grade.mk : folders, constraints and sign-off configuration of each grade
# ============================================================================
# GRADE is empty for the 900 MHz grade (releases 1.0 and 1.1) and 1g for the
# 1 GHz grade. The grade's layout scripts read PME_GRADE (flow/settings.tcl).

GRADE   ?=

ifeq ($(GRADE),)
BUILD           := build/pme
CONSTRAINTS_DIR := constraints
GRADE_CONFIG    := signoff/pme.toml
GRADE_CHECKS    := build/own-checks
GRADE_RELEASED  := build/pme_eco
HANDOFF_GRADE   := 900 MHz
PAUSE_BUILD     := build/pme_pause
PAUSE_CONFIG    := signoff/pme_pause.toml
PAUSE_EXCEPT    := signoff/pme_pause.except.toml
PAUSE_SIGNOFF   := build/signoff/pme-pause
SPARE_BUILD     := build/pme_spare
SPARE_CONFIG    := signoff/pme_spare.toml
SPARE_EXCEPT    := signoff/pme_spare.except.toml
SPARE_SIGNOFF   := build/signoff/pme-spare
REPAIR_RUN      := build/pme_repair
REPAIR_BUILD    := build/pme_repair_spare
REPAIR_CONFIG   := signoff/pme_repair.toml
REPAIR_SIGNOFF  := build/signoff/pme-repair
else ifeq ($(GRADE),1g)
BUILD           := build/pme_1g
CONSTRAINTS_DIR := constraints/1g
GRADE_CONFIG    := signoff/pme_1g.toml
GRADE_CHECKS    := $(BUILD)/own-checks
SDC_SIGNOFF     := build/signoff/pme-1g
GRADE_RELEASED  := $(BUILD)
HANDOFF_GRADE   := 1 GHz
PAUSE_BUILD     := build/pme_1g_pause
PAUSE_CONFIG    := signoff/pme_1g_pause.toml
PAUSE_EXCEPT    := signoff/pme_1g_pause.except.toml
PAUSE_SIGNOFF   := build/signoff/pme-1g-pause
SPARE_BUILD     := build/pme_1g_spare
SPARE_CONFIG    := signoff/pme_1g_spare.toml
SPARE_EXCEPT    := signoff/pme_1g_spare.except.toml
SPARE_SIGNOFF   := build/signoff/pme-1g-spare
REPAIR_RUN      := build/pme_1g_repair
REPAIR_BUILD    := build/pme_1g_repair_spare
REPAIR_CONFIG   := signoff/pme_1g_repair.toml
REPAIR_SIGNOFF  := build/signoff/pme-1g-repair
export PME_GRADE := 1g
else
$(error GRADE is '$(GRADE)': the grades are '' (900 MHz) and 1g)
endif

# The hand-off takes release 1.5's layout of the grade, the repaired RTL's new
# layout with the spare cells, unless RELEASE names an earlier one: 1.4 the
# spare cells' on the pause ECO's layout, 1.3 the pause ECO's layout, 1.2 the
# layout released before it (release 1.1's for the 900 MHz grade, which release
# 1.2 holds unchanged)
RELEASE ?= 1.5
ifeq ($(RELEASE),1.5)
HANDOFF_LAYOUT    := $(REPAIR_BUILD)
HANDOFF_CHAIN_MAP := $(REPAIR_BUILD)/scan_stitch/chains.map
HANDOFF_SPARES    := spare_
HANDOFF_SDC_MODES := SDC_MODE_shift=$(CONSTRAINTS_DIR)/repair/shift.sdc
else ifeq ($(RELEASE),1.4)
HANDOFF_LAYOUT    := $(SPARE_BUILD)
HANDOFF_CHAIN_MAP := $(SPARE_BUILD)/scan_stitch/chains.map
HANDOFF_SPARES    := spare_
else ifeq ($(RELEASE),1.3)
HANDOFF_LAYOUT    := $(PAUSE_BUILD)
HANDOFF_CHAIN_MAP := $(PAUSE_BUILD)/scan_stitch/chains.map
else ifeq ($(RELEASE),1.2)
HANDOFF_LAYOUT    := $(GRADE_RELEASED)
HANDOFF_CHAIN_MAP := $(BUILD)/scan_stitch/chains.map
else
$(error RELEASE is '$(RELEASE)': the packages are those of releases 1.5, 1.4, 1.3 and 1.2)
endif
HANDOFF_RELEASE := $(RELEASE)
