# ============================================================================
# hold.mk : hold-cell ECO of release 1.0, its checks and sign-off
# ============================================================================

# Read after the Makefile's stages and before the hand-off, which takes the
# ECO's folder. Release 1.0's layout is named by its folder, whatever BUILD is.
ECO_BUILD      := build/pme_eco
ECO_RELEASE    := build/pme/final
ECO_FF_SPEF    := build/signoff/pme/parasitics/FF.spef
ECO_CONFIG     := signoff/pme_eco.toml
ECO_EXCEPT     := signoff/pme_eco.except.toml
ECO_SIGNOFF    := build/signoff/pme-eco
ECO_CHECKS_DIR := build/own-checks-eco
ECO_PARALLEL   ?= 3
ECO_STAGES     := select edit route final
ECO_MODES      := func shift bist

.PRECIOUS: $(ECO_BUILD)/%/inputs.sha
.PHONY: hold-eco eco-select eco-timing eco-views eco-except eco-except-check eco-except-fault \
	eco-own-checks signoff-eco eco-select-fault eco-edit-fault picture-eco

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# The selection times release 1.0's routed layout on the flow's extraction and
# on the sign-off's, so the release sign-off must have run first.
select_ECO_INPUTS := eco/hold_select.tcl eco/hold_select.py eco/procs.tcl $(ECO_RELEASE)/pme.odb $(ECO_RELEASE)/pme.spef \
                     $(ECO_FF_SPEF) $(CONSTRAINTS)
edit_ECO_INPUTS   := eco/hold_edit.tcl eco/procs.tcl $(ECO_BUILD)/select/remove.txt $(ECO_BUILD)/select/swap.txt \
                     $(ECO_RELEASE)/pme.odb $(ECO_RELEASE)/pme.spef $(CONSTRAINTS)
route_ECO_INPUTS  := eco/hold_route.tcl $(ECO_BUILD)/edit/pme.odb $(CONSTRAINTS)
final_ECO_INPUTS  := eco/hold_finish.tcl $(ECO_BUILD)/route/pme.odb

# A stage reruns when the content of its inputs changes, as the flow's do
$(ECO_BUILD)/%/inputs.sha: $$($$*_ECO_INPUTS) $(COMMON) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR) $(PNR_FLAGS)'; sha256sum $(COMMON) $($*_ECO_INPUTS); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(ECO_FF_SPEF):
	@echo "FAIL hold ECO: $@ is missing; the ECO selection needs the sign-off of release 1.0 (make signoff)"
	@exit 1

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(ECO_BUILD)/select/remove.txt: $(ECO_BUILD)/select/inputs.sha
	rm -rf $(ECO_BUILD)/select/[0-9]*_*
	$(PYTHON) eco/hold_select.py --folder $(ECO_BUILD)/select --flow-spef $(ECO_RELEASE)/pme.spef \
		--signoff-spef $(ECO_FF_SPEF) --pnr "$(PNR) $(PNR_FLAGS)" --parallel $(ECO_PARALLEL) \
		> $(ECO_BUILD)/select/select.log 2>&1 || { tail -5 $(ECO_BUILD)/select/select.log; exit 1; }
	@grep -h '^figure\|^pass' $(ECO_BUILD)/select/select.log

$(ECO_BUILD)/select/swap.txt: $(ECO_BUILD)/select/remove.txt ;

$(ECO_BUILD)/edit/pme.odb: $(ECO_BUILD)/edit/inputs.sha
	ECO_SELECTION=$(ECO_BUILD)/select ECO_BUILD=$(ECO_BUILD) $(PNR) $(PNR_FLAGS) eco/hold_edit.tcl \
		> $(ECO_BUILD)/edit/run.log 2>&1 || { tail -5 $(ECO_BUILD)/edit/run.log; exit 1; }

$(ECO_BUILD)/edit/changes.txt: $(ECO_BUILD)/edit/pme.odb ;

$(ECO_BUILD)/route/pme.odb: $(ECO_BUILD)/route/inputs.sha
	ECO_BUILD=$(ECO_BUILD) $(PNR) $(PNR_FLAGS) eco/hold_route.tcl \
		> $(ECO_BUILD)/route/run.log 2>&1 || { tail -5 $(ECO_BUILD)/route/run.log; exit 1; }

$(ECO_BUILD)/final/pme.odb: $(ECO_BUILD)/final/inputs.sha
	ECO_BUILD=$(ECO_BUILD) $(PNR) $(PNR_FLAGS) eco/hold_finish.tcl \
		> $(ECO_BUILD)/final/run.log 2>&1 || { tail -5 $(ECO_BUILD)/final/run.log; exit 1; }

$(ECO_BUILD)/final/pme.def $(ECO_BUILD)/final/pme.v $(ECO_BUILD)/final/pme.spef: $(ECO_BUILD)/final/pme.odb ;

$(ECO_BUILD)/final/pme.gds: $(ECO_BUILD)/final/pme.def flow/gds.py
	$(KLAYOUT_PY) flow/gds.py --def $< --out $@ > $(ECO_BUILD)/final/gds.log 2>&1 || { tail -5 $(ECO_BUILD)/final/gds.log; exit 1; }

eco-select: $(ECO_BUILD)/select/remove.txt

hold-eco: $(ECO_BUILD)/final/pme.gds eco-timing eco-views eco-except-check

# ----------------------------------------------------------------------------
# Routed timing of each mode at SS and FF, of release 1.0 and of the ECO
# ----------------------------------------------------------------------------
ECO_TIMING_ROWS := $(foreach layout,release eco,$(foreach mode,$(ECO_MODES),$(foreach corner,slow fast,\
                   $(ECO_BUILD)/timing/$(layout)_$(mode)_$(corner).row)))

eco_layout = $(if $(filter release,$(firstword $(subst _, ,$(1)))),$(BUILD),$(ECO_BUILD))
eco_field  = $(word $(2),$(subst _, ,$(1)))

$(ECO_BUILD)/timing/%.row: $(ECO_BUILD)/final/pme.spef $(ECO_RELEASE)/pme.spef eco/hold_timing.tcl eco/procs.tcl $(COMMON) $(CONSTRAINTS)
	@mkdir -p $(@D)
	ECO_LAYOUT=$(call eco_layout,$*) ECO_MODE=$(call eco_field,$*,2) ECO_CORNER=$(call eco_field,$*,3) ECO_RESULT=$@ \
		$(PNR) $(PNR_FLAGS) eco/hold_timing.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

$(ECO_BUILD)/timing/slack.rpt: $(ECO_TIMING_ROWS)
	@{ printf '%-8s %-6s %-5s %10s %10s %10s %10s %10s %8s %6s %6s %s\n' layout mode corner setup_ps hold_ps \
	  setup_ends hold_ends macro_ps macro_lt hold delay macro_pin; \
	  for row in $^; do printf '%-8s ' $$(basename $$row | cut -d_ -f1); cat $$row; done; } > $@

eco-timing: $(ECO_BUILD)/timing/slack.rpt
	@cat $<

# ----------------------------------------------------------------------------
# Hand-off views of the ECO's layout, one session a corner
# ----------------------------------------------------------------------------
$(ECO_BUILD)/views/pme_%.lib: $(ECO_BUILD)/final/pme.odb $(ECO_BUILD)/final/pme.spef $(ECO_BUILD)/final/pme.def \
		flow/views.tcl flow/lef_obstructions.py $(COMMON) $(CONSTRAINTS)
	@mkdir -p $(@D)
	CORNER=$* LAYOUT_DIR=$(ECO_BUILD) $(PNR) $(PNR_FLAGS) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
		|| { tail -5 $(@D)/views_$*.log; exit 1; }

$(ECO_BUILD)/views/pme.lef: $(ECO_BUILD)/views/pme_slow.lib ;

eco-views: $(ECO_BUILD)/views/pme.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_BUILD)/views/pme_$(corner).lib)

# ----------------------------------------------------------------------------
# Cells that the frozen check excepts, as the ECO removed them
# ----------------------------------------------------------------------------
# The sign-off configuration includes the list, so it is committed; the check
# fails when the ECO's change list and the committed file differ.
$(ECO_BUILD)/edit/except.toml: $(ECO_BUILD)/edit/changes.txt eco/hold.mk
	@{ echo '# ============================================================================'; \
	  echo '# pme_eco.except.toml : hold cells that the ECO removes'; \
	  echo '# ============================================================================'; \
	  echo; \
	  echo "# Generated by make eco-except from the ECO's change list; not edited by hand"; \
	  echo '[frozen]'; \
	  echo 'except = ['; \
	  awk '$$1 == "removed" { printf "  \"%s\",\n", $$2 }' $<; \
	  echo ']'; } > $@
	@grep -q '^  "hold' $@ || { echo "FAIL $@: no removed cell in $<"; exit 1; }

eco-except: $(ECO_BUILD)/edit/except.toml
	cp $< $(ECO_EXCEPT)

# eco_except_compare: $(1) committed list, $(2) built list
eco_except_compare = cmp -s $(1) $(2) || { echo "FAIL eco-except-check: $(1) differs from the ECO's change list \
	in $(2) (make eco-except writes it)"; exit 1; }

eco-except-check: $(ECO_BUILD)/edit/except.toml
	@$(call eco_except_compare,$(ECO_EXCEPT),$<)
	@echo "pass eco-except-check: $(ECO_EXCEPT) names the $$(grep -c '^  "' $<) removed hold cells"

# The fault case drops one name from a copy of the list
eco-except-fault: $(ECO_BUILD)/edit/except.toml
	@mkdir -p $(ECO_BUILD)/except_fault
	@sed '0,/^  "hold/{/^  "hold/d}' $(ECO_EXCEPT) > $(ECO_BUILD)/except_fault/except.toml
	@if ( $(call eco_except_compare,$(ECO_BUILD)/except_fault/except.toml,$<) ) > $(ECO_BUILD)/except_fault/check.log 2>&1; then \
	  echo "FAIL $@: the check passed a list with a name dropped"; exit 1; fi
	@grep -q '^FAIL eco-except-check' $(ECO_BUILD)/except_fault/check.log || { echo "FAIL $@: no finding"; exit 1; }
	@echo "pass $@: the check failed on a list with one name dropped, as it must"

# ----------------------------------------------------------------------------
# Pictures: the ECO's routed layout, and its edits over the core
# ----------------------------------------------------------------------------
ECO_MACRO_LEFS := $(foreach cell,fakeregfile_128x64 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(cell).lef)

picture-eco: runs/pme_eco_routed.png runs/pme_eco_edits.png

runs/pme_eco_routed.png: $(ECO_BUILD)/final/pme.def flow/picture.tcl
	STAGE=final LAYOUT_DIR=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl \
		> $(ECO_BUILD)/final/picture.log 2>&1 || { tail -5 $(ECO_BUILD)/final/picture.log; exit 1; }
	cp $(ECO_BUILD)/final/pme.png $@

# Core margins as flow/settings.tcl sets them
runs/pme_eco_edits.png: $(ECO_RELEASE)/pme.def $(ECO_BUILD)/final/pme.def eco/hold_picture.py
	$(PYTHON) eco/hold_picture.py --release-def $(ECO_RELEASE)/pme.def --eco-def $(ECO_BUILD)/final/pme.def \
		--macro-lef $(ECO_MACRO_LEFS) --margin 1.296 1.080 --out $@

# ----------------------------------------------------------------------------
# Fault cases of the selection's and the edit's own checks
# ----------------------------------------------------------------------------
# The selection stops on any endpoint under its requirement. Its check must
# find them when every hold cell of release 1.0 is timed as removed: one
# verify session, func mode, the flow's extraction.
ECO_FAULT := $(ECO_BUILD)/fault

release_components = awk '/^COMPONENTS/,/^END COMPONENTS/' $(ECO_RELEASE)/pme.def

eco-select-fault: $(ECO_RELEASE)/pme.def $(ECO_RELEASE)/pme.spef eco/hold_select.tcl eco/procs.tcl $(COMMON) $(CONSTRAINTS)
	@rm -rf $(ECO_FAULT)/select && mkdir -p $(ECO_FAULT)/select
	@$(release_components) | awk '$$1 == "-" && $$2 ~ /^hold[0-9]+$$/ { print $$2 }' > $(ECO_FAULT)/select/remove.txt
	@test -s $(ECO_FAULT)/select/remove.txt || { echo "FAIL $@: no hold cell in $(ECO_RELEASE)/pme.def"; exit 1; }
	@ECO_PART=verify ECO_MODE=func ECO_SPEF=$(ECO_RELEASE)/pme.spef ECO_RESULT=$(ECO_FAULT)/select/verify.txt \
		ECO_REMOVE=$(ECO_FAULT)/select/remove.txt $(PNR) $(PNR_FLAGS) eco/hold_select.tcl \
		> $(ECO_FAULT)/select/verify.log 2>&1 || { tail -5 $(ECO_FAULT)/select/verify.log; \
		echo "FAIL $@: the verify session did not end"; exit 1; }
	@failing=$$(awk '$$1 == "summary" && $$2 == "failing" { print $$3 }' $(ECO_FAULT)/select/verify.txt); \
	  listed=$$(grep -c '^fail ' $(ECO_FAULT)/select/verify.txt); \
	  if [ -z "$$failing" ]; then echo "FAIL $@: no summary in $(ECO_FAULT)/select/verify.txt"; exit 1; fi; \
	  if [ "$$failing" -eq 0 ] || [ "$$listed" -ne "$$failing" ]; then \
	    echo "FAIL $@: the check found $$failing endpoints ($$listed listed) with every hold cell removed"; exit 1; fi; \
	  echo "pass $@: with all $$(wc -l < $(ECO_FAULT)/select/remove.txt) hold cells removed the check finds $$failing endpoints under their requirement, as it must"

# The edit refuses a removal list that names a cell other than a hold cell,
# since remove_buffers would take any buffer it is given. The fault case names
# the first other buffer of release 1.0.
eco-edit-fault: $(ECO_RELEASE)/pme.odb $(ECO_RELEASE)/pme.def $(ECO_RELEASE)/pme.spef eco/hold_edit.tcl eco/procs.tcl \
		$(COMMON) $(CONSTRAINTS)
	@rm -rf $(ECO_FAULT)/edit && mkdir -p $(ECO_FAULT)/edit/selection
	@$(release_components) | awk '$$1 == "-" && $$3 ~ /^BUF/ && $$2 !~ /^hold[0-9]+$$/ { print $$2; exit }' \
		> $(ECO_FAULT)/edit/selection/remove.txt
	@test -s $(ECO_FAULT)/edit/selection/remove.txt || { echo "FAIL $@: no other buffer in $(ECO_RELEASE)/pme.def"; exit 1; }
	@: > $(ECO_FAULT)/edit/selection/swap.txt
	@if ECO_SELECTION=$(ECO_FAULT)/edit/selection ECO_BUILD=$(ECO_FAULT)/edit $(PNR) $(PNR_FLAGS) eco/hold_edit.tcl \
		> $(ECO_FAULT)/edit/run.log 2>&1; then echo "FAIL $@: the edit took buffer $$(cat $(ECO_FAULT)/edit/selection/remove.txt)"; exit 1; fi
	@grep -q "^FLOW-ERROR: $$(cat $(ECO_FAULT)/edit/selection/remove.txt) is not a hold cell" $(ECO_FAULT)/edit/run.log \
		|| { tail -5 $(ECO_FAULT)/edit/run.log; echo "FAIL $@: the edit stopped without the finding"; exit 1; }
	@echo "pass $@: the edit refused buffer $$(cat $(ECO_FAULT)/edit/selection/remove.txt) as a removal, as it must"

# ----------------------------------------------------------------------------
# Own checks of the ECO's layout, and its sign-off
# ----------------------------------------------------------------------------
# The checks take the layout as it stands, so they run on the ECO's folders
# through the same targets as release 1.0's. The scan chains are those of
# release 1.0, which the ECO does not touch.
eco-own-checks: hold-eco eco-except-fault eco-select-fault eco-edit-fault
	$(MAKE) --no-print-directory own-checks own-checks-faults FINAL_DIR=$(ECO_BUILD)/final CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(MAKE) --no-print-directory check-lef check-lef-fault LEF_LAYOUT=$(ECO_BUILD)
	$(MAKE) --no-print-directory sdc-check sdc-check-fault BUILD=$(ECO_BUILD) SDC_SIGNOFF=$(ECO_SIGNOFF)

signoff-eco: hold-eco eco-own-checks
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES)
