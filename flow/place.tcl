# Placement

source flow/settings.tcl
set out_dir $::env(PLACE_DIR)
file mkdir $out_dir
read_db $::env(SCAN_DIR)/scan.odb
source flow/read_design.tcl
source flow/read_constraints.tcl
set block [ord::get_db_block]

# Place globally, timing driven at the aged slow corner
puts "\[place\] global placement"
set_thread_count 8
set_dont_touch [get_nets scan_en]
global_placement -timing_driven {*}[expr {$place_routability ? {-routability_driven} : {}}] -density $place_density

# Drop the partial blockages of the channels, which only global placement reads. The taps under
# them would be illegal to the detailed placer, and a DEF blockage cannot be both partial and soft.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}

# Stitch the scan chains by location and build the scan enable tree
source flow/scan_stitch.tcl
unset_dont_touch [get_nets scan_en]
source flow/scan_enable_tree.tcl

# Buffer the ports and repair slew, capacitance and fan-out, scan_en included
# The ports get buf_4 rather than the smallest buffer: a buf_1 at an output read 0.07 ns away from the hand-off
# timing model at 50 fF, which interpolates its delay between table loads of 33.5 and 96 fF, and buf_4 keeps the
# delay close to linear over the loads that the chip may hang on a pin.
puts "\[place\] repair_design"
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
# Keep the output ports' buffers out of repair, which had shrunk them to clkbuf_1
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "\[place\] $port_buffers output port buffers kept out of repair"
repair_design
detailed_placement
set_dont_touch [get_nets scan_en*]

# Repair setup at the slow corner and hold at the fast corner
puts "\[place\] repair_timing"
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report timing, utilization and the scan enable tree
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $out_dir/hold_paths.txt
proc worst_slack_of {paths} {
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}
foreach clock {clk_core clk_pkt} {
    set setup [find_timing_paths -path_delay max -scenes slow -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
    set hold [find_timing_paths -path_delay min -scenes fast -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
    puts [format {[place] %s: worst setup slack %.3f ns (aged slow), worst hold slack %.3f ns (fast)} $clock \
        [worst_slack_of $setup] [worst_slack_of $hold]]
}
set bounded [find_timing_paths -path_delay max -scenes slow -from [get_ports {rst_core_n rst_pkt_n}] -group_path_count 1]
puts [format {[place] reset pins: worst slack %.3f ns against their bound (aged slow)} [worst_slack_of $bounded]]
set crossings [find_timing_paths -path_delay max -scenes slow -to [get_pins -hierarchical *_sync_meta*/D] -group_path_count 1]
puts [format {[place] crossings: worst slack %.3f ns against their bound (aged slow)} [worst_slack_of $crossings]]
puts [format {[place] setup TNS %.3f ns (aged slow)} [total_negative_slack -scene slow -max]]
report_design_area

puts "\[place\] cells: [llength [$block getInsts]]"

write_db $out_dir/place.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
puts "\[place\] wrote $out_dir/place.odb"

# Measure the scan enable tree at the aged slow corner, with scan_en timed from clk_core for this report alone
set_input_delay 0 -clock clk_core [get_ports scan_en]
report_checks -from [get_ports scan_en] -to [get_pins -hierarchical */SCE] -path_delay max -scenes slow > $out_dir/scan_en_path.txt
set report [open $out_dir/scan_en_path.txt]
regexp {([-0-9.]+)\s+data arrival time} [read $report] -> insertion
close $report
puts "\[place\] scan_en insertion delay to the scan flops: $insertion ns (aged slow)"

# Estimate congestion by a global route that is not kept
puts "\[place\] congestion estimate"
set_global_routing_layer_adjustment met1-met4 0.3
global_route -allow_congestion -verbose -congestion_report_file $out_dir/congestion.rpt
set report [open $out_dir/congestion.rpt]
set hot [regexp -all {violation type} [read $report]]
close $report
puts "\[place\] congestion: $hot gcells over capacity at an adjustment of 0.3 (layer table in place.log)"
puts "\[place\] done"
