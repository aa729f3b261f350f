ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/link/unit
VERILATOR ?= verilator
JOBS ?= 2

PRIMS := $(addprefix $(ROOT)/tb/prims/,ehxplll.sv clkdivf.sv eclksyncb.sv dcca.sv)
SHELL_RTL := $(addprefix $(ROOT)/rtl/shell/,domain_reset.sv divider_release.sv clock_activity.sv clocks.sv)
LINK_RTL := $(ROOT)/rtl/seginus_pkg.sv \
  $(addprefix $(ROOT)/rtl/link/,link_lane.sv link_deskew.sv link_train.sv link_rx.sv link_buffer.sv link_reader.sv \
  link_deserializer.sv link.sv)
SIM_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

# cleaner reference phases against the link reference, in ps
PHASES := 0 1234 2900 4400 6100 7700

# sampling phase training: transmitter phase and eye window in ps, one run each
TRAIN_eye-0 := +train_case=eye +tx_phase=0 +eye_window=600
TRAIN_eye-700 := +train_case=eye +tx_phase=700 +eye_window=600
TRAIN_eye-1300 := +train_case=eye +tx_phase=1300 +eye_window=600
TRAIN_narrow := +train_case=narrow +tx_phase=1300 +eye_window=1750
TRAIN_retrain := +train_case=retrain +tx_phase=0 +eye_window=600
TRAIN_narrow-map := +train_case=narrow-map +tx_phase=600 +eye_window=1700
TRAIN_CASES := eye-0 eye-700 eye-1300 narrow retrain narrow-map

# missed slots that clear frame lock, one run each
SLOT_loss := +slot_case=loss
SLOT_CASES := loss

.PHONY: all clocks link link-phases link-training link-slots wide-skew

all: clocks link link-phases link-training link-slots wide-skew

$(BUILD)/clocks/clocks_tb: $(SHELL_RTL) $(PRIMS) clocks_tb.sv
	mkdir -p $(BUILD)/clocks
	$(VERILATOR) $(SIM_FLAGS) --top-module clocks_tb --Mdir $(BUILD)/clocks -o clocks_tb $^

$(BUILD)/link/link_tb: $(LINK_RTL) $(SHELL_RTL) $(PRIMS) $(ROOT)/tb/prims/iddrx2f.sv link_tb.sv
	mkdir -p $(BUILD)/link
	$(VERILATOR) $(SIM_FLAGS) --top-module link_tb --Mdir $(BUILD)/link -o link_tb $^

clocks: $(BUILD)/clocks/clocks_tb
	$<

link: $(BUILD)/link/link_tb
	$<

link-phases: $(BUILD)/link/link_tb
	for phase in $(PHASES); do $< +cleaner_phase=$$phase || exit 1; done

link-training: $(BUILD)/link/link_tb
	for case in $(TRAIN_CASES); do $< $(TRAIN_$$case) || exit 1; done

link-slots: $(BUILD)/link/link_tb
	for case in $(SLOT_CASES); do $< $(SLOT_$$case) || exit 1; done

# the testbench must fail when one lane is skewed beyond the deskew depth
wide-skew: $(BUILD)/link/link_tb
	if $< +wide_skew > $(BUILD)/link/wide_skew.log 2>&1; then \
	  echo "link_tb passed with a lane skew beyond the deskew depth"; exit 1; \
	else tail -n 2 $(BUILD)/link/wide_skew.log; echo "wide skew rejected as expected"; fi
