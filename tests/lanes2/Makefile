# Two-lane build test

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/bench/lanes2
PACKAGE := $(ROOT)/rtl/niltava_pkg.sv
SOURCES := $(PACKAGE) $(filter-out $(PACKAGE),$(sort $(wildcard $(ROOT)/rtl/*.sv))) $(sort $(wildcard $(ROOT)/sim/*.v))
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_CELLS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
VERILATOR ?= verilator

.PHONY: run clean

run: $(BUILD)/lanes2_tb
	@echo "lanes2: own stimulus"
	cd $(ROOT) && $(BUILD)/lanes2_tb
	@echo "lanes2: reference model case"
	cd $(ROOT) && $(BUILD)/lanes2_tb +case=tests/cases/unserved

# build with the design's assertions, which check that no bank port is used twice in a cycle
# The kit's cell models stand in for the lane clock gates, read in place from the PDK.
$(BUILD)/lanes2_tb: $(SOURCES) lanes2_tb.sv
	@echo "lanes2: building"
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -I$(ROOT)/rtl -DFUNCTIONAL -DUNIT_DELAY= -Wno-lint -Wno-style -j 8 --top-module lanes2_tb \
	  -Mdir $(BUILD)/obj -o $@ $(SOURCES) $(KIT_CELLS) $(CURDIR)/lanes2_tb.sv > $(BUILD)/build.log 2>&1 || (tail -20 $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)
