# Flow constraints and wire values

# Read the functional constraints with test_mode and scan_en free, so that repair also sees the scan paths
set sdc_test_pins_free 1
read_sdc constraints/func.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep cells the flow does not place out of repair
set_dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr* sky130_fd_sc_hd__dlclkp* sky130_fd_sc_hd__sdl* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__sdfbb*}
