# ============================================================================
# Makefile : synthesis, layout to GDS, hand-off views and sign-off
# ============================================================================

# Platform, where the environment does not give it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include flow/grade.mk
include tools/tools.mk
include tools/pnr.mk
include tools/mutant_proof.mk
-include model/model.mk

# The grade's own netlist and flow constraints. These are exported to the
# layout scripts, so they are set here rather than taken from the environment:
# a grade's sub-make would otherwise inherit the other grade's.
NETLIST    := $(SYNTH_NETLIST)
FLOW_SDC   := $(CONSTRAINTS_DIR)/flow.sdc
OPENROAD   ?= openroad
PYTHON     ?= python3
KLAYOUT_PY ?= $(or $(PYTHON_EXE),python3)
ECO        ?= 0
ROUTED     := $(if $(filter 1,$(ECO)),eco,route_detail)
export NETLIST FLOW_SDC ROUTED

STAGES      := floorplan scan_swap pdn place_global scan_stitch place_detail cts route_global route_detail eco fill final
COMMON      := flow/settings.tcl flow/load.tcl
CONSTRAINTS := $(wildcard $(CONSTRAINTS_DIR)/*.sdc) $(FLOW_SDC)
CORNERS     := slow fast

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
floorplan_INPUTS    := flow/floorplan.tcl $(NETLIST)
scan_swap_INPUTS    := flow/scan_swap.tcl $(BUILD)/floorplan/pme.odb
pdn_INPUTS          := flow/pdn.tcl $(BUILD)/scan_swap/pme.odb
place_global_INPUTS := flow/place_global.tcl $(BUILD)/pdn/pme.odb $(CONSTRAINTS)
scan_stitch_INPUTS  := flow/scan_stitch.tcl $(BUILD)/place_global/pme.odb $(BUILD)/scan_swap/scan_swap.rpt
place_detail_INPUTS := flow/place_detail.tcl $(BUILD)/scan_stitch/pme.odb $(CONSTRAINTS)
cts_INPUTS          := flow/cts.tcl $(BUILD)/place_detail/pme.odb $(CONSTRAINTS)
route_global_INPUTS := flow/route_global.tcl $(BUILD)/cts/pme.odb $(CONSTRAINTS)
route_detail_INPUTS := flow/route_detail.tcl $(BUILD)/route_global/pme.odb $(CONSTRAINTS)
eco_INPUTS          := flow/eco.tcl $(BUILD)/route_detail/pme.odb $(CONSTRAINTS)
fill_INPUTS         := flow/fill.tcl $(BUILD)/$(ROUTED)/pme.odb
final_INPUTS        := flow/final.tcl $(BUILD)/fill/pme.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes: the stamp holds their
# hashes and is rewritten only when one differs, so its date moves only then.
# Each make writes its own draft of a stamp, since the sign-off's parallel
# makes check the shared stamps at the same time.
.SECONDEXPANSION:
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%/inputs.sha $(BUILD)/%/pme.odb
.PHONY: FORCE place route gds views eco signoff picture picture-routed timing check_floorplan check_floorplan_fault $(STAGES)

$(BUILD)/%/inputs.sha: $$($$*_INPUTS) $(COMMON) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR) $(PNR_FLAGS) $(NETLIST) $(FLOW_SDC)'; sha256sum $(COMMON) $($*_INPUTS); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(BUILD)/%/pme.odb: $(BUILD)/%/inputs.sha
	BUILD_DIR=$(BUILD) $(PNR) $(PNR_FLAGS) flow/$*.tcl > $(BUILD)/$*/run.log 2>&1 || { tail -5 $(BUILD)/$*/run.log; exit 1; }

$(BUILD)/scan_swap/scan_swap.rpt: $(BUILD)/scan_swap/pme.odb ;

$(BUILD)/place/pme.def $(BUILD)/place/pme.v: $(BUILD)/place_detail/pme.odb ;

$(STAGES): %: $(BUILD)/%/pme.odb

place: place_detail

route: route_detail

$(BUILD)/final/pme.def $(BUILD)/final/pme.v $(BUILD)/final/pme.spef: $(BUILD)/final/pme.odb ;

# ----------------------------------------------------------------------------
# Placed timing by mode, at the slow corner
# ----------------------------------------------------------------------------
MODES := func bist shift

$(BUILD)/place/timing_%.rpt: $(BUILD)/place_detail/pme.odb
	BUILD_DIR=$(BUILD) MODE=$* $(PNR) $(PNR_FLAGS) flow/timing.tcl > $(BUILD)/place/timing_$*.log 2>&1 || { tail -5 $(BUILD)/place/timing_$*.log; exit 1; }

timing: $(foreach mode,$(MODES),$(BUILD)/place/timing_$(mode).rpt)

# ----------------------------------------------------------------------------
# Pictures of the placed and the routed design
# ----------------------------------------------------------------------------
picture: runs/pme_placed.png

picture-routed: runs/pme_routed.png

runs/pme_placed.png: $(BUILD)/place/pme.def flow/picture.tcl
	STAGE=place QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	cp $(BUILD)/place/pme.png $@

runs/pme_routed.png: $(BUILD)/final/pme.def flow/picture.tcl
	STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	cp $(BUILD)/final/pme.png $@

# The 1 GHz grade's routed layout, from its folder whatever the grade
.PHONY: picture-1g
picture-1g: runs/pme_1g_routed.png

runs/pme_1g_routed.png: build/pme_1g/final/pme.def flow/picture.tcl
	STAGE=final LAYOUT_DIR=build/pme_1g QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
		> build/pme_1g/final/picture.log 2>&1 || { tail -5 build/pme_1g/final/picture.log; exit 1; }
	cp build/pme_1g/final/pme.png $@

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the placed design
# ----------------------------------------------------------------------------
check_floorplan: $(BUILD)/place/pme.def
	$(PYTHON) tests/check_floorplan.py --build $(BUILD)

# The fault case moves one tier A pin to the north edge: the check must fail on it
check_floorplan_fault: $(BUILD)/place/pme.def
	@if $(PYTHON) tests/check_floorplan.py --build $(BUILD) --case tests/cases/pin_side_fault.json > $(BUILD)/place/check_fault.log 2>&1; then \
		echo "check_floorplan passed a design with a wrong pin side"; exit 1; \
	fi
	@grep -q "FAIL pin side" $(BUILD)/place/check_fault.log || { cat $(BUILD)/place/check_fault.log; exit 1; }
	@echo "check_floorplan failed on the fault case, as it must"

# ----------------------------------------------------------------------------
# Routed timing by corner, each in a session of its own
# ----------------------------------------------------------------------------
$(BUILD)/final/slack_%.rpt: $(BUILD)/final/pme.odb $(BUILD)/final/pme.spef flow/final_timing.tcl $(COMMON) $(CONSTRAINTS)
	BUILD_DIR=$(BUILD) CORNER=$* $(PNR) $(PNR_FLAGS) flow/final_timing.tcl > $(BUILD)/final/timing_$*.log 2>&1 || { tail -5 $(BUILD)/final/timing_$*.log; exit 1; }

final: $(foreach corner,$(CORNERS),$(BUILD)/final/slack_$(corner).rpt) $(BUILD)/final/pme.gds

# ----------------------------------------------------------------------------
# GDS: the routed DEF with the cells' layouts
# ----------------------------------------------------------------------------
$(BUILD)/final/pme.gds: $(BUILD)/final/pme.def flow/gds.py
	$(KLAYOUT_PY) flow/gds.py --def $< --out $@ > $(BUILD)/final/gds.log 2>&1 || { tail -5 $(BUILD)/final/gds.log; exit 1; }

gds: $(BUILD)/final/pme.gds

# ----------------------------------------------------------------------------
# Hand-off views: abstract and timing models, one session a corner
# ----------------------------------------------------------------------------
# The models are written from the functional mode's constraints at SS, TT and
# FF. The abstract comes from the slow session.
VIEW_CORNERS := slow typical fast

$(BUILD)/views/pme_%.lib: $(BUILD)/final/pme.odb $(BUILD)/final/pme.spef $(BUILD)/final/pme.def flow/views.tcl flow/lef_obstructions.py $(COMMON) $(CONSTRAINTS)
	@mkdir -p $(@D)
	BUILD_DIR=$(BUILD) CORNER=$* $(PNR) $(PNR_FLAGS) flow/views.tcl > $(BUILD)/views/views_$*.log 2>&1 || { tail -5 $(BUILD)/views/views_$*.log; exit 1; }

$(BUILD)/views/pme.lef: $(BUILD)/views/pme_slow.lib ;

views: $(BUILD)/views/pme.lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/pme_$(corner).lib)

# ----------------------------------------------------------------------------
# Timing ECO on the routed design, then fill, outputs and views again
# ----------------------------------------------------------------------------
eco:
	$(MAKE) final views ECO=1

# ----------------------------------------------------------------------------
# Sign-off: everything from the netlist to GDS, the sign-off run, own checks
# ----------------------------------------------------------------------------
SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= $(GRADE_CONFIG)
PROJECT_CHECKS ?= check_floorplan check_floorplan_fault own-checks own-checks-faults \
                  check-lef check-lef-fault sdc-check sdc-check-fault

.PHONY: signoff-layout signoff-900 signoff-900-eco signoff-1g signoff-repairs

# One grade's layout, views and own checks, then its sign-off run
signoff-layout: final views $(PROJECT_CHECKS)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

# Two jobs side by side, $(1) and $(2), each with its output in its own log;
# the recipe fails if either does
define side_by_side
	@mkdir -p build
	@$(MAKE) --no-print-directory $(2) > build/$(3).log 2>&1 & second=$$!; \
	$(MAKE) --no-print-directory $(1); first_status=$$?; \
	wait $$second; second_status=$$?; \
	echo "$(2) (build/$(3).log), last lines:"; tail -n 5 build/$(3).log; \
	[ $$first_status -eq 0 ] || echo "FAIL $@: $(1) failed"; \
	[ $$second_status -eq 0 ] || echo "FAIL $@: $(2) failed, see build/$(3).log"; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ]
endef

# The 900 MHz grade: release 1.0, then the hold-cell ECO on its routed layout
# (eco/hold.mk), which is release 1.1; once that layout stands, its sign-off
# and the pause ECO on it (eco/pause.mk) run side by side, and the pause ECO's
# lane runs the spare cells (eco/spare.mk) beside its own sign-off
signoff-900: signoff-layout signoff-900-eco

signoff-900-eco:
	$(MAKE) --no-print-directory hold-eco
	$(call side_by_side,signoff-eco,signoff-pause-900,signoff-pause-900)

# The 1 GHz grade, in its own folders: release 1.2's layout, then its sign-off
# and the pause ECO on it side by side, the spare cells beside the pause ECO's
# sign-off
signoff-1g:
	$(MAKE) --no-print-directory GRADE=1g final views
	$(call side_by_side,GRADE=1g signoff-layout SIGNOFF_CORES=$(SIGNOFF_CORES_1G),signoff-pause-1g,signoff-pause-1g)

# Both grades, in three rounds of at most four sign-offs, since each can take
# up to 8 GB and six at once ran the machine out of memory (run R30). Release
# 1.0's routed layout comes first, since the 1 GHz grade's frozen check starts
# from it. Then release 1.0's sign-off (6 cores) runs beside the whole 1 GHz
# grade, whose three sign-offs take 3 cores each, with output in
# build/signoff-1g.log; then the 900 MHz grade's three ECO layouts are signed
# off side by side, release 1.1's on 6 cores and the pause and spare layouts'
# on 4 each; last, release 1.5's new layouts of both grades, whose frozen
# checks start from the spare layouts, on 6 cores each, with the 1 GHz
# grade's output in build/signoff-repair-1g.log (signoff-repairs). The two
# grades share the repaired sources, which are made once before them.
SIGNOFF_CORES       := 6
SIGNOFF_CORES_1G    := 3
PAUSE_SIGNOFF_CORES := 3
SPARE_SIGNOFF_CORES := 3
export PAUSE_SIGNOFF_CORES SPARE_SIGNOFF_CORES
signoff:
	$(MAKE) --no-print-directory final
	$(call side_by_side,signoff-layout,signoff-1g,signoff-1g)
	$(MAKE) --no-print-directory signoff-900-eco PAUSE_SIGNOFF_CORES=4 SPARE_SIGNOFF_CORES=4
	$(MAKE) --no-print-directory signoff-repairs

signoff-repairs:
	$(MAKE) --no-print-directory repair-src
	$(call side_by_side,signoff-repair-900 REPAIR_SIGNOFF_CORES=6,signoff-repair-1g REPAIR_SIGNOFF_CORES=6,signoff-repair-1g)

# ----------------------------------------------------------------------------
# Continuous integration: bench, coverage and mutants on the RTL, the flow to
# detailed placement with its checks, equivalence of that netlist, and the
# early sign-off of its constraints and taps; for the 1 GHz grade the flow to
# detailed placement, its checks and its early sign-off
# ----------------------------------------------------------------------------
.PHONY: ci ci-function ci-layout ci-early ci-1g
ci: ci-function ci-layout ci-early equivalence-place ci-1g ci-pause ci-repair

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

ci-layout: place check_floorplan check_floorplan_fault

ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/place/pme.def --out build/signoff/ci-early$(GRADE)

# The 1 GHz grade to detailed placement, with its floorplan checks and early sign-off
ci-1g:
	$(MAKE) --no-print-directory GRADE=1g ci-layout ci-early

-include tests/checks.mk
include flow/reports.mk
include flow/sdc.mk
include eco/hold.mk
include flow/handoff.mk
include flow/classes.mk
include eco/pause.mk
include eco/spare.mk
include eco/repair.mk
