# ============================================================================
# model.mk : protocol model checks with rumur
# ============================================================================

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16
RUMUR         ?= rumur

MODEL_NAMES  := messages fence_pipeline
MODEL_FAULTS := $(sort $(wildcard tests/cases/model_faults/*/*.sed))

# Model checks run outside CI. The verifier is generated, compiled and run
# with a time limit, so a missing tool, a build failure or a timeout fails.
# model_check: $(1) model name, $(2) run name, $(3) sed script or empty
define model_check
mkdir -p $(MODEL_BUILD)
if [ -n "$(3)" ]; then sed -f $(3) model/$(1).m > $(MODEL_BUILD)/$(2).m; else cp model/$(1).m $(MODEL_BUILD)/$(2).m; fi
if [ -n "$(3)" ] && cmp -s model/$(1).m $(MODEL_BUILD)/$(2).m; then echo "model: $(3) changes nothing"; exit 1; fi
$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$(2).c $(MODEL_BUILD)/$(2).m
$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
start=$$(date +%s); status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || status=$$?; \
  echo "$(2): exit $$status, $$(grep -ah 'rules fired' $(MODEL_BUILD)/$(2).log | tail -n 1 | sed 's/^[[:space:]]*//'), $$(( $$(date +%s) - start )) s wall"; \
  if [ $$status -eq 124 ]; then echo "model: $(2) timed out after $(MODEL_TIMEOUT) s"; exit 1; fi
endef

.PHONY: model model-faults model-tool

model-tool:
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) > /dev/null || { echo "model: C compiler $(MODEL_CC) not found"; exit 1; }

model: model-tool
	@set -e; $(foreach name,$(MODEL_NAMES),\
	  $(call model_check,$(name),$(name),) ; \
	  grep -aq 'No error found' $(MODEL_BUILD)/$(name).log || { echo "model: $(name) FAILED, see $(MODEL_BUILD)/$(name).log"; exit 1; } ; )
	@echo "model: all models passed"

# Every broken variant must fail, with an error that matches the extended
# regular expression on its expect line.
model-faults: model-tool
	@set -e; test -n "$(MODEL_FAULTS)" || { echo "model: no fault cases found"; exit 1; }; \
	$(foreach case,$(MODEL_FAULTS),\
	  $(call model_check,$(notdir $(patsubst %/,%,$(dir $(case)))),$(notdir $(patsubst %/,%,$(dir $(case))))-$(basename $(notdir $(case))),$(case)) ; \
	  expect=$$(sed -n 's/^# expect: //p' $(case)) ; test -n "$$expect" || { echo "model: $(case) has no expect line"; exit 1; } ; \
	  if grep -aq 'No error found' $(MODEL_BUILD)/$(notdir $(patsubst %/,%,$(dir $(case))))-$(basename $(notdir $(case))).log; then echo "model: $(case) did not fail"; exit 1; fi ; \
	  grep -aEq "$$expect" $(MODEL_BUILD)/$(notdir $(patsubst %/,%,$(dir $(case))))-$(basename $(notdir $(case))).log || { echo "model: $(case) failed without '$$expect'"; exit 1; } ; \
	  echo "  fails as expected: $$expect" ; )
	@echo "model: all fault cases failed as expected"
