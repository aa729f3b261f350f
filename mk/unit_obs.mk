UNIT_OBS_BUILD ?= $(or $(BUILD),build)/unit_obs
UNIT_OBS_MODEL ?= build/model/seginus-model
UNIT_OBS_PYTHON ?= python3
UNIT_OBS_VERILATOR ?= verilator
UNIT_OBS_TESTS := obs_rx obs_unit monitors

# the C++ is compiled without optimization, because the compile, not the
# simulation, takes most of the time of these short runs
UNIT_OBS_FLAGS := --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

UNIT_OBS_SOURCES_obs_rx := rtl/seginus_pkg.sv rtl/dpd/dsp_multiply.sv tb/prims/iddrx1f.sv \
  rtl/obs/halfband_decimator.sv rtl/obs/obs_rx.sv
UNIT_OBS_SOURCES_obs_unit := $(UNIT_OBS_SOURCES_obs_rx) rtl/obs/obs_pick.sv rtl/obs/obs_unit.sv
UNIT_OBS_SOURCES_monitors := rtl/seginus_pkg.sv rtl/dpd/dsp_multiply.sv rtl/mon/isqrt_pipe.sv rtl/mon/monitors.sv

define UNIT_OBS_SIM
$(UNIT_OBS_BUILD)/$(1)/sim: $(UNIT_OBS_SOURCES_$(1)) tb/unit/obs/obs_test_pkg.sv tb/unit/obs/$(1)_tb.sv
	@mkdir -p $(UNIT_OBS_BUILD)/$(1)
	$(UNIT_OBS_VERILATOR) $(UNIT_OBS_FLAGS) --top-module $(1)_tb --Mdir $(UNIT_OBS_BUILD)/$(1) -o sim \
	  $$^ > $(UNIT_OBS_BUILD)/$(1)/build.log 2>&1 || { tail -n 30 $(UNIT_OBS_BUILD)/$(1)/build.log; exit 1; }

.PHONY: unit-obs-run-$(1)
unit-obs-run-$(1): $(UNIT_OBS_BUILD)/$(1)/sim
	@$$< +cases=$(UNIT_OBS_BUILD)/cases/$(1) $$(UNIT_OBS_PLUSARGS) > $(UNIT_OBS_BUILD)/$(1).log 2>&1; \
	  echo "exit status $$$$?" >> $(UNIT_OBS_BUILD)/$(1).log
endef

$(foreach test,$(UNIT_OBS_TESTS),$(eval $(call UNIT_OBS_SIM,$(test))))

.PHONY: unit-obs unit-obs-cases unit-obs-runs unit-obs-negative

unit-obs-cases:
	$(MAKE) --no-print-directory -f mk/cmodel.mk CMODEL_BUILD=$(patsubst %/,%,$(dir $(UNIT_OBS_MODEL))) cmodel
	$(UNIT_OBS_PYTHON) tb/unit/obs/cases.py --model $(UNIT_OBS_MODEL) --out $(UNIT_OBS_BUILD)/cases

unit-obs-runs: $(addprefix unit-obs-run-,$(UNIT_OBS_TESTS))

# a testbench counts as failed when it exits non-zero or prints no count line
unit-obs: unit-obs-cases
	@rm -f $(addprefix $(UNIT_OBS_BUILD)/,$(addsuffix .log,$(UNIT_OBS_TESTS)))
	-@$(MAKE) --no-print-directory -k -j 2 -f mk/unit_obs.mk UNIT_OBS_BUILD=$(UNIT_OBS_BUILD) unit-obs-runs
	@passed=0; failed=0; \
	for test in $(UNIT_OBS_TESTS); do \
	  log=$(UNIT_OBS_BUILD)/$$test.log; \
	  line=$$(grep -E "^$${test}_tb: [0-9]+ passed, [0-9]+ failed$$" $$log 2>/dev/null); \
	  if [ -z "$$line" ] || ! grep -qx "exit status 0" $$log 2>/dev/null; then \
	    grep -E "FAIL|Error|Fatal|fatal" $$log 2>/dev/null | head -n 20; \
	    echo "$$test: no clean result, see $$log"; failed=$$((failed + 1)); fi; \
	  if [ -n "$$line" ]; then echo "$$line"; \
	    set -- $$line; passed=$$((passed + $$2)); failed=$$((failed + $$4)); fi; \
	done; \
	echo "unit-obs: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# every testbench must fail on a corrupted expected value
unit-obs-negative: unit-obs-cases
	-@$(MAKE) --no-print-directory -k -j 2 -f mk/unit_obs.mk UNIT_OBS_BUILD=$(UNIT_OBS_BUILD) \
	  UNIT_OBS_PLUSARGS=+bad_expected unit-obs-runs
	@caught=0; \
	for test in $(UNIT_OBS_TESTS); do \
	  log=$(UNIT_OBS_BUILD)/$$test.log; \
	  if grep -qx "exit status 0" $$log 2>/dev/null || \
	     ! grep -qE "^$${test}_tb: [0-9]+ passed, [1-9][0-9]* failed$$" $$log 2>/dev/null; then \
	    echo "$$test: a corrupted expected value was not caught"; \
	  else grep -m 1 FAIL $$log; caught=$$((caught + 1)); fi; \
	done; \
	echo "unit-obs-negative: $$caught of $(words $(UNIT_OBS_TESTS)) testbenches caught the corrupted value"; \
	[ $$caught -eq $(words $(UNIT_OBS_TESTS)) ]

CI_DEPS += unit-obs
FAULT_CHECK_DEPS += unit-obs
