UNIT_HOST_BUILD ?= $(or $(BUILD),build)/unit_host
UNIT_HOST_RUNS := host host-b host-slow four-state
UNIT_HOST_TESTS := lint $(UNIT_HOST_RUNS) early-release

.PHONY: unit-host

# A testbench run counts its checks, lint and the early-release rejection count
# as one each. Any test that exits non-zero, and any run without a count line,
# is a failure.
unit-host:
	@rm -rf $(UNIT_HOST_BUILD)/logs && mkdir -p $(UNIT_HOST_BUILD)/logs
	-@for test in $(UNIT_HOST_TESTS); do \
	  $(MAKE) --no-print-directory -C tb/unit/host BUILD=$(abspath $(UNIT_HOST_BUILD)) JOBS=2 $$test \
	    > $(UNIT_HOST_BUILD)/logs/$$test.log 2>&1; \
	  echo "exit status $$?" >> $(UNIT_HOST_BUILD)/logs/$$test.log; done
	@passed=0; failed=0; \
	for test in $(UNIT_HOST_TESTS); do \
	  log=$(UNIT_HOST_BUILD)/logs/$$test.log; \
	  if ! grep -qx "exit status 0" $$log; then \
	    grep -E "FAIL|%Error|error|Fatal" $$log | head -n 20; \
	    echo "$$test: failed, see $$log"; failed=$$((failed + 1)); continue; fi; \
	  case " $(UNIT_HOST_RUNS) " in *" $$test "*) \
	    line=$$(grep -E "^host_tb: [0-9]+ checks passed, [0-9]+ failed$$" $$log | tail -n 1); \
	    if [ -z "$$line" ]; then echo "$$test: no count line, see $$log"; failed=$$((failed + 1)); continue; fi; \
	    echo "$$test: $$line"; set -- $$line; passed=$$((passed + $$2)); failed=$$((failed + $$5));; \
	  *) echo "$$test: passed"; passed=$$((passed + 1));; esac; \
	done; \
	echo "unit-host: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

CI_DEPS += unit-host
FAULT_CHECK_DEPS += unit-host
