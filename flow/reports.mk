# ============================================================================
# reports.mk : hold report of the routed design at the fast corner
# ============================================================================

HOLD_DIR     := $(BUILD)/hold
HOLD_TIMEOUT ?= 600
FLOW_SPEF    := $(BUILD)/final/pme.spef
SIGNOFF_SPEF := build/signoff/pme/parasitics/FF.spef
HOLD_MODES   := func bist shift

# The report takes the routed design and the sign-off run as they stand: their
# files are no prerequisites, so that the report never starts the flow.
.PHONY: hold-report hold-report-fault

# hold_run: $(1) folder, $(2) part, $(3) mode, $(4) SPEF, $(5) further settings
define hold_run
	@rm -rf $(1)
	@mkdir -p $(1)
	@HOLD_DIR=$(1) HOLD_PART=$(2) HOLD_MODE=$(3) HOLD_SPEF=$(4) $(5) timeout $(HOLD_TIMEOUT) \
	  $(PNR) $(PNR_FLAGS) flow/hold_report.tcl > $(1)/hold.log 2>&1 \
	  || { grep -h '^FAIL\|^FLOW-ERROR\|rror' $(1)/hold.log | head -20; echo "FAIL $@: see $(1)/hold.log"; exit 1; }
	@grep -q '^pass hold report' $(1)/hold.log || { echo "FAIL $@: no pass line in $(1)/hold.log"; exit 1; }

endef

# ----------------------------------------------------------------------------
# Report, recovery estimate and its check
# ----------------------------------------------------------------------------
# The report runs with the flow's extraction and again with the sign-off's. A
# hold cell counts as removable where every mode can spare it; since a hold
# path only gains from a cell kept, that list is timed again in every mode.
hold-report: flow/hold_report.tcl
	$(call hold_run,$(HOLD_DIR)/func,report,func,$(FLOW_SPEF),)
	$(call hold_run,$(HOLD_DIR)/func_signoff_spef,report,func,$(SIGNOFF_SPEF),)
	$(foreach mode,$(HOLD_MODES),$(call hold_run,$(HOLD_DIR)/recovery_$(mode),recovery,$(mode),$(FLOW_SPEF),))
	@cat $(foreach mode,$(HOLD_MODES),$(HOLD_DIR)/recovery_$(mode)/removable.txt) | sort | uniq -c \
	  | awk '$$1 == $(words $(HOLD_MODES)) { print $$2 }' > $(HOLD_DIR)/removable.txt
	$(foreach mode,$(HOLD_MODES),$(call hold_run,$(HOLD_DIR)/verify_$(mode),verify,$(mode),$(FLOW_SPEF),\
	  HOLD_REMOVE_LIST=$(HOLD_DIR)/removable.txt))
	@awk 'FNR == 1 { file++ } \
	  file == 1 { listed[$$1] = 1; next } \
	  $$1 in listed { cells[$$4]++; area[$$4] += $$3; total++; total_area += $$3 } \
	  END { \
	    printf "%-16s %7s %10s\n", "feeds", "cells", "area_um2"; \
	    for (class in cells) printf "%-16s %7d %10.2f\n", class, cells[class], area[class] | "sort"; \
	    close("sort"); \
	    printf "%-16s %7d %10.2f\n", "total", total, total_area; \
	  }' $(HOLD_DIR)/removable.txt $(HOLD_DIR)/func/hold_cells.txt > $(HOLD_DIR)/removable.rpt
	@grep -q '^total' $(HOLD_DIR)/removable.rpt || { echo "FAIL $@: no total in $(HOLD_DIR)/removable.rpt"; exit 1; }
	@grep -h '^figure' $(HOLD_DIR)/func/hold.log $(HOLD_DIR)/func_signoff_spef/hold.log
	@grep -h '^figure removable\|^figure verify' $(foreach mode,$(HOLD_MODES),$(HOLD_DIR)/recovery_$(mode)/hold.log \
	  $(HOLD_DIR)/verify_$(mode)/hold.log)
	@echo "figure removable in every mode: $$(awk '/^total/ { print $$2 " cells, " $$3 " um2" }' $(HOLD_DIR)/removable.rpt)"
	@echo "pass $@: reports in $(HOLD_DIR)"

# ----------------------------------------------------------------------------
# Fault cases: the slow libraries against the sign-off's fast-corner slack,
# and every hold cell timed without its delay
# ----------------------------------------------------------------------------
hold-report-fault: flow/hold_report.tcl
	@test -s $(HOLD_DIR)/func/hold_cells.txt || { echo "FAIL $@: run hold-report first"; exit 1; }
	@rm -rf $(HOLD_DIR)/fault_corner $(HOLD_DIR)/fault_recovery
	@mkdir -p $(HOLD_DIR)/fault_corner $(HOLD_DIR)/fault_recovery
	@awk '{ print $$1 }' $(HOLD_DIR)/func/hold_cells.txt > $(HOLD_DIR)/fault_recovery/all_cells.txt
	@if HOLD_DIR=$(HOLD_DIR)/fault_corner HOLD_CORNER=slow timeout $(HOLD_TIMEOUT) \
	  $(PNR) $(PNR_FLAGS) flow/hold_report.tcl > $(HOLD_DIR)/fault_corner/hold.log 2>&1; then \
	  echo "FAIL $@: the report passed at the slow corner, see $(HOLD_DIR)/fault_corner/hold.log"; exit 1; \
	fi
	@grep -h '^FAIL agreement' $(HOLD_DIR)/fault_corner/hold.log || { tail -5 $(HOLD_DIR)/fault_corner/hold.log; \
	  echo "FAIL $@: no agreement finding in $(HOLD_DIR)/fault_corner/hold.log"; exit 1; }
	@if HOLD_DIR=$(HOLD_DIR)/fault_recovery HOLD_PART=verify HOLD_REMOVE_LIST=$(HOLD_DIR)/fault_recovery/all_cells.txt \
	  timeout $(HOLD_TIMEOUT) $(PNR) $(PNR_FLAGS) flow/hold_report.tcl > $(HOLD_DIR)/fault_recovery/hold.log 2>&1; then \
	  echo "FAIL $@: the check passed with every hold cell taken out, see $(HOLD_DIR)/fault_recovery/hold.log"; exit 1; \
	fi
	@grep -h '^FAIL recovery' $(HOLD_DIR)/fault_recovery/hold.log || { tail -5 $(HOLD_DIR)/fault_recovery/hold.log; \
	  echo "FAIL $@: no recovery finding in $(HOLD_DIR)/fault_recovery/hold.log"; exit 1; }
	@echo "pass $@: the report failed on both fault cases, as it must"
