# ============================================================================
# pause.mk : descriptor pause, a functional ECO on both grades
# ============================================================================

# The released rtl/, tb/ and design.json stay as they are. The ECO's RTL and
# bench are copies in PAUSE_SRC with the patches of eco/pause applied, and its
# design.json names those copies.
PAUSE_SRC     := build/pause/src
PAUSE_PATCHES := $(sort $(wildcard eco/pause/*.patch))
PAUSE_RTL      = $(addprefix $(PAUSE_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: pause-src pause-synth

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
$(PAUSE_SRC)/inputs.sha: $(wildcard rtl/*) $(wildcard tb/*) design.json $(PAUSE_PATCHES) eco/pause_design.py FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(PAUSE_SRC)/design.json: $(PAUSE_SRC)/inputs.sha
	rm -rf $(PAUSE_SRC)/rtl $(PAUSE_SRC)/tb
	cp -r rtl tb $(PAUSE_SRC)/
	for patch in $(PAUSE_PATCHES); do patch -s -p1 -d $(PAUSE_SRC) < $$patch || exit 1; done
	$(PYTHON) eco/pause_design.py --design design.json --src $(PAUSE_SRC) --out $@

pause-src: $(PAUSE_SRC)/design.json

# ----------------------------------------------------------------------------
# Folders of each grade's ECO
# ----------------------------------------------------------------------------
# The 900 MHz grade's ECO starts from release 1.1's routed layout, the 1 GHz
# grade's from release 1.2's. GRADE selects the grade, as for the releases.
# The folders and files of each grade's ECO are named in flow/grade.mk
PAUSE_RELEASE  := $(GRADE_RELEASED)
PAUSE_CHAINS   := $(BUILD)/scan_stitch/chains.map
PAUSE_NETLIST  := $(PAUSE_BUILD)/synth/pme.v
PAUSE_THREADS  ?= 4

.PHONY: pause-layout pause-views pause-except pause-except-check pause-except-fault pause-patch-fault \
	pause-own-checks signoff-pause signoff-pause-900 signoff-pause-1g picture-pause pause-classes

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL at the grade's constraints
# ----------------------------------------------------------------------------
# The netlist lands in the ECO's folder through the releases' synthesis rule,
# in a sub-make that names the ECO's folder and RTL. Inside it this rule is
# left out, since it names the same netlist.
ifndef PAUSE_SUBMAKE
$(PAUSE_NETLIST): $(PAUSE_SRC)/design.json FORCE
	$(MAKE) --no-print-directory PAUSE_SUBMAKE=1 BUILD=$(PAUSE_BUILD) SYNTH_RTL="$(PAUSE_RTL)" synth
endif

pause-synth: $(PAUSE_NETLIST)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
PAUSE_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach cell,fakeram_256x64 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(cell).lef)

patch_PAUSE_INPUTS := eco/pause_patch.py flow/netlist.py tests/cell_models.py $(PAUSE_RELEASE)/final/pme.v \
                      $(PAUSE_NETLIST)
edit_PAUSE_INPUTS  := eco/pause_edit.tcl eco/procs.tcl $(PAUSE_BUILD)/patch/patch.txt $(PAUSE_RELEASE)/final/pme.odb \
                      $(PAUSE_RELEASE)/final/pme.spef $(CONSTRAINTS)
route_PAUSE_INPUTS := eco/hold_route.tcl $(PAUSE_BUILD)/edit/pme.odb $(CONSTRAINTS)
final_PAUSE_INPUTS := eco/hold_finish.tcl $(PAUSE_BUILD)/route/pme.odb

# A stage reruns when the content of its inputs changes, as the flow's do
$(PAUSE_BUILD)/%/pause_inputs.sha: $$($$*_PAUSE_INPUTS) $(COMMON) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR) $(PNR_FLAGS) $(GRADE)'; sha256sum $(COMMON) $($*_PAUSE_INPUTS); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(PAUSE_BUILD)/patch/patch.txt: $(PAUSE_BUILD)/patch/pause_inputs.sha
	$(PYTHON) eco/pause_patch.py --release $(PAUSE_RELEASE)/final/pme.v --patched $(PAUSE_NETLIST) \
		--lef $(PAUSE_LEFS) --liberty $(MODEL_LIBS) --threads $(PAUSE_THREADS) --out $(@D) \
		> $(@D)/patch.log 2>&1 || { tail -5 $(@D)/patch.log; exit 1; }
	@grep -h '^figure\|^pass' $(@D)/patch.log

$(PAUSE_BUILD)/edit/pme.odb: $(PAUSE_BUILD)/edit/pause_inputs.sha
	ECO_RELEASE=$(PAUSE_RELEASE) ECO_PATCH=$(PAUSE_BUILD)/patch/patch.txt ECO_BUILD=$(PAUSE_BUILD) \
		$(PNR) $(PNR_FLAGS) eco/pause_edit.tcl > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }

$(PAUSE_BUILD)/edit/changes.txt: $(PAUSE_BUILD)/edit/pme.odb ;

$(PAUSE_BUILD)/route/pme.odb: $(PAUSE_BUILD)/route/pause_inputs.sha
	ECO_BUILD=$(PAUSE_BUILD) $(PNR) $(PNR_FLAGS) eco/hold_route.tcl > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }

$(PAUSE_BUILD)/final/pme.odb: $(PAUSE_BUILD)/final/pause_inputs.sha
	ECO_BUILD=$(PAUSE_BUILD) $(PNR) $(PNR_FLAGS) eco/hold_finish.tcl > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }

$(PAUSE_BUILD)/final/pme.def $(PAUSE_BUILD)/final/pme.v $(PAUSE_BUILD)/final/pme.spef: $(PAUSE_BUILD)/final/pme.odb ;

$(PAUSE_BUILD)/final/pme.gds: $(PAUSE_BUILD)/final/pme.def flow/gds.py
	$(KLAYOUT_PY) flow/gds.py --def $< --out $@ > $(PAUSE_BUILD)/final/gds.log 2>&1 || { tail -5 $(PAUSE_BUILD)/final/gds.log; exit 1; }

# The released chains with the new flops where the edit stitched them
$(PAUSE_BUILD)/scan_stitch/chains.map: $(PAUSE_CHAINS) $(PAUSE_BUILD)/edit/changes.txt eco/pause_chains.py
	@mkdir -p $(@D)
	$(PYTHON) eco/pause_chains.py --map $(PAUSE_CHAINS) --changes $(PAUSE_BUILD)/edit/changes.txt \
		--chains 16 --tolerance 0.05 --out $@

# Hand-off views, one session a corner
$(PAUSE_BUILD)/views/pme_%.lib: $(PAUSE_BUILD)/final/pme.odb $(PAUSE_BUILD)/final/pme.spef $(PAUSE_BUILD)/final/pme.def \
		flow/views.tcl flow/lef_obstructions.py $(COMMON) $(CONSTRAINTS)
	@mkdir -p $(@D)
	CORNER=$* LAYOUT_DIR=$(PAUSE_BUILD) $(PNR) $(PNR_FLAGS) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
		|| { tail -5 $(@D)/views_$*.log; exit 1; }

$(PAUSE_BUILD)/views/pme.lef: $(PAUSE_BUILD)/views/pme_slow.lib ;

pause-views: $(PAUSE_BUILD)/views/pme.lef $(foreach corner,$(VIEW_CORNERS),$(PAUSE_BUILD)/views/pme_$(corner).lib)

pause-layout: $(PAUSE_BUILD)/final/pme.gds $(PAUSE_BUILD)/scan_stitch/chains.map pause-views

# ----------------------------------------------------------------------------
# Timing by path class, before and after
# ----------------------------------------------------------------------------
pause-classes: pause-layout
	$(MAKE) --no-print-directory classes CLASS_LAYOUT=$(PAUSE_RELEASE) CLASS_DIR=$(PAUSE_BUILD)/classes_before
	$(MAKE) --no-print-directory classes CLASS_LAYOUT=$(PAUSE_BUILD) CLASS_DIR=$(PAUSE_BUILD)/classes

# ----------------------------------------------------------------------------
# Cells that the frozen check excepts
# ----------------------------------------------------------------------------
# The sign-off configuration includes the list, so it is committed. It names
# the cells that the patch removed and the new flops, the clock tree's only new
# sinks; the check fails when the edit's change list and the committed file
# differ.
$(PAUSE_BUILD)/edit/except.toml: $(PAUSE_BUILD)/edit/changes.txt $(PAUSE_BUILD)/patch/patch.txt eco/pause.mk
	@{ echo '# ============================================================================'; \
	  echo '# $(notdir $(PAUSE_EXCEPT)) : cells that the pause ECO removes, and its new flops'; \
	  echo '# ============================================================================'; \
	  echo; \
	  echo "# Generated by make$(if $(GRADE), GRADE=$(GRADE)) pause-except from the ECO's change list; not edited by hand"; \
	  echo '[frozen]'; \
	  echo 'except = ['; \
	  awk '$$1 == "removed" { printf "  \"%s\",\n", $$2 }' $(PAUSE_BUILD)/edit/changes.txt; \
	  awk '$$1 == "flop" { gsub(/[{}]/, "", $$2); printf "  \"%s\",\n", $$2 }' $(PAUSE_BUILD)/patch/patch.txt; \
	  echo ']'; } > $@
	@grep -q '^  "' $@ || { echo "FAIL $@: no cell in $(PAUSE_BUILD)/edit/changes.txt"; exit 1; }

pause-except: $(PAUSE_BUILD)/edit/except.toml
	cp $< $(PAUSE_EXCEPT)

pause_except_compare = cmp -s $(1) $(2) || { echo "FAIL pause-except-check: $(1) differs from the ECO's change list \
	in $(2) (make$(if $(GRADE), GRADE=$(GRADE)) pause-except writes it)"; exit 1; }

pause-except-check: $(PAUSE_BUILD)/edit/except.toml
	@$(call pause_except_compare,$(PAUSE_EXCEPT),$<)
	@echo "pass pause-except-check: $(PAUSE_EXCEPT) names the $$(grep -c '^  "' $<) removed cells and new flops"

# The fault cases drop one name from a copy of the list, and add one that the
# edit did not touch
pause-except-fault: $(PAUSE_BUILD)/edit/except.toml
	@mkdir -p $(PAUSE_BUILD)/except_fault
	@sed '0,/^  "/{/^  "/d}' $(PAUSE_EXCEPT) > $(PAUSE_BUILD)/except_fault/dropped.toml
	@sed 's/^except = \[$$/except = [\n  "clk_rst.core_sync.first$$_DFF_P_",/' $(PAUSE_EXCEPT) > $(PAUSE_BUILD)/except_fault/added.toml
	@for case in dropped added; do \
	  if ( $(call pause_except_compare,$(PAUSE_BUILD)/except_fault/$$case.toml,$<) ) > $(PAUSE_BUILD)/except_fault/$$case.log 2>&1; then \
	    echo "FAIL $@: the check passed a list with a name $$case"; exit 1; fi; \
	  grep -q '^FAIL pause-except-check' $(PAUSE_BUILD)/except_fault/$$case.log || { echo "FAIL $@: no finding"; exit 1; }; \
	done
	@echo "pass $@: the check failed on a list with one name dropped and on one with a name added, as it must"

# The patch must fail when a release register is missing from the patched
# netlist: a copy of it without one register's cell
pause-patch-fault: $(PAUSE_BUILD)/patch/patch.txt
	@mkdir -p $(PAUSE_BUILD)/patch_fault
	@awk '/seq.popped/ && /DFFHQN/ { skip = 1 } skip && /;/ { skip = 0; next } !skip' $(PAUSE_NETLIST) \
		> $(PAUSE_BUILD)/patch_fault/pme.v
	@if cmp -s $(PAUSE_NETLIST) $(PAUSE_BUILD)/patch_fault/pme.v; then echo "FAIL $@: no register taken out"; exit 1; fi
	@if $(PYTHON) eco/pause_patch.py --release $(PAUSE_RELEASE)/final/pme.v --patched $(PAUSE_BUILD)/patch_fault/pme.v \
		--lef $(PAUSE_LEFS) --liberty $(MODEL_LIBS) --threads $(PAUSE_THREADS) --out $(PAUSE_BUILD)/patch_fault \
		> $(PAUSE_BUILD)/patch_fault/patch.log 2>&1; then echo "FAIL $@: the patch took a netlist without seq.popped"; exit 1; fi
	@grep -q '^FAIL pause patch: .* registers of the release are not in the patched netlist' $(PAUSE_BUILD)/patch_fault/patch.log \
		|| { tail -3 $(PAUSE_BUILD)/patch_fault/patch.log; exit 1; }
	@echo "pass $@: the patch refused a patched netlist without a release register, as it must"

# The proof of the patched release must fail when one changed register keeps
# its old next state
pause-proof-fault: $(PAUSE_BUILD)/patch/patch.txt
	@mkdir -p $(PAUSE_BUILD)/proof_fault
	@if $(PYTHON) eco/pause_patch.py --release $(PAUSE_RELEASE)/final/pme.v --patched $(PAUSE_NETLIST) --plant lost_rewire \
		--lef $(PAUSE_LEFS) --liberty $(MODEL_LIBS) --threads $(PAUSE_THREADS) --out $(PAUSE_BUILD)/proof_fault \
		> $(PAUSE_BUILD)/proof_fault/patch.log 2>&1; then echo "FAIL $@: the proof passed a patch without one rewire"; exit 1; fi
	@grep -q '^FAIL pause patch: 1 registers of the patched release differ' $(PAUSE_BUILD)/proof_fault/patch.log \
		|| { tail -3 $(PAUSE_BUILD)/proof_fault/patch.log; exit 1; }
	@echo "pass $@: the proof failed on a patch that leaves one changed register as it was, as it must"

# ----------------------------------------------------------------------------
# Pictures of the edits over the core, one for each grade
# ----------------------------------------------------------------------------
# Core margins as flow/settings.tcl sets them
PAUSE_PICTURE := runs/$(if $(GRADE),pme_1g_pause_edits.png,pme_pause_edits.png)

picture-pause: $(PAUSE_PICTURE)

$(PAUSE_PICTURE): $(PAUSE_RELEASE)/final/pme.def $(PAUSE_BUILD)/final/pme.def eco/pause_picture.py eco/hold_picture.py
	$(PYTHON) eco/pause_picture.py --release-def $(PAUSE_RELEASE)/final/pme.def --eco-def $(PAUSE_BUILD)/final/pme.def \
		--macro-lef $(ECO_MACRO_LEFS) --margin 1.296 1.080 --out $@

# ----------------------------------------------------------------------------
# Own checks of the ECO's layout, and its sign-off
# ----------------------------------------------------------------------------
# The checks take the layout as it stands, through the same targets as the
# releases', with the ECO's chain map and the patched RTL
PAUSE_CHECKS_DIR := $(PAUSE_BUILD)/own-checks

pause-own-checks: pause-layout pause-except-check pause-except-fault pause-patch-fault pause-proof-fault \
		pause-bench pause-bench-released pause-bench-netlist pause-bench-netlist-released
	$(MAKE) --no-print-directory own-checks own-checks-faults FINAL_DIR=$(PAUSE_BUILD)/final CHECKS_DIR=$(PAUSE_CHECKS_DIR) \
		CHAIN_MAP=$(PAUSE_BUILD)/scan_stitch/chains.map SYNTH_RTL="$(PAUSE_RTL)"
	$(MAKE) --no-print-directory check-lef check-lef-fault LEF_LAYOUT=$(PAUSE_BUILD)
	$(MAKE) --no-print-directory sdc-check sdc-check-fault BUILD=$(PAUSE_BUILD) SDC_SIGNOFF=$(PAUSE_SIGNOFF)

PAUSE_SIGNOFF_CORES ?= 4

signoff-pause: pause-own-checks
	$(SIGNOFF) run $(PAUSE_CONFIG) -j $(PAUSE_SIGNOFF_CORES)

# Once a grade's pause layout stands, its sign-off and the spare cells' stage
# and sign-off on it (eco/spare.mk) run side by side
signoff-pause-900:
	$(MAKE) --no-print-directory pause-layout
	$(call side_by_side,signoff-pause,signoff-spare-900,signoff-spare-900)

signoff-pause-1g:
	$(MAKE) --no-print-directory GRADE=1g pause-layout
	$(call side_by_side,GRADE=1g signoff-pause,signoff-spare-1g,signoff-spare-1g)

# ----------------------------------------------------------------------------
# The pause's own bench runs, four-state, on the patched and released RTL
# ----------------------------------------------------------------------------
# The sign-off reads the twelve released runs of design.json; the six runs of
# the pause also run here on their own. The bist-mode run is first run on the
# released RTL, where its failure is the reason for the change.
PAUSE_RUNS      := pause quiet reset_sequence bist_queued core_reset_replies axi_reset_pause
PAUSE_BENCH_DIR := build/pause/bench
PAUSE_TB        = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PAUSE_SRC)/design.json"))["bench"]["files"]))')

.PHONY: pause-bench pause-bench-released $(addprefix pause-bench-,$(PAUSE_RUNS))

# The simulator's runs share its work folder, so they go one at a time
.NOTPARALLEL: pause-bench pause-bench-released $(addprefix pause-bench-,$(PAUSE_RUNS))

$(PAUSE_BENCH_DIR)/patched/files.f $(PAUSE_BENCH_DIR)/released/files.f: $(PAUSE_SRC)/design.json tests/cell_models.py
	@mkdir -p $(@D)
	$(call run_check,$(@D)/cells.v.log,$(call RTL_CELLS,$(@D)/cells.v),^pass cell models)
	@$(call sim_files,$@,$(@D)/cells.v $(PAUSE_TB) $(PAUSE_SRC)/tb/fakeregfile_128x64.sv $(PAUSE_SRC)/tb/fakeram_256x64.sv \
	  $(if $(findstring released,$@),$(SYNTH_RTL),$(PAUSE_RTL)))

$(addprefix pause-bench-,$(PAUSE_RUNS)): pause-bench-%: $(PAUSE_BENCH_DIR)/patched/files.f
	@rm -f $(PAUSE_BENCH_DIR)/patched/$*.log
	@$(call sim_run,$<,pme_tb,$(PAUSE_BENCH_DIR)/patched/$*.log,+test=$*) \
	  || { grep -h 'ERROR\|FAIL\|rror' $(PAUSE_BENCH_DIR)/patched/$*.log | head -10; echo "FAIL $@: see $(PAUSE_BENCH_DIR)/patched/$*.log"; exit 1; }
	@grep -q '^BENCH PASS' $(PAUSE_BENCH_DIR)/patched/$*.log || { echo "FAIL $@: no BENCH PASS"; exit 1; }
	@echo "pass $@: BENCH PASS on the patched RTL"

pause-bench: $(addprefix pause-bench-,$(PAUSE_RUNS))

pause-bench-released: $(PAUSE_BENCH_DIR)/released/files.f | pause-bench
	$(call expect_failure,$(PAUSE_BENCH_DIR)/released/bist_queued.log,\
	  $(call sim_run,$<,pme_tb,$(PAUSE_BENCH_DIR)/released/bist_queued.log,+test=bist_queued),\
	  a descriptor left the queue in bist mode)

# ----------------------------------------------------------------------------
# Continuous integration: the patched design and bench, and the pause's runs
# ----------------------------------------------------------------------------
.PHONY: ci-pause
ci-pause: pause-bench pause-bench-released
	$(SIGNOFF) run $(PAUSE_CONFIG) -j $(SIGNOFF_CORES) --only design,bench --out build/signoff/ci-pause

# The same six runs on the ECO's routed netlist, with the cells' models, which
# the sign-off's netlist simulation does not take; the bist-mode run on the
# release's routed netlist must fail
PAUSE_NETLIST_DIR := $(PAUSE_BUILD)/bench_netlist
PAUSE_ROUTED      := $(PAUSE_BUILD)

.PHONY: pause-bench-netlist pause-bench-netlist-released $(addprefix pause-bench-netlist-,$(PAUSE_RUNS))
.NOTPARALLEL: pause-bench-netlist pause-bench-netlist-released

# pause_routed: the routed netlist of the ECO (or of a later layout of it, in
# PAUSE_ROUTED), or of the release for a file in release/
pause_routed = $(if $(findstring /release/,$(1)),$(PAUSE_RELEASE),$(PAUSE_ROUTED))/final/pme.v

$(PAUSE_NETLIST_DIR)/eco/files.f $(PAUSE_NETLIST_DIR)/release/files.f: $(PAUSE_SRC)/design.json tests/cell_models.py
	@mkdir -p $(@D)
	$(call run_check,$(@D)/cells.v.log,$(call NETLIST_CELLS,$(call pause_routed,$@),$(@D)/cells.v),^pass cell models)
	@$(call sim_files,$@,$(@D)/cells.v $(PAUSE_TB) $(PAUSE_SRC)/tb/fakeregfile_128x64.sv $(PAUSE_SRC)/tb/fakeram_256x64.sv \
	  $(call pause_routed,$@))

$(addprefix pause-bench-netlist-,$(PAUSE_RUNS)): pause-bench-netlist-%: $(PAUSE_NETLIST_DIR)/eco/files.f
	@rm -f $(PAUSE_NETLIST_DIR)/eco/$*.log
	@$(call sim_run,$<,pme_tb,$(PAUSE_NETLIST_DIR)/eco/$*.log,+test=$*) \
	  || { grep -h 'ERROR\|FAIL\|rror' $(PAUSE_NETLIST_DIR)/eco/$*.log | head -10; echo "FAIL $@: see $(PAUSE_NETLIST_DIR)/eco/$*.log"; exit 1; }
	@grep -q '^BENCH PASS' $(PAUSE_NETLIST_DIR)/eco/$*.log || { echo "FAIL $@: no BENCH PASS"; exit 1; }
	@echo "pass $@: BENCH PASS on the ECO's routed netlist"

pause-bench-netlist: $(addprefix pause-bench-netlist-,$(PAUSE_RUNS))

pause-bench-netlist-released: $(PAUSE_NETLIST_DIR)/release/files.f | pause-bench-netlist
	$(call expect_failure,$(PAUSE_NETLIST_DIR)/release/bist_queued.log,\
	  $(call sim_run,$<,pme_tb,$(PAUSE_NETLIST_DIR)/release/bist_queued.log,+test=bist_queued),\
	  a descriptor left the queue in bist mode)
