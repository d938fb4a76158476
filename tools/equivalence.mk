# Equivalence and four-state reset checks

EQUIV_DIR = $(BUILD)/equiv
XCHECK_DIR = $(BUILD)/xcheck
CHECK_THREADS ?= 4
export CHECK_THREADS

.PHONY: equivalence equivalence-fault reset-xcheck reset-xcheck-rtl reset-xcheck-fault

# Netlists by stage of the flow, and the files that make builds them by
NETLIST_synth = $(SYNTH_DIR)/$(DESIGN_TOP).v
NETLIST_place = $(PLACE_DIR)/$(DESIGN_TOP).v
NETLIST_route = $(ROUTE_DIR)/$(DESIGN_TOP).v
NETLIST_eco = $(ECO_DIR)/$(DESIGN_TOP).v
STAGE_DONE_synth = $(SYNTH_DIR)/$(DESIGN_TOP).v
STAGE_DONE_place = $(PLACE_DIR)/place.odb
STAGE_DONE_route = $(ROUTE_DIR)/route.odb
STAGE_DONE_eco = $(ECO_DIR)/eco.odb

# Equivalence of the last netlist of the flow with the RTL, in two proofs
# The placed netlist is proved equal to the RTL, and the netlist of the ECO stage to the placed one register
# by register. A direct proof of the routed netlist took 15 to over 40 minutes once the clock tree copied the lane
# clock gates.
EQUIV_BUDGET_S ?= 1200
EQUIV_LIBS = $(filter %.lib,$(LIB_FILES))
export EQUIV_LIBS EQUIV_BUDGET_S

equivalence: $(STAGE_DONE_place) $(STAGE_DONE_eco) $(LIB_FILES)
	@bash tools/equivalence.sh $(NETLIST_place) $(EQUIV_DIR)/place place
	@bash tools/equivalence_layout.sh $(NETLIST_place) $(NETLIST_eco) $(EQUIV_DIR)/eco

equivalence-fault: $(STAGE_DONE_place) $(STAGE_DONE_eco) $(LIB_FILES)
	@echo "[equivalence] proving the netlist of the ECO stage with a deliberate fault, which must fail"
	@mkdir -p $(EQUIV_DIR)
	tclsh tests/faults/netlist_gate.tcl $(NETLIST_eco) $(EQUIV_DIR)/fault_netlist.v
	@if bash tools/equivalence_layout.sh $(NETLIST_place) $(EQUIV_DIR)/fault_netlist.v $(EQUIV_DIR)/fault; then \
	  echo "[equivalence] FAIL: the faulty netlist was proved equal"; exit 1; \
	else \
	  echo "[equivalence] the faulty netlist failed, as it must"; \
	fi

# Four-state reset simulation of a netlist, or of the RTL as a quicker form
XCHECK_STAGE ?= eco
XCHECK_NETLIST = $(NETLIST_$(XCHECK_STAGE))

reset-xcheck: $(STAGE_DONE_$(XCHECK_STAGE))
	@bash tools/reset_xcheck.sh $(XCHECK_STAGE) $(XCHECK_DIR) $(XCHECK_NETLIST)

reset-xcheck-rtl:
	@bash tools/reset_xcheck.sh rtl $(XCHECK_DIR)

reset-xcheck-fault: $(STAGE_DONE_$(XCHECK_STAGE))
	@echo "[reset-xcheck] simulating a netlist with a deliberate fault, which must fail"
	@mkdir -p $(XCHECK_DIR)
	tclsh tests/faults/reset_open.tcl $(XCHECK_NETLIST) $(XCHECK_DIR)/fault_netlist.v
	@if bash tools/reset_xcheck.sh fault $(XCHECK_DIR) $(XCHECK_DIR)/fault_netlist.v; then \
	  echo "[reset-xcheck] FAIL: the faulty netlist passed"; exit 1; \
	else \
	  echo "[reset-xcheck] the faulty netlist failed, as it must"; \
	fi
