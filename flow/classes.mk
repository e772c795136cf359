# ============================================================================
# classes.mk : endpoints of a routed layout by path class, every mode
# ============================================================================
# Setup at SS and hold at FF, each mode and check in a session of its own, on
# the layout's flow extraction. CLASS_LAYOUT names the layout's folder and
# CLASS_CONSTRAINTS the mode files; by default the grade's own, and a release
# whose mode file differs names it in SDC_MODE_<mode>, as sdc.mk reads it. The
# grade's first record is release 1.1's routed layout timed with the 1 GHz
# grade's constraints: make classes-first. The layout is named by its absolute path,
# which no rule makes, so that these sessions never start a layout's stages.

CLASS_LAYOUT      ?= $(BUILD)
CLASS_CONSTRAINTS ?= $(CONSTRAINTS_DIR)
CLASS_DIR         ?= $(CLASS_LAYOUT)/classes
CLASS_SETUP_LIMIT := 200
CLASS_HOLD_LIMIT  := 40
CLASS_RUNS        := $(foreach mode,func bist shift,$(mode)_setup $(mode)_hold)

.PHONY: classes classes-first classes-fault

class_mode   = $(firstword $(subst _, ,$(1)))
class_check  = $(lastword $(subst _, ,$(1)))
class_corner = $(if $(filter setup,$(call class_check,$(1))),slow,fast)
class_limit  = $(if $(filter setup,$(call class_check,$(1))),$(CLASS_SETUP_LIMIT),$(CLASS_HOLD_LIMIT))

$(CLASS_DIR)/%.txt: flow/endpoints.tcl $(COMMON) $(abspath $(CLASS_LAYOUT)/final/pme.odb $(CLASS_LAYOUT)/final/pme.spef)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(CLASS_LAYOUT) MODE_SDC=$(or $(SDC_MODE_$(call class_mode,$*)),$(CLASS_CONSTRAINTS)/$(call class_mode,$*).sdc) CORNER=$(call class_corner,$*) \
	  CHECK=$(call class_check,$*) SLACK_MAX=$(call class_limit,$*) RESULT=$@ \
	  $(PNR) $(PNR_FLAGS) flow/endpoints.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

$(CLASS_DIR)/classes.rpt: $(foreach run,$(CLASS_RUNS),$(CLASS_DIR)/$(run).txt) flow/path_classes.py
	{ $(PYTHON) flow/path_classes.py --limit $(CLASS_SETUP_LIMIT) \
	    $(foreach mode,func bist shift,$(mode)=$(CLASS_DIR)/$(mode)_setup.txt) \
	  && $(PYTHON) flow/path_classes.py --limit $(CLASS_HOLD_LIMIT) \
	    $(foreach mode,func bist shift,$(mode)=$(CLASS_DIR)/$(mode)_hold.txt); } > $@.tmp
	mv $@.tmp $@

classes: $(CLASS_DIR)/classes.rpt
	@cat $<

classes-first:
	$(MAKE) --no-print-directory classes GRADE=1g CLASS_LAYOUT=build/pme_eco CLASS_DIR=build/pme_1g/first

# The grouping must fail on a list that lost one endpoint under zero
classes-fault: $(CLASS_DIR)/classes.rpt
	@mkdir -p $(CLASS_DIR)/fault
	@awk '/^path -/ && !done { done = 1; next } { print }' $(CLASS_DIR)/func_setup.txt > $(CLASS_DIR)/fault/func_setup.txt
	@if cmp -s $(CLASS_DIR)/func_setup.txt $(CLASS_DIR)/fault/func_setup.txt; then \
	  echo "FAIL $@: no endpoint under zero to remove"; exit 1; fi
	@if $(PYTHON) flow/path_classes.py --limit $(CLASS_SETUP_LIMIT) func=$(CLASS_DIR)/fault/func_setup.txt \
	  > $(CLASS_DIR)/fault/classes.log 2>&1; then echo "FAIL $@: the grouping passed a list short of one endpoint"; exit 1; fi
	@grep -q '^FAIL path_classes: .* lists [0-9]* endpoints under zero, its summary' $(CLASS_DIR)/fault/classes.log \
	  || { cat $(CLASS_DIR)/fault/classes.log; exit 1; }
	@echo "pass $@: the grouping failed on a list short of one endpoint, as it must"
