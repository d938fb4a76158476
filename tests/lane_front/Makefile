# Lane front-end testbench

ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/lane_front/unit
SOURCES := $(addprefix $(ROOT)/rtl/,niltava_pkg.sv sine_table.sv complex_multiplier.sv lane_derotator.sv \
           lane_antenna_loop.sv lane_farrow_filter.sv lane_interpolator.sv lane_timing_loop.sv waveform_rom.sv \
           lane_correlator.sv lane_carrier_loop.sv lane_slot_delay.sv lane_frontend.sv)
CASES := $(notdir $(sort $(wildcard $(ROOT)/tests/cases/lane_*)))
STRESS_FRAMES := 160
VERILATOR ?= verilator
PYTHON ?= python3

.PHONY: run lint clean

# Run the stress stream and every lane case; a missing case or a failing one fails the target.
run: $(BUILD)/lane_frontend_tb
	@test -n "$(CASES)" || { echo "lane_front: no case folders tests/cases/lane_*"; exit 1; }
	@failed=0; \
	for name in stress $(CASES); do \
	  echo "lane_front: vectors for $$name"; \
	  if [ $$name = stress ]; then \
	    $(PYTHON) front_vectors.py stress $(STRESS_FRAMES) $(BUILD)/$$name.hex || exit 1; \
	  else \
	    $(PYTHON) front_vectors.py case $$name $(BUILD)/$$name.hex || exit 1; \
	  fi; \
	  echo "lane_front: running $$name"; \
	  $(BUILD)/lane_frontend_tb +vectors=$(BUILD)/$$name.hex > $(BUILD)/$$name.log 2>&1; \
	  grep -E "^lane_frontend_tb: [0-9]+ checks|MISMATCH" $(BUILD)/$$name.log | head -12; \
	  if [ "$$(tail -n 5 $(BUILD)/$$name.log | grep -c '^BENCH PASS')" = 1 ] && \
	     ! grep -q "BENCH FAIL" $(BUILD)/$$name.log; then \
	    echo "lane_front: $$name passed"; \
	  else \
	    echo "lane_front: $$name FAILED"; failed=1; \
	  fi; \
	done; \
	exit $$failed

$(BUILD)/lane_frontend_tb: $(SOURCES) $(ROOT)/rtl/waveform_table.svh lane_frontend_tb.sv
	@echo "lane_front: building"
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -I$(ROOT)/rtl -j 4 \
	  --top-module lane_frontend_tb -Mdir $(BUILD)/obj -o $@ $(SOURCES) $(CURDIR)/lane_frontend_tb.sv \
	  > $(BUILD)/build.log 2>&1 || (tail -20 $(BUILD)/build.log; exit 1)

lint:
	@echo "lane_front: linting lane_frontend"
	$(VERILATOR) --lint-only -Wall -I$(ROOT)/rtl --top-module lane_frontend $(CURDIR)/lint.vlt $(SOURCES)

clean:
	rm -rf $(BUILD)
