# Metal-only ECO readings

source flow/settings.tcl
source flow/extraction.tcl
set out_dir $::env(METAL_ECO_DIR)
set layout_def $out_dir/$design_top.def
source flow/read_layout.tcl
source flow/read_design.tcl
source flow/read_constraints.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
source $::env(LAYOUT_HOOKS)
set_thread_count 8
puts "\[metal_eco\] read $layout_def"

# Check that metal joins every pin of every net
set faults [wiring_faults]
puts "\[metal_eco\] wiring faults: $faults (opens, dead ends, rings, joints)"
if {$faults} { error "metal_eco: the wires leave $faults wiring faults" }

# Count the supply grid's via4 arrays and cuts, which the ECO leaves as they are
set arrays 0
set cuts 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via ne "NULL"} {
                set params [$via getViaParams]
                if {[[$params getCutLayer] getName] ne "via4"} continue
                incr arrays
                incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
            } elseif {[[[$box getTechVia] getBottomLayer] getName] eq "met4"} {
                incr arrays
                incr cuts
            }
        }
    }
}
puts "\[metal_eco\] supply grid: $arrays via4 arrays, $cuts via4 cuts"

# Check the router's rules over the whole layout
drt::check_drc -output_file $out_dir/drc.rpt
set report [open $out_dir/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "\[metal_eco\] router markers after fill: $markers (drc.rpt)"

# Check antennas on the new wires
set antenna_result [check_antennas -report_file $out_dir/antenna.rpt]
puts "\[metal_eco\] check_antennas: $antenna_result (antenna.rpt)"

# Extract the layout and report the slack of each clock
extract_routed $out_dir $design_top
proc worst_slack_of {paths} {
    if {![llength $paths]} { return 0.0 }
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}
foreach clock {clk_core clk_pkt} {
    set setup [find_timing_paths -path_delay max -scenes slow -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
    set hold [find_timing_paths -path_delay min -scenes fast -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
    puts [format {[metal_eco] metal ECO, %s: worst setup slack %.3f ns (aged slow), worst hold slack %.3f ns (fast)} \
        $clock [worst_slack_of $setup] [worst_slack_of $hold]]
}

# Write the netlist, which must equal the start's
write_verilog $out_dir/$design_top.v
puts "\[metal_eco\] wrote $out_dir/$design_top.v"
puts "\[metal_eco\] done"
