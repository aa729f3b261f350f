ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/dpd/unit
VERILATOR ?= verilator
JOBS ?= 2

DPD_RTL ?= $(ROOT)/rtl/dpd
RTL := $(ROOT)/rtl/seginus_pkg.sv $(wildcard $(DPD_RTL)/*.sv)
MODEL := $(ROOT)/model/src/stages.cpp $(ROOT)/model/src/config.cpp
CXXFLAGS := -std=c++17 -O1 -I$(ROOT)/model/include

.PHONY: all engine-a engine-b formatter release

all: engine-a engine-b formatter release

engine-a engine-b: engine-%:
	mkdir -p $(BUILD)
	$(VERILATOR) --cc --exe --build -j $(JOBS) -Wno-fatal --top-module dpd_engine \
	  -GVARIANT=$(if $(filter a,$*),0,1) -CFLAGS "$(CXXFLAGS) -DVARIANT=$(if $(filter a,$*),0,1)" \
	  --Mdir $(BUILD)/engine_$* -o engine_test \
	  $(RTL) $(CURDIR)/dpd_engine_test.cpp $(MODEL)
	$(BUILD)/engine_$*/engine_test

formatter:
	mkdir -p $(BUILD)
	$(VERILATOR) --cc --exe --build -j $(JOBS) -Wno-fatal --top-module formatter_bench \
	  -CFLAGS "$(CXXFLAGS)" --Mdir $(BUILD)/formatter -o formatter_test \
	  $(ROOT)/rtl/seginus_pkg.sv $(DPD_RTL)/mute_ramp.sv $(DPD_RTL)/dac_formatter.sv \
	  $(CURDIR)/oddrx2f_capture.sv $(CURDIR)/formatter_bench.sv $(CURDIR)/formatter_test.cpp $(MODEL)
	$(BUILD)/formatter/formatter_test

release:
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j $(JOBS) -Wno-fatal --top-module release_tb \
	  --Mdir $(BUILD)/release -o release_tb \
	  $(RTL) $(ROOT)/tb/prims/oddrx2f.sv $(CURDIR)/release_tb.sv
	$(BUILD)/release/release_tb
