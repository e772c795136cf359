# ============================================================================
# checks.mk : own checks of the routed design and their fault cases
# ============================================================================

include tools/sim.mk

CHECKS_DIR   ?= $(GRADE_CHECKS)
FINAL_DIR    := $(BUILD)/final
CHAIN_MAP    := $(BUILD)/scan_stitch/chains.map
MACRO_MODELS := tb/pme_fault_pkg.sv tb/fakeregfile_128x64.sv tb/fakeram_256x64.sv
RTL_FILES    := $(SYNTH_RTL)

# Slow-corner Liberty of the three thresholds, for the cell models
MODEL_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MODEL_LIBS    := $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(MODEL_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
CLOCK_GATE    := ICGx1_ASAP7_75t_R

# The checks take the routed design as it stands: its files are no
# prerequisites, so that a check never starts the flow. A missing file fails.
OWN_CHECKS        := scan-shift reset-x-rtl reset-x-netlist layout-figures
OWN_CHECKS_FAULTS := scan-shift-fault reset-x-fault layout-figures-fault

.PHONY: own-checks own-checks-faults $(OWN_CHECKS) $(OWN_CHECKS_FAULTS)

# Every check runs, and the target fails if one did
own-checks own-checks-faults:
	@failed=""; \
	for check in $(if $(filter own-checks,$@),$(OWN_CHECKS),$(OWN_CHECKS_FAULTS)); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$@ failed:$$failed"; exit 1; fi; \
	echo "$@ passed"

# run_check: $(1) log, $(2) command that writes it, $(3) line a pass prints
define run_check
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	@$(2) || { grep -h '^FAIL\|^figure\|rror' $(1) | head -40; echo "FAIL $@: see $(1)"; exit 1; }
	@grep -q '$(strip $(3))' $(1) || { echo "FAIL $@: no line '$(strip $(3))' in $(1)"; exit 1; }
	@grep -h '^pass\|^figure' $(1)
endef

# expect_failure: $(1) log, $(2) command that writes it, $(3) line the failure must print
define expect_failure
	@mkdir -p $(dir $(1))
	@rm -f $(1)
	@if $(2); then echo "FAIL $@: the check passed its fault case, see $(1)"; exit 1; fi
	@grep -q '$(strip $(3))' $(1) || { tail -20 $(1); echo "FAIL $@: no line '$(strip $(3))' in $(1)"; exit 1; }
	@echo "pass $@: the check failed on its fault case, as it must ($(strip $(3)))"
endef

# patch_copy: $(1) sed case, $(2) source, $(3) copy
define patch_copy
	@mkdir -p $(dir $(3))
	@sed -f $(1) $(2) > $(3)
	@if cmp -s $(2) $(3); then echo "FAIL $@: $(1) changes nothing in $(2)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Cell models, for the cells that a netlist uses and for the RTL's clock gate
# ----------------------------------------------------------------------------
NETLIST_CELLS = $(PYTHON) tests/cell_models.py --netlist $(1) --out $(2) $(MODEL_LIBS) > $(2).log
RTL_CELLS     = $(PYTHON) tests/cell_models.py --cell $(CLOCK_GATE) --out $(1) $(MODEL_LIBS) > $(1).log

# sim_files: $(1) list file, then the sources in order
sim_files = printf '%s\n' $(2) > $(1)

# ----------------------------------------------------------------------------
# Scan shift through every chain of the routed netlist
# ----------------------------------------------------------------------------
SCAN_DIR       := $(CHECKS_DIR)/scan_shift
SCAN_FAULT_DIR := $(CHECKS_DIR)/scan_shift_fault
SCAN_BENCH     := $(MACRO_MODELS) tests/scan_shift_tb.sv

scan-shift: tests/cell_models.py $(SCAN_BENCH)
	@mkdir -p $(SCAN_DIR)
	$(call run_check,$(SCAN_DIR)/cells.v.log,$(call NETLIST_CELLS,$(FINAL_DIR)/pme.v,$(SCAN_DIR)/cells.v),^pass cell models)
	@$(call sim_files,$(SCAN_DIR)/files.f,$(SCAN_DIR)/cells.v $(MACRO_MODELS) $(FINAL_DIR)/pme.v tests/scan_shift_tb.sv)
	$(call run_check,$(SCAN_DIR)/sim.log,\
	  $(call sim_run,$(SCAN_DIR)/files.f,scan_shift_tb,$(SCAN_DIR)/sim.log,+chains=$(CHAIN_MAP)),\
	  ^pass scan shift: 16 chains)

scan-shift-fault: tests/cell_models.py $(SCAN_BENCH) tests/cases/scan_chain_short.sed
	$(call patch_copy,tests/cases/scan_chain_short.sed,$(FINAL_DIR)/pme.v,$(SCAN_FAULT_DIR)/pme.v)
	$(call run_check,$(SCAN_FAULT_DIR)/cells.v.log,$(call NETLIST_CELLS,$(SCAN_FAULT_DIR)/pme.v,$(SCAN_FAULT_DIR)/cells.v),^pass cell models)
	@$(call sim_files,$(SCAN_FAULT_DIR)/files.f,$(SCAN_FAULT_DIR)/cells.v $(MACRO_MODELS) $(SCAN_FAULT_DIR)/pme.v \
	  tests/scan_shift_tb.sv)
	$(call expect_failure,$(SCAN_FAULT_DIR)/sim.log,\
	  $(call sim_run,$(SCAN_FAULT_DIR)/files.f,scan_shift_tb,$(SCAN_FAULT_DIR)/sim.log,+chains=$(CHAIN_MAP)),\
	  ^FAIL scan shift: chain [0-9]* of length [0-9]*)

# ----------------------------------------------------------------------------
# Control outputs known after a reset from X, RTL and routed netlist
# ----------------------------------------------------------------------------
RESET_RTL_DIR     := $(CHECKS_DIR)/reset_x_rtl
RESET_NETLIST_DIR := $(CHECKS_DIR)/reset_x_netlist
RESET_FAULT_DIR   := $(CHECKS_DIR)/reset_x_fault
RESET_BENCH       := $(MACRO_MODELS) tests/reset_x_tb.sv

reset-x-rtl: tests/cell_models.py $(RESET_BENCH) $(RTL_FILES)
	@mkdir -p $(RESET_RTL_DIR)
	$(call run_check,$(RESET_RTL_DIR)/cells.v.log,$(call RTL_CELLS,$(RESET_RTL_DIR)/cells.v),^pass cell models)
	@$(call sim_files,$(RESET_RTL_DIR)/files.f,$(RESET_RTL_DIR)/cells.v $(MACRO_MODELS) $(RTL_FILES) tests/reset_x_tb.sv)
	$(call run_check,$(RESET_RTL_DIR)/sim.log,$(call sim_run,$(RESET_RTL_DIR)/files.f,reset_x_tb,$(RESET_RTL_DIR)/sim.log,),\
	  ^pass reset X)

reset-x-netlist: tests/cell_models.py $(RESET_BENCH)
	@mkdir -p $(RESET_NETLIST_DIR)
	$(call run_check,$(RESET_NETLIST_DIR)/cells.v.log,\
	  $(call NETLIST_CELLS,$(FINAL_DIR)/pme.v,$(RESET_NETLIST_DIR)/cells.v),^pass cell models)
	@$(call sim_files,$(RESET_NETLIST_DIR)/files.f,$(RESET_NETLIST_DIR)/cells.v $(MACRO_MODELS) $(FINAL_DIR)/pme.v \
	  tests/reset_x_tb.sv)
	$(call run_check,$(RESET_NETLIST_DIR)/sim.log,\
	  $(call sim_run,$(RESET_NETLIST_DIR)/files.f,reset_x_tb,$(RESET_NETLIST_DIR)/sim.log,),\
	  ^pass reset X)

# The register block of the RTL checked, the released one or the ECO's patched copy
RESET_FAULT_SOURCE = $(filter %pme_regs.sv,$(RTL_FILES))

reset-x-fault: tests/cell_models.py $(RESET_BENCH) $(RTL_FILES) tests/cases/reset_x_no_bvalid_reset.sed
	$(call patch_copy,tests/cases/reset_x_no_bvalid_reset.sed,$(RESET_FAULT_SOURCE),$(RESET_FAULT_DIR)/rtl/pme_regs.sv)
	$(call run_check,$(RESET_FAULT_DIR)/cells.v.log,$(call RTL_CELLS,$(RESET_FAULT_DIR)/cells.v),^pass cell models)
	@$(call sim_files,$(RESET_FAULT_DIR)/files.f,$(RESET_FAULT_DIR)/cells.v $(MACRO_MODELS) \
	  $(patsubst $(RESET_FAULT_SOURCE),$(RESET_FAULT_DIR)/rtl/pme_regs.sv,$(RTL_FILES)) tests/reset_x_tb.sv)
	$(call expect_failure,$(RESET_FAULT_DIR)/sim.log,\
	  $(call sim_run,$(RESET_FAULT_DIR)/files.f,reset_x_tb,$(RESET_FAULT_DIR)/sim.log,),\
	  ^FAIL reset X: s_axi_bvalid unknown)

# ----------------------------------------------------------------------------
# Utilization, threshold mix, chains and clock arrival of the routed design
# ----------------------------------------------------------------------------
LAYOUT_DIR       := $(CHECKS_DIR)/layout
LAYOUT_FAULT_DIR := $(CHECKS_DIR)/layout_fault
LAYOUT_TIMEOUT   ?= 1200
LAYOUT_RUN        = LAYOUT_DEF=$(FINAL_DIR)/pme.def LAYOUT_SPEF=$(FINAL_DIR)/pme.spef \
	timeout $(LAYOUT_TIMEOUT) $(OPENROAD) -exit -threads $(THREADS) tests/layout_figures.tcl > $(1) 2>&1

layout-figures: tests/layout_figures.tcl
	$(call run_check,$(LAYOUT_DIR)/figures.log,$(call LAYOUT_RUN,$(LAYOUT_DIR)/figures.log),^pass layout figures)

layout-figures-fault: tests/layout_figures.tcl tests/cases/layout_faults.tcl
	$(call expect_failure,$(LAYOUT_FAULT_DIR)/figures.log,\
	  LAYOUT_CASE=tests/cases/layout_faults.tcl $(call LAYOUT_RUN,$(LAYOUT_FAULT_DIR)/figures.log),^FAIL layout figures)
	@for group in utilization "vt mix" chains clocks; do \
	  grep -q "^FAIL $$group:" $(LAYOUT_FAULT_DIR)/figures.log || { echo "FAIL $@: no $$group finding"; exit 1; }; \
	done
	@grep -h '^FAIL' $(LAYOUT_FAULT_DIR)/figures.log

# ----------------------------------------------------------------------------
# Page time of the workload over seeds
# ----------------------------------------------------------------------------
# workload-seeds runs the sign-off workload, with the MMU's normal delivery,
# over SEEDS, each the simulator's and the bench's seed alike, and fails on a
# page time over the specification's goal. workload-late is the probe of run
# R07: every second page's old translations reach the block only after its
# entry write, so that the figure also counts the MMU's queue, and it has no
# goal. In both a run that fails its checks or prints no figure fails.
SEEDS       ?= 1 2 3 4 5 6 7 8 9 10 11 12
PROBE_SEEDS ?= 1 2 3 4 5 6
PAGE_GOAL   := $(shell python3 -c 'import tomllib; print(next(g["max"] for g in tomllib.load(open("signoff/pme.limits.toml", "rb"))["goal"] if g["figure"] == "bench_page_cycles"))')
BENCH_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
SEEDS_DIR   := $(CHECKS_DIR)/workload_seeds
PROBE_DIR   := $(CHECKS_DIR)/workload_late

.PHONY: workload-seeds workload-late workload-seed

# workload_runs: $(1) folder, $(2) seeds, $(3) plusargs, $(4) goal or empty
define workload_runs
	@mkdir -p $(1)
	$(call run_check,$(1)/cells.v.log,$(call RTL_CELLS,$(1)/cells.v),^pass cell models)
	@$(call sim_files,$(1)/files.f,$(1)/cells.v $(MACRO_MODELS) $(filter-out $(MACRO_MODELS),$(BENCH_FILES)) $(RTL_FILES))
	@rm -f $(1)/figures.txt
	@for seed in $(2); do \
	  $(MAKE) --no-print-directory workload-seed SIM_SEED=$$seed RUN_DIR=$(1) RUN_ARGS="$(3)" || exit 1; \
	done
	@sort -n -k2 $(1)/figures.txt | awk 'NR == 1 { low = $$2; first = $$1 } { high = $$2; last = $$1 } \
	  END { printf "figure page_cycles over %d seeds: smallest %d (seed %s), largest %d (seed %s)\n", NR, low, first, high, last }'
	$(if $(4),@awk '$$2 > $(4) { print "FAIL page_cycles " $$2 " on seed " $$1 " over the goal of $(4)"; bad = 1 } END { exit bad }' $(1)/figures.txt)
endef

workload-seeds: tests/cell_models.py $(BENCH_FILES) $(RTL_FILES)
	$(call workload_runs,$(SEEDS_DIR),$(SEEDS),+test=workload,$(PAGE_GOAL))

workload-late: tests/cell_models.py $(BENCH_FILES) $(RTL_FILES)
	$(call workload_runs,$(PROBE_DIR),$(PROBE_SEEDS),+test=workload +late_to_release=1,)

workload-seed:
	@rm -f $(RUN_DIR)/seed_$(SIM_SEED).log
	@$(call sim_run,$(RUN_DIR)/files.f,pme_tb,$(RUN_DIR)/seed_$(SIM_SEED).log,$(RUN_ARGS) +seed=$(SIM_SEED)) \
	  || { tail -20 $(RUN_DIR)/seed_$(SIM_SEED).log; echo "FAIL $@: seed $(SIM_SEED), see $(RUN_DIR)/seed_$(SIM_SEED).log"; exit 1; }
	@grep -q '^BENCH PASS' $(RUN_DIR)/seed_$(SIM_SEED).log \
	  || { echo "FAIL $@: no BENCH PASS in $(RUN_DIR)/seed_$(SIM_SEED).log"; exit 1; }
	@figure=$$(grep -h '^FIGURE page_cycles' $(RUN_DIR)/seed_$(SIM_SEED).log | awk '{ print $$3 }') \
	  && [ -n "$$figure" ] || { echo "FAIL $@: no page_cycles figure in $(RUN_DIR)/seed_$(SIM_SEED).log"; exit 1; }; \
	  echo "$(SIM_SEED) $$figure" >> $(RUN_DIR)/figures.txt; \
	  echo "figure seed $(SIM_SEED): page_cycles $$figure"
