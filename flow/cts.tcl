# Clock tree

source flow/settings.tcl
set out_dir $::env(CTS_DIR)
file mkdir $out_dir
read_db $::env(PLACE_DIR)/place.odb
source flow/read_design.tcl
source flow/read_constraints.tcl
set block [ord::get_db_block]
set_thread_count 8
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Size up the clock gates
# Two gates lie in series on the way to the Viterbi registers of a lane, which makes that the longest branch.
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] sky130_fd_sc_hd__sdlclkp_4
    }
}

# Estimate clock wires on met4, where the trunks will run
set_wire_rc -clock -layer met4

# Build both trees at the aged slow corner from clkbuf_16 alone
# Skew is bounded, because the tree builder otherwise spends it on data paths. A clkbuf_8 input on a trunk
# breaks the antenna ratio under the wide trunk wires and their via stacks, so none is used. The clock
# transition limit is held at 0.29 ns while the trees are built, because the routed trunks come out about
# 15% slower than the builder's estimate. The constraints read after the trees restore 0.35 ns.
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_16}
set_max_transition 0.29 -clock_path [all_clocks]
set clock_slew 0.24
set clock_skew 0.4
puts "\[cts\] building the clock trees"
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffers -max_slew $clock_slew -max_skew $clock_skew \
    -sink_clustering_size 30 -apply_ndr none -dont_use_dummy_load
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Find the trunk nets, which drive another cell of the tree
proc tree_cell {master} {
    if {[$master isBlock]} { return 0 }
    regexp {__(clkbuf|buf|bufbuf|clkinv|inv|bufinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d+|sdlclkp|dlclkp|mux2i?|mux4)_} [$master getName]
}
set trunks {}
set leaves 0
foreach port {clk_core clk_pkt} {
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![tree_cell [[$iterm getInst] getMaster]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        if {[llength $next]} {
            lappend trunks $net
            lappend queue {*}$next
        } else {
            incr leaves
        }
    }
}

# Give the trunk nets twice the least width and spacing on met4 and met5, and keep them there
set clock_trunk_layers met4-met5
create_ndr -name clock_trunk -width {met4:met5 *2} -spacing {met4:met5 *2}
foreach net $trunks {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
set_net_routing -layers $clock_trunk_layers [lmap net $trunks {get_nets [$net getName]}]
puts "\[cts\] [llength $trunks] trunk nets on the trunk rule, $leaves leaf nets"

# Time the ports from the built tree and repair setup, then hold at the fast corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
puts "\[cts\] repair_timing"
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the trees and timing
estimate_parasitics -placement
report_clock_skew -setup -corner slow > $out_dir/skew.txt
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 3 > $out_dir/hold_paths.txt
proc worst_slack_of {paths} {
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}
foreach clock {clk_core clk_pkt} {
    set setup [find_timing_paths -path_delay max -corner slow -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
    set hold [find_timing_paths -path_delay min -corner fast -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
    puts [format {[cts] %s: worst setup slack %.3f ns (aged slow), worst hold slack %.3f ns (fast)} $clock \
        [worst_slack_of $setup] [worst_slack_of $hold]]
}
puts [format {[cts] setup TNS %.3f ns (aged slow)} [total_negative_slack -corner slow -max]]
puts [format {[cts] hold TNS %.3f ns (fast)} [total_negative_slack -corner fast -min]]
report_design_area
puts "\[cts\] cells: [llength [$block getInsts]]"

write_db $out_dir/cts.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
puts "\[cts\] wrote $out_dir/cts.odb"
puts "\[cts\] done"
