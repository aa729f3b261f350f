UNIT_LINK_BUILD ?= $(or $(BUILD),build)/unit_link
UNIT_LINK_LOGS ?= $(UNIT_LINK_BUILD)/logs
UNIT_LINK_CLOCKS := $(abspath $(UNIT_LINK_BUILD))/clocks/clocks_tb
UNIT_LINK_BENCH := $(abspath $(UNIT_LINK_BUILD))/link/link_tb

# the cleaner phases are the testbench's own list
UNIT_LINK_PHASES := $(shell sed -n 's/^PHASES := //p' tb/unit/link/Makefile)
UNIT_LINK_TRAIN_CASES := $(shell sed -n 's/^TRAIN_CASES := //p' tb/unit/link/Makefile)
UNIT_LINK_SLOT_CASES := $(shell sed -n 's/^SLOT_CASES := //p' tb/unit/link/Makefile)
UNIT_LINK_RUNS := clocks link $(addprefix phase-,$(UNIT_LINK_PHASES)) $(addprefix train-,$(UNIT_LINK_TRAIN_CASES)) \
  $(addprefix slot-,$(UNIT_LINK_SLOT_CASES)) wide-skew

UNIT_LINK_COMMAND_clocks := $(UNIT_LINK_CLOCKS)
UNIT_LINK_COMMAND_link := $(UNIT_LINK_BENCH)
UNIT_LINK_COMMAND_wide-skew := $(UNIT_LINK_BENCH) +wide_skew
$(foreach phase,$(UNIT_LINK_PHASES),$(eval UNIT_LINK_COMMAND_phase-$(phase) := $(UNIT_LINK_BENCH) +cleaner_phase=$(phase)))
$(foreach case,$(UNIT_LINK_TRAIN_CASES),$(eval UNIT_LINK_COMMAND_train-$(case) := $(UNIT_LINK_BENCH) \
  $(shell sed -n 's/^TRAIN_$(case) := //p' tb/unit/link/Makefile)))
$(foreach case,$(UNIT_LINK_SLOT_CASES),$(eval UNIT_LINK_COMMAND_slot-$(case) := $(UNIT_LINK_BENCH) \
  $(shell sed -n 's/^SLOT_$(case) := //p' tb/unit/link/Makefile)))

.PHONY: unit-link unit-link-build unit-link-runs unit-link-negative

unit-link-build:
	@test -n "$(UNIT_LINK_PHASES)" || { echo "no PHASES list in tb/unit/link/Makefile"; exit 1; }
	@test -n "$(UNIT_LINK_TRAIN_CASES)" || { echo "no TRAIN_CASES list in tb/unit/link/Makefile"; exit 1; }
	@test -n "$(UNIT_LINK_SLOT_CASES)" || { echo "no SLOT_CASES list in tb/unit/link/Makefile"; exit 1; }
	@mkdir -p $(UNIT_LINK_BUILD)
	@$(MAKE) --no-print-directory -j 2 -C tb/unit/link BUILD=$(abspath $(UNIT_LINK_BUILD)) JOBS=1 \
	  $(UNIT_LINK_CLOCKS) $(UNIT_LINK_BENCH) > $(UNIT_LINK_BUILD)/build.log 2>&1 || \
	  { grep -A3 '%Error' $(UNIT_LINK_BUILD)/build.log | head -n 30; tail -n 5 $(UNIT_LINK_BUILD)/build.log; exit 1; }

define UNIT_LINK_RUN
.PHONY: unit-link-run-$(1)
unit-link-run-$(1): unit-link-build
	@mkdir -p $(UNIT_LINK_LOGS)
	@$(UNIT_LINK_COMMAND_$(1)) $$(UNIT_LINK_PLUSARGS) > $(UNIT_LINK_LOGS)/$(1).log 2>&1; \
	  echo "exit status $$$$?" >> $(UNIT_LINK_LOGS)/$(1).log
endef

$(foreach run,$(UNIT_LINK_RUNS),$(eval $(call UNIT_LINK_RUN,$(run))))

unit-link-runs: $(addprefix unit-link-run-,$(UNIT_LINK_RUNS))

# A run passes when it exits cleanly with a count line and no failed check.
# The wide-skew run must instead be rejected by the testbench, because one
# lane is skewed beyond the deskew depth: it must end with a non-zero status
# after failed checks or the testbench's own time-out, and counts as one
# check.
unit-link:
	@rm -rf $(UNIT_LINK_LOGS)
	-@$(MAKE) --no-print-directory -k -j 2 -f mk/unit_link.mk UNIT_LINK_BUILD=$(UNIT_LINK_BUILD) \
	  UNIT_LINK_LOGS=$(UNIT_LINK_LOGS) UNIT_LINK_PLUSARGS="$(UNIT_LINK_PLUSARGS)" unit-link-runs
	@passed=0; failed=0; \
	for run in $(UNIT_LINK_RUNS); do \
	  log=$(UNIT_LINK_LOGS)/$$run.log; \
	  line=$$(grep -E "^[0-9]+ checks passed, [0-9]+ failed$$" $$log 2>/dev/null | tail -n 1); \
	  if [ $$run = wide-skew ]; then \
	    if grep -qE "^exit status [1-9]" $$log 2>/dev/null && \
	       { echo "$$line" | grep -qE ", [1-9][0-9]* failed$$" || grep -q "link_tb timed out" $$log; }; then \
	      echo "wide-skew: rejected ($$(grep -m 1 -E 'checks passed|timed out' $$log))"; passed=$$((passed + 1)); \
	    else echo "wide-skew: a lane skew beyond the deskew depth was not rejected, see $$log"; failed=$$((failed + 1)); fi; \
	    continue; fi; \
	  if [ -z "$$line" ] || ! grep -qx "exit status 0" $$log 2>/dev/null; then \
	    grep -E "FAIL|Error|Fatal|fatal" $$log 2>/dev/null | head -n 20; \
	    echo "$$run: no clean result, see $$log"; failed=$$((failed + 1)); fi; \
	  if [ -n "$$line" ]; then echo "$$run: $$line"; \
	    set -- $$line; passed=$$((passed + $$1)); failed=$$((failed + $$4)); fi; \
	done; \
	echo "unit-link: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# the fragment itself must fail when every link run gets the skewed lane
unit-link-negative:
	@if $(MAKE) --no-print-directory -f mk/unit_link.mk unit-link UNIT_LINK_BUILD=$(UNIT_LINK_BUILD) \
	    UNIT_LINK_PLUSARGS=+wide_skew UNIT_LINK_LOGS=$(UNIT_LINK_BUILD)/negative; then \
	  echo "unit-link-negative: unit-link passed with a lane skewed beyond the deskew depth"; exit 1; \
	else echo "unit-link-negative: unit-link failed as it must"; fi

CI_DEPS += unit-link
FAULT_CHECK_DEPS += unit-link
