# NILTAVA-DEMOD constraints

# The mode file sets sdc_mode to func, shift or capture. The layout flow also sets
# sdc_test_pins_free to 1, which leaves test_mode and scan_en without case analysis, so that
# repair sees the scan paths too.
if {![info exists sdc_test_pins_free]} {
    set sdc_test_pins_free 0
}

# Clock periods by mode
if {$sdc_mode eq "func"} {
    set core_period 9.765625
    set pkt_period 16.0
    set core_setup_uncertainty 0.293
    set pkt_setup_uncertainty 0.48
} else {
    set core_period 40.0
    set pkt_period 40.0
    set core_setup_uncertainty 1.2
    set pkt_setup_uncertainty 1.2
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_pkt
create_clock -name clk_pkt -period $pkt_period [get_ports clk_pkt]
set_clock_uncertainty -setup $pkt_setup_uncertainty [get_clocks clk_pkt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pkt]

# Test controls
if {!$sdc_test_pins_free} {
    if {$sdc_mode eq "func"} {
        # Hold test_mode low in operation, so the reset synchronisers are in use
        set_case_analysis 0 [get_ports test_mode]
        # Hold scan_en low in operation, so the scan multiplexers pass functional data
        set_case_analysis 0 [get_ports scan_en]
    } elseif {$sdc_mode eq "shift"} {
        # Hold test_mode high in shift, so the reset synchronisers are bypassed
        set_case_analysis 1 [get_ports test_mode]
        # Hold scan_en high in shift, so the scan multiplexers pass the chain and the SRAMs are deselected
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # Hold test_mode high in capture, so the reset synchronisers are bypassed
        set_case_analysis 1 [get_ports test_mode]
        # Hold scan_en low in capture, so the scan multiplexers pass functional data
        set_case_analysis 0 [get_ports scan_en]
    }
}

# Port drivers and loads
# The hand-off timing models are written with sdc_ideal_inputs set to 1 and no input drivers: a model counts the
# driver of the clock port into every arc, and the chip brings drivers of its own.
if {![info exists sdc_ideal_inputs] || !$sdc_ideal_inputs} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.01 [all_outputs]

# Transition limits
set_max_transition 0.75 [current_design]
set_max_transition 0.35 -clock_path [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set pkt_outside [at_mean_arrival clk_pkt]

# Channelizer interface on clk_core
set_input_delay {*}$core_outside -max 3.9 [get_ports s_axis_*]
set_input_delay {*}$core_outside -min 0.0 [get_ports s_axis_*]

# Packet engine interface on clk_pkt
set_output_delay {*}$pkt_outside -max 7.2 [get_ports m_axis_*]
set_output_delay {*}$pkt_outside -min 0.0 [get_ports m_axis_*]

# Scan chains 0 to 6 on clk_core, chain 7 on clk_pkt
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$pkt_outside -max [expr {0.2 * $pkt_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$pkt_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$pkt_outside -max [expr {0.2 * $pkt_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$pkt_outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
set reset_ports [get_ports {rst_core_n rst_pkt_n}]
# Bound the reset wires to one clk_core period, since the resets assert asynchronously and are released
# through reset synchronisers, or reach the flops straight in test mode.
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Drop the hold check of the reset pins, which have no clock to hold against.
set_false_path -hold -from $reset_ports

# Clock domain crossings
# Only Gray pointers and reset requests cross between the clocks, each into a synchroniser's first stage.
set sync_inputs [get_pins -hierarchical *_sync_meta*/D]
# Bound the crossings from clk_core to one clk_core period, since the first stage resolves metastability.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $sync_inputs
# Drop hold on the crossings from clk_core, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_core] -to $sync_inputs
# Bound the crossings from clk_pkt to one clk_core period, since the first stage resolves metastability.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_pkt] -to $sync_inputs
# Drop hold on the crossings from clk_pkt, since the clocks have no fixed phase.
set_false_path -hold -from [get_clocks clk_pkt] -to $sync_inputs
