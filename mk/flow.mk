FLOW := $(BUILD)/flow
PYTHON ?= python3

# inputs
RTL_FILES := rtl/files.f
PIN_LPF := constraints/seginus_pins.lpf
CLOCK_LPF := constraints/seginus_clocks.lpf
CLOCK_TARGETS := flow/clocks.tsv
CROSSINGS := flow/crossings.tsv
IO_PATHS := flow/io_paths.tsv
VARIANT_a := 0
VARIANT_b := 1

# source revision for the identity registers: the first 32 bits of the commit,
# and in the state bit 0 for uncommitted changes to tracked files and bit 1
# for a tree without git, which gets revision zero
REVISION_COMMIT := $(shell git -C $(CURDIR) rev-parse --verify --quiet HEAD 2>/dev/null | cut -c 1-8)
REVISION_CHANGED := $(shell git -C $(CURDIR) status --porcelain --untracked-files=no 2>/dev/null | head -n 1)
REVISION := $(or $(REVISION_COMMIT),00000000)
REVISION_STATE := $(if $(REVISION_COMMIT),$(if $(REVISION_CHANGED),1,0),2)
REVISION_PARAMS := REVISION=32'h$(REVISION) REVISION_STATE=2'd$(REVISION_STATE)

# shell, synthesized once and stitched into both variants
SHELL_MODULES := clocks host_port link obs_unit dac_formatter
SHELL_JSON := $(FLOW)/shell/shell.json

$(FLOW)/shell/synth.key: FORCE
	@$(PYTHON) tools/inputkey.py $@ --filelist $(RTL_FILES) --files flow/synth_shell.tcl \
	  --text "$(SHELL_MODULES)" --text "$(TOOL_VERSIONS)"

$(SHELL_JSON): $(FLOW)/shell/synth.key
	SYNTH_FILES=$(RTL_FILES) SYNTH_JSON=$@ SHELL_MODULES="$(SHELL_MODULES)" \
	  yosys -q -l $(@D)/synth.log -c flow/synth_shell.tcl

# place and route
SEED ?= 1
RELEASE_SEEDS := 1 2 3 4
RELEASE_JOBS ?= 8
DEVICE_FLAGS := --85k --package CABGA756 --speed 8
# router2 with its alternative weights: a constant present-congestion weight
# and the history cost doing the negotiation. With the default weights the
# present weight doubles each iteration, and from run 15 to run 19 the
# overuse of most runs reached its least at iterations 14 to 23 and then rose
# until the time limit (run record Routed runs, run 20)
PNR_FLAGS := $(DEVICE_FLAGS) --placer static --router router2 --router2-alt-weights
# router2's alternative weights converge slowly: run 20's A seed 2 was still
# falling at iteration 232 when a 90-minute limit stopped it
PNR_TIME_LIMIT := 14400
KNOWN_MISSES := flow/known_misses.tsv
FLOORPLAN := flow/floorplan.py flow/shell_check.py flow/regions.tsv flow/dsp_rows.tsv flow/ebr_rows.tsv \
  flow/dsp_blocks.py flow/marker_samplers.py flow/pre_route.py flow/shell_kept.py
SHELL_PLACEMENT := flow/shell_placement.tsv
TOOL_VERSIONS = $(subst ",,$(shell yosys -V 2>&1; nextpnr-ecp5 --version 2>&1))

.PHONY: synth-a synth-b pack-check-a pack-check-b ebr-check-a ebr-check-b fanout-check-a fanout-check-b
.PHONY: floorplan-names-a floorplan-names-b pnr-a pnr-b pack-a pack-b implement-a implement-b ooc lint
.PHONY: lint-verilator lint-slang
.PHONY: flow-check flow-selftest pintest release release-seeds pictures shell-check shell-reference shell-eco shell-only FORCE

# content keys: a stage reruns only when the hash of its inputs changes
$(FLOW)/a/synth.key $(FLOW)/b/synth.key: $(FLOW)/%/synth.key: $(SHELL_JSON) FORCE
	@$(PYTHON) tools/inputkey.py $@ --filelist $(RTL_FILES) --files flow/synth.tcl $(SHELL_JSON) \
	  --text "VARIANT=$(VARIANT_$*) $(REVISION_PARAMS) $(SHELL_MODULES)" --text "$(TOOL_VERSIONS)"

$(FLOW)/a/synth.json $(FLOW)/b/synth.json: $(FLOW)/%/synth.json: $(FLOW)/%/synth.key
	@echo "variant $*: revision $(REVISION), state $(REVISION_STATE)"
	SYNTH_TOP=seginus_top SYNTH_FILES=$(RTL_FILES) SYNTH_PARAMS="VARIANT=$(VARIANT_$*) $(REVISION_PARAMS)" SYNTH_JSON=$@ \
	  SHELL_JSON=$(SHELL_JSON) SHELL_MODULES="$(SHELL_MODULES)" yosys -q -l $(@D)/synth.log -c flow/synth.tcl

synth-a: $(FLOW)/a/synth.json
synth-b: $(FLOW)/b/synth.json

# ci packing: the netlist that nextpnr reads packed for the device with both
# constraint files, then every utilisation line of the log checked
pack-check-a pack-check-b: pack-check-%: $(FLOW)/%/pnr.json
	@rm -rf $(FLOW)/$*/pack && mkdir -p $(FLOW)/$*/pack
	timeout 600 nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf $(PIN_LPF) --lpf $(CLOCK_LPF) --pack-only \
	  -l $(FLOW)/$*/pack/pack.log -q > $(FLOW)/$*/pack/nextpnr.out 2>&1; \
	  $(PYTHON) tools/packcheck.py --log $(FLOW)/$*/pack/pack.log --status $$?

# every prefix of the region and DSP row tables names cells of the netlist,
# which the pre-place step would find only after packing, or not at all
floorplan-names-a floorplan-names-b: floorplan-names-%: $(FLOW)/%/synth.json
	$(PYTHON) tools/floorplan_names.py $< --regions flow/regions.tsv --dsp-rows flow/dsp_rows.tsv --ebr-rows flow/ebr_rows.tsv

# no register that drives an EBR address, data or enable pin has an
# asynchronous reset, traced through the logic and the hierarchy
ebr-check-a ebr-check-b: ebr-check-%: $(FLOW)/%/synth.json
	$(PYTHON) tools/ebr_reset_check.py $<

# no logic net above FANOUT_LIMIT sink pins, outside the global nets and the
# listed exceptions; the largest left are the ticks into the two passes (324
# and 323 in variant A), whose copies would widen the pass ports
FANOUT_LIMIT ?= 330
FANOUT_EXCEPTIONS := flow/fanout_exceptions.tsv

fanout-check-a fanout-check-b: fanout-check-%: $(FLOW)/%/synth.json
	$(PYTHON) tools/fanout_check.py $< --limit $(FANOUT_LIMIT) --exceptions $(FANOUT_EXCEPTIONS)

# one place and route run: nextpnr under the time limit with the floorplan
# before placement and the DSP block check before routing, packing of
# whatever config it wrote, the placement picture, then the report check
# (status holds pass or fail, failures.tsv the failed checks)
# arguments: folder, netlist, seed, crossing list, shell regions (yes or
# empty), shell placement to keep and check (empty for none), region table
# (empty for none: its core rows apply to every run, its shell rows only with
# the shell regions, its beside rows to runs without a shell placement); a shell
# placement that does not exist yet is not applied, and the check reports it
# missing. Only the reference run uses the shell regions: the variants get every
# shell cell fixed, and the static placer's legaliser can take longer than the
# time limit when cells must reach regions far from where its solver put them.
PNR_CHECK_ARGS = --report $(1)/report.json --log $(1)/pnr.log --targets $(CLOCK_TARGETS) \
  $(if $(2),--crossings $(2)) --io-paths $(IO_PATHS) --exit $(1)/exit --pack $(1)/pack.exit \
  $(if $(3),--shell-reference $(3) --placement $(1)/placement.tsv)

define PNR_RUN
$(1)/pnr.key: $(2) $(wildcard $(6)) FORCE
	@$(PYTHON) tools/inputkey.py $$@ --files $(2) $(PIN_LPF) $(CLOCK_LPF) flow/write_placement.py \
	  flow/placement_names.py $(FLOORPLAN) $(wildcard $(6)) \
	  --text "$(PNR_FLAGS) --seed $(3) limit $(PNR_TIME_LIMIT) floorplan $(5) $(7)" --text "$(TOOL_VERSIONS)"

$(1)/exit: $(1)/pnr.key
	rm -rf $(1)/exit $(1)/design.config $(1)/report.json $(1)/placement.tsv $(1)/pack.exit $(1)/design.bit \
	  $(1)/placed.png $(1)/nextpnr.out $(1)/heat
	mkdir -p $(1)/heat
	PLACEMENT_TSV=$(1)/placement.tsv SHELL_PLACEMENT=$(wildcard $(6)) $(if $(7),FLOORPLAN_REGIONS=$(7)) \
	  $(if $(5),SHELL_REGIONS=yes SHELL_ONLY=yes) \
	  timeout $(PNR_TIME_LIMIT) nextpnr-ecp5 $(PNR_FLAGS) --json $(2) --lpf $(PIN_LPF) --lpf $(CLOCK_LPF) --seed $(3) \
	  --pre-place flow/floorplan.py --pre-route flow/pre_route.py --post-route flow/write_placement.py \
	  --report $(1)/report.json --detailed-timing-report --textcfg $(1)/design.config \
	  --router2-heatmap $(1)/heat/iteration -l $(1)/pnr.log -q > $(1)/nextpnr.out 2>&1; echo "nextpnr exit $$$$?" > $(1)/exit.new
	if test -s $(1)/design.config; then \
	  ecppack --compress --input $(1)/design.config --bit $(1)/design.bit > $(1)/pack.log 2>&1; \
	  echo "ecppack exit $$$$?" > $(1)/pack.exit; fi
	if test -s $(1)/placement.tsv; then \
	  $(PYTHON) tools/placement_png.py $(1)/placement.tsv $(1)/placed.png $(if $(7),--regions $(7)); fi
	mv $(1)/exit.new $(1)/exit

$(1)/status: $(1)/exit tools/pnrcheck.py tools/iopaths.py flow/shell_check.py $(CLOCK_TARGETS) $(IO_PATHS) \
  $(4) $(wildcard $(6))
	$(PYTHON) tools/pnrcheck.py $(call PNR_CHECK_ARGS,$(1),$(4),$(6)) \
	  --summary $(1)/summary.txt --failures $(1)/failures.tsv > /dev/null \
	  && echo pass > $(1)/status || echo fail > $(1)/status
	@echo "$(1): `cat $(1)/status`"
endef

# start placement of a run that keeps the shell placement: the same netlist
# and seed placed with the shell free, placement only (arguments: folder,
# netlist, seed, region table)
START_TIME_LIMIT := 5400

define START_RUN
$(1)/start.key: $(2) FORCE
	@$(PYTHON) tools/inputkey.py $$@ --files $(2) $(PIN_LPF) $(CLOCK_LPF) flow/place_only.py flow/write_placement.py \
	  flow/placement_names.py $(FLOORPLAN) --text "$(PNR_FLAGS) --seed $(3) floorplan $(4)" --text "$(TOOL_VERSIONS)"

$(1)/placement.tsv: $(1)/start.key
	rm -f $$@ $$@.new
	PLACEMENT_TSV=$$@.new FLOORPLAN_REGIONS=$(4) timeout $(START_TIME_LIMIT) nextpnr-ecp5 $(PNR_FLAGS) --json $(2) \
	  --lpf $(PIN_LPF) --lpf $(CLOCK_LPF) --seed $(3) --run flow/place_only.py -l $(1)/place.log -q > $(1)/nextpnr.out 2>&1 \
	  || { tail -5 $(1)/nextpnr.out; exit 1; }
	mv $$@.new $$@
endef

# the netlist that nextpnr reads: constant flip-flop data through M
$(FLOW)/a/pnr.json $(FLOW)/b/pnr.json: $(FLOW)/%/pnr.json: $(FLOW)/%/synth.json flow/pnr_netlist.py
	$(PYTHON) flow/pnr_netlist.py $< --output $@

# The shell placement is the shell of the start placement of variant A on
# seed 1, in which the shell was placed freely with the core. Every run,
# that seed included, places its core around the fixed shell, so a change of
# the core keeps the shell placement. Variant A is the reference because it
# holds more flip-flops than B and routed from its own free placement sooner
# (run record Routed runs, run 29).
REFERENCE_VARIANT := a
REFERENCE_SEED := 1
REFERENCE_START := $(FLOW)/$(REFERENCE_VARIANT)/start$(REFERENCE_SEED)/placement.tsv

$(eval $(call START_RUN,$(patsubst %/,%,$(dir $(REFERENCE_START))),$(FLOW)/$(REFERENCE_VARIANT)/pnr.json,$(REFERENCE_SEED),flow/regions.tsv))

$(foreach v,a b,$(foreach s,$(sort $(SEED) $(RELEASE_SEEDS)),\
  $(eval $(call PNR_RUN,$(FLOW)/$(v)/seed$(s),$(FLOW)/$(v)/pnr.json,$(s),$(CROSSINGS),,$(SHELL_PLACEMENT),flow/regions.tsv))))

shell-reference: $(REFERENCE_START)
	$(PYTHON) flow/shell_check.py export $< --variant $(REFERENCE_VARIANT) --seed $(REFERENCE_SEED) --output $(SHELL_PLACEMENT)

# ECO of the shell placement after a change of the shell: the start placement
# of the reference variant and seed with every cell of the committed file that
# the netlist still has, with its type, held on its BEL, and the rest of the
# shell placed with the core, exported as the new file
SHELL_ECO := $(FLOW)/shell_eco

shell-eco: $(FLOW)/$(REFERENCE_VARIANT)/pnr.json
	rm -rf $(SHELL_ECO) && mkdir -p $(SHELL_ECO)
	cp $(SHELL_PLACEMENT) $(SHELL_ECO)/base.tsv
	PLACEMENT_TSV=$(SHELL_ECO)/placement.tsv SHELL_PLACEMENT=$(SHELL_ECO)/base.tsv SHELL_PLACEMENT_PARTIAL=yes \
	  FLOORPLAN_REGIONS=flow/regions.tsv timeout $(START_TIME_LIMIT) nextpnr-ecp5 $(PNR_FLAGS) --json $< \
	  --lpf $(PIN_LPF) --lpf $(CLOCK_LPF) --seed $(REFERENCE_SEED) --run flow/place_only.py -l $(SHELL_ECO)/place.log \
	  -q > $(SHELL_ECO)/nextpnr.out 2>&1 || { tail -5 $(SHELL_ECO)/nextpnr.out; exit 1; }
	$(PYTHON) flow/shell_check.py export $(SHELL_ECO)/placement.tsv --eco --variant $(REFERENCE_VARIANT) \
	  --seed $(REFERENCE_SEED) --output $(SHELL_PLACEMENT)

# the shell netlist alone in its regions, the method of the earlier shell
# placements, which times the shell's own paths and crossings without the core
$(FLOW)/shell_only/shell_only.json: $(FLOW)/b/synth.json flow/shell_netlist.py flow/shell_check.py
	@mkdir -p $(@D)
	$(PYTHON) flow/shell_netlist.py $< --output $@

$(eval $(call PNR_RUN,$(FLOW)/shell_only,$(FLOW)/shell_only/shell_only.json,$(SEED),$(CROSSINGS),yes,,flow/regions.tsv))

shell-only: $(FLOW)/shell_only/status
	@cat $(FLOW)/shell_only/summary.txt
	$(PYTHON) tools/pnrcheck.py --shell-only --report $(FLOW)/shell_only/report.json --log $(FLOW)/shell_only/pnr.log \
	  --targets $(CLOCK_TARGETS) --crossings $(CROSSINGS) --exit $(FLOW)/shell_only/exit \
	  --placement $(FLOW)/shell_only/placement.tsv --regions flow/regions.tsv --summary $(FLOW)/shell_only/shell.txt

# both variants keep the shell netlist and the shell placement
shell-check: $(FLOW)/a/seed$(SEED)/status $(FLOW)/b/seed$(SEED)/status
	$(PYTHON) flow/shell_check.py netlist $(FLOW)/a/synth.json $(FLOW)/b/synth.json
	$(PYTHON) flow/shell_check.py placement --reference $(SHELL_PLACEMENT) \
	  $(FLOW)/a/seed$(SEED)/placement.tsv $(FLOW)/b/seed$(SEED)/placement.tsv

pnr-a pnr-b: pnr-%: $(FLOW)/%/seed$(SEED)/status
	@cat $(FLOW)/$*/seed$(SEED)/summary.txt 2>/dev/null || echo "no summary for variant $*"
	@grep -qx pass $<

# one variant on the committed seed outside ci, every failed check reported,
# and only the misses listed for the variant in the known-misses file tolerated
implement-a implement-b: implement-%: $(FLOW)/%/seed$(SEED)/status
	$(PYTHON) tools/pnrcheck.py $(call PNR_CHECK_ARGS,$(FLOW)/$*/seed$(SEED),$(CROSSINGS),$(SHELL_PLACEMENT)) \
	  --known-misses $(KNOWN_MISSES) --variant $* --summary $(FLOW)/$*/seed$(SEED)/implement.txt

# release bitstream: committed seed, every check passed, known misses ignored
$(FLOW)/a/seginus.bit $(FLOW)/b/seginus.bit: $(FLOW)/%/seginus.bit: $(FLOW)/%/seed$(SEED)/status
	@grep -qx pass $< || { echo "variant $*: seed $(SEED) did not pass, no release bitstream"; exit 1; }
	cp $(FLOW)/$*/seed$(SEED)/design.bit $@

pack-a: $(FLOW)/a/seginus.bit
pack-b: $(FLOW)/b/seginus.bit

pictures: $(foreach v,a b,$(FLOW)/$(v)/seed$(SEED)/status)
	@ls -l $(foreach v,a b,$(FLOW)/$(v)/seed$(SEED)/placed.png)

# out of context: make ooc UNIT=module PARAMS="NAME=VALUE ..." CLOCKS="net=MHz ..."
UNIT ?=
PARAMS ?=
CLOCKS ?=
OOC_DIR = $(FLOW)/ooc/$(UNIT)$(subst $(eval) ,,$(addprefix -,$(subst =,,$(PARAMS))))

ooc:
	@test -n "$(UNIT)" || { echo "ooc needs UNIT=module"; exit 1; }
	@test -n "$(CLOCKS)" || { echo "ooc needs CLOCKS=\"net=MHz ...\""; exit 1; }
	@mkdir -p $(OOC_DIR)
	@$(PYTHON) tools/inputkey.py $(OOC_DIR)/synth.key --filelist $(RTL_FILES) --files flow/synth.tcl \
	  --text "$(UNIT) $(PARAMS)" --text "$(TOOL_VERSIONS)"
	$(MAKE) --no-print-directory $(OOC_DIR)/status OOC_UNIT=$(UNIT)

$(FLOW)/ooc/%/synth.json: $(FLOW)/ooc/%/synth.key
	SYNTH_TOP=$(OOC_UNIT) SYNTH_FILES=$(RTL_FILES) SYNTH_PARAMS="$(PARAMS)" SYNTH_JSON=$@ \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(FLOW)/ooc/%/status: $(FLOW)/ooc/%/synth.json FORCE
	printf '# generated by mk/flow.mk from CLOCKS\n' > $(@D)/clocks.tsv
	for clock in $(CLOCKS); do printf '%s\t%s$$\t%s\n' $${clock%%=*} $${clock%%=*} $${clock#*=} >> $(@D)/clocks.tsv; done
	OOC_CLOCKS="$(CLOCKS)" nextpnr-ecp5 $(DEVICE_FLAGS) --placer static --out-of-context \
	  --pre-pack flow/ooc_clocks.py --json $< --seed $(SEED) --report $(@D)/report.json \
	  --detailed-timing-report -l $(@D)/pnr.log -q > /dev/null 2>&1; echo "nextpnr exit $$?" > $(@D)/exit
	$(PYTHON) tools/pnrcheck.py --report $(@D)/report.json --log $(@D)/pnr.log --targets $(@D)/clocks.tsv \
	  --summary $(@D)/summary.txt; status=$$?; grep -qx "nextpnr exit 0" $(@D)/exit && exit $$status; \
	  cat $(@D)/exit; exit 1

# lint, both variants
YOSYS_PRIMITIVES = $(shell yosys-config --datdir)/ecp5/cells_bb.v

lint: lint-slang lint-verilator

lint-slang:
	@test -f $(RTL_FILES) || { echo "$(RTL_FILES) does not exist"; exit 1; }
	for variant in 0 1; do \
	  yosys -q -p "read_slang -v $(YOSYS_PRIMITIVES) -f $(RTL_FILES) --top seginus_top -G VARIANT=$$variant; hierarchy -check -top seginus_top" \
	    || exit 1; done

lint-verilator:
	@test -f $(RTL_FILES) || { echo "$(RTL_FILES) does not exist"; exit 1; }
	for variant in 0 1; do \
	  verilator --lint-only --timing --top-module seginus_top -GVARIANT=$$variant \
	    -f $(RTL_FILES) $(wildcard tb/prims/*.sv) || exit 1; done

# flow test design: pins, clock derivation, report check and packing in seconds
PINTEST := $(FLOW)/pintest

$(PINTEST)/synth.key: FORCE
	@$(PYTHON) tools/inputkey.py $@ --filelist flow/test/pin_shell_test.f --files flow/synth.tcl \
	  --text "$(TOOL_VERSIONS)"

$(PINTEST)/synth.json: $(PINTEST)/synth.key
	SYNTH_TOP=pin_shell_test SYNTH_FILES=flow/test/pin_shell_test.f SYNTH_PARAMS="" SYNTH_JSON=$@ \
	  yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(eval $(call PNR_RUN,$(PINTEST),$(PINTEST)/synth.json,$(SEED),,,))

$(PINTEST)/pintest.bit: $(PINTEST)/status
	@grep -qx pass $< || { cat $(PINTEST)/summary.txt; exit 1; }
	cp $(PINTEST)/design.bit $@

pintest: $(PINTEST)/pintest.bit

flow-check: pintest flow-selftest
	$(PYTHON) tools/pinplan.py --check-lpf $(PIN_LPF) --check-doc doc/pins.rst
	$(PYTHON) tools/crossing_doc_check.py --spec doc/specification.rst --crossings $(CROSSINGS)

flow-selftest: $(PINTEST)/status
	$(PYTHON) tools/test_flowchecks.py --pintest $(PINTEST) --work $(FLOW)/selftest

# release: every seed of both variants, then the seed rule. The shell
# placement is the committed file; the pre-place script stops every run whose
# shell netlist no longer matches it.
# The revision is read once and handed to every sub-make, because the
# evaluation rewrites runs/model/evaluation.json during the run, and a
# sub-make started after it would take the tree as changed and build the
# netlist testbench for another revision state than the netlist's.
release:
	@test -f $(SHELL_PLACEMENT) || { echo "$(SHELL_PLACEMENT) does not exist: make shell-reference writes it"; exit 1; }
	$(MAKE) -j$(RELEASE_JOBS) REVISION=$(REVISION) REVISION_STATE=$(REVISION_STATE) \
	  release-seeds pack-a pack-b shell-check $(RELEASE_DEPS)

release-seeds: $(foreach v,a b,$(foreach s,$(RELEASE_SEEDS),$(FLOW)/$(v)/seed$(s)/status))
	@fail=0; for v in a b; do \
	  others=0; for s in $(filter-out $(SEED),$(RELEASE_SEEDS)); do \
	    grep -qx pass $(FLOW)/$$v/seed$$s/status && others=$$((others + 1)); done; \
	  for s in $(RELEASE_SEEDS); do echo "variant $$v seed $$s: `cat $(FLOW)/$$v/seed$$s/status`"; done; \
	  grep -qx pass $(FLOW)/$$v/seed$(SEED)/status || { echo "variant $$v fails on the committed seed"; fail=1; }; \
	  test $$others -ge 1 || { echo "variant $$v passes on no other seed"; fail=1; }; \
	done; exit $$fail

FORCE:

.PRECIOUS: $(FLOW)/ooc/%/synth.json
