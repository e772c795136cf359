# ============================================================================
# tools.mk : synthesis and equivalence commands, included by the Makefile
# ============================================================================

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
THREADS ?= 4

# Slow-corner Liberty: cells of three thresholds, then the macros (the first file sets the units)
SYNTH_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_CELL_LIBS  := $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(SYNTH_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_MACRO_LIBS := $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib $(SYNTH_LIB_DIR)/fakeram_256x64.lib
SYNTH_LIBS       := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)

# Technology, cell and macro LEF and the platform's wire RC, for the layout estimate
SYNTH_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LEFS    := $(SYNTH_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(SYNTH_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(SYNTH_LEF_DIR)/fakeregfile_128x64.lef $(SYNTH_LEF_DIR)/fakeram_256x64.lef
SYNTH_RC      := $(FLOW_HOME)/platforms/asap7/setRC.tcl

# RTL in the order of design.json
SYNTH_RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Synthesis
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pme.v
SYNTH_SDC     := $(CONSTRAINTS_DIR)/flow.sdc
SYNTH_SDC_ALL := $(SYNTH_SDC) $(addprefix $(CONSTRAINTS_DIR)/,clocks.sdc common.sdc drive.sdc ports.sdc)

.PHONY: synth
synth: $(SYNTH_NETLIST)

# Synthesis reruns when the content of its inputs changes: the stamp holds their
# hashes and is rewritten only when one differs, as the layout stages' stamps are.
SYNTH_STAMP := $(BUILD)/synth_inputs.sha

$(SYNTH_STAMP): $(SYNTH_RTL) $(SYNTH_SDC_ALL) tools/synth.tcl FORCE
	@test -n "$(SYNTH_RTL)"
	@mkdir -p $(@D)
	@{ echo '$(GATESYN) $(SYNTH_RTL)'; sha256sum $(filter-out FORCE,$^); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_SDC) \
		"$(SYNTH_LIBS)" "$(SYNTH_LEFS)" $(SYNTH_RC) "$(SYNTH_RTL)" > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { grep -E 'ERROR|SDC-002' $(SYNTH_DIR)/synth.log | head -20; exit 1; }
	grep -E 'FLOW-040' $(SYNTH_DIR)/synth.log
	cp $(SYNTH_SDC) $(SYNTH_DIR)/pme.sdc

# Equivalence with the RTL
# eqcheck refuses paths through the build link and inputs in its own folder, so each job runs in the
# real folder with its inputs in in/.
EQCHECK_REF = $(GATESYN) ref --top pme $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	--findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_RTL)

define eqcheck_run
	rm -rf $(1)
	mkdir -p $(1)/in
	$(call EQCHECK_REF,$(1))
	tclsh tools/eqcheck_job.tcl $(1) $(2) $(realpath $(SYNTH_DIR))/stages $(THREADS) $(SYNTH_LIBS)
	cd $(1) && $(EQCHECK) --config job.yaml
endef

.PHONY: equivalence-synth equivalence-place
equivalence-synth: $(SYNTH_NETLIST)
	$(call eqcheck_run,$(realpath build)/$(notdir $(BUILD))/eqcheck-synth,$(SYNTH_NETLIST))

equivalence-place: $(BUILD)/place/pme.v $(SYNTH_NETLIST)
	$(call eqcheck_run,$(realpath build)/$(notdir $(BUILD))/eqcheck-place,$(BUILD)/place/pme.v)
