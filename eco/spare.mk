# ============================================================================
# spare.mk : spare cell clusters on both grades' release 1.3 layouts
# ============================================================================

# Each grade's spares go into its pause ECO's routed layout (eco/pause.mk);
# the folders are named in flow/grade.mk. Nothing of the function changes, so
# the design, netlist and chains are release 1.3's.
SPARE_RELEASE := $(PAUSE_BUILD)

.PHONY: spare-sites spare-layout spare-views spare-except spare-except-check spare-except-fault \
	spare-own-checks signoff-spare signoff-spare-900 signoff-spare-1g picture-spare spare-classes

# ----------------------------------------------------------------------------
# Cluster places from the floorplan
# ----------------------------------------------------------------------------
# A gap of up to 10 um between facing macro edges, or a macro's and the core's,
# is a channel; its ends are stepped 1 um out of the macro band, ends within
# 6 um merge, and the grid's pitch is the largest that brings every site within
# 24 um of a place, leaving 1 um of the 25 um radius to the legalizer.
SPARE_PITCHES := $(shell seq 25 -0.5 12)

$(SPARE_BUILD)/sites/sites.txt: $(SPARE_RELEASE)/final/pme.def eco/spare_sites.py eco/hold_picture.py eco/spare.mk
	@mkdir -p $(@D)
	$(PYTHON) eco/spare_sites.py --def $< --macro-lef $(ECO_MACRO_LEFS) --margin 1.296 1.080 --radius 24 \
		--widest-channel 10 --merge 6 --step-out 1.0 --pitches $(SPARE_PITCHES) --out $@ \
		> $(@D)/sites.log 2>&1 || { tail -5 $(@D)/sites.log; exit 1; }
	@grep -h '^figure\|^pass' $(@D)/sites.log

spare-sites: $(SPARE_BUILD)/sites/sites.txt

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
edit_SPARE_INPUTS  := eco/spare_edit.tcl eco/procs.tcl $(SPARE_BUILD)/sites/sites.txt $(SPARE_RELEASE)/final/pme.odb \
                      $(SPARE_RELEASE)/final/pme.spef $(CONSTRAINTS)
route_SPARE_INPUTS := eco/hold_route.tcl $(SPARE_BUILD)/edit/pme.odb $(CONSTRAINTS)
final_SPARE_INPUTS := eco/hold_finish.tcl $(SPARE_BUILD)/route/pme.odb

$(SPARE_BUILD)/%/spare_inputs.sha: $$($$*_SPARE_INPUTS) $(COMMON) FORCE
	@mkdir -p $(@D)
	@{ echo '$(PNR) $(PNR_FLAGS) $(GRADE)'; sha256sum $(COMMON) $($*_SPARE_INPUTS); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(SPARE_BUILD)/edit/pme.odb: $(SPARE_BUILD)/edit/spare_inputs.sha
	ECO_RELEASE=$(SPARE_RELEASE) SPARE_SITES=$(SPARE_BUILD)/sites/sites.txt ECO_BUILD=$(SPARE_BUILD) \
		$(PNR) $(PNR_FLAGS) eco/spare_edit.tcl > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }
	@cat $(@D)/eco.rpt

$(SPARE_BUILD)/edit/changes.txt: $(SPARE_BUILD)/edit/pme.odb ;

$(SPARE_BUILD)/route/pme.odb: $(SPARE_BUILD)/route/spare_inputs.sha
	ECO_BUILD=$(SPARE_BUILD) $(PNR) $(PNR_FLAGS) eco/hold_route.tcl > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }

$(SPARE_BUILD)/final/pme.odb: $(SPARE_BUILD)/final/spare_inputs.sha
	ECO_BUILD=$(SPARE_BUILD) $(PNR) $(PNR_FLAGS) eco/hold_finish.tcl > $(@D)/run.log 2>&1 || { tail -5 $(@D)/run.log; exit 1; }

$(SPARE_BUILD)/final/pme.def $(SPARE_BUILD)/final/pme.v $(SPARE_BUILD)/final/pme.spef: $(SPARE_BUILD)/final/pme.odb ;

$(SPARE_BUILD)/final/pme.gds: $(SPARE_BUILD)/final/pme.def flow/gds.py
	$(KLAYOUT_PY) flow/gds.py --def $< --out $@ > $(SPARE_BUILD)/final/gds.log 2>&1 || { tail -5 $(SPARE_BUILD)/final/gds.log; exit 1; }

# The spare flops join no chain, so the chains are release 1.3's
$(SPARE_BUILD)/scan_stitch/chains.map: $(SPARE_RELEASE)/scan_stitch/chains.map
	@mkdir -p $(@D)
	cp $< $@

# Hand-off views, one session a corner
$(SPARE_BUILD)/views/pme_%.lib: $(SPARE_BUILD)/final/pme.odb $(SPARE_BUILD)/final/pme.spef $(SPARE_BUILD)/final/pme.def \
		flow/views.tcl flow/lef_obstructions.py $(COMMON) $(CONSTRAINTS)
	@mkdir -p $(@D)
	CORNER=$* LAYOUT_DIR=$(SPARE_BUILD) $(PNR) $(PNR_FLAGS) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
		|| { tail -5 $(@D)/views_$*.log; exit 1; }

$(SPARE_BUILD)/views/pme.lef: $(SPARE_BUILD)/views/pme_slow.lib ;

spare-views: $(SPARE_BUILD)/views/pme.lef $(foreach corner,$(VIEW_CORNERS),$(SPARE_BUILD)/views/pme_$(corner).lib)

spare-layout: $(SPARE_BUILD)/final/pme.gds $(SPARE_BUILD)/scan_stitch/chains.map spare-views

# ----------------------------------------------------------------------------
# Clock sinks that the frozen check excepts
# ----------------------------------------------------------------------------
# The sign-off configuration includes the list, so it is committed. It names
# the spare flops, the clock tree's only new sinks, from the edit's change
# list; no cell is removed, and the removed fill is not compared. The check
# fails when the change list and the committed file differ.
$(SPARE_BUILD)/edit/except.toml: $(SPARE_BUILD)/edit/changes.txt eco/spare.mk
	@{ echo '# ============================================================================'; \
	  echo '# $(notdir $(SPARE_EXCEPT)) : the spare flops, new sinks of the clock tree'; \
	  echo '# ============================================================================'; \
	  echo; \
	  echo "# Generated by make$(if $(GRADE), GRADE=$(GRADE)) spare-except from the spare stage's change list; not edited by hand"; \
	  echo '[frozen]'; \
	  echo 'except = ['; \
	  awk '$$1 == "clock" { printf "  \"%s\",\n", $$2 }' $<; \
	  echo ']'; } > $@
	@grep -q '^  "' $@ || { echo "FAIL $@: no spare flop in $<"; exit 1; }

spare-except: $(SPARE_BUILD)/edit/except.toml
	cp $< $(SPARE_EXCEPT)

spare_except_compare = cmp -s $(1) $(2) || { echo "FAIL spare-except-check: $(1) differs from the spare stage's change list \
	in $(2) (make$(if $(GRADE), GRADE=$(GRADE)) spare-except writes it)"; exit 1; }

spare-except-check: $(SPARE_BUILD)/edit/except.toml
	@$(call spare_except_compare,$(SPARE_EXCEPT),$<)
	@echo "pass spare-except-check: $(SPARE_EXCEPT) names the $$(grep -c '^  "' $<) spare flops"

# The fault cases drop one name from a copy of the list, and add a released
# register that the stage did not touch
spare-except-fault: $(SPARE_BUILD)/edit/except.toml
	@mkdir -p $(SPARE_BUILD)/except_fault
	@sed '0,/^  "/{/^  "/d}' $(SPARE_EXCEPT) > $(SPARE_BUILD)/except_fault/dropped.toml
	@sed 's/^except = \[$$/except = [\n  "clk_rst.core_sync.first$$_DFF_P_",/' $(SPARE_EXCEPT) > $(SPARE_BUILD)/except_fault/added.toml
	@for case in dropped added; do \
	  if cmp -s $(SPARE_EXCEPT) $(SPARE_BUILD)/except_fault/$$case.toml; then echo "FAIL $@: the $$case case changes nothing"; exit 1; fi; \
	  if ( $(call spare_except_compare,$(SPARE_BUILD)/except_fault/$$case.toml,$<) ) > $(SPARE_BUILD)/except_fault/$$case.log 2>&1; then \
	    echo "FAIL $@: the check passed a list with a name $$case"; exit 1; fi; \
	  grep -q '^FAIL spare-except-check' $(SPARE_BUILD)/except_fault/$$case.log || { echo "FAIL $@: no finding"; exit 1; }; \
	done
	@echo "pass $@: the check failed on a list with one name dropped and on one with a name added, as it must"

# ----------------------------------------------------------------------------
# Spare count, cover, ties and chains, with a fault case each
# ----------------------------------------------------------------------------
SPARE_CHECKS_DIR := $(SPARE_BUILD)/own-checks
SPARE_FAULT_DIR  := $(SPARE_CHECKS_DIR)/spare_fault
SPARE_CELL_LEFS  := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_MIX        := flop0=SDFHx1 flop1=SDFHx1 inv0=INVx1 inv1=INVx1 nand0=NAND2x1 nand1=NAND2x1 nor0=NOR2x1 \
                    nor1=NOR2x1 aoi=AOI22x1 oai=OAI22x1 xor=XOR2x1 buf=BUFx2 tiehi=TIEHIx1 tielo=TIELOx1

# spare_check: $(1) DEF, $(2) chain map, $(3) more options, $(4) log
spare_check = $(PYTHON) eco/spare_check.py --def $(1) --sites $(SPARE_BUILD)/sites/sites.txt --lef $(SPARE_CELL_LEFS) \
	--mix $(SPARE_MIX) --flop SDFHx1 --chains $(2) --radius 25 --margin 1.296 1.080 $(3) > $(4) 2>&1

.PHONY: spare-check spare-check-fault

spare-check: eco/spare_check.py
	$(call run_check,$(SPARE_CHECKS_DIR)/spare/check.log,\
	  $(call spare_check,$(SPARE_BUILD)/final/pme.def,$(SPARE_BUILD)/scan_stitch/chains.map,,$(SPARE_CHECKS_DIR)/spare/check.log),\
	  ^pass spare check)

# Five fault cases: a flop of another cell, one channel-end cluster left out
# of the cover, a spare input off its tie, a spare output on a net, and a spare
# flop in a chain
spare-check-fault: eco/spare_check.py $(wildcard tests/cases/spare_*.sed)
	$(call patch_copy,tests/cases/spare_flop_kind.sed,$(SPARE_BUILD)/final/pme.def,$(SPARE_FAULT_DIR)/flop_kind.def)
	$(call expect_failure,$(SPARE_FAULT_DIR)/flop_kind.log,\
	  $(call spare_check,$(SPARE_FAULT_DIR)/flop_kind.def,$(SPARE_BUILD)/scan_stitch/chains.map,,$(SPARE_FAULT_DIR)/flop_kind.log),\
	  ^FAIL count: spare_00_flop0 is a DFFHQNx1)
	@rm -f $(SPARE_FAULT_DIR)/flop_kind.def
	$(call expect_failure,$(SPARE_FAULT_DIR)/cover.log,\
	  $(call spare_check,$(SPARE_BUILD)/final/pme.def,$(SPARE_BUILD)/scan_stitch/chains.map,\
	    --drop $$(awk '$$5 == "channel" && $$6 ~ /^copy.buffer/ { print $$2; exit }' $(SPARE_BUILD)/sites/sites.txt),\
	    $(SPARE_FAULT_DIR)/cover.log),\
	  ^FAIL cover: the site at)
	$(call patch_copy,tests/cases/spare_input_open.sed,$(SPARE_BUILD)/final/pme.def,$(SPARE_FAULT_DIR)/input_open.def)
	$(call expect_failure,$(SPARE_FAULT_DIR)/input_open.log,\
	  $(call spare_check,$(SPARE_FAULT_DIR)/input_open.def,$(SPARE_BUILD)/scan_stitch/chains.map,,$(SPARE_FAULT_DIR)/input_open.log),\
	  ^FAIL ties: spare_00_nand0/A is on None)
	@rm -f $(SPARE_FAULT_DIR)/input_open.def
	$(call patch_copy,tests/cases/spare_output_used.sed,$(SPARE_BUILD)/final/pme.def,$(SPARE_FAULT_DIR)/output_used.def)
	$(call expect_failure,$(SPARE_FAULT_DIR)/output_used.log,\
	  $(call spare_check,$(SPARE_FAULT_DIR)/output_used.def,$(SPARE_BUILD)/scan_stitch/chains.map,,$(SPARE_FAULT_DIR)/output_used.log),\
	  ^FAIL ties: spare_00_inv0/Y is not open)
	@rm -f $(SPARE_FAULT_DIR)/output_used.def
	$(call patch_copy,tests/cases/spare_flop_chained.sed,$(SPARE_BUILD)/scan_stitch/chains.map,$(SPARE_FAULT_DIR)/chains.map)
	$(call expect_failure,$(SPARE_FAULT_DIR)/chained.log,\
	  $(call spare_check,$(SPARE_BUILD)/final/pme.def,$(SPARE_FAULT_DIR)/chains.map,,$(SPARE_FAULT_DIR)/chained.log),\
	  ^FAIL chains: spare_00_flop0 is in the chain map)

# ----------------------------------------------------------------------------
# Pictures of the clusters over the core, one for each grade
# ----------------------------------------------------------------------------
SPARE_PICTURE := runs/$(if $(GRADE),pme_1g_spare_clusters.png,pme_spare_clusters.png)

picture-spare: $(SPARE_PICTURE)

$(SPARE_PICTURE): $(SPARE_BUILD)/final/pme.def eco/spare_picture.py eco/hold_picture.py
	$(PYTHON) eco/spare_picture.py --def $< --macro-lef $(ECO_MACRO_LEFS) --margin 1.296 1.080 --out $@

# ----------------------------------------------------------------------------
# Timing by path class, before and after
# ----------------------------------------------------------------------------
spare-classes: spare-layout
	$(MAKE) --no-print-directory classes CLASS_LAYOUT=$(SPARE_RELEASE) CLASS_DIR=$(SPARE_BUILD)/classes_before
	$(MAKE) --no-print-directory classes CLASS_LAYOUT=$(SPARE_BUILD) CLASS_DIR=$(SPARE_BUILD)/classes

# ----------------------------------------------------------------------------
# Own checks of the layout with spares, and its sign-off
# ----------------------------------------------------------------------------
# The released checks take the layout as it stands, with release 1.3's chain
# map and patched RTL; the pause's six runs go on its routed netlist
spare-own-checks: spare-layout spare-except-check spare-except-fault spare-check spare-check-fault
	$(MAKE) --no-print-directory own-checks own-checks-faults FINAL_DIR=$(SPARE_BUILD)/final CHECKS_DIR=$(SPARE_CHECKS_DIR) \
		CHAIN_MAP=$(SPARE_BUILD)/scan_stitch/chains.map SYNTH_RTL="$(PAUSE_RTL)"
	$(MAKE) --no-print-directory pause-bench-netlist PAUSE_ROUTED=$(SPARE_BUILD) PAUSE_NETLIST_DIR=$(SPARE_BUILD)/bench_netlist
	$(MAKE) --no-print-directory check-lef check-lef-fault LEF_LAYOUT=$(SPARE_BUILD)
	$(MAKE) --no-print-directory sdc-check sdc-check-fault BUILD=$(SPARE_BUILD) SDC_SIGNOFF=$(SPARE_SIGNOFF)

SPARE_SIGNOFF_CORES ?= 4

signoff-spare: spare-own-checks
	$(SIGNOFF) run $(SPARE_CONFIG) -j $(SPARE_SIGNOFF_CORES)

signoff-spare-900:
	$(MAKE) --no-print-directory signoff-spare

signoff-spare-1g:
	$(MAKE) --no-print-directory GRADE=1g signoff-spare

# ----------------------------------------------------------------------------
# Clock arrival on the leaves that took spare flops, before and after
# ----------------------------------------------------------------------------
# Each corner in a session of its own, on each layout's flow extraction
.PHONY: spare-leaves

$(SPARE_BUILD)/leaves/%.txt: eco/spare_leaves.tcl $(SPARE_BUILD)/edit/changes.txt $(COMMON) $(CONSTRAINTS)
	@mkdir -p $(@D)
	LAYOUT_DIR=$(if $(findstring before,$*),$(SPARE_RELEASE),$(SPARE_BUILD)) CORNER=$(lastword $(subst _, ,$*)) \
	  SPARE_CHANGES=$(SPARE_BUILD)/edit/changes.txt RESULT=$@ $(PNR) $(PNR_FLAGS) eco/spare_leaves.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

spare-leaves: $(foreach layout,before after,$(foreach corner,slow fast,$(SPARE_BUILD)/leaves/$(layout)_$(corner).txt))
	@for corner in slow fast; do \
	  for layout in before after; do tail -n +2 $(SPARE_BUILD)/leaves/$${layout}_$$corner.txt | sort > $(SPARE_BUILD)/leaves/$${layout}_$$corner.sorted; done; \
	  echo "$$corner corner: leaf, released sinks, spare flops, latest arrival before and after, ps"; \
	  join $(SPARE_BUILD)/leaves/before_$$corner.sorted $(SPARE_BUILD)/leaves/after_$$corner.sorted \
	    | awk '{ shift = $$9 - $$5; size = shift < 0 ? -shift : shift; if (size > worst) worst = size; \
	             printf "  %-32s %4d %3d %9.2f %9.2f %+7.2f\n", $$1, $$2, $$3, $$5, $$9, shift } \
	           END { printf "  largest shift %.2f ps\n", worst }'; \
	done > $(SPARE_BUILD)/leaves/leaves.rpt
	@cat $(SPARE_BUILD)/leaves/leaves.rpt
