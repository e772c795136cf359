# ============================================================================
# repair.mk : release 1.5, logic repairs laid out anew on both grades
# ============================================================================

# Release 1.5 repairs three faults of release 1.4's logic with the patches of
# eco/repair, applied after those of eco/pause to copies of rtl/ and tb/, and
# times scan_en in the shift mode (constraints/repair, constraints/1g/repair).
# The repaired RTL is laid out anew by the grade's flow in REPAIR_RUN, with
# release 1.0's floorplan, and release 1.4's spare stage (eco/spare.mk) then
# puts the same clusters into it, in REPAIR_BUILD.
REPAIR_SRC       := build/repair/src
REPAIR_PATCHES   := $(PAUSE_PATCHES) $(sort $(wildcard eco/repair/*.patch))
REPAIR_RTL        = $(addprefix $(REPAIR_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REPAIR_SHIFT_SDC := $(CONSTRAINTS_DIR)/repair/shift.sdc
REPAIR_NEW_RUNS  := bist_queue_hold release_fields replay_rate
REPAIR_RUNS      := $(PAUSE_RUNS) $(REPAIR_NEW_RUNS)
# The bench runs on the RTL are the same for both grades, but make signoff
# runs the grades' own checks side by side, so each grade has its own folder
REPAIR_BENCH_DIR := build/repair/bench$(if $(filter 1g,$(GRADE)),_1g)

# The pause's rules (eco/pause.mk) patch the sources and run the bench, the
# flow's rules lay out the repaired RTL, and the spare stage's rules place the
# clusters, in sub-makes that name the repair's sources, runs and folders. The
# new run's sub-makes always name the repaired RTL, since the synthesis rule
# would otherwise take the released RTL and every stage after it would follow.
repair_make = $(MAKE) --no-print-directory PAUSE_SRC=$(REPAIR_SRC) PAUSE_PATCHES="$(REPAIR_PATCHES)" \
	PAUSE_RUNS="$(REPAIR_RUNS)" PAUSE_BENCH_DIR=$(REPAIR_BENCH_DIR)
repair_run_make   = $(MAKE) --no-print-directory BUILD=$(REPAIR_RUN) SYNTH_RTL="$(REPAIR_RTL)"
repair_spare_make = $(MAKE) --no-print-directory SPARE_RELEASE=$(REPAIR_RUN) SPARE_BUILD=$(REPAIR_BUILD) \
	SPARE_SIGNOFF=$(REPAIR_SIGNOFF)

.PHONY: repair-src repair-run repair-layout repair-bench repair-bench-released repair-bench-netlist \
	repair-scan-enable repair-scan-enable-fault repair-own-checks signoff-repair signoff-repair-900 \
	signoff-repair-1g picture-repair repair-classes repair-workload ci-repair

# ----------------------------------------------------------------------------
# Sources, the new run and its spare cells
# ----------------------------------------------------------------------------
repair-src:
	$(repair_make) pause-src

repair-run: repair-src
	$(repair_run_make) final views

repair-layout: repair-run
	$(repair_spare_make) spare-layout

# ----------------------------------------------------------------------------
# Bench runs of the repair
# ----------------------------------------------------------------------------
# Every run of the pause and the repair's three on the repaired RTL, and the
# same on the routed netlist of the layout with spares
repair-bench: repair-src
	$(repair_make) pause-bench

repair-bench-netlist: repair-src
	$(repair_make) pause-bench-netlist PAUSE_ROUTED=$(REPAIR_BUILD) PAUSE_NETLIST_DIR=$(REPAIR_BUILD)/bench_netlist

# The repair's three runs must fail on release 1.4's RTL, each on the rule
# that it was written for
REPAIR_RELEASED_DIR := $(REPAIR_BENCH_DIR)/released
REPAIR_RELEASED_RTL  = $(addprefix $(PAUSE_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
REPAIR_TB            = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REPAIR_SRC)/design.json"))["bench"]["files"]))')

repair_failure_bist_queue_hold = ^ERROR cycle [0-9]*: queue held across BIST: request .* offered on mmu_req
repair_failure_release_fields  = ^ERROR cycle [0-9]*: release fields: the release request
repair_failure_replay_rate     = ^ERROR cycle [0-9]*: replay rate: .* held headers replay at one per cycle

.NOTPARALLEL: repair-bench-released $(addprefix repair-bench-released-,$(REPAIR_NEW_RUNS))

$(REPAIR_RELEASED_DIR)/files.f: tests/cell_models.py FORCE
	$(MAKE) --no-print-directory pause-src
	$(repair_make) pause-src
	@mkdir -p $(@D)
	$(call run_check,$(@D)/cells.v.log,$(call RTL_CELLS,$(@D)/cells.v),^pass cell models)
	@$(call sim_files,$@,$(@D)/cells.v $(REPAIR_TB) $(REPAIR_SRC)/tb/fakeregfile_128x64.sv \
	  $(REPAIR_SRC)/tb/fakeram_256x64.sv $(REPAIR_RELEASED_RTL))

$(addprefix repair-bench-released-,$(REPAIR_NEW_RUNS)): repair-bench-released-%: $(REPAIR_RELEASED_DIR)/files.f
	$(call expect_failure,$(REPAIR_RELEASED_DIR)/$*.log,\
	  $(call sim_run,$<,pme_tb,$(REPAIR_RELEASED_DIR)/$*.log,+test=$*),\
	  $(repair_failure_$*))

repair-bench-released: $(addprefix repair-bench-released-,$(REPAIR_NEW_RUNS))

# ----------------------------------------------------------------------------
# Settle time of scan_en at the scan enables
# ----------------------------------------------------------------------------
# Each corner in a session of its own, on the flow's extraction
REPAIR_SCAN_ENABLE := $(foreach corner,slow fast,$(REPAIR_BUILD)/scan_enable/$(corner).txt)

$(REPAIR_BUILD)/scan_enable/%.txt: flow/scan_enable.tcl $(REPAIR_SHIFT_SDC) $(COMMON) \
		$(abspath $(REPAIR_BUILD)/final/pme.odb $(REPAIR_BUILD)/final/pme.spef)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(REPAIR_BUILD) MODE_SDC=$(REPAIR_SHIFT_SDC) CORNER=$* RESULT=$@ \
	  $(PNR) $(PNR_FLAGS) flow/scan_enable.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

repair-scan-enable: $(REPAIR_SCAN_ENABLE)
	@cat $^

# The released shift file holds scan_en, so the same session must find no path
repair-scan-enable-fault: flow/scan_enable.tcl
	$(call expect_failure,$(REPAIR_BUILD)/scan_enable/fault/slow.log,\
	  LAYOUT_DIR=$(REPAIR_BUILD) MODE_SDC=$(CONSTRAINTS_DIR)/shift.sdc CORNER=slow \
	  RESULT=$(REPAIR_BUILD)/scan_enable/fault/slow.txt $(PNR) $(PNR_FLAGS) flow/scan_enable.tcl \
	  > $(REPAIR_BUILD)/scan_enable/fault/slow.log 2>&1,\
	  no timed setup path from scan_en)

# ----------------------------------------------------------------------------
# Own checks of the layout, and its sign-off
# ----------------------------------------------------------------------------
# The released checks, on the new run's placement and on the layout with
# spares, with the new chain map and the repaired RTL
repair-own-checks: repair-layout repair-bench repair-bench-released repair-bench-netlist
	$(repair_run_make) check_floorplan check_floorplan_fault
	$(repair_spare_make) spare-check spare-check-fault
	$(MAKE) --no-print-directory repair-scan-enable repair-scan-enable-fault
	$(MAKE) --no-print-directory own-checks own-checks-faults FINAL_DIR=$(REPAIR_BUILD)/final \
		CHECKS_DIR=$(REPAIR_BUILD)/own-checks CHAIN_MAP=$(REPAIR_BUILD)/scan_stitch/chains.map SYNTH_RTL="$(REPAIR_RTL)"
	$(MAKE) --no-print-directory check-lef check-lef-fault LEF_LAYOUT=$(REPAIR_BUILD)
	$(MAKE) --no-print-directory sdc-check sdc-check-fault BUILD=$(REPAIR_BUILD) SDC_SIGNOFF=$(REPAIR_SIGNOFF) \
		SDC_MODE_shift=$(REPAIR_SHIFT_SDC)

REPAIR_SIGNOFF_CORES ?= 4

signoff-repair: repair-own-checks
	$(SIGNOFF) run $(REPAIR_CONFIG) -j $(REPAIR_SIGNOFF_CORES)

signoff-repair-900:
	$(MAKE) --no-print-directory signoff-repair

signoff-repair-1g:
	$(MAKE) --no-print-directory GRADE=1g signoff-repair

# ----------------------------------------------------------------------------
# Picture and timing by path class
# ----------------------------------------------------------------------------
REPAIR_PICTURE := runs/$(if $(GRADE),pme_1g_repair_routed.png,pme_repair_routed.png)

picture-repair: $(REPAIR_PICTURE)

$(REPAIR_PICTURE): $(REPAIR_BUILD)/final/pme.def flow/picture.tcl
	STAGE=final LAYOUT_DIR=$(REPAIR_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
		> $(REPAIR_BUILD)/final/picture.log 2>&1 || { tail -5 $(REPAIR_BUILD)/final/picture.log; exit 1; }
	cp $(REPAIR_BUILD)/final/pme.png $@

repair-classes: repair-layout
	$(MAKE) --no-print-directory classes CLASS_LAYOUT=$(SPARE_BUILD) CLASS_DIR=$(REPAIR_BUILD)/classes_before
	$(MAKE) --no-print-directory classes CLASS_LAYOUT=$(REPAIR_BUILD) CLASS_DIR=$(REPAIR_BUILD)/classes \
		SDC_MODE_shift=$(REPAIR_SHIFT_SDC)

# ----------------------------------------------------------------------------
# Page time over seeds on the repaired RTL and bench
# ----------------------------------------------------------------------------
# The released checks' workload loop (tests/checks.mk) with the repaired
# sources: the sign-off workload over REPAIR_SEEDS, failing on a page time over
# the goal, and the probe with late old translations, which has none
REPAIR_SEEDS       := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
REPAIR_BENCH_FILES  = $(addprefix $(REPAIR_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))

repair-workload: repair-src
	$(MAKE) --no-print-directory workload-seeds workload-late SEEDS="$(REPAIR_SEEDS)" CHECKS_DIR=$(REPAIR_BENCH_DIR)/checks \
		SYNTH_RTL="$(REPAIR_RTL)" BENCH_FILES="$(REPAIR_BENCH_FILES)" \
		MACRO_MODELS="$(addprefix $(REPAIR_SRC)/tb/,pme_fault_pkg.sv fakeregfile_128x64.sv fakeram_256x64.sv)"

# ----------------------------------------------------------------------------
# Continuous integration: the repaired design and bench, and the new runs
# ----------------------------------------------------------------------------
ci-repair: repair-bench repair-bench-released
	$(SIGNOFF) run $(REPAIR_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/ci-repair
