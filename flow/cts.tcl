# Clock tree

source flow/settings.tcl
source flow/extraction.tcl
set out_dir $::env(CTS_DIR)
file mkdir $out_dir
read_db $::env(PLACE_DIR)/place.odb
source flow/read_design.tcl
source flow/read_constraints.tcl
source $::env(LAYOUT_HOOKS)
set block [ord::get_db_block]
set_thread_count 8
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Size up the clock gates, which the tree copies and drives from clkbuf_16 taps
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        replace_cell [$inst getName] sky130_fd_sc_hd__sdlclkp_4
    }
}

# Draw the trunks and build the clock trees
# The tree builder is not used. At this size it built 12 to 13 levels and 5.47 ns of insertion delay, and below
# drawn taps (-clk_nets) it left the gated branches unbalanced.
source flow/clock_trunk.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep two free sites on each side of every clock cell
# The trunk nets' wires at twice the width and spacing reach the pins of neighbouring clock cells, which the
# router would otherwise taper to the default width.
proc clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_(core|pkt)_} [$inst getName]] || [string match *_copy* [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}
set_placement_padding -instances [lmap inst [clock_cells] {get_cells [$inst getName]}] -left 2 -right 2
detailed_placement
set_propagated_clock [all_clocks]

# Find the trunk nets, which drive another cell of the tree, and give them twice the least width and spacing
# on met4 and met5, and keep them there
proc tree_cell {master} {
    if {[$master isBlock]} { return 0 }
    regexp {__(clkbuf|buf|bufbuf|clkinv|inv|bufinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d+|sdlclkp|dlclkp|mux2i?|mux4)_} [$master getName]
}
create_ndr -name clock_trunk -width {met4:met5 *2} -spacing {met4:met5 *2}
proc rule_trunks {} {
    set block [ord::get_db_block]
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
    foreach net $trunks {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    hold_net_layers met4-met5 [lmap net $trunks {get_nets [$net getName]}]
    puts "\[cts\] [llength $trunks] trunk nets on the trunk rule, $leaves leaf nets"
}
rule_trunks

# Keep every other net on met1 to met4 in the balance trials, as the routing stage does
# Left free, the trials' global routes put signals on met5, and the far nets to the input channel came out 0.03 to
# 0.07 pF heavier in both trials than on the routed tree, so the heads behind them ended 0.2 to 0.3 ns early.
set others [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial] ? [continue] : [get_nets [$net getName]]}}]
hold_net_layers met1-met4 $others

# Balance the heads, then rule the nets of the delay cells too
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
source flow/trunk_rule.tcl
source flow/clock_balance.tcl
rule_trunks

# Hold the clock cells in place and out of repair
set clock_cells [clock_cells]
foreach inst $clock_cells {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $clock_cells {get_cells [$inst getName]}]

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
report_clock_skew -setup -scenes slow > $out_dir/skew.txt
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $out_dir/hold_paths.txt
proc worst_slack_of {paths} {
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}
foreach clock {clk_core clk_pkt} {
    set setup [find_timing_paths -path_delay max -scenes slow -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
    set hold [find_timing_paths -path_delay min -scenes fast -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
    puts [format {[cts] %s: worst setup slack %.3f ns (aged slow), worst hold slack %.3f ns (fast)} $clock \
        [worst_slack_of $setup] [worst_slack_of $hold]]
}
puts [format {[cts] setup TNS %.3f ns (aged slow)} [total_negative_slack -scene slow -max]]
puts [format {[cts] hold TNS %.3f ns (fast)} [total_negative_slack -scene fast -min]]
report_design_area
puts "\[cts\] cells: [llength [$block getInsts]]"

write_db $out_dir/cts.odb
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
puts "\[cts\] wrote $out_dir/cts.odb"
puts "\[cts\] done"
