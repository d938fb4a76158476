# Detector lane testbench

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lane_back/bench
PACKAGE := $(ROOT)/rtl/niltava_pkg.sv
SOURCES := $(PACKAGE) $(filter-out $(ROOT)/rtl/lane_scheduler.sv,$(sort $(wildcard $(ROOT)/rtl/lane_*.sv))) \
           $(addprefix $(ROOT)/rtl/,sine_table.sv complex_multiplier.sv waveform_rom.sv clock_gate.sv detector_lane.sv)
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_CELLS := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v
CASES := $(sort $(wildcard $(ROOT)/tests/cases/lane_*))
VERILATOR ?= verilator

.PHONY: run random lint clean

# Run every lane case; a missing case or a failing one fails the target.
run: $(BUILD)/lane_tb
	@test -n "$(CASES)" || { echo "lane: no case folders tests/cases/lane_*"; exit 1; }
	@failed=0; \
	for case in $(CASES); do \
	  echo "lane: running $$(basename $$case)"; \
	  (cd $(ROOT) && $(BUILD)/lane_tb +case=$$case) > $(BUILD)/$$(basename $$case).log 2>&1; \
	  grep -E "^lane_tb: [0-9]+ (slots|context)|MISMATCH" $(BUILD)/$$(basename $$case).log | head -12; \
	  if [ "$$(tail -n 5 $(BUILD)/$$(basename $$case).log | grep -c '^BENCH PASS')" = 1 ] && \
	     ! grep -q "BENCH FAIL" $(BUILD)/$$(basename $$case).log; then \
	    echo "lane: $$(basename $$case) passed"; \
	  else \
	    echo "lane: $$(basename $$case) FAILED"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Run cases that start every channel of lane 0 from a random state, generated from the lane model at run time.
RANDOM_SEEDS ?= 1 2 3 4 5 6 7 8
random: $(BUILD)/lane_tb
	@failed=0; \
	for seed in $(RANDOM_SEEDS); do \
	  python3 random_cases.py $(BUILD)/random_$$seed $$seed 8 || exit 1; \
	  (cd $(ROOT) && $(BUILD)/lane_tb +case=$(BUILD)/random_$$seed) > $(BUILD)/random_$$seed.log 2>&1; \
	  grep -E "MISMATCH" $(BUILD)/random_$$seed.log | head -12; \
	  if [ "$$(tail -n 5 $(BUILD)/random_$$seed.log | grep -c '^BENCH PASS')" = 1 ] && \
	     ! grep -q "BENCH FAIL" $(BUILD)/random_$$seed.log; then \
	    echo "lane: random seed $$seed passed"; \
	  else \
	    echo "lane: random seed $$seed FAILED"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The kit's cell models stand in for the clock gate, read in place from the PDK.
$(BUILD)/lane_tb: $(SOURCES) lane_tb.sv
	@echo "lane: building"
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/rtl -DFUNCTIONAL -DUNIT_DELAY= -j 4 \
	  --top-module lane_tb -Mdir $(BUILD)/obj -o $@ $(SOURCES) $(KIT_CELLS) $(CURDIR)/lane_tb.sv \
	  > $(BUILD)/build.log 2>&1 || (tail -20 $(BUILD)/build.log; exit 1)

lint:
	@echo "lane: linting detector_lane"
	$(VERILATOR) --lint-only -Wall -I$(ROOT)/rtl -DFUNCTIONAL -DUNIT_DELAY= --top-module detector_lane $(CURDIR)/lint.vlt \
	  $(SOURCES) $(KIT_CELLS)

clean:
	rm -rf $(BUILD)
