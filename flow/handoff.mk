# ============================================================================
# handoff.mk : hand-off package, test maps and abstract check
# ============================================================================

# Read after the Makefile's hand-off views section, whose corners it takes
ifeq ($(VIEW_CORNERS),)
$(error flow/handoff.mk needs VIEW_CORNERS from the Makefile)
endif

# flow/grade.mk names the grade's layout, release and chain map: release 1.5's
# by default, release 1.4's, 1.3's or 1.2's with RELEASE=1.4, 1.3 or 1.2. The
# 1 GHz grade's package is made with GRADE=1g.
HANDOFF           := $(HANDOFF_LAYOUT)/handoff
HANDOFF_VIEWS     := $(HANDOFF_LAYOUT)/views
HANDOFF_LEF       := $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_LEFS      := $(foreach vt,R L SL,$(HANDOFF_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(HANDOFF_LEF)/fakeregfile_128x64.lef $(HANDOFF_LEF)/fakeram_256x64.lef
HANDOFF_CHAINS    := $(shell awk '$$2 == "scan_chains" { print $$3 }' flow/settings.tcl)
HANDOFF_TOLERANCE := $(shell awk '$$2 == "scan_tolerance" { print $$3 }' flow/settings.tcl)
HANDOFF_SDC       := $(foreach mode,func shift bist,$(HANDOFF_LAYOUT)/sdc/pme_$(mode).sdc)

HANDOFF_FILES     := $(addprefix $(HANDOFF)/,pme.gds pme.lef $(foreach corner,$(VIEW_CORNERS),pme_$(corner).lib) \
                     pme.v pme.spef $(notdir $(HANDOFF_SDC)) scan_chains.txt bist_map.csv)

.PHONY: handoff handoff-sdc check-lef check-lef-fault

# ----------------------------------------------------------------------------
# Copies of the layout, views, netlist, parasitics and constraints
# ----------------------------------------------------------------------------
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@
endef

$(HANDOFF)/pme.gds: $(HANDOFF_LAYOUT)/final/pme.gds
	$(handoff_copy)

$(HANDOFF)/pme.v: $(HANDOFF_LAYOUT)/final/pme.v
	$(handoff_copy)

$(HANDOFF)/pme.spef: $(HANDOFF_LAYOUT)/final/pme.spef
	$(handoff_copy)

$(HANDOFF)/pme.lef: $(HANDOFF_VIEWS)/pme.lef
	$(handoff_copy)

$(HANDOFF)/pme_%.lib: $(HANDOFF_VIEWS)/pme_%.lib
	$(handoff_copy)

# The standalone constraints are written from the same layout first
handoff-sdc:
	$(MAKE) --no-print-directory sdc BUILD=$(HANDOFF_LAYOUT) $(HANDOFF_SDC_MODES)

$(HANDOFF)/pme_%.sdc: handoff-sdc
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/sdc/pme_$*.sdc $@.tmp
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Scan chain order and BIST map, from the routed netlist
# ----------------------------------------------------------------------------
# Release 1.4's spare flops (HANDOFF_SPARES, their name prefix) stand on no
# chain; the order file says so after the chains. The fault case ties one
# spare flop's scan enable high, and the trace must then fail.
chain_order = $(PYTHON) flow/chain_order.py --netlist $(1) --lef $(HANDOFF_LEFS) --stitch-map $(HANDOFF_CHAIN_MAP) \
	--chains $(HANDOFF_CHAINS) --tolerance $(HANDOFF_TOLERANCE) $(if $(HANDOFF_SPARES),--spare-prefix $(HANDOFF_SPARES)) \
	--out $(2)

$(HANDOFF)/scan_chains.txt: $(HANDOFF_LAYOUT)/final/pme.v $(HANDOFF_CHAIN_MAP) flow/chain_order.py flow/netlist.py \
		$(if $(HANDOFF_SPARES),tests/cases/chain_spare_enable.sed)
	@mkdir -p $(@D)
ifneq ($(HANDOFF_SPARES),)
	@mkdir -p $(HANDOFF_LAYOUT)/chain_fault
	sed -f tests/cases/chain_spare_enable.sed $< > $(HANDOFF_LAYOUT)/chain_fault/pme.v
	@if cmp -s $< $(HANDOFF_LAYOUT)/chain_fault/pme.v; then echo "FAIL chain order fault: the case changes nothing"; exit 1; fi
	@if $(call chain_order,$(HANDOFF_LAYOUT)/chain_fault/pme.v,$(HANDOFF_LAYOUT)/chain_fault/scan_chains.txt) \
	    > $(HANDOFF_LAYOUT)/chain_fault/run.log 2>&1; then \
	  echo "FAIL chain order fault: a spare flop with SE tied high passed"; exit 1; fi
	@grep -q "^FAIL chain order: SE of spare flop spare_00_flop0 is on TIEHI" $(HANDOFF_LAYOUT)/chain_fault/run.log \
	  || { echo "FAIL chain order fault: no finding"; cat $(HANDOFF_LAYOUT)/chain_fault/run.log; exit 1; }
	@grep -h "^FAIL" $(HANDOFF_LAYOUT)/chain_fault/run.log
	@echo "pass chain order fault: the trace failed on a spare flop with SE tied high, as it must"
	@rm -f $(HANDOFF_LAYOUT)/chain_fault/pme.v
endif
	$(call chain_order,$<,$@)

$(HANDOFF)/bist_map.csv: $(HANDOFF_LAYOUT)/final/pme.v $(HANDOFF_LAYOUT)/final/pme.def flow/bist_map.py flow/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) flow/bist_map.py --netlist $< --def $(HANDOFF_LAYOUT)/final/pme.def --lef $(HANDOFF_LEFS) --out $@

# ----------------------------------------------------------------------------
# Package and manifest
# ----------------------------------------------------------------------------
# Files of an earlier package that the list no longer holds are removed, so
# that the folder and its manifest agree.
handoff: $(HANDOFF_FILES) flow/manifest.py
	@for file in $(HANDOFF)/*; do \
	  case " $(HANDOFF_FILES) $(HANDOFF)/MANIFEST " in *" $$file "*) ;; *) echo "removing $$file"; rm -rf "$$file";; esac; \
	done
	$(PYTHON) flow/manifest.py --release $(HANDOFF_RELEASE) --grade "$(HANDOFF_GRADE)" --out $(HANDOFF)/MANIFEST $(HANDOFF_FILES)
	@cat $(HANDOFF)/MANIFEST

# ----------------------------------------------------------------------------
# Abstract against the routed DEF, and its fault cases
# ----------------------------------------------------------------------------
# The check takes the views as they stand and starts no flow step. A missing
# file fails. It checks release 1.0's layout unless LEF_LAYOUT names another.
LEF_LAYOUT    ?= $(BUILD)
VIEW_DIR      := $(LEF_LAYOUT)/views
LEF_FAULT_DIR := $(VIEW_DIR)/lef_fault
LEF_FINDINGS  := "FAIL size" "FAIL pin layer or edge: acc_in_header\[0\]" "FAIL pin counts" \
                 "FAIL supply layer: VDD" "FAIL obstruction: no OBS shape on M3" \
                 "FAIL obstruction layer: OBS on V8" "FAIL obstruction: M8 OBS cover the whole outline" \
                 "FAIL obstruction over supply pins"

check-lef: tests/check_lef.py
	$(PYTHON) tests/check_lef.py --lef $(VIEW_DIR)/pme.lef --def $(LEF_LAYOUT)/final/pme.def

check-lef-fault: tests/check_lef.py tests/cases/lef_faults.sed tests/cases/lef_unparsed.sed
	@mkdir -p $(LEF_FAULT_DIR)
	@rm -f $(LEF_FAULT_DIR)/*
	sed -f tests/cases/lef_faults.sed $(VIEW_DIR)/pme.lef > $(LEF_FAULT_DIR)/faults.lef
	sed -f tests/cases/lef_unparsed.sed $(VIEW_DIR)/pme.lef > $(LEF_FAULT_DIR)/unparsed.lef
	@for case in faults unparsed; do \
	  if cmp -s $(VIEW_DIR)/pme.lef $(LEF_FAULT_DIR)/$$case.lef; then echo "FAIL $@: $$case case changes nothing"; exit 1; fi; \
	done
	@for case in faults unparsed missing; do \
	  if $(PYTHON) tests/check_lef.py --lef $(LEF_FAULT_DIR)/$$case.lef --def $(LEF_LAYOUT)/final/pme.def \
	    > $(LEF_FAULT_DIR)/$$case.log 2>&1; then \
	    echo "FAIL $@: the check passed the $$case case, see $(LEF_FAULT_DIR)/$$case.log"; exit 1; \
	  fi; \
	done
	@for finding in $(LEF_FINDINGS); do \
	  grep -q "^$$finding" $(LEF_FAULT_DIR)/faults.log || { echo "FAIL $@: no '$$finding' in faults.log"; exit 1; }; \
	done
	@grep -q "^FAIL unparsed: line" $(LEF_FAULT_DIR)/unparsed.log || { echo "FAIL $@: unparsed line not reported"; exit 1; }
	@grep -q "^FAIL missing input" $(LEF_FAULT_DIR)/missing.log || { echo "FAIL $@: missing file not reported"; exit 1; }
	@grep -h "^FAIL" $(LEF_FAULT_DIR)/faults.log $(LEF_FAULT_DIR)/unparsed.log $(LEF_FAULT_DIR)/missing.log
	@echo "pass $@: the check failed on every fault case, as it must"
