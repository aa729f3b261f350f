BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

.DEFAULT_GOAL := ci

# fragments add their own targets to these lists
CI_DEPS :=
RELEASE_DEPS :=
FAULT_CHECK_DEPS :=

include mk/flow.mk

# A missing fragment gets a target of its own name that fails, and the lists
# that would have held its checks get that target, so ci and release fail
# until the fragment is written.
FRAGMENTS := model sim dsp cmodel unit_obs unit_dpd unit_link unit_core unit_host
CI_FRAGMENTS := sim dsp cmodel unit_obs unit_dpd unit_link unit_core unit_host

define MISSING_FRAGMENT
.PHONY: $(1)
$(1):
	@echo "mk/$(1).mk does not exist, so '$(1)' cannot run"; exit 1
$(if $(filter $(1),$(CI_FRAGMENTS)),CI_DEPS += $(1)
RELEASE_DEPS += $(1)
FAULT_CHECK_DEPS += $(1))
endef

$(foreach fragment,$(FRAGMENTS),$(if $(wildcard mk/$(fragment).mk),\
  $(eval include mk/$(fragment).mk),$(eval $(call MISSING_FRAGMENT,$(fragment)))))

# ci: every step runs and is recorded, the two variants side by side
CI_RESULTS := $(BUILD)/ci/results
CI_STEPS = lint flow-check $(CI_DEPS) faults

.PHONY: ci faults fault-check

# place and route takes longest, so both variants start first and run beside
# the other steps; a step whose log reports a listed miss is recorded as LISTED,
# neither passed nor failed
ci:
	@mkdir -p $(BUILD)/ci && rm -f $(CI_RESULTS)
	@$(MAKE) --no-print-directory $(SHELL_JSON) > $(BUILD)/ci/shell.log 2>&1 || { tail -n 20 $(BUILD)/ci/shell.log; \
	  echo "FAIL shell-netlist" >> $(CI_RESULTS); }
	@for variant in a b; do \
	  ( $(MAKE) --no-print-directory implement-$$variant > $(BUILD)/ci/implement-$$variant.log 2>&1; \
	    echo $$? > $(BUILD)/ci/implement-$$variant.exit ) & done; \
	for step in $(CI_STEPS); do \
	  ( $(MAKE) --no-print-directory $$step; echo $$? > $(BUILD)/ci/$$step.exit ) 2>&1 | tee $(BUILD)/ci/$$step.log; \
	  if grep -qx 0 $(BUILD)/ci/$$step.exit; then result=PASS; else result=FAIL; fi; \
	  if [ $$result = PASS ] && grep -q "LISTED MISS" $(BUILD)/ci/$$step.log; then result=LISTED; fi; \
	  echo "$$result $$step" | tee -a $(CI_RESULTS); done; \
	wait
	@for variant in a b; do \
	  tail -n 40 $(BUILD)/ci/implement-$$variant.log; \
	  if grep -qx 0 $(BUILD)/ci/implement-$$variant.exit; then result=PASS; else result=FAIL; fi; \
	  if [ $$result = PASS ] && grep -q "LISTED MISS" $(BUILD)/ci/implement-$$variant.log; then result=LISTED; fi; \
	  echo "$$result implement-$$variant" | tee -a $(CI_RESULTS); done
	@grep '^LISTED' $(CI_RESULTS) | sed 's/^LISTED /listed misses in: /' || true
	@! grep -q '^FAIL' $(CI_RESULTS)

# planted faults: each row of the table is applied to a copy and must be caught
FAULT_TABLE := tests/cases/faults.tsv
FAULT_JOBS ?= 2

faults:
	$(PYTHON) tools/faults.py run --table $(FAULT_TABLE) --work $(BUILD)/faults --jobs $(FAULT_JOBS) \
	  --check "$(MAKE) --no-print-directory fault-check"

# The top-level testbench build and synthesis take minutes, so they run last
# and side by side, and a fault that an earlier check catches never reaches them.
FAULT_CHECK_SLOW := sim-quick

fault-check: lint flow-check $(filter-out $(FAULT_CHECK_SLOW),$(FAULT_CHECK_DEPS))
	$(MAKE) --no-print-directory -j 3 $(filter $(FAULT_CHECK_SLOW),$(FAULT_CHECK_DEPS)) synth-a synth-b
