# NILTAVA-DEMOD build

DESIGN_TOP ?= niltava_demod
BUILD ?= build
RTL_FILES ?= rtl/niltava_pkg.sv $(sort $(filter-out rtl/niltava_pkg.sv,$(wildcard rtl/*.sv)))

include tools/tools.mk

LIB_DIR = $(BUILD)/lib
SYNTH_DIR = $(BUILD)/synth
FLOORPLAN_DIR = $(BUILD)/floorplan
GRID_DIR = $(BUILD)/power_grid
SCAN_DIR = $(BUILD)/scan
PLACE_DIR = $(BUILD)/place
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route

SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
LIB_FILES = $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60_aged.lib \
            $(foreach m,$(SRAMS),$(LIB_DIR)/$(m)_TT_1p8V_25C.lib $(LIB_DIR)/$(m).lef)
SDC_FILES = constraints/common.sdc constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
FLOW_COMMON = flow/settings.tcl flow/read_design.tcl flow/read_constraints.tcl

export DESIGN_TOP RTL_FILES LIB_DIR SYNTH_DIR FLOORPLAN_DIR GRID_DIR SCAN_DIR PLACE_DIR CTS_DIR ROUTE_DIR

.PHONY: all lib synth floorplan power_grid scan place cts route gds check picture clean versions FORCE \
        model-cases cases-check lane-test lanes2-test bench early flow-gate ci signoff
all: place

# Refresh a stage's stamp only when the content of its inputs changes, so that
# a stage restarts on a changed input and not on a newer date.
define refresh_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "[$(2)] inputs changed, stage will run"; fi
endef

# Library views
lib: $(LIB_DIR)/done.stamp
	@echo "[lib] $(LIB_DIR)/done.stamp is up to date"
$(LIB_DIR)/inputs.stamp: scripts/make_aged_lib.tcl FORCE
	$(call refresh_stamp,$(PDK_ROOT),lib)
$(LIB_DIR)/done.stamp: $(LIB_DIR)/inputs.stamp
	@echo "[lib] building aged and run-time views in $(LIB_DIR)"
	$(TCL_RUN) scripts/make_aged_lib.tcl $(LIB_DIR)
	@touch $@
$(LIB_FILES): $(LIB_DIR)/done.stamp

# Synthesis
synth: $(SYNTH_DIR)/$(DESIGN_TOP).v
	@echo "[synth] $(SYNTH_DIR)/$(DESIGN_TOP).v is up to date"
$(SYNTH_DIR)/inputs.stamp: $(RTL_FILES) $(SYNTH_SCRIPT) $(SDC_FILES) $(LIB_FILES) FORCE
	$(call refresh_stamp,$(DESIGN_TOP) $(RTL_FILES),synth)
$(SYNTH_DIR)/$(DESIGN_TOP).v: $(SYNTH_DIR)/inputs.stamp
	@echo "[synth] $(DESIGN_TOP) from $(words $(RTL_FILES)) files, log in $(SYNTH_DIR)/synth.log"
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@grep -q "wrote .*$(DESIGN_TOP).v" $(SYNTH_DIR)/synth.log
	@echo "[synth] done: $$(grep -m1 '^cells' $(SYNTH_DIR)/results.txt)"

# Floorplan, power grid, scan swap and placement
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
	@echo "[floorplan] $(FLOORPLAN_DIR)/floorplan.odb is up to date"
$(FLOORPLAN_DIR)/inputs.stamp: $(SYNTH_DIR)/$(DESIGN_TOP).v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FILES) $(LIB_FILES) FORCE
	$(call refresh_stamp,,floorplan)
$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.stamp
	@echo "[floorplan] log in $(FLOORPLAN_DIR)/floorplan.log"
	$(PNR_RUN) -log $(FLOORPLAN_DIR)/floorplan.log flow/floorplan.tcl > /dev/null
	@grep "^\[floorplan\]" $(FLOORPLAN_DIR)/floorplan.log

power_grid: $(GRID_DIR)/power_grid.odb
	@echo "[power_grid] $(GRID_DIR)/power_grid.odb is up to date"
$(GRID_DIR)/inputs.stamp: $(FLOORPLAN_DIR)/floorplan.odb flow/power_grid.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,,power_grid)
$(GRID_DIR)/power_grid.odb: $(GRID_DIR)/inputs.stamp
	@echo "[power_grid] log in $(GRID_DIR)/power_grid.log"
	$(PNR_RUN) -log $(GRID_DIR)/power_grid.log flow/power_grid.tcl > /dev/null
	@grep "^\[power_grid\]" $(GRID_DIR)/power_grid.log

scan: $(SCAN_DIR)/scan.odb
	@echo "[scan] $(SCAN_DIR)/scan.odb is up to date"
$(SCAN_DIR)/inputs.stamp: $(GRID_DIR)/power_grid.odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call refresh_stamp,,scan)
$(SCAN_DIR)/scan.odb: $(SCAN_DIR)/inputs.stamp
	@echo "[scan] log in $(SCAN_DIR)/scan.log"
	$(PNR_RUN) -log $(SCAN_DIR)/scan.log flow/scan_swap.tcl > /dev/null
	@grep "^\[scan\]" $(SCAN_DIR)/scan.log

place: $(PLACE_DIR)/place.odb
	@echo "[place] $(PLACE_DIR)/place.odb is up to date"
$(PLACE_DIR)/inputs.stamp: $(SCAN_DIR)/scan.odb flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call refresh_stamp,,place)
$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.stamp
	@echo "[place] log in $(PLACE_DIR)/place.log"
	$(PNR_RUN) -log $(PLACE_DIR)/place.log flow/place.tcl > /dev/null
	@grep "^\[place\]" $(PLACE_DIR)/place.log

# Clock tree, routing and the merged GDS
GDS_RUN = klayout -zz -r
cts: $(CTS_DIR)/cts.odb
	@echo "[cts] $(CTS_DIR)/cts.odb is up to date"
$(CTS_DIR)/inputs.stamp: $(PLACE_DIR)/place.odb flow/cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call refresh_stamp,,cts)
$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.stamp
	@echo "[cts] log in $(CTS_DIR)/cts.log"
	$(PNR_RUN) -log $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null
	@grep "^\[cts\]" $(CTS_DIR)/cts.log

route: $(ROUTE_DIR)/route.odb
	@echo "[route] $(ROUTE_DIR)/route.odb is up to date"
$(ROUTE_DIR)/inputs.stamp: $(CTS_DIR)/cts.odb flow/route.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call refresh_stamp,,route)
$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.stamp
	@echo "[route] log in $(ROUTE_DIR)/route.log"
	$(PNR_RUN) -log $(ROUTE_DIR)/route.log flow/route.tcl > /dev/null
	@grep "^\[route\]" $(ROUTE_DIR)/route.log

gds: $(ROUTE_DIR)/$(DESIGN_TOP).gds
	@echo "[gds] $(ROUTE_DIR)/$(DESIGN_TOP).gds is up to date"
$(ROUTE_DIR)/gds.stamp: $(ROUTE_DIR)/route.odb flow/gds.py FORCE
	$(call refresh_stamp,$(ROUTE_DIR)/$(DESIGN_TOP).def,gds)
$(ROUTE_DIR)/$(DESIGN_TOP).gds: $(ROUTE_DIR)/gds.stamp
	@echo "[gds] merging the cell and SRAM layouts into $@, log in $(ROUTE_DIR)/gds.log"
	$(GDS_RUN) flow/gds.py > $(ROUTE_DIR)/gds.log 2>&1 || { tail $(ROUTE_DIR)/gds.log; exit 1; }
	@grep "^\[gds\]" $(ROUTE_DIR)/gds.log

# Floorplan and scan targets on the placed design
check: $(PLACE_DIR)/place.odb
	@echo "[check] floorplan and scan targets on $(PLACE_DIR)/$(DESIGN_TOP).def"
	$(VIEW_RUN) checks/floorplan_scan.tcl

# Pictures of the placed design
picture: $(PLACE_DIR)/place.odb
	@echo "[picture] drawing $(PLACE_DIR)/$(DESIGN_TOP).def"
	$(VIEW_RUN) flow/picture.tcl | grep "^\[picture\]"

versions:
	@$(TOOL_VERSIONS)

clean:
	@echo "[clean] removing $(LIB_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(GRID_DIR) $(SCAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR)"
	rm -rf $(LIB_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(GRID_DIR) $(SCAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR)

# Reference model and its case files
model-cases:
	@echo "[model] regenerating the correlator table and the case files"
	python3 model/waveforms.py
	python3 model/gen_cases.py

# Regenerate the committed cases and fail where they differ
cases-check: model-cases
	@echo "[model] comparing regenerated files with the committed ones"
	git diff --exit-code --stat -- tests/cases rtl/waveform_table.svh

# Lane harness, front-end unit test and the two-lane build
lane-test:
	@echo "[lane] lane harness and front-end unit test"
	$(MAKE) -C tests/lane run random BUILD=$(abspath $(BUILD))/tests/lane
	$(MAKE) -C tests/lane_front run BUILD=$(abspath $(BUILD))/tests/lane_front

lanes2-test:
	@echo "[lanes2] build with two lanes"
	$(MAKE) -C tests/lanes2 BUILD=$(abspath $(BUILD))/tests/lanes2

# Sign-off checks of the RTL and the bench, mutants included
bench: lib
	@echo "[bench] sign-off lock, design, bench, coverage and mutants"
	signoff run signoff/$(DESIGN_TOP).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/bench

# Sign-off's early check of constraints and taps on the placed design
early: $(PLACE_DIR)/place.odb
	@echo "[early] sign-off early run on $(PLACE_DIR)/$(DESIGN_TOP).def"
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACE_DIR)/$(DESIGN_TOP).def -j 8 --out $(BUILD)/signoff/early

# Negative slack or router markers fail unless the pending list holds them
flow-gate: $(ROUTE_DIR)/route.odb
	checks/flow_gate.sh $(PLACE_DIR)/place.log signoff/pending
	checks/flow_gate.sh $(ROUTE_DIR)/route.log signoff/pending

# Everything CI runs, as far as the flow goes
ci: lib
	$(MAKE) cases-check
	$(MAKE) bench
	$(MAKE) lane-test lanes2-test
	$(MAKE) route gds
	$(MAKE) flow-gate check
	$(MAKE) check_scan_shift SCAN_NETLIST=$(ROUTE_DIR)/$(DESIGN_TOP).v
	$(MAKE) early
	$(MAKE) equivalence reset-xcheck
	@echo "[ci] done"

# The whole sign-off on the routed layout, then the project's own checks
SIGNOFF_DIR = $(BUILD)/signoff/$(DESIGN_TOP)
signoff: gds
	@echo "[signoff] whole sign-off run, report in $(SIGNOFF_DIR)"
	signoff run signoff/$(DESIGN_TOP).toml -j 8 --out $(SIGNOFF_DIR); echo $$? > $(BUILD)/signoff.status
	checks/own_check.sh floorplan $(MAKE) check
	checks/own_check.sh scan_shift $(MAKE) check_scan_shift SCAN_NETLIST=$(ROUTE_DIR)/$(DESIGN_TOP).v
	checks/own_check.sh reset_xcheck $(MAKE) reset-xcheck
	checks/own_check.sh clock_slew $(MAKE) check_clock_slew CLOCK_DB=$(ROUTE_DIR)/$(DESIGN_TOP).def \
	    CLOCK_SPEF='$(SIGNOFF_DIR)/parasitics/{corner}.spef'
	checks/own_check.sh clock_skew $(MAKE) check_clock_skew CLOCK_DB=$(ROUTE_DIR)/$(DESIGN_TOP).def \
	    CLOCK_SPEF='$(SIGNOFF_DIR)/parasitics/{corner}.spef'
	checks/own_check.sh clock_trunks $(MAKE) check_clock_trunks CLOCK_DB=$(ROUTE_DIR)/$(DESIGN_TOP).def
	@test "$$(cat $(BUILD)/signoff.status)" = 0 || { echo "[signoff] the sign-off command failed"; exit 1; }
	@echo "[signoff] done"

# Checks, equivalence and simulation, which use the stage folders above
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
