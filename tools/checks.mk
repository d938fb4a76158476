# Project checks outside sign-off

CHECK_DIR ?= $(BUILD)/checks
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS = $(wildcard sim/sky130_sram_*.v)

# Netlist and clock-tree database under check
SCAN_NETLIST ?= $(PLACE_DIR)/$(DESIGN_TOP).v
CLOCK_DB ?= $(BUILD)/cts/$(DESIGN_TOP).def
CLOCK_PREROUTE ?= 0
CLOCK_SPEF ?=
CLOCK_AIMS ?= $(wildcard $(BUILD)/cts/balance_aims.txt)

# Simulator, pinned to 4 threads
SIM_TOOL = poppy
SIM_RUN = $(SIM_TOOL) sim --threads 4 -DFUNCTIONAL -DUNIT_DELAY= -nospecify -notimingchecks

# Timing sessions, pinned to 4 threads
STA_RUN = $(VIEW_TOOL) -no_init -no_splash -threads 4 -exit

.PHONY: check_scan_shift check_clock_slew check_clock_skew check_clock_trunks check_clocks

# Scan shift through every chain
check_scan_shift:
	@mkdir -p $(CHECK_DIR)/scan_shift
	@echo "[check] scan shift on $(SCAN_NETLIST), log in $(CHECK_DIR)/scan_shift/sim.log"
	$(TCL_RUN) checks/scan_shift.tcl $(SCAN_NETLIST) $(CHECK_DIR)/scan_shift/scan_chains.svh
	$(SIM_RUN) --top scan_shift_tb -I$(CHECK_DIR)/scan_shift \
	    $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS) \
	    $(SCAN_NETLIST) checks/scan_shift_tb.sv > $(CHECK_DIR)/scan_shift/sim.log 2>&1; \
	    status=$$?; grep "^scan_shift: chain .*marker\|^PASS\|^FAIL" $(CHECK_DIR)/scan_shift/sim.log; \
	    grep -q "^PASS: scan shift" $(CHECK_DIR)/scan_shift/sim.log && test $$status -eq 0 || \
	    { echo "FAIL: scan shift (simulator exit $$status)"; exit 1; }

# Clock-pin slew at every corner and mode
check_clock_slew:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_DIR=$(CHECK_DIR) STA_RUN="$(STA_RUN)" \
	    $(TCL_RUN) checks/clock_slew.tcl

# Skew and insertion delay at the aged slow corner
check_clock_skew:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_AIMS=$(CLOCK_AIMS) CHECK_DIR=$(CHECK_DIR) $(STA_RUN) checks/clock_skew.tcl

# Clock trunk layers, widths and rules
check_clock_trunks:
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CLOCK_DB) CHECK_PREROUTE=$(CLOCK_PREROUTE) CHECK_DIR=$(CHECK_DIR) $(STA_RUN) checks/clock_trunks.tcl

check_clocks: check_clock_slew check_clock_skew check_clock_trunks
