ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/host/unit
VERILATOR ?= verilator
JOBS ?= 2

HOST_RTL := $(ROOT)/rtl/seginus_pkg.sv $(ROOT)/rtl/shell/domain_reset.sv \
  $(addprefix $(ROOT)/rtl/host/,spi_target.sv host_bridge.sv swap_control.sv table_expander.sv \
  reset_sequencer.sv host_port.sv swap_tag.sv swap_release.sv)
SIM_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

.PHONY: all host host-b host-slow early-release four-state lint

all: lint host host-b host-slow early-release four-state

$(BUILD)/host_tb: $(HOST_RTL) host_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module host_tb --Mdir $(BUILD) -o host_tb $^

lint:
	$(VERILATOR) --lint-only -Wall --top-module host_port $(filter-out %domain_reset.sv %swap_tag.sv %swap_release.sv,$(HOST_RTL))
	$(VERILATOR) --lint-only -Wall $(ROOT)/rtl/host/swap_tag.sv
	$(VERILATOR) --lint-only -Wall $(ROOT)/rtl/host/swap_release.sv

host: $(BUILD)/host_tb
	$<

host-b: $(BUILD)/host_tb
	$< +variant_b

host-slow: $(BUILD)/host_tb
	$< +slow_sclk

# the ownership check must catch a release taken before the old ticks have left
early-release: $(BUILD)/host_tb
	if $< +early_release > $(BUILD)/early_release.log 2>&1; then \
	  echo "host_tb passed with an early release"; exit 1; \
	else grep -m1 FAIL $(BUILD)/early_release.log; echo "early release caught as expected"; fi

# icarus keeps x, so control outputs left unknown after reset show up here;
# its parser needs the package without the unpacked coefficient arrays
four-state: host_tb.sv $(HOST_RTL)
	mkdir -p $(BUILD)/icarus
	grep -v '_COEF \[' $(ROOT)/rtl/seginus_pkg.sv > $(BUILD)/icarus/seginus_pkg.sv
	iverilog -g2012 -s host_tb -o $(BUILD)/icarus/host_tb.vvp $(BUILD)/icarus/seginus_pkg.sv \
	  $(filter-out %seginus_pkg.sv,$(HOST_RTL)) host_tb.sv 2> $(BUILD)/icarus/build.log || \
	  { cat $(BUILD)/icarus/build.log; exit 1; }
	vvp -n $(BUILD)/icarus/host_tb.vvp
