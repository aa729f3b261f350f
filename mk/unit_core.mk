UNIT_CORE_BUILD ?= $(or $(BUILD),build)/unit_core
UNIT_CORE_MODEL ?= build/model/seginus-model
UNIT_CORE_PYTHON ?= python3

.PHONY: unit-core

# Both variants run side by side, each in its own work folder. A variant that
# exits non-zero or passes nothing without a FAIL line counts one failure.
unit-core:
	$(MAKE) --no-print-directory -f mk/cmodel.mk CMODEL_BUILD=$(patsubst %/,%,$(dir $(UNIT_CORE_MODEL))) cmodel
	@rm -rf $(UNIT_CORE_BUILD)/a.log $(UNIT_CORE_BUILD)/b.log && mkdir -p $(UNIT_CORE_BUILD)
	@for pair in a:0 b:1; do variant=$${pair%:*}; \
	  ( $(UNIT_CORE_PYTHON) tb/unit/core/run_core.py --model $(abspath $(UNIT_CORE_MODEL)) \
	      --variant $${pair#*:} --work $(abspath $(UNIT_CORE_BUILD))/$$variant > $(UNIT_CORE_BUILD)/$$variant.log 2>&1; \
	    echo "exit status $$?" >> $(UNIT_CORE_BUILD)/$$variant.log ) & done; wait
	@passed=0; failed=0; \
	for variant in a b; do \
	  log=$(UNIT_CORE_BUILD)/$$variant.log; \
	  pass=$$(grep -c '^PASS ' $$log); fail=$$(grep -c '^FAIL ' $$log); \
	  grep -E '^FAIL ' $$log | head -n 20; \
	  if [ $$fail -eq 0 ] && { [ $$pass -eq 0 ] || ! grep -qx "exit status 0" $$log; }; then \
	    tail -n 5 $$log; echo "variant $$variant: no clean result, see $$log"; fail=1; fi; \
	  echo "variant $$variant: $$pass passed, $$fail failed"; \
	  passed=$$((passed + pass)); failed=$$((failed + fail)); \
	done; \
	echo "unit-core: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

CI_DEPS += unit-core
FAULT_CHECK_DEPS += unit-core
