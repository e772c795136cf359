# ============================================================================
# mutant_proof.mk : BIST mutant proved equal to the RTL from reset
# ============================================================================

# Included after the Makefile, which brings tools.mk:
#   make -f Makefile -f tools/mutant_proof.mk mutant-proof mutant-proof-fault
# eqcheck refuses paths through the build link and inputs in its own folder, so each case runs in the
# real folder with its inputs in in/.
MUTANT_DIR  := $(realpath build)/pme/mutant_proof
MUTANT_RTL  := rtl/pme_bist.sv

# Slow-corner RVT cells
MUTANT_LIBS := $(foreach file,$(SYNTH_CELL_LIBS),$(if $(findstring _RVT_,$(file)),$(file)))

.PHONY: mutant-proof mutant-proof-fault

# mutant_prepare: $(1) case folder, $(2) sed case
# Patched copy, references of the original and the copy, the copy's netlist, and both jobs. The copy's
# netlist is proved against the copy's RTL first, so that the reset proof speaks for the copy itself.
define mutant_prepare
	@test -n "$(realpath build)" || { echo "FAIL $@: no build folder"; exit 1; }
	@test -n "$(MUTANT_LIBS)" || { echo "FAIL $@: no Liberty files"; exit 1; }
	@rm -rf $(1)
	@mkdir -p $(1)/in
	@sed -f $(2) $(MUTANT_RTL) > $(1)/pme_bist.sv
	@if cmp -s $(MUTANT_RTL) $(1)/pme_bist.sv; then echo "FAIL $@: $(2) changes nothing in $(MUTANT_RTL)"; exit 1; fi
	@diff $(MUTANT_RTL) $(1)/pme_bist.sv || true
	@$(GATESYN) ref --top pme_bist --findings $(1)/in/original.findings -o $(1)/in/original.v $(MUTANT_RTL) \
	  > $(1)/ref_original.log 2>&1 || { tail -5 $(1)/ref_original.log; echo "FAIL $@: reference of the original"; exit 1; }
	@$(GATESYN) ref --top pme_bist --findings $(1)/in/copy.findings -o $(1)/in/copy.v $(1)/pme_bist.sv \
	  > $(1)/ref_copy.log 2>&1 || { tail -5 $(1)/ref_copy.log; echo "FAIL $@: reference of the copy"; exit 1; }
	@$(GATESYN) --top pme_bist --reset rst_n --registers keep --same-polarity --needed-arms --period 1111 \
	  --threads $(THREADS) $(addprefix --lib ,$(MUTANT_LIBS)) --stages $(1)/in/stages -o $(1)/in/net.v \
	  $(1)/pme_bist.sv > $(1)/synth.log 2>&1 || { tail -5 $(1)/synth.log; echo "FAIL $@: synthesis of the copy"; exit 1; }
	@tclsh tools/mutant_proof_job.tcl $(1) synthesis in/copy.v in/net.v $(THREADS) $(MUTANT_LIBS)
	@tclsh tools/mutant_proof_job.tcl $(1) reset in/original.v in/net.v $(THREADS) $(MUTANT_LIBS)
	@cd $(1) && $(EQCHECK) --config synthesis.yaml > synthesis.out 2>&1 \
	  || { grep -h 'Verdict' synthesis.out; echo "FAIL $@: the copy's netlist is not proved equal to its RTL"; exit 1; }
	@echo "synthesis check: $$(grep -h 'Verdict' $(1)/synthesis.out | sed 's/.*Verdict/Verdict/')"
endef

# Wall time of a job, from its report
mutant_wall = $(PYTHON) -c 'import json, sys; print("wall %.0f s" % json.load(open(sys.argv[1]))["resources"]["wall_s"])' $(1)

# ----------------------------------------------------------------------------
# Survivor 99: drain_last cleared in IDLE, proof must pass
# ----------------------------------------------------------------------------
mutant-proof: tests/cases/bist_mutant_99.sed tools/mutant_proof_job.tcl $(MUTANT_RTL)
	$(call mutant_prepare,$(MUTANT_DIR)/mutant_99,tests/cases/bist_mutant_99.sed)
	@cd $(MUTANT_DIR)/mutant_99 && $(EQCHECK) --config reset.yaml > reset.out 2>&1 \
	  || { grep -h 'Verdict' reset.out; echo "FAIL $@: mutant 99 not proved equal from reset, see $(MUTANT_DIR)/mutant_99"; exit 1; }
	@grep -h 'Verdict' $(MUTANT_DIR)/mutant_99/reset.out | sed 's/.*Verdict/reset proof: Verdict/'
	@$(call mutant_wall,$(MUTANT_DIR)/mutant_99/reset.json)
	@echo "pass $@: mutant 99 equals the RTL from reset"

# ----------------------------------------------------------------------------
# Fault case: drain_last set on entry to DRAIN, proof must fail
# ----------------------------------------------------------------------------
# Only exit 1 with a difference counts: a pass or no answer (exit 2) fails the target.
mutant-proof-fault: tests/cases/bist_mutant_drain_set.sed tools/mutant_proof_job.tcl $(MUTANT_RTL)
	$(call mutant_prepare,$(MUTANT_DIR)/drain_set,tests/cases/bist_mutant_drain_set.sed)
	@cd $(MUTANT_DIR)/drain_set && { $(EQCHECK) --config reset.yaml > reset.out 2>&1; status=$$?; \
	  grep -h 'Verdict\|Found difference' reset.out | sed 's/.*\] //'; \
	  if [ $$status -eq 0 ]; then echo "FAIL $@: the proof passed its fault case"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "FAIL $@: exit $$status, no verdict on the fault case"; exit 1; fi; \
	  grep -q 'Verdict: NOT-EQUIVALENT' reset.out || { echo "FAIL $@: exit 1 without a not equivalent verdict"; exit 1; }; }
	@$(call mutant_wall,$(MUTANT_DIR)/drain_set/reset.json)
	@echo "pass $@: the proof failed on its fault case, as it must"
