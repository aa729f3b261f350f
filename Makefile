BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

.DEFAULT_GOAL := ci

# fragments add their own targets to these lists
CI_DEPS :=
RELEASE_DEPS :=
FAULT_CHECK_DEPS :=

# the model library and runner follow the build folder, so that a build
# folder of its own shares nothing with another
CMODEL_BUILD ?= $(BUILD)/model
UNIT_CORE_MODEL ?= $(CMODEL_BUILD)/seginus-model
UNIT_OBS_MODEL ?= $(CMODEL_BUILD)/seginus-model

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

# ci: every step runs in a sub-make of its own, side by side, with its output
# in its own log and its exit status in its own file
CI_DIR := $(BUILD)/ci
CI_RESULTS := $(CI_DIR)/results

# job slots for the steps, which with the testbench step's own slots and the
# fault copies keep about eight of the machine's cores busy
CI_JOBS ?= 3
CI_STEPS = lint flow-check $(CI_DEPS) synth-a synth-b pack-check-a pack-check-b ebr-check-a ebr-check-b \
  fanout-check-a fanout-check-b floorplan-names-a floorplan-names-b

# make starts steps in this order, so the longest come first
CI_LONG := sim-ci fault-rows synth-a synth-b unit-core
CI_ORDER = $(filter $(CI_STEPS) fault-rows,$(CI_LONG)) $(filter-out $(CI_LONG),$(CI_STEPS))

.PHONY: ci ci-steps ci-model ci-shell faults fault-check $(addprefix ci-step-,$(CI_STEPS) fault-rows)

# The fault rows run beside the steps, and the results of the steps are their
# baseline. A step whose log reports a listed miss is recorded as LISTED,
# neither passed nor failed.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@$(MAKE) --no-print-directory ci-model
	@$(MAKE) --no-print-directory -j $(CI_JOBS) ci-steps
	@for step in $(CI_STEPS); do \
	  if grep -qx 0 $(CI_DIR)/$$step.exit 2>/dev/null; then result=PASS; else result=FAIL; fi; \
	  if [ $$result = PASS ] && grep -q "LISTED MISS" $(CI_DIR)/$$step.log; then result=LISTED; fi; \
	  echo "$$result $$step" >> $(CI_RESULTS); done
	@for shared in model-build shell-build; do \
	  if [ -f $(CI_DIR)/$$shared.exit ] && ! grep -qx 0 $(CI_DIR)/$$shared.exit; then \
	    echo "FAIL $$shared" >> $(CI_RESULTS); fi; done
	@$(PYTHON) tools/faults.py judge --table $(FAULT_TABLE) --outcomes $(CI_DIR)/fault-rows.tsv \
	  --results $(CI_RESULTS) --baseline-steps "$(FAULT_BASELINE)" > $(CI_DIR)/faults.log 2>&1; \
	  if [ $$? -eq 0 ]; then echo "PASS faults"; else echo "FAIL faults"; fi >> $(CI_RESULTS)
	@grep '^FAIL' $(CI_RESULTS) | grep -v ' faults$$' | while read result step; do \
	  echo "--- $$step, last lines of $(CI_DIR)/$$step.log"; tail -n 40 $(CI_DIR)/$$step.log; done
	@echo "--- planted faults"; cat $(CI_DIR)/faults.log; \
	  grep -qsx 0 $(CI_DIR)/fault-rows.exit || tail -n 20 $(CI_DIR)/fault-rows.log
	@echo "--- steps"; while read result step; do \
	  echo "$$result $$step ($$(cat $(CI_DIR)/$$step.time 2>/dev/null || echo -) s)"; done < $(CI_RESULTS)
	@grep '^LISTED' $(CI_RESULTS) | sed 's/^LISTED /listed misses in: /' || true
	@! grep -q '^FAIL' $(CI_RESULTS)

ci-steps: $(addprefix ci-step-,$(CI_ORDER))

# Outputs that several steps read are built once before those steps start,
# because their sub-makes would otherwise build them at the same time. The
# model is built before any step, so that nothing holds back the testbench
# step, which make starts first only when it waits for nothing.
ci-model:
	@$(if $(CMODEL_LIBRARY),$(MAKE) --no-print-directory -j $(CI_JOBS) $(CMODEL_LIBRARY) $(CMODEL_RUNNER),true) \
	  > $(CI_DIR)/model-build.log 2>&1; echo $$? > $(CI_DIR)/model-build.exit

ci-shell:
	@$(call CI_NICE,shell) $(MAKE) --no-print-directory $(SHELL_JSON) > $(CI_DIR)/shell-build.log 2>&1; \
	  echo $$? > $(CI_DIR)/shell-build.exit

ci-step-synth-a ci-step-synth-b: ci-shell
ci-step-pack-check-a ci-step-ebr-check-a ci-step-fanout-check-a ci-step-floorplan-names-a: ci-step-synth-a
ci-step-pack-check-b ci-step-ebr-check-b ci-step-fanout-check-b ci-step-floorplan-names-b: ci-step-synth-b

# Each step's sub-make has job slots of its own. Sharing the slots of ci-steps
# would let the sub-makes take them, and a step next in line could wait
# minutes to start. The top-level testbench step takes longest, so it gets
# more slots, and the other steps run at a lower priority to give way to its
# build when the machine is full.
CI_STEP_JOBS ?= 2
CI_SIM_JOBS ?= 4
CI_STEP_FLAGS = $(or $(CI_STEP_FLAGS_$(1)),-j $(CI_STEP_JOBS))
CI_STEP_FLAGS_sim-ci = -j $(CI_SIM_JOBS) SIM_JOBS=$(CI_SIM_JOBS)
CI_NICE = $(if $(filter sim-ci,$(1)),,nice -n 10)

# Verilator's own make takes its jobs from the slots of the sub-make that
# calls it, so the testbench builds run first on all of the step's slots,
# ahead of the small model tests that would otherwise hold the slots.
CI_STEP_FIRST_sim-ci = sim-build

$(addprefix ci-step-,$(CI_STEPS)): ci-step-%:
	@start=$$(date +%s); \
	{ $(if $(CI_STEP_FIRST_$*),$(call CI_NICE,$*) $(MAKE) --no-print-directory $(call CI_STEP_FLAGS,$*) \
	    $(CI_STEP_FIRST_$*) &&) \
	  $(call CI_NICE,$*) $(MAKE) --no-print-directory $(call CI_STEP_FLAGS,$*) $*; } > $(CI_DIR)/$*.log 2>&1; \
	echo $$? > $(CI_DIR)/$*.exit; \
	echo $$(( $$(date +%s) - start )) > $(CI_DIR)/$*.time; \
	echo "$* done, exit status $$(cat $(CI_DIR)/$*.exit), $$(cat $(CI_DIR)/$*.time) s"

# planted faults: each row of the table is applied to a copy and must be caught
FAULT_TABLE := tests/cases/faults.tsv
FAULT_JOBS ?= 2
FAULT_CHECK_JOBS ?= 1
FAULT_RUN = $(PYTHON) tools/faults.py run --table $(FAULT_TABLE) --work $(BUILD)/faults --jobs $(FAULT_JOBS) \
  --show '^fault-check: ' --check "$(MAKE) --no-print-directory -j $(FAULT_CHECK_JOBS) fault-check"

# on its own, the check also runs on an unmodified copy as its baseline
faults:
	$(FAULT_RUN)

ci-step-fault-rows:
	@start=$$(date +%s); \
	$(call CI_NICE,fault-rows) $(FAULT_RUN) --no-baseline --outcomes $(CI_DIR)/fault-rows.tsv \
	  > $(CI_DIR)/fault-rows.log 2>&1; \
	echo $$? > $(CI_DIR)/fault-rows.exit; echo $$(( $$(date +%s) - start )) > $(CI_DIR)/faults.time; \
	echo "fault rows done, $$(cat $(CI_DIR)/faults.time) s"

# The checks run cheapest first, and the first that fails ends the check. The
# top-level testbench and synthesis with packing take minutes, so they run
# last and side by side.
FAULT_CHECK_UNITS := unit-link unit-host unit-obs unit-dpd unit-core
FAULT_CHECK_SLOW := sim-quick
FAULT_CHECK_ORDER = lint flow-check $(foreach unit,$(FAULT_CHECK_UNITS),$(filter $(unit),$(FAULT_CHECK_DEPS))) \
  $(filter-out $(FAULT_CHECK_UNITS) $(FAULT_CHECK_SLOW),$(FAULT_CHECK_DEPS))
FAULT_CHECK_LAST = $(filter $(FAULT_CHECK_SLOW),$(FAULT_CHECK_DEPS)) pack-check-a pack-check-b ebr-check-a ebr-check-b

# steps of ci that must have passed cleanly for the rows to count
FAULT_BASELINE = $(patsubst sim-quick,sim-ci,$(FAULT_CHECK_ORDER) $(FAULT_CHECK_LAST)) synth-a synth-b

# a fault in the RTL meets its unit testbench first, ahead of the flow
# self-test's placements
FAULT_CHECK_RTL_ORDER = $(filter $(FAULT_CHECK_UNITS),$(FAULT_CHECK_ORDER)) \
  $(filter-out $(FAULT_CHECK_UNITS),$(FAULT_CHECK_ORDER))

fault-check:
	@order="$(FAULT_CHECK_ORDER)"; case "$$FAULT_FILE" in rtl/*) order="$(FAULT_CHECK_RTL_ORDER)";; esac; \
	for check in $$order; do \
	  $(MAKE) --no-print-directory $$check || { echo "fault-check: caught by $$check"; exit 1; }; done
	@$(MAKE) --no-print-directory -j 3 $(FAULT_CHECK_LAST) || \
	  { echo "fault-check: caught by one of $(FAULT_CHECK_LAST)"; exit 1; }
	@echo "fault-check: every check passes"
