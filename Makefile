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

.PHONY: all lib synth floorplan power_grid scan place cts route gds check check_met5 picture trunk-picture trunk-spacing clean versions FORCE \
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
$(GRID_DIR)/inputs.stamp: $(FLOORPLAN_DIR)/floorplan.odb flow/power_grid.tcl flow/trunk_lines.tcl $(FLOW_COMMON) FORCE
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
$(CTS_DIR)/inputs.stamp: $(PLACE_DIR)/place.odb flow/cts.tcl flow/clock_trunk.tcl flow/trunk_lines.tcl flow/extraction.tcl flow/extract.tcl flow/read_layout.tcl flow/clock_balance.tcl flow/trunk_rule.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call refresh_stamp,,cts)
$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.stamp
	@echo "[cts] log in $(CTS_DIR)/cts.log"
	$(PNR_RUN) -log $(CTS_DIR)/cts.log flow/cts.tcl > /dev/null
	@grep "^\[cts\]" $(CTS_DIR)/cts.log

route: $(ROUTE_DIR)/route.odb
	@echo "[route] $(ROUTE_DIR)/route.odb is up to date"
$(ROUTE_DIR)/inputs.stamp: $(CTS_DIR)/cts.odb flow/route.tcl flow/trunk_rule.tcl flow/extraction.tcl flow/extract.tcl flow/read_layout.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call refresh_stamp,,route)
$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.stamp
	@echo "[route] log in $(ROUTE_DIR)/route.log"
	$(PNR_RUN) -log $(ROUTE_DIR)/route.log flow/route.tcl > /dev/null
	@grep "^\[route\]" $(ROUTE_DIR)/route.log

# ECO on the routed database: clock driver sizes, data limits, setup and hold, touched nets routed again
ECO_DIR = $(BUILD)/eco
export ECO_DIR
.PHONY: eco
eco: $(ECO_DIR)/eco.odb
	@echo "[eco] $(ECO_DIR)/eco.odb is up to date"
$(ECO_DIR)/inputs.stamp: $(ROUTE_DIR)/route.odb flow/eco.tcl flow/trunk_rule.tcl flow/extraction.tcl flow/extract.tcl flow/read_layout.tcl $(LAYOUT_HOOKS) $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call refresh_stamp,,eco)
$(ECO_DIR)/eco.odb: $(ECO_DIR)/inputs.stamp
	@echo "[eco] log in $(ECO_DIR)/eco.log"
	@rm -f $@
	$(PNR_RUN) -log $(ECO_DIR)/eco.log flow/eco.tcl > /dev/null
	@grep "^\[eco\]" $(ECO_DIR)/eco.log

gds: $(ECO_DIR)/$(DESIGN_TOP).gds
	@echo "[gds] $(ECO_DIR)/$(DESIGN_TOP).gds is up to date"
$(ECO_DIR)/gds.stamp: $(ECO_DIR)/eco.odb flow/gds.py FORCE
	$(call refresh_stamp,$(DESIGN_TOP).def,gds)
$(ECO_DIR)/$(DESIGN_TOP).gds: $(ECO_DIR)/gds.stamp
	@echo "[gds] merging the cell and SRAM layouts into $@, log in $(ECO_DIR)/gds.log"
	$(GDS_RUN) flow/gds.py > $(ECO_DIR)/gds.log 2>&1 || { tail $(ECO_DIR)/gds.log; exit 1; }
	@grep "^\[gds\]" $(ECO_DIR)/gds.log

# Floorplan and scan targets on the routed design
CHECK_DEF ?= $(ECO_DIR)/$(DESIGN_TOP).def
check: $(ECO_DIR)/eco.odb
	@echo "[check] floorplan and scan targets on $(CHECK_DEF)"
	CHECK_DEF=$(CHECK_DEF) $(VIEW_RUN) checks/floorplan_scan.tcl

# Met5 holds the supply straps and the clock trunks alone
check_met5: $(ECO_DIR)/eco.odb
	@echo "[check] wires on met5 in $(CHECK_DEF)"
	@mkdir -p $(BUILD)/checks
	@CHECK_DEF=$(CHECK_DEF) $(VIEW_RUN) checks/met5_use.tcl > $(BUILD)/checks/met5_use.log 2>&1; status=$$?; \
	    grep -E "^(check|FAIL|met5 use)" $(BUILD)/checks/met5_use.log; exit $$status

# Pictures of the placed design
picture: $(PLACE_DIR)/place.odb
	@echo "[picture] drawing $(PLACE_DIR)/$(DESIGN_TOP).def"
	$(VIEW_RUN) flow/picture.tcl | grep "^\[picture\]"

# Picture of the clock trunk on the routed layout
trunk-picture: $(ECO_DIR)/eco.odb
	@mkdir -p $(BUILD)/pictures
	PICTURE_DEF=$(CHECK_DEF) PICTURE_BOXES=$(BUILD)/pictures/trunk_boxes.txt $(VIEW_RUN) flow/trunk_picture.tcl | grep "^\[picture\]"
	python3 flow/trunk_picture.py $(BUILD)/pictures/trunk_boxes.txt $(BUILD)/pictures/trunk.png 2.5

# Places where metal lies inside a trunk net's doubled spacing, on the ECO's layout by default
SPACING_DB ?= $(ECO_DIR)/eco.odb
trunk-spacing:
	@mkdir -p $(BUILD)/checks
	SPACING_DB=$(SPACING_DB) SPACING_REPORT=$(BUILD)/checks/trunk_spacing.rpt $(PNR_RUN) flow/trunk_spacing_report.tcl \
	    > $(BUILD)/checks/trunk_spacing.log 2>&1 || { tail -3 $(BUILD)/checks/trunk_spacing.log; exit 1; }
	@grep "^\[spacing\]" $(BUILD)/checks/trunk_spacing.log

versions:
	@$(TOOL_VERSIONS)

clean:
	@echo "[clean] removing $(LIB_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(GRID_DIR) $(SCAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR)"
	rm -rf $(LIB_DIR) $(SYNTH_DIR) $(FLOORPLAN_DIR) $(GRID_DIR) $(SCAN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR)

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

# Testbench with the design's assertions
# The sign-off command builds the testbench without --assert, so the design's own assertions fire
# only in this build. A run fails on an assertion, a crash or a missing BENCH PASS line. A failing run
# that signoff/pending lists as bench_assert/NAME is printed but does not fail the target.
BENCH_ASSERT_DIR = $(BUILD)/bench_assert
# Runs outside the sign-off bench list, which holds the sign-off command's limit of twelve runs
BENCH_ASSERT_MORE = +test=realign +case=realign_twice\n+test=acquisition\n+test=delimiter_write\n+test=half_parity\n+test=timing_edge\n+test=timing_gap
BENCH_ASSERT_JOBS ?= 8
BENCH_ASSERT_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_ASSERT_PERIOD = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_ASSERT_READ = import json; d = json.load(open("design.json")); b = d["bench"]; \
  print("--top-module", b["top"], "--timescale", b.get("timescale") or "1ns/1ps"); \
  print(*("-I" + path for path in d["inc"] + b["inc"])); \
  print(*("-D" + name for name in (d.get("defines") or []) + (b.get("defines") or []))); \
  print(*(d["files"] + b["files"]), sep="\n"); \
  print("\n".join(b["plusargs"]), file=open("$(BENCH_ASSERT_DIR)/runs.txt", "w"))
.PHONY: bench-assert
bench-assert:
	@mkdir -p $(BENCH_ASSERT_DIR)/logs
	@python3 -c '$(BENCH_ASSERT_READ)' > $(BENCH_ASSERT_DIR)/sources.f
	$(if $(BENCH_ASSERT_MORE),@printf '%b\n' '$(BENCH_ASSERT_MORE)' >> $(BENCH_ASSERT_DIR)/runs.txt)
	@test -s $(BENCH_ASSERT_DIR)/runs.txt || { echo "[bench-assert] no bench runs in design.json"; exit 1; }
	@test -n "$(BENCH_ASSERT_PERIOD)" || { echo "[bench-assert] no clock period in design.json"; exit 1; }
	@echo "[bench-assert] building the testbench with --assert, log in $(BENCH_ASSERT_DIR)/build.log"
	@verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= -j $(BENCH_ASSERT_JOBS) \
	  -Mdir $(BENCH_ASSERT_DIR)/obj -o $(abspath $(BENCH_ASSERT_DIR))/bench -f $(BENCH_ASSERT_DIR)/sources.f \
	  $(sort $(wildcard sim/*.v)) $(BENCH_ASSERT_KIT)/primitives.v $(BENCH_ASSERT_KIT)/sky130_fd_sc_hd.v \
	  > $(BENCH_ASSERT_DIR)/build.log 2>&1 || { tail -20 $(BENCH_ASSERT_DIR)/build.log; exit 1; }
	@failed=0; count=0; passed=0; listed_failures=0; total=$$(wc -l < $(BENCH_ASSERT_DIR)/runs.txt); \
	while IFS= read -r plusargs; do \
	  count=$$((count + 1)); \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g'); \
	  log=$(BENCH_ASSERT_DIR)/logs/$$name.log; \
	  timeout 300 $(BENCH_ASSERT_DIR)/bench $$plusargs +period_ns=$(BENCH_ASSERT_PERIOD) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  listed=0; \
	  if awk -v key="bench_assert/$$name" '$$1 == key { found = 1 } END { exit !found }' signoff/pending; then \
	    listed=1; \
	  fi; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $$log | tail -n 1)" = "BENCH PASS" ] && \
	     ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "[bench-assert] run $$count of $$total passed: $$plusargs"; passed=$$((passed + 1)); \
	    if [ $$listed -eq 1 ]; then \
	      echo "[bench-assert] remove the row bench_assert/$$name from signoff/pending"; failed=1; \
	    fi; \
	  else \
	    grep -m 6 -E 'BENCH FAIL|%Error|Assertion failed' $$log; \
	    if [ $$listed -eq 1 ]; then \
	      echo "[bench-assert] run $$count of $$total FAILED as signoff/pending lists: $$plusargs, log $$log"; \
	      listed_failures=$$((listed_failures + 1)); \
	    else \
	      echo "[bench-assert] run $$count of $$total FAILED (exit $$status): $$plusargs, log $$log"; failed=1; \
	    fi; \
	  fi; \
	done < $(BENCH_ASSERT_DIR)/runs.txt; \
	if [ $$failed -ne 0 ]; then echo "[bench-assert] FAILED, $$passed of $$total runs passed"; exit 1; fi; \
	echo "[bench-assert] $$passed of $$total runs passed with assertions on, $$listed_failures failed as signoff/pending lists"

# Sign-off's early check of constraints and taps on the placed design
early: $(PLACE_DIR)/place.odb
	@echo "[early] sign-off early run on $(PLACE_DIR)/$(DESIGN_TOP).def"
	signoff run signoff/$(DESIGN_TOP).toml --early $(PLACE_DIR)/$(DESIGN_TOP).def -j 8 --out $(BUILD)/signoff/early

# Negative slack or router markers fail unless the pending list holds them
flow-gate: $(ECO_DIR)/eco.odb
	checks/flow_gate.sh $(PLACE_DIR)/place.log signoff/pending
	checks/flow_gate.sh $(ROUTE_DIR)/route.log signoff/pending
	checks/flow_gate.sh $(ECO_DIR)/eco.log signoff/pending

# Everything CI runs, as far as the flow goes
ci: lib
	$(MAKE) cases-check
	$(MAKE) bench
	$(MAKE) bench-assert
	$(MAKE) lane-test lanes2-test
	$(MAKE) gds
	$(MAKE) flow-gate check
	checks/own_check.sh met5_use $(MAKE) check_met5
	$(MAKE) check_clocks CLOCK_DB=$(ECO_DIR)/$(DESIGN_TOP).def CLOCK_SPEF=$(ECO_DIR)/$(DESIGN_TOP)_slow.spef
	$(MAKE) check_scan_shift SCAN_NETLIST=$(ECO_DIR)/$(DESIGN_TOP).v
	$(MAKE) early
	$(MAKE) equivalence reset-xcheck
	@echo "[ci] done"

# The whole sign-off on the routed layout, then the project's own checks
# SIGNOFF_ARGS passes options such as --release --record to the sign-off command.
SIGNOFF_NAME = $(DESIGN_TOP)
SIGNOFF_DIR = $(BUILD)/signoff/$(SIGNOFF_NAME)
SIGNOFF_ARGS ?=
# Every own check runs, and make signoff fails at the end unless the verdict is SIGNOFF PASS and every own check
# passed: a miss that signoff/pending lists shows as OPEN, which is not a pass.
OWN_CHECK_RESULTS = $(BUILD)/own_checks.txt
OWN_CHECK = OWN_CHECK_RESULTS=$(OWN_CHECK_RESULTS) checks/own_check.sh
signoff: gds
	@echo "[signoff] whole sign-off run, report in $(SIGNOFF_DIR)"
	@rm -f $(OWN_CHECK_RESULTS)
	signoff run signoff/$(SIGNOFF_NAME).toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR); echo $$? > $(BUILD)/signoff.status
	$(OWN_CHECK) floorplan $(MAKE) check
	$(OWN_CHECK) met5_use $(MAKE) check_met5
	$(OWN_CHECK) scan_shift $(MAKE) check_scan_shift SCAN_NETLIST=$(ECO_DIR)/$(DESIGN_TOP).v
	$(OWN_CHECK) reset_xcheck $(MAKE) reset-xcheck
	$(OWN_CHECK) clock_slew $(MAKE) check_clock_slew CLOCK_DB=$(ECO_DIR)/$(DESIGN_TOP).def \
	    CLOCK_SPEF='$(SIGNOFF_DIR)/parasitics/{corner}.spef'
	$(OWN_CHECK) clock_skew $(MAKE) check_clock_skew CLOCK_DB=$(ECO_DIR)/$(DESIGN_TOP).def \
	    CLOCK_SPEF='$(SIGNOFF_DIR)/parasitics/{corner}.spef'
	$(OWN_CHECK) clock_trunks $(MAKE) check_clock_trunks CLOCK_DB=$(ECO_DIR)/$(DESIGN_TOP).def
	@echo "[signoff] own checks:"; cat $(OWN_CHECK_RESULTS)
	@test "$$(cat $(BUILD)/signoff.status)" = 0 || { echo "[signoff] the sign-off command failed"; exit 1; }
	@python3 checks/signoff_verdict.py $(SIGNOFF_DIR)/report.json $(OWN_CHECK_RESULTS)
	@echo "[signoff] done"

# Hand-off views, built from the final routed layout into $(BUILD)/handoff
HANDOFF_DB_DIR ?= $(ECO_DIR)
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_DEF = $(HANDOFF_DB_DIR)/$(DESIGN_TOP).def
HANDOFF_CORNERS = ss_100C_1v60_aged ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift capture
HANDOFF_SPEFS = $(foreach rc,max nom min,$(HANDOFF_DIR)/spef/$(DESIGN_TOP).$(rc).spef)
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_$(corner).lib)
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(DESIGN_TOP).$(mode).sdc)
HANDOFF_LEF = $(HANDOFF_DIR)/lef/$(DESIGN_TOP).lef
HANDOFF_NETLISTS = $(HANDOFF_DIR)/netlist/$(DESIGN_TOP).v $(HANDOFF_DIR)/netlist/$(DESIGN_TOP).pg.v
HANDOFF_GDS = $(HANDOFF_DIR)/gds/$(DESIGN_TOP).gds
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEFS) $(HANDOFF_LIBERTY) $(HANDOFF_SDCS)
HANDOFF_INPUTS = $(HANDOFF_DEF) flow/handoff_read.tcl flow/read_layout.tcl flow/settings.tcl
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

.PHONY: handoff handoff_input handoff_views handoff_checks

handoff: handoff_input handoff_checks
	@echo "[handoff] done: views in $(HANDOFF_DIR)"

# The routed layout and its merged GDS come from the flow, which this target does not run
handoff_input:
	@test -f $(HANDOFF_DEF) || { echo "[handoff] no routed layout at $(HANDOFF_DEF): run the flow or set HANDOFF_DB_DIR"; exit 1; }
	@test -f $(HANDOFF_DB_DIR)/$(DESIGN_TOP).gds || { echo "[handoff] no merged GDS in $(HANDOFF_DB_DIR): run make gds"; exit 1; }
	@echo "[handoff] views of $(HANDOFF_DEF) into $(HANDOFF_DIR)"

handoff_views: $(HANDOFF_VIEWS)

# GDS, as make gds merged it
$(HANDOFF_GDS): $(HANDOFF_DEF)
	@mkdir -p $(dir $@)
	cp $(HANDOFF_DB_DIR)/$(DESIGN_TOP).gds $@

# Abstract and netlists
$(HANDOFF_LEF) $(HANDOFF_NETLISTS) &: $(HANDOFF_INPUTS) flow/handoff_views.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@echo "[handoff] abstract and netlists, log in $(HANDOFF_LOGS)/views.log"
	$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_views.tcl > $(HANDOFF_LOGS)/views.log 2>&1 || { tail $(HANDOFF_LOGS)/views.log; exit 1; }
	@grep "^\[handoff\]" $(HANDOFF_LOGS)/views.log

# Parasitics at each RC corner, extracted as sign-off extracts them
$(HANDOFF_DIR)/spef/$(DESIGN_TOP).%.spef: $(HANDOFF_INPUTS) flow/extract.tcl
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_DIR)/spef
	@echo "[handoff] $* RC parasitics, log in $(HANDOFF_LOGS)/spef_$*.log"
	EXTRACT_DEF=$(HANDOFF_DEF) EXTRACT_RC=$* EXTRACT_SPEF=$@ $(EXTRACT_RUN) flow/extract.tcl > $(HANDOFF_LOGS)/spef_$*.log 2>&1 || { tail $(HANDOFF_LOGS)/spef_$*.log; exit 1; }

# Timing models, one corner a session
$(HANDOFF_DIR)/lib/$(DESIGN_TOP)_%.lib: $(HANDOFF_INPUTS) flow/handoff_liberty.tcl $(HANDOFF_SPEFS) $(SDC_FILES) $(LIB_FILES)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "[handoff] $* timing model, log in $(HANDOFF_LOGS)/liberty_$*.log"
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(PNR_RUN) flow/handoff_liberty.tcl > $(HANDOFF_LOGS)/liberty_$*.log 2>&1 || { tail $(HANDOFF_LOGS)/liberty_$*.log; exit 1; }

# Constraints by mode, with nothing sourced
$(HANDOFF_DIR)/sdc/$(DESIGN_TOP).%.sdc: $(HANDOFF_INPUTS) flow/handoff_sdc.tcl $(HANDOFF_SPEFS) $(SDC_FILES) $(LIB_FILES)
	@mkdir -p $(HANDOFF_LOGS)
	@echo "[handoff] $* constraints, log in $(HANDOFF_LOGS)/sdc_$*.log"
	$(HANDOFF_ENV) HANDOFF_MODE=$* $(PNR_RUN) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { tail $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }
	@grep "^\[handoff\]" $(HANDOFF_LOGS)/sdc_$*.log

# Run one check, keep its log and add its result to the table
define handoff_check
	@echo "[handoff] check $(1), log in $(HANDOFF_DIR)/checks/$(1).log"
	@start=$$(date +%s); checks/own_check.sh $(1) $(2) > $(HANDOFF_DIR)/checks/$(1).log 2>&1; \
	    grep -E "^(PASS|FAIL)" $(HANDOFF_DIR)/checks/$(1).log | tail -1; \
	    printf '%-16s %6s s  %s\n' $(1) $$(($$(date +%s) - start)) "$$(tail -1 $(HANDOFF_DIR)/checks/$(1).log | sed 's/^\[own_check\] [^ ]* //')" \
	    >> $(HANDOFF_DIR)/checks/results.txt
endef

# Checks of the views, and the clock trunk report, whose result is shown as it is
handoff_checks: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR)/checks $(HANDOFF_DIR)/reports
	@rm -f $(HANDOFF_DIR)/checks/results.txt $(HANDOFF_DIR)/checks/trunks/clock_trunks.rpt $(HANDOFF_DIR)/reports/clock_trunks.rpt
	$(call handoff_check,handoff_lef,env $(HANDOFF_ENV) $(STA_RUN) checks/handoff_lef.tcl)
	$(call handoff_check,handoff_netlist,env $(HANDOFF_ENV) STA_RUN="$(STA_RUN)" $(TCL_RUN) checks/handoff_netlist.tcl)
	$(call handoff_check,handoff_sdc,env $(HANDOFF_ENV) STA_RUN="$(STA_RUN)" $(TCL_RUN) checks/handoff_sdc.tcl)
	$(call handoff_check,handoff_liberty,env $(HANDOFF_ENV) STA_RUN="$(STA_RUN)" $(TCL_RUN) checks/handoff_liberty.tcl)
	$(call handoff_check,clock_trunks,$(MAKE) --no-print-directory check_clock_trunks CLOCK_DB=$(HANDOFF_DEF) CHECK_DIR=$(HANDOFF_DIR)/checks/trunks)
	@cp $(HANDOFF_DIR)/checks/trunks/clock_trunks.rpt $(HANDOFF_DIR)/reports/clock_trunks.rpt 2>/dev/null || \
	    printf '%-16s %6s    %s\n' trunk_report - "FAIL: the trunk check wrote no report" >> $(HANDOFF_DIR)/checks/results.txt
	@echo "[handoff] check results (OPEN is a miss that signoff/pending lists):"
	@cat $(HANDOFF_DIR)/checks/results.txt
	@! grep -q "FAIL" $(HANDOFF_DIR)/checks/results.txt || { echo "[handoff] FAIL: a check of the views failed"; exit 1; }

# Checks, equivalence and simulation, which use the stage folders above
include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
