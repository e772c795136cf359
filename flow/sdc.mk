# ============================================================================
# sdc.mk : standalone constraints of each mode and their read-back
# ============================================================================

SDC_DIR     := $(BUILD)/sdc
SDC_MODES   := func shift bist
SDC_CORNERS := SS FF TT
SDC_FILES   := $(foreach mode,$(SDC_MODES),$(SDC_DIR)/pme_$(mode).sdc)
SDC_CHECKS  := $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(mode)_$(corner)))
STA         ?= sta
TCLSH       ?= tclsh
SDC_TIMEOUT ?= 1800
SDC_SIGNOFF ?= build/signoff/pme
SDC_STA      = BUILD_DIR=$(BUILD) SDC_SIGNOFF=$(SDC_SIGNOFF) timeout $(SDC_TIMEOUT) $(STA) -no_init -no_splash \
               -threads $(THREADS) -exit flow/sdc_readback.tcl

# The routed design is named by its absolute path, which no rule makes: a newer
# database reruns these sessions, a missing one stops make, and make never
# rebuilds it.
SDC_ROUTED  := $(abspath $(BUILD)/final/pme.odb $(BUILD)/final/pme.spef)
SDC_NETLIST := $(abspath $(BUILD)/final/pme.v $(BUILD)/final/pme.spef)

.SECONDEXPANSION:
.PHONY: sdc sdc-check sdc-check-fault sdc-compare sdc-fault-input-delay sdc-fault-port sdc-fault-error \
	sdc-fault-reason sdc-fault-source sdc-fault-label sdc-fault-gate sdc-fault-gate-pin
.NOTPARALLEL: sdc sdc-check-fault $(SDC_DIR)/slack.rpt $(SDC_DIR)/compare.rpt
.SECONDARY: $(foreach mode,$(SDC_MODES),$(SDC_DIR)/work/$(mode)/raw.sdc)

# ----------------------------------------------------------------------------
# Constraints as written by the layout session, then with sections and reasons
# ----------------------------------------------------------------------------
# A release whose mode file differs from the grade's names it in SDC_MODE_<mode>
$(SDC_DIR)/work/%/raw.sdc: flow/sdc_write.tcl $(COMMON) $(CONSTRAINTS) $$(SDC_MODE_$$*) $(SDC_ROUTED)
	@mkdir -p $(@D)
	MODE=$* BUILD_DIR=$(BUILD) $(if $(SDC_MODE_$*),MODE_SDC=$(SDC_MODE_$*) SDC_WORK=$(@D)) \
		$(PNR) $(PNR_FLAGS) flow/sdc_write.tcl > $(@D)/write.log 2>&1 || { tail -5 $(@D)/write.log; exit 1; }

$(SDC_DIR)/pme_%.sdc: $(SDC_DIR)/work/%/raw.sdc flow/sdc_compose.tcl
	$(TCLSH) flow/sdc_compose.tcl $* $(SDC_DIR)/work/$* $@

sdc: $(SDC_FILES)

# ----------------------------------------------------------------------------
# Read-back in OpenSTA, one mode and corner a session
# ----------------------------------------------------------------------------
sdc_mode = $(firstword $(subst _, ,$(1)))

$(SDC_DIR)/check/%.row: $(SDC_DIR)/pme_$$(call sdc_mode,$$*).sdc flow/sdc_readback.tcl flow/settings.tcl $(SDC_NETLIST)
	@mkdir -p $(@D)
	@rm -f $@
	MODE=$(call sdc_mode,$*) CORNER=$(lastword $(subst _, ,$*)) RESULT=$@ $(SDC_STA) > $(@D)/$*.log 2>&1 \
		|| { grep -h '^FAIL\|^  \|rror' $(@D)/$*.log | head -40; exit 1; }
	@grep -h '^figure sdc\|^pass' $(@D)/$*.log

SDC_HEADER = printf '%-6s %-6s %10s %10s %14s %14s\n' mode corner setup_ns hold_ns signoff_setup signoff_hold

$(SDC_DIR)/slack.rpt: $(foreach check,$(SDC_CHECKS),$(SDC_DIR)/check/$(check).row)
	@{ $(SDC_HEADER); cat $^; } > $@

sdc-check: $(SDC_DIR)/slack.rpt
	@cat $<

# The same read-back on the sign-off run's own parasitics, for comparison
$(SDC_DIR)/compare/%.row: $(SDC_DIR)/pme_$$(call sdc_mode,$$*).sdc flow/sdc_readback.tcl flow/settings.tcl \
		$$(abspath $(SDC_SIGNOFF)/parasitics/$$(lastword $$(subst _, ,$$*)).spef)
	@mkdir -p $(@D)
	@rm -f $@
	MODE=$(call sdc_mode,$*) CORNER=$(lastword $(subst _, ,$*)) RESULT=$@ \
		SPEF_FILE=$(SDC_SIGNOFF)/parasitics/$(lastword $(subst _, ,$*)).spef $(SDC_STA) > $(@D)/$*.log 2>&1 \
		|| { grep -h '^FAIL\|^  \|rror' $(@D)/$*.log | head -40; exit 1; }
	@grep -h '^figure sdc\|^pass' $(@D)/$*.log

$(SDC_DIR)/compare.rpt: $(foreach check,$(SDC_CHECKS),$(SDC_DIR)/compare/$(check).row)
	@{ $(SDC_HEADER); cat $^; } > $@

sdc-compare: $(SDC_DIR)/compare.rpt
	@cat $<

# ----------------------------------------------------------------------------
# Fault cases: the read-back and the generator must fail on each
# ----------------------------------------------------------------------------
SDC_FAULT_DIR := $(SDC_DIR)/fault

# sdc_patch: $(1) sed case, $(2) source, $(3) copy
define sdc_patch
	@mkdir -p $(dir $(3))
	@sed -f $(1) $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "FAIL $@: $(1) changes nothing in $(2)"; exit 1; fi
endef

# sdc_expect_failure: $(1) log, $(2) command, $(3) line the failure must print
define sdc_expect_failure
	@rm -f $(1)
	@if $(2) > $(1) 2>&1; then echo "FAIL $@: the check passed its fault case, see $(1)"; exit 1; fi
	@grep -q '$(3)' $(1) || { tail -20 $(1); echo "FAIL $@: no line '$(3)' in $(1)"; exit 1; }
	@echo "pass $@: failed as it must"; grep -h '^FAIL' $(1) | head -5
endef

sdc-fault-input-delay: $(SDC_DIR)/pme_func.sdc tests/cases/sdc_input_delay_removed.sed flow/sdc_readback.tcl
	$(call sdc_patch,tests/cases/sdc_input_delay_removed.sed,$<,$(SDC_FAULT_DIR)/input_delay/pme_func.sdc)
	$(call sdc_expect_failure,$(SDC_FAULT_DIR)/input_delay/readback.log,\
	  MODE=func CORNER=SS SDC_FILE=$(SDC_FAULT_DIR)/input_delay/pme_func.sdc RESULT=$(SDC_FAULT_DIR)/input_delay/func_SS.row \
	  $(SDC_STA),^FAIL sdc readback func SS: check_setup findings)

sdc-fault-port: $(SDC_DIR)/pme_func.sdc tests/cases/sdc_port_unmatched.sed flow/sdc_readback.tcl
	$(call sdc_patch,tests/cases/sdc_port_unmatched.sed,$<,$(SDC_FAULT_DIR)/port/pme_func.sdc)
	$(call sdc_expect_failure,$(SDC_FAULT_DIR)/port/readback.log,\
	  MODE=func CORNER=SS SDC_FILE=$(SDC_FAULT_DIR)/port/pme_func.sdc RESULT=$(SDC_FAULT_DIR)/port/func_SS.row \
	  $(SDC_STA),^FAIL sdc readback func SS: read_sdc .* printed)

sdc-fault-error: $(SDC_DIR)/pme_func.sdc tests/cases/sdc_library_unknown.sed flow/sdc_readback.tcl
	$(call sdc_patch,tests/cases/sdc_library_unknown.sed,$<,$(SDC_FAULT_DIR)/error/pme_func.sdc)
	$(call sdc_expect_failure,$(SDC_FAULT_DIR)/error/readback.log,\
	  MODE=func CORNER=SS SDC_FILE=$(SDC_FAULT_DIR)/error/pme_func.sdc RESULT=$(SDC_FAULT_DIR)/error/func_SS.row \
	  $(SDC_STA),^FAIL sdc readback func SS: read_sdc .*Error)

# sdc_source_fault: $(1) folder, $(2) sed case, $(3) mode file, $(4) line the failure must print. The func
# constraints are composed again from copies of the grade's mode files, one of them patched.
define sdc_source_fault
	@rm -rf $(SDC_FAULT_DIR)/$(1)
	@mkdir -p $(SDC_FAULT_DIR)/$(1)/$(CONSTRAINTS_DIR)
	@cp $(CONSTRAINTS_DIR)/*.sdc $(SDC_FAULT_DIR)/$(1)/$(CONSTRAINTS_DIR)/
	$(call sdc_patch,$(2),$(3),$(SDC_FAULT_DIR)/$(1)/$(3))
	$(call sdc_expect_failure,$(SDC_FAULT_DIR)/$(1)/compose.log,\
	  SDC_SOURCES=$(SDC_FAULT_DIR)/$(1) $(TCLSH) flow/sdc_compose.tcl func $(SDC_DIR)/work/func \
	  $(SDC_FAULT_DIR)/$(1)/pme_func.sdc,$(4))
endef

# The reason of one exception is removed
sdc-fault-reason: $(SDC_DIR)/work/func/raw.sdc tests/cases/sdc_reason_removed.sed flow/sdc_compose.tcl
	$(call sdc_source_fault,reason,tests/cases/sdc_reason_removed.sed,$(CONSTRAINTS_DIR)/common.sdc,exception without a written reason)

# The label of one port group is removed
sdc-fault-label: $(SDC_DIR)/work/func/raw.sdc tests/cases/sdc_label_removed.sed flow/sdc_compose.tcl
	$(call sdc_source_fault,label,tests/cases/sdc_label_removed.sed,$(CONSTRAINTS_DIR)/ports.sdc,port group without a label)

sdc-fault-source: $(SDC_DIR)/work/func/raw.sdc tests/cases/sdc_helper_sourced.sed flow/sdc_compose.tcl
	@rm -rf $(SDC_FAULT_DIR)/sourced
	@mkdir -p $(SDC_FAULT_DIR)/sourced
	@cp $(SDC_DIR)/work/func/record.txt $(SDC_FAULT_DIR)/sourced/
	$(call sdc_patch,tests/cases/sdc_helper_sourced.sed,$<,$(SDC_FAULT_DIR)/sourced/raw.sdc)
	$(call sdc_expect_failure,$(SDC_FAULT_DIR)/sourced/compose.log,\
	  $(TCLSH) flow/sdc_compose.tcl func $(SDC_FAULT_DIR)/sourced $(SDC_FAULT_DIR)/sourced/pme_func.sdc,names the path /opt)

# The shift constraints hold test_mode at 1 again, as the mode files do
sdc-fault-gate: $(SDC_DIR)/pme_shift.sdc tests/cases/sdc_gate_test_held.sed flow/sdc_readback.tcl
	$(call sdc_patch,tests/cases/sdc_gate_test_held.sed,$<,$(SDC_FAULT_DIR)/gate/pme_shift.sdc)
	$(call sdc_expect_failure,$(SDC_FAULT_DIR)/gate/readback.log,\
	  MODE=shift CORNER=SS SDC_FILE=$(SDC_FAULT_DIR)/gate/pme_shift.sdc RESULT=$(SDC_FAULT_DIR)/gate/shift_SS.row \
	  $(SDC_STA),^FAIL sdc readback shift SS: .*registers unclocked or untimed: [1-9])

# The shift mode file holds the gate's enable pin at 1, which no released port
# frees: the writer must stop rather than write constraints that time nothing
# behind the gate
sdc-fault-gate-pin: tests/cases/sdc_gate_pin_held.sed flow/sdc_write.tcl $(COMMON) $(CONSTRAINTS) $(SDC_ROUTED)
	@rm -rf $(SDC_FAULT_DIR)/gate_pin
	$(call sdc_patch,tests/cases/sdc_gate_pin_held.sed,$(or $(SDC_MODE_shift),$(CONSTRAINTS_DIR)/shift.sdc),$(SDC_FAULT_DIR)/gate_pin/shift.sdc)
	$(call sdc_expect_failure,$(SDC_FAULT_DIR)/gate_pin/write.log,\
	  MODE=shift BUILD_DIR=$(BUILD) MODE_SDC=$(SDC_FAULT_DIR)/gate_pin/shift.sdc SDC_WORK=$(SDC_FAULT_DIR)/gate_pin/work \
	  $(PNR) $(PNR_FLAGS) flow/sdc_write.tcl,^FLOW-ERROR: clock gate pin .*/ENA stays at 1)

sdc-check-fault: sdc-fault-input-delay sdc-fault-port sdc-fault-error sdc-fault-reason sdc-fault-source \
	sdc-fault-label sdc-fault-gate sdc-fault-gate-pin
	@echo "sdc-check-fault passed: every fault case failed"
