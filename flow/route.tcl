# Routing

source flow/settings.tcl
source flow/extraction.tcl
set out_dir $::env(ROUTE_DIR)
file mkdir $out_dir
read_db $::env(CTS_DIR)/cts.odb
source flow/read_design.tcl
source flow/read_constraints.tcl
source $::env(LAYOUT_HOOKS)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set_thread_count 8
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Swap and2_0 for and2_1
# The npc shapes of and2_0 come within 0.27 um of those of the cell abutting it in the next row (npc.2).
set_dont_use sky130_fd_sc_hd__and2_0
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0"} {
        replace_cell [$inst getName] sky130_fd_sc_hd__and2_1
        incr swapped
    }
}
puts "\[route\] $swapped and2_0 cells swapped for and2_1"

# Drive every SRAM input from a buffer beside its pin
# Sign-off's antenna check reads the SRAMs' small gate area and fails long wires into their inputs, which
# the router's own check passes, so an input gets a buffer at the pin unless it is the only load of a driver
# within 50 um.
set dbu [$block getDbUnitsPerMicron]
set sram_inputs 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set drivers [lmap other [$net getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
        if {[llength $drivers] != 1} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
        set loads [expr {[$net getITermCount] - 1}]
        if {$loads == 1 && abs($pin_x - $driver_x) + abs($pin_y - $driver_y) <= 50 * $dbu} continue
        set gaps [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
        set side [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]]
        set x [expr {[lindex [list [$box xMin] [$box xMax] $pin_x $pin_x] $side] / double($dbu)}]
        set y [expr {[lindex [list $pin_y $pin_y [$box yMin] [$box yMax]] $side] / double($dbu)}]
        set x [expr {$x + [lindex {-8 3 0 0} $side]}]
        set y [expr {$y + [lindex {0 0 -6 3} $side]}]
        set pin [get_pins [string map {[ \\[ ] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pin -location [list $x $y] -buffer_name sram_input -net_name sram_input
        incr sram_inputs
    }
}
detailed_placement
puts "\[route\] $sram_inputs SRAM inputs driven from a buffer at the pin"

# Keep repair off the nets into SRAM inputs
# Repair once moved an address pin onto a net with a load 230 um away, which broke the antenna rule at the pin.
set sram_nets 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        $net setDoNotTouch 1
        incr sram_nets
    }
}
puts "\[route\] $sram_nets nets into SRAM inputs kept out of repair"

# Keep the clock trunks, the nets with the trunk rule, on met4 and met5
set trunks [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq "NULL" ? [continue] : [get_nets [$net getName]]}}]
hold_net_layers met4-met5 $trunks
puts "\[route\] [llength $trunks] clock trunk nets kept on met4 and met5"

# Keep every other net, clock leaves too, on met1 to met4
set others [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial] ? [continue] : [get_nets [$net getName]]}}]
hold_net_layers met1-met4 $others
puts "\[route\] [llength $others] other nets kept on met1 to met4"

# Route globally on met1 to met4, met5 being kept for the clock trunks
# Overflow stops the run, because the global router accepts it where the tracks are still free.
proc overflow_in {report_file} {
    if {![file exists $report_file]} { return 0 }
    set report [open $report_file]
    set count [regexp -all {violation type} [read $report]]
    close $report
    return $count
}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
puts "\[route\] global route"
file delete -force $out_dir/congestion.rpt $out_dir/congestion_repaired.rpt
route_globally -verbose -congestion_report_file $out_dir/congestion.rpt
set overflow [overflow_in $out_dir/congestion.rpt]
puts "\[route\] global route overflow: $overflow gcell edges"
if {$overflow} { error "route: global route overflows on $overflow gcell edges (congestion.rpt)" }

# Repair timing on global-route parasitics
# Slew is repaired with a 10% margin, because extracted wires read up to 6% slower than the estimate.
puts "\[route\] repair_timing"
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repaired.rpt
set overflow [overflow_in $out_dir/congestion_repaired.rpt]
puts "\[route\] global route overflow after repair: $overflow gcell edges"
if {$overflow} { error "route: global route overflows on $overflow gcell edges after repair (congestion_repaired.rpt)" }
check_placement -verbose

# Report timing at global route
estimate_parasitics -global_routing
proc worst_slack_of {paths} {
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}
proc report_slacks {stage} {
    foreach clock {clk_core clk_pkt} {
        set setup [find_timing_paths -path_delay max -scenes slow -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
        set hold [find_timing_paths -path_delay min -scenes fast -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
        puts [format {[route] %s, %s: worst setup slack %.3f ns (aged slow), worst hold slack %.3f ns (fast)} $stage $clock \
            [worst_slack_of $setup] [worst_slack_of $hold]]
    }
    puts [format {[route] %s: setup TNS %.3f ns (aged slow), hold TNS %.3f ns (fast)} $stage \
        [total_negative_slack -scene slow -max] [total_negative_slack -scene fast -min]]
}
report_slacks "global route"

# Repair antennas on the global routes, with a margin below the allowed ratios
# The clock nets are held out and left to the detailed router's metal bridges, because a diode there
# would become part of the clock network. Diodes alone left 55 nets over the rule at sign-off.
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? [get_nets [$net getName]] : [continue]}}]
puts "\[route\] repair_antennas, [llength $clock_nets] clock nets held out"
set_dont_touch $clock_nets
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
unset_dont_touch $clock_nets
check_placement -verbose

# Route in detail: the trunk nets first, then the trunk drawn alone at the rule's width, then every other net
# around it on met1 to met4
# Antennas left after the repair above are cured by metal bridges alone.
puts "\[route\] detailed route"
source flow/trunk_rule.tcl
route_with_trunk $out_dir route

# Fill the rows and join the new cells to the supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Count what the router left
set antenna_result [check_antennas -report_file $out_dir/antenna.rpt]
puts "\[route\] check_antennas: $antenna_result (antenna.rpt)"
drt::check_drc -output_file $out_dir/drc.rpt
set report [open $out_dir/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "\[route\] router markers after fill: $markers (drc.rpt)"

# Save the routed database, DEF and netlist before extraction
write_db $out_dir/route.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
puts "\[route\] wrote $out_dir/route.odb"

# Report timing on extracted parasitics
extract_routed $out_dir $design_top
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $out_dir/hold_paths.txt
report_slacks "routed"
report_design_area
puts "\[route\] cells: [llength [$block getInsts]]"
puts "\[route\] done"
