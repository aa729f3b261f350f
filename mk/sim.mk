SIM_BUILD := $(BUILD)/tb
SIM_JOBS ?= 2
VERILATOR ?= verilator
IVERILOG ?= iverilog
VVP ?= vvp
YOSYS_DATDIR = $(shell yosys-config --datdir)

# sources
SIM_RTL_LIST := rtl/files.f
SIM_RTL = $(shell cat $(SIM_RTL_LIST) 2>/dev/null)
SIM_PRIMS := $(wildcard tb/prims/*.sv)
SIM_BENCH := tb/bench/bench_pkg.sv tb/bench/link_tx.sv tb/bench/clock_cleaner.sv tb/bench/adc_tx.sv \
  tb/bench/spi_host.sv tb/bench/dac_rx.sv
SIM_TOP := tb/top/seginus_tb.sv
SIM_INCLUDES := tb/top/probe.svh tb/top/cases.svh tb/top/opt.mk
SIM_TOP_CPP := tb/top/coverage_flush.cpp
SIM_MODEL_LIB := $(or $(CMODEL_BUILD),build/model)/libseginus_model.a

# The timescale is given here because the design files carry none.
SIM_FLAGS := --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS)
SIM_TOP_OPT := -MAKEFLAGS "-f $(abspath tb/top/opt.mk)"
SIM_COVERAGE_FLAGS := --coverage-line

# Frames per position of the link phase training. The short set takes 2, so
# that each lock trains in about 40 us. The release set builds its own
# testbench with the image's 16 (sim-full).
SIM_TRAIN_FRAMES ?= 2

# cases: ci runs the short set on both variants, full the long set
SIM_CASES_CI := normal crc stall link_loss drift frequency_step reset_link reset_loop reset_dpd reset_adc \
  swap phases host_reset_expand loop_reset_swap capture_loopback frozen_histogram trim link_errors \
  pass_enable
SIM_CASES_FULL := $(SIM_CASES_CI)
SIM_VARIANTS := a b
SIM_VARIANT_a := 0
SIM_VARIANT_b := 1

.PHONY: sim-ci sim-full sim-full-runs sim-models sim-build cov sim-gate sim-4state lint-tb sim-negative sim-quick

# primitive and bench model self-tests
SIM_MODEL_TESTS := pll clkdivf eclksyncb iddrx2f iddrx1f oddrx2f mult18x18d dp16kd link_tx clock_cleaner dac_rx adc_tx spi_host
SIM_TEST_SOURCES_pll := tb/prims/ehxplll.sv tb/prims/test/pll_tb.sv
SIM_TEST_SOURCES_clkdivf := tb/prims/clkdivf.sv tb/prims/test/clkdivf_tb.sv
SIM_TEST_SOURCES_eclksyncb := tb/prims/eclksyncb.sv tb/prims/test/eclksyncb_tb.sv
SIM_TEST_SOURCES_iddrx2f := tb/prims/iddrx2f.sv tb/prims/test/iddrx2f_tb.sv
SIM_TEST_SOURCES_iddrx1f := tb/prims/iddrx1f.sv tb/prims/test/iddrx1f_tb.sv
SIM_TEST_SOURCES_oddrx2f := tb/prims/oddrx2f.sv tb/prims/test/oddrx2f_tb.sv
SIM_TEST_SOURCES_mult18x18d := tb/gate/mult18x18d.sv tb/gate/test/mult18x18d_tb.sv
SIM_TEST_SOURCES_dp16kd := tb/gate/dp16kd.sv tb/gate/test/dp16kd_tb.sv
SIM_TEST_SOURCES_link_tx := tb/bench/bench_pkg.sv $(SIM_PRIMS) tb/bench/link_tx.sv tb/bench/test/link_tx_tb.sv
SIM_TEST_SOURCES_clock_cleaner := tb/bench/clock_cleaner.sv tb/bench/test/clock_cleaner_tb.sv
SIM_TEST_SOURCES_dac_rx := tb/bench/bench_pkg.sv tb/prims/clkdivf.sv tb/prims/oddrx2f.sv tb/bench/dac_rx.sv \
  tb/bench/test/dac_rx_tb.sv
SIM_TEST_SOURCES_adc_tx := tb/prims/iddrx1f.sv tb/bench/adc_tx.sv tb/bench/test/adc_tx_tb.sv
SIM_TEST_SOURCES_spi_host := tb/bench/spi_host.sv tb/bench/test/spi_host_tb.sv

define SIM_MODEL_TEST
$(SIM_BUILD)/models/$(1)/sim: $(SIM_TEST_SOURCES_$(1))
	@mkdir -p $$(@D)
	$(VERILATOR) $(SIM_FLAGS) --top-module $(1)_tb --Mdir $$(@D)/obj -o ../sim $$^ \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" > $$(@D)/build.log 2>&1 || { tail -n 20 $$(@D)/build.log; exit 1; }
endef

$(foreach test,$(SIM_MODEL_TESTS),$(eval $(call SIM_MODEL_TEST,$(test))))

sim-models: $(foreach test,$(SIM_MODEL_TESTS),$(SIM_BUILD)/models/$(test)/sim)
	@failed=0; for test in $(SIM_MODEL_TESTS); do \
	  (cd $(SIM_BUILD)/models/$$test && ./sim > run.log 2>&1); status=$$?; \
	  line=$$(grep -E "^$$test: [0-9]+ passed, [0-9]+ failed$$" $(SIM_BUILD)/models/$$test/run.log); \
	  if [ $$status -ne 0 ] || [ -z "$$line" ]; then grep -E "FAIL|Error|Fatal" $(SIM_BUILD)/models/$$test/run.log | head -n 5; \
	    echo "$$test: no clean result"; failed=$$((failed + 1)); else echo "$$line"; fi; done; \
	[ $$failed -eq 0 ]

# top-level testbench, one binary per variant
define SIM_TOP_BUILD
$(SIM_BUILD)/$(1)/seginus_tb: $(SIM_RTL_LIST) $$(SIM_RTL) $(SIM_PRIMS) $(SIM_BENCH) $(SIM_TOP) $(SIM_INCLUDES) \
  $(SIM_TOP_CPP) $$(SIM_MODEL_LIB)
	@mkdir -p $$(@D)
	$(VERILATOR) $(SIM_FLAGS) $(SIM_TOP_OPT) $(2) --top-module seginus_tb -GVARIANT=$(SIM_VARIANT_$(3)) \
	  -GLINK_TRAIN_FRAMES=$(SIM_TRAIN_FRAMES) \
	  "-GREVISION=32'h$(REVISION)" "-GREVISION_STATE=2'd$(REVISION_STATE)" -Itb/top \
	  --Mdir $$(@D)/obj -o ../seginus_tb -f $(SIM_RTL_LIST) $(SIM_PRIMS) $(SIM_BENCH) $(SIM_TOP) \
	  $(abspath $(SIM_TOP_CPP)) $$(abspath $$(SIM_MODEL_LIB)) > $$(@D)/build.log 2>&1 || { grep -A3 '%Error' $$(@D)/build.log | head -n 30; exit 1; }
endef

$(foreach v,$(SIM_VARIANTS),$(eval $(call SIM_TOP_BUILD,$(v),,$(v))))
$(foreach v,$(SIM_VARIANTS),$(eval $(call SIM_TOP_BUILD,cov-$(v),$(SIM_COVERAGE_FLAGS),$(v))))

sim-build: $(foreach v,$(SIM_VARIANTS),$(SIM_BUILD)/$(v)/seginus_tb)

# one run: make sim-run-<variant>-<case> [SIM_PLUSARGS=...]; the log ends with the exit status
define SIM_RUN
.PHONY: sim-run-$(1)-$(2)
sim-run-$(1)-$(2): $(SIM_BUILD)/$(1)/seginus_tb
	@mkdir -p $(SIM_BUILD)/$(1)/run
	@cd $(SIM_BUILD)/$(1)/run && timeout 1200 ../seginus_tb +case=$(2) $$(SIM_PLUSARGS) > $(2).log 2>&1; \
	  echo "exit status $$$$?" >> $(2).log
endef

$(foreach v,$(SIM_VARIANTS),$(foreach c,$(SIM_CASES_CI),$(eval $(call SIM_RUN,$(v),$(c)))))

# a run counts as failed when it exits non-zero or prints no count line; ci
# tolerates the runs that tb/known_misses.tsv lists, and reports them as such
SIM_KNOWN_MISSES := tb/known_misses.tsv
SIM_SUMMARY = $(PYTHON) tools/sim_summary.py --build $(SIM_BUILD) --variants "$(3)" --cases "$(1)" --name $(2) $(4)

sim-ci: sim-models sim-build
	-@$(MAKE) --no-print-directory -k -j $(SIM_JOBS) \
	  $(foreach v,$(SIM_VARIANTS),$(foreach c,$(SIM_CASES_CI),sim-run-$(v)-$(c)))
	@$(call SIM_SUMMARY,$(SIM_CASES_CI),sim-ci,$(SIM_VARIANTS),--known-misses $(SIM_KNOWN_MISSES))
	@$(MAKE) --no-print-directory sim-negative

# the testbench must fail when one expected sample is corrupted
sim-negative: $(SIM_BUILD)/a/seginus_tb
	@mkdir -p $(SIM_BUILD)/a/negative
	@cd $(SIM_BUILD)/a/negative && if timeout 1200 ../seginus_tb +case=normal +plant_error > run.log 2>&1; then \
	  echo "the testbench passed with a corrupted expected sample"; exit 1; fi; \
	  grep -m 1 -E "^ERROR sample" run.log || { echo "the corrupted sample was not reported"; exit 1; }

# one short run for the planted-fault check
sim-quick: sim-run-a-normal
	@$(call SIM_SUMMARY,normal,sim-quick,a)

# release: the long set with rate figures, in a build folder of its own with
# the image's training length
sim-full:
	@$(MAKE) --no-print-directory sim-full-runs SIM_BUILD=$(BUILD)/tb-release SIM_TRAIN_FRAMES=16

sim-full-runs: sim-models sim-build
	-@$(MAKE) --no-print-directory -k -j $(SIM_JOBS) SIM_PLUSARGS=+full \
	  $(foreach v,$(SIM_VARIANTS),$(foreach c,$(SIM_CASES_FULL),sim-run-$(v)-$(c)))
	@$(call SIM_SUMMARY,$(SIM_CASES_FULL),sim-full,$(SIM_VARIANTS))
	@for variant in $(SIM_VARIANTS); do grep -h "^rate" $(SIM_BUILD)/$$variant/run/normal.log; done

# line coverage of the design, each variant over its own runs of the ci set
SIM_COVERAGE_TARGET := 90
SIM_COVERAGE_EXCLUSIONS := tb/top/coverage_exclusions.tsv

cov: $(foreach v,$(SIM_VARIANTS),$(SIM_BUILD)/cov-$(v)/seginus_tb)
	@rm -rf $(SIM_BUILD)/coverage $(foreach v,$(SIM_VARIANTS),$(SIM_BUILD)/cov-$(v)/run) && mkdir -p $(SIM_BUILD)/coverage
	-@for variant in $(SIM_VARIANTS); do mkdir -p $(SIM_BUILD)/cov-$$variant/run; for case in $(SIM_CASES_CI); do \
	  echo "cd $(SIM_BUILD)/cov-$$variant/run && timeout 1200 ../seginus_tb +case=$$case \
	    +verilator+coverage+file+$(abspath $(SIM_BUILD)/coverage)/$$variant-$$case.dat > $$case.log 2>&1; \
	    echo exit status \$$? >> $$case.log"; \
	  done; done | xargs -P $(SIM_JOBS) -I {} sh -c "{}"
	@for variant in $(SIM_VARIANTS); do rm -rf $(SIM_BUILD)/coverage/annotate-$$variant; \
	  verilator_coverage --annotate $(SIM_BUILD)/coverage/annotate-$$variant --annotate-min 1 \
	    $(SIM_BUILD)/coverage/$$variant-*.dat > /dev/null 2>&1 || true; done
	$(PYTHON) tb/top/coverage_report.py --coverage $(SIM_BUILD)/coverage --variants "$(SIM_VARIANTS)" \
	  --cases "$(SIM_CASES_CI)" --files $(SIM_RTL_LIST) --exclusions $(SIM_COVERAGE_EXCLUSIONS) \
	  --logs "$(SIM_BUILD)/cov-{variant}/run/{case}.log" --known-misses $(SIM_KNOWN_MISSES) \
	  --target $(SIM_COVERAGE_TARGET)

# four-state power-up, training and release into traffic in Icarus, on a
# behavioural netlist of each variant because Icarus does not parse every
# construct of the source
define SIM_FOUR_STATE
$(SIM_BUILD)/4state-$(1)/rtl.v: $(SIM_RTL_LIST) $$(SIM_RTL) tb/top/four_state.tcl
	@mkdir -p $$(@D)
	SYNTH_FILES=$(SIM_RTL_LIST) FOUR_STATE_VARIANT=$(SIM_VARIANT_$(1)) FOUR_STATE_NETLIST=$$@ \
	  yosys -q -l $$(@D)/yosys.log -c tb/top/four_state.tcl

.PHONY: sim-4state-$(1)
sim-4state-$(1): $(SIM_BUILD)/4state-$(1)/rtl.v $(SIM_PRIMS) $(SIM_BENCH) tb/top/four_state_tb.sv tb/top/timescale.sv
	$(IVERILOG) -g2012 -o $(SIM_BUILD)/4state-$(1)/sim -s four_state_tb -P four_state_tb.VARIANT=$(SIM_VARIANT_$(1)) \
	  tb/top/timescale.sv $(SIM_BUILD)/4state-$(1)/rtl.v $(YOSYS_DATDIR)/simlib.v $(SIM_PRIMS) tb/bench/bench_pkg.sv \
	  tb/bench/link_tx.sv tb/bench/clock_cleaner.sv tb/bench/adc_tx.sv tb/bench/spi_host.sv tb/bench/dac_rx.sv \
	  tb/top/four_state_tb.sv \
	  > $(SIM_BUILD)/4state-$(1)/build.log 2>&1 || { tail -n 30 $(SIM_BUILD)/4state-$(1)/build.log; exit 1; }
	@timeout 1200 $(VVP) -n $(SIM_BUILD)/4state-$(1)/sim > $(SIM_BUILD)/4state-$(1)/run.log 2>&1; status=$$$$?; \
	  grep -E "^four_state_tb variant $(SIM_NAME_$(1)): [0-9]+ passed, 0 failed$$$$" $(SIM_BUILD)/4state-$(1)/run.log \
	  && [ $$$$status -eq 0 ] || { grep -E "FAIL|ERROR|error" $(SIM_BUILD)/4state-$(1)/run.log | head; \
	  echo "sim-4state-$(1): no clean result, see $(SIM_BUILD)/4state-$(1)/run.log"; exit 1; }
endef

SIM_NAME_a := A
SIM_NAME_b := B

$(foreach v,$(SIM_VARIANTS),$(eval $(call SIM_FOUR_STATE,$(v))))

sim-4state:
	@status=0; for variant in $(SIM_VARIANTS); do \
	  $(MAKE) --no-print-directory sim-4state-$$variant || status=1; done; exit $$status

# gate-level smoke test on the netlist that the flow places, with the
# installed cell models; the C++ is built without optimization, which takes
# minutes instead of half an hour for this netlist
#
# The run reads synth.json rather than pnr.json because the installed
# TRELLIS_FF model uses M only as the preload value (LSRMODE PRLD), so every
# flip-flop whose constant flow/pnr_netlist.py moves from DI to M would load
# an open DI.
#
# The installed library declares DP16KD and MULT18X18D as black boxes, which
# would read as zero, so their models come from tb/gate. Its cells_sim_ecp5.v
# is not read because it repeats the DP16KD black box.
SIM_GATE_CELLS := $(YOSYS_DATDIR)/lattice/common_sim.vh $(YOSYS_DATDIR)/lattice/ccu2c_sim.vh
SIM_GATE_MODELS := tb/gate/dp16kd.sv tb/gate/mult18x18d.sv

define SIM_GATE_RUN
$(SIM_BUILD)/gate-$(1)/netlist.v: $(FLOW)/$(1)/synth.json
	@mkdir -p $$(@D)
	yosys -q -l $$(@D)/netlist.log -p "read_json $$<; write_verilog -noattr $$@"

$(SIM_BUILD)/gate-$(1)/seginus_tb: $(SIM_BUILD)/gate-$(1)/netlist.v $(SIM_PRIMS) $(SIM_BENCH) $(SIM_TOP) $(SIM_INCLUDES) \
  $(SIM_TOP_CPP) $(SIM_GATE_MODELS) $$(SIM_MODEL_LIB)
	$(VERILATOR) $(SIM_FLAGS) --top-module seginus_tb -GVARIANT=$(SIM_VARIANT_$(1)) -DGATE -Itb/top \
	  "-GREVISION=32'h$(REVISION)" "-GREVISION_STATE=2'd$(REVISION_STATE)" -I$(YOSYS_DATDIR)/lattice \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $$(@D)/obj \
	  -o ../seginus_tb $(SIM_GATE_CELLS) $(SIM_GATE_MODELS) $$< $(SIM_PRIMS) $(SIM_BENCH) $(SIM_TOP) \
	  $(abspath $(SIM_TOP_CPP)) $$(abspath $$(SIM_MODEL_LIB)) > $$(@D)/build.log 2>&1 \
	  || { grep -A3 '%Error' $$(@D)/build.log | head -n 30; exit 1; }

.PHONY: sim-gate-$(1)
sim-gate-$(1): $(SIM_BUILD)/gate-$(1)/seginus_tb
	@cd $(SIM_BUILD)/gate-$(1) && timeout 1500 ./seginus_tb +case=gate > run.log 2>&1; status=$$$$?; \
	  grep -E "^seginus_tb gate variant $(SIM_NAME_$(1)): [0-9]+ passed, 0 failed$$$$" run.log && [ $$$$status -eq 0 ] \
	  && grep -E "^latency link frame to dac pins" run.log \
	  || { grep -E "^(FAIL|ERROR)|Fatal" run.log | head; \
	  echo "sim-gate-$(1): no clean result, see $(SIM_BUILD)/gate-$(1)/run.log"; exit 1; }
endef

$(foreach v,$(SIM_VARIANTS),$(eval $(call SIM_GATE_RUN,$(v))))

# The testbench builds take tens of minutes each and run one after the
# other. The netlists are prerequisites here, so that a release synthesizes
# each once, before the sub-makes start.
sim-gate: $(foreach v,$(SIM_VARIANTS),$(FLOW)/$(v)/synth.json)
	@status=0; for variant in $(SIM_VARIANTS); do \
	  $(MAKE) --no-print-directory sim-gate-$$variant || status=1; done; exit $$status

# testbench lint, added to the design lint
lint-tb:
	for variant in 0 1; do \
	  $(VERILATOR) --lint-only --timing --timescale 1ps/1fs -Wno-fatal --top-module seginus_tb \
	    -GVARIANT=$$variant -Itb/top -f $(SIM_RTL_LIST) $(SIM_PRIMS) $(SIM_BENCH) $(SIM_TOP) || exit 1; done

lint: lint-tb

CI_DEPS += sim-ci
RELEASE_DEPS += sim-full cov sim-gate sim-4state
FAULT_CHECK_DEPS += sim-quick
