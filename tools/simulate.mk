# Simulator runs of the testbenches

SIMULATE_DIR ?= $(BUILD)/simulate
SIMULATE_TOOL = poppy
SIMULATE_RUN = $(SIMULATE_TOOL) sim --threads 4 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -nospecify -notimingchecks
SIMULATE_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIMULATE_CELLS = $(SIMULATE_KIT)/primitives.v $(SIMULATE_KIT)/sky130_fd_sc_hd.v
SIMULATE_PYTHON ?= python3

# Read the bench from design.json
SIMULATE_DESIGN = $(SIMULATE_PYTHON) -c 'import json, sys; d = json.load(open("design.json")); print(eval(sys.argv[1]))'
SIMULATE_TOP = $(shell $(SIMULATE_DESIGN) 'd["top"]')
SIMULATE_BENCH_TOP = $(shell $(SIMULATE_DESIGN) 'd["bench"]["top"]')
SIMULATE_PERIOD = $(shell $(SIMULATE_DESIGN) 'd["clocks"][0]["period_ns"]')

# Two-lane build, lane harness and front-end unit test sources
SIMULATE_LANES2_FILES = rtl/niltava_pkg.sv $(filter-out rtl/niltava_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                        $(sort $(wildcard sim/*.v))
SIMULATE_LANE_FILES = rtl/niltava_pkg.sv $(filter-out rtl/lane_scheduler.sv,$(sort $(wildcard rtl/lane_*.sv))) \
                      $(addprefix rtl/,sine_table.sv complex_multiplier.sv waveform_rom.sv clock_gate.sv detector_lane.sv)
SIMULATE_FRONT_FILES = $(addprefix rtl/,niltava_pkg.sv sine_table.sv complex_multiplier.sv lane_derotator.sv \
                       lane_antenna_loop.sv lane_farrow_filter.sv lane_interpolator.sv lane_timing_loop.sv waveform_rom.sv \
                       lane_correlator.sv lane_carrier_loop.sv lane_slot_delay.sv lane_frontend.sv)
SIMULATE_LANE_CASES = $(sort $(wildcard tests/cases/lane_*))
SIMULATE_LANE_SEEDS ?= 1 2 3 4 5 6 7 8
SIMULATE_FRONT_FRAMES ?= 160

# A run passes when the simulator exits 0 and the log holds the pass line of its testbench (BENCH unless
# a third argument names another word) and no failure line.
define simulate_judge
status=$$?; \
if [ $$status -eq 0 ] && tail -n 5 $(1) | grep -q '^$(or $(3),BENCH) PASS' && ! grep -q '$(or $(3),BENCH) FAIL' $(1); then \
  echo "[simulate] $(2) passed"; \
else \
  grep -m 8 -E '$(or $(3),BENCH) FAIL|ERROR|error:' $(1); \
  echo "[simulate] $(2) FAILED (simulator exit $$status, log $(1))"; failed=1; \
fi
endef

.PHONY: simulate simulate_bench simulate_lanes2 simulate_lane simulate_lane_front

# Run every group, so that one failing group does not hide the others
simulate:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) simulate_bench simulate_lanes2 simulate_lane \
	  simulate_lane_front || { echo "[simulate] FAILED, see the lines above"; exit 1; }
	@echo "[simulate] every run passed"

# Run every entry of the bench list in four states. A run with Verilator's random start takes the
# simulator's own two-state random start on the design top, with the same seed.
simulate_bench:
	@mkdir -p $(SIMULATE_DIR)/bench
	@$(SIMULATE_DESIGN) '"\n".join(d["files"] + d["bench"]["files"])' > $(SIMULATE_DIR)/bench/files.f
	@$(SIMULATE_DESIGN) '"\n".join(d["bench"]["plusargs"])' > $(SIMULATE_DIR)/bench/runs.txt
	@test -s $(SIMULATE_DIR)/bench/runs.txt || { echo "[simulate] no bench runs in design.json"; exit 1; }
	@echo "[simulate] bench $(SIMULATE_BENCH_TOP), $$(wc -l < $(SIMULATE_DIR)/bench/runs.txt) runs," \
	  "logs in $(SIMULATE_DIR)/bench"
	@failed=0; \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g'); \
	  log=$(SIMULATE_DIR)/bench/$$name.log; \
	  start=""; \
	  seed=$$(echo "$$plusargs" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p'); \
	  if echo "$$plusargs" | grep -q '+verilator+rand+reset+2'; then \
	    start="--two-state=random:$${seed:-1} --two-state-module $(SIMULATE_TOP)"; \
	  fi; \
	  echo "[simulate] bench $$plusargs $$start"; \
	  $(SIMULATE_RUN) $(addprefix -I,$(shell $(SIMULATE_DESIGN) '" ".join(d["inc"])')) \
	    -f $(SIMULATE_DIR)/bench/files.f $(wildcard sim/*.v) $(SIMULATE_CELLS) --top $(SIMULATE_BENCH_TOP) $$start \
	    $$plusargs +period_ns=$(SIMULATE_PERIOD) < /dev/null > $$log 2>&1; \
	  $(call simulate_judge,$$log,bench $$name); \
	done < $(SIMULATE_DIR)/bench/runs.txt; \
	exit $$failed

# Run the two-lane build test with its own stimulus and with the reference model's case
simulate_lanes2:
	@mkdir -p $(SIMULATE_DIR)/lanes2
	@failed=0; \
	for mode in own unserved; do \
	  log=$(SIMULATE_DIR)/lanes2/$$mode.log; \
	  plusargs=""; \
	  if [ $$mode = unserved ]; then plusargs=+case=tests/cases/unserved; fi; \
	  echo "[simulate] lanes2 $$mode"; \
	  $(SIMULATE_RUN) -Irtl $(SIMULATE_LANES2_FILES) $(SIMULATE_CELLS) tests/lanes2/lanes2_tb.sv --top lanes2_tb \
	    $$plusargs < /dev/null > $$log 2>&1; \
	  $(call simulate_judge,$$log,lanes2 $$mode,LANES2); \
	done; \
	exit $$failed

# Run the lane harness on every lane case and on random-state cases from the lane model
simulate_lane:
	@mkdir -p $(SIMULATE_DIR)/lane
	@test -n "$(SIMULATE_LANE_CASES)" || { echo "[simulate] no case folders tests/cases/lane_*"; exit 1; }
	@failed=0; \
	for case in $(SIMULATE_LANE_CASES) $(addprefix $(SIMULATE_DIR)/lane/random_,$(SIMULATE_LANE_SEEDS)); do \
	  name=$$(basename $$case); \
	  seed=$${name#random_}; \
	  if [ "$$seed" != "$$name" ]; then \
	    $(SIMULATE_PYTHON) tests/lane/random_cases.py $$case $$seed 8 || exit 1; \
	  fi; \
	  echo "[simulate] lane $$name"; \
	  $(SIMULATE_RUN) -Irtl $(SIMULATE_LANE_FILES) $(SIMULATE_CELLS) tests/lane/lane_tb.sv --top lane_tb \
	    +case=$$case < /dev/null > $(SIMULATE_DIR)/lane/$$name.log 2>&1; \
	  $(call simulate_judge,$(SIMULATE_DIR)/lane/$$name.log,lane $$name); \
	done; \
	exit $$failed

# Run the front-end unit test on the stress stream and every lane case
simulate_lane_front:
	@mkdir -p $(SIMULATE_DIR)/lane_front
	@test -n "$(SIMULATE_LANE_CASES)" || { echo "[simulate] no case folders tests/cases/lane_*"; exit 1; }
	@failed=0; \
	for name in stress $(notdir $(SIMULATE_LANE_CASES)); do \
	  vectors=$(SIMULATE_DIR)/lane_front/$$name.hex; \
	  if [ $$name = stress ]; then \
	    $(SIMULATE_PYTHON) tests/lane_front/front_vectors.py stress $(SIMULATE_FRONT_FRAMES) $$vectors || exit 1; \
	  else \
	    $(SIMULATE_PYTHON) tests/lane_front/front_vectors.py case $$name $$vectors || exit 1; \
	  fi; \
	  echo "[simulate] lane_front $$name"; \
	  $(SIMULATE_RUN) -Irtl $(SIMULATE_FRONT_FILES) tests/lane_front/lane_frontend_tb.sv --top lane_frontend_tb \
	    +vectors=$$vectors < /dev/null > $(SIMULATE_DIR)/lane_front/$$name.log 2>&1; \
	  $(call simulate_judge,$(SIMULATE_DIR)/lane_front/$$name.log,lane_front $$name); \
	done; \
	exit $$failed
