# Routed ECO

source flow/settings.tcl
source flow/extraction.tcl
set out_dir $::env(ECO_DIR)
file mkdir $out_dir
read_db $::env(ROUTE_DIR)/route.odb
source flow/read_design.tcl
source flow/read_constraints.tcl
source $::env(LAYOUT_HOOKS)
source flow/trunk_rule.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set block [ord::get_db_block]
set_thread_count 8
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep the nets that are routed again on the layers that routing gives them
set trunks [lmap net [$block getNets] {expr {[$net getNonDefaultRule] eq "NULL" ? [continue] : [get_nets [$net getName]]}}]
hold_net_layers met4-met5 $trunks
set others [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial] ? [continue] : [get_nets [$net getName]]}}]
hold_net_layers met1-met4 $others

# Keep and2_0 out of repair, as routing does, for its npc.2 spacing
set_dont_use sky130_fd_sc_hd__and2_0

# Keep the weakest buffers out of the data repair
# Repair eased the slew at a buffer's input by shrinking that buffer to clkbuf_1, which then could not drive its own
# net, and each further round repeated this one stage down.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_2}

# Extract the routed wires as sign-off does
proc extract_corners {name} {
    global out_dir
    extract_routed $out_dir $name
}

# Report the worst slacks as routing does
proc worst_slack_of {paths} {
    if {![llength $paths]} { return 0.0 }
    tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}
proc report_slacks {stage} {
    foreach clock {clk_core clk_pkt} {
        set setup [find_timing_paths -path_delay max -scenes slow -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
        set hold [find_timing_paths -path_delay min -scenes fast -from [get_clocks $clock] -to [get_clocks $clock] -group_path_count 1]
        # Before the ECO the slacks are worded apart, since the flow gate judges only those after it
        set form [expr {$stage eq "routed" ? {[eco] %s, %s: setup slack %.3f ns (aged slow), hold slack %.3f ns (fast), before repair} \
            : {[eco] %s, %s: worst setup slack %.3f ns (aged slow), worst hold slack %.3f ns (fast)}}]
        puts [format $form $stage $clock [worst_slack_of $setup] [worst_slack_of $hold]]
    }
    puts [format {[eco] %s: setup TNS %.3f ns (aged slow), hold TNS %.3f ns (fast)} $stage \
        [total_negative_slack -scene slow -max] [total_negative_slack -scene fast -min]]
}

# Find the clock network from the ports
# The walk passes buffers, inverters, delay cells and clock gates and ends at register and SRAM clock pins. A diode's
# pin is a load of its net, held to the tree's limit, and any other cell on a clock net stops the stage.
proc sta_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc tree_cell {master} {
    if {[$master isBlock]} { return 0 }
    regexp {__(clkbuf|buf|bufbuf|clkinv|inv|bufinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s|sdlclkp|dlclkp|mux2i?|mux4)_} [$master getName]
}
proc clock_network {} {
    set block [ord::get_db_block]
    set tree_pins {}
    set sink_pins {}
    set nets {}
    set queue [lmap port {clk_core clk_pkt} {[$block findBTerm $port] getNet}]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [sta_pin $iterm]
            if {[string match *__diode_* [[$inst getMaster] getName]]} {
                lappend tree_pins [list $pin $net]
                continue
            }
            if {[[$inst getMaster] isBlock] || [get_property $pin is_register_clock]} {
                lappend sink_pins [list $pin $net]
                continue
            }
            if {![tree_cell [$inst getMaster]]} {
                error "eco: clock reaches [get_full_name $pin], which is neither a clock-tree cell nor a clock pin"
            }
            lappend tree_pins [list $pin $net]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
    }
    return [list $tree_pins $sink_pins $nets]
}

# Read the clock slews at the aged slow corner, worst first
# The tree's own input pins are held to 0.30 ns and register and SRAM clock pins to 0.24 ns, below the
# specification's 0.35 ns, so that sign-off's 150 ps at the typical corner holds.
set tree_limit 0.30
set sink_limit 0.24
proc clock_slews {} {
    global tree_limit sink_limit
    lassign [clock_network] tree_pins sink_pins nets
    set over {}
    set worst_tree 0.0
    set worst_sink 0.0
    foreach {pins limit kind} [list $tree_pins $tree_limit tree $sink_pins $sink_limit sink] {
        foreach entry $pins {
            lassign $entry pin net
            set slew [get_property $pin slew_max]
            if {$kind eq "tree"} {
                set worst_tree [expr {max($worst_tree, $slew)}]
            } else {
                set worst_sink [expr {max($worst_sink, $slew)}]
            }
            if {$slew > $limit} { lappend over [list $slew [get_full_name $pin] $kind $net $limit] }
        }
    }
    return [list [lsort -real -decreasing -index 0 $over] $worst_tree $worst_sink [llength $tree_pins] [llength $sink_pins]]
}
proc report_clock_slews {stage} {
    global tree_limit sink_limit
    lassign [clock_slews] over worst_tree worst_sink tree_count sink_count
    set tree_over [llength [lsearch -all -index 2 $over tree]]
    set sink_over [llength [lsearch -all -index 2 $over sink]]
    puts [format {[eco] %s: clock slew %.3f ns worst on %d tree pins (%d over %.2f), %.3f ns on %d clock pins (%d over %.2f), aged slow} \
        $stage $worst_tree $tree_count $tree_over $tree_limit $worst_sink $sink_count $sink_over $sink_limit]
    return $over
}

# Latest clock arrival at every register and SRAM clock pin, for the insertion bound
proc sink_arrivals {} {
    lassign [clock_network] tree_pins sink_pins nets
    set arrivals [dict create]
    foreach entry $sink_pins {
        set pin [lindex $entry 0]
        dict set arrivals [get_full_name $pin] [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
    }
    return $arrivals
}
proc largest_shift {before after} {
    set shift 0.0
    dict for {pin edges} $after {
        if {![dict exists $before $pin]} continue
        foreach arrival $edges earlier [dict get $before $pin] {
            set shift [expr {max($shift, abs($arrival - $earlier))}]
        }
    }
    return $shift
}

# Count the data pins over the slew, capacitance and fanout limits at both corners
# A row of the report that the parser cannot read stops the run, so that a missed format is never a clean count.
# With near set, the slew limit of the data pins is taken slew_margin percent lower, and nets that repair may not
# touch are left out, since it could not mend them.
# Repair works to that lower limit: sign-off's extraction read data pins up to 6% slower than this stage's, and its
# electrical check failed five pins at 0.76 to 0.79 ns that this stage read under 0.75 ns.
set slew_margin 15
proc design_slew_limit {} {
    set handle [open constraints/common.sdc]
    set text [read $handle]
    close $handle
    if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]} $text -> limit]} {
        error "eco: no design slew limit in constraints/common.sdc"
    }
    return $limit
}
proc data_limit_misses {{near 0}} {
    global out_dir slew_margin
    set clock_nets [dict create]
    foreach net [lindex [clock_network] 2] { dict set clock_nets [$net getName] 1 }
    set design_limit [design_slew_limit]
    if {$near} { set_max_transition [expr {$design_limit * (100 - $slew_margin) / 100.0}] [current_design] }
    set misses {}
    foreach corner {slow fast} {
        set report_file $out_dir/limits_$corner[expr {$near ? "_near" : ""}].rpt
        report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $report_file
        set handle [open $report_file]
        foreach line [split [read $handle] \n] {
            if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
            if {![string match "*VIOLATED*" $line]} continue
            if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)} $line -> name limit value slack]} {
                close $handle
                if {$near} { set_max_transition $design_limit [current_design] }
                error "eco: unread line in $report_file: $line"
            }
            set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
            set net [expr {[llength $pin] ? [[sta::sta_to_db_pin $pin] getNet] : [[[ord::get_db_block] findBTerm $name] getNet]}]
            if {[dict exists $clock_nets [$net getName]]} continue
            if {$near && [$net isDoNotTouch]} continue
            lappend misses [list $kind $name $value $limit $corner [$net getName]]
        }
        close $handle
    }
    if {$near} { set_max_transition $design_limit [current_design] }
    return $misses
}

# Legalize the named cells with every other cell locked but those within legal_reach um of them
# Locking every other cell pushed a new buffer in a full row tens of microns away, onto long new wires. The result maps
# every cell that moved, the named ones included, to its old location.
set legal_reach 30.0
proc legalize_near {names} {
    global legal_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($legal_reach * $dbu)}]
    set centres {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set free [dict create]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set near 0
        foreach centre $centres {
            if {abs($x - [lindex $centre 0]) <= $reach && abs($y - [lindex $centre 1]) <= $reach} {
                set near 1
                break
            }
        }
        if {$near || [$inst getName] in $names} {
            dict set free [$inst getName] [$inst getLocation]
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set moved [dict create]
    dict for {name location} $free {
        set inst [$block findInst $name]
        if {[$inst getLocation] ne $location || $name in $names} { dict set moved $name $location }
    }
    return $moved
}

# Measure the routed layout
puts "\[eco\] extracting the routed layout"
extract_corners routed
report_slacks "routed"
set clock_over [report_clock_slews "routed"]
set data_misses [data_limit_misses]
puts "\[eco\] routed: [llength $data_misses] data pins over their slew, capacitance or fanout limit"
foreach miss [lrange $data_misses 0 9] {
    lassign $miss kind name value limit corner
    puts "\[eco\]   $kind $value at $name, limit $limit ($corner)"
}
set near_misses [data_limit_misses 1]
puts "\[eco\] routed: [llength $near_misses] data pins that repair may touch over their slew limit less $slew_margin% or another limit"
set data_misses [concat $data_misses $near_misses]
set setup_before [worst_slack -max -scene slow]
set hold_before [worst_slack -min -scene fast]

# Pick the clock drivers that a larger cell of their own kind could help
proc larger_cells {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> family size]} { return {} }
    set sizes {}
    foreach cell [get_lib_cells -quiet ${family}*] {
        set name [get_name $cell]
        if {![regexp "^[string map {. \\.} $family](\\d+)\$" $name -> other] || $other <= $size} continue
        if {[get_property $cell dont_use]} continue
        lappend sizes [list $other $name]
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]
}
set clock_drivers [dict create]
set clock_stuck 0
foreach entry $clock_over {
    lassign $entry slew name kind net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [dict exists $clock_drivers [$net getName]]} continue
    set candidates [larger_cells [[$driver getInst] getMaster]]
    if {![llength $candidates]} {
        incr clock_stuck
        dict set clock_drivers [$net getName] {}
        continue
    }
    dict set clock_drivers [$net getName] [list [$driver getInst] $candidates $slew $name]
}
set clock_nets_over [dict size $clock_drivers]
set clock_candidates [dict filter $clock_drivers value ?*]
puts "\[eco\] clock slew over the limits on $clock_nets_over nets, $clock_stuck of them driven by the largest cell of its kind"

# Pick the trunk nets that no larger cell can help, over redraw_slew, whose route runs far past the tree's own length
# The final route can lay a trunk net longer than the balance's trial: a rib net at the middle rib came out 802 um
# long against 631 um in the trial, and its taps read 0.350 ns; drawn again alone it took 593 um. Such a net has its
# wire taken off and is drawn again like the trunk nets that the ECO edits. The tree's length of a net is its pins'
# spread along its longer side plus each pin's offset from the driver across it.
set redraw_slew 0.33
set redraw_ratio 1.5
proc routed_length {net} {
    set length 0
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {![$box isVia]} { set length [expr {$length + max([$box getDX], [$box getDY])}] }
        }
    }
    return $length
}
proc tree_length {net} {
    set driver {}
    set pins {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        lappend pins [list $x $y]
        if {[$term isOutputSignal]} { set driver [list $x $y] }
    }
    set xs [lmap pin $pins {lindex $pin 0}]
    set ys [lmap pin $pins {lindex $pin 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set across [expr {$width >= $height}]
    set length [expr {$across ? $width : $height}]
    foreach pin $pins {
        set length [expr {$length + abs([lindex $pin $across] - [lindex $driver $across])}]
    }
    return $length
}
set redraw_nets {}
foreach entry $clock_over {
    lassign $entry slew name kind net
    if {$slew <= $redraw_slew || [$net getNonDefaultRule] eq "NULL" || $net in $redraw_nets} continue
    if {![dict exists $clock_drivers [$net getName]] || [llength [dict get $clock_drivers [$net getName]]]} continue
    set routed [routed_length $net]
    set tree [tree_length $net]
    if {$routed <= $redraw_ratio * $tree} continue
    lappend redraw_nets $net
    puts [format {[eco] %s: %.3f ns at %s, routed %.0f um against the tree's %.0f um, drawn again} [$net getName] $slew \
        $name [expr {$routed / 1000.0}] [expr {$tree / 1000.0}]]
}
puts "\[eco\] [llength $redraw_nets] trunk nets over $redraw_slew ns with a long route to draw again"

# Read the spread of clk_core's arrivals, which the chain trim below narrows
proc clock_core_spread {} {
    lassign [clock_network] tree_pins sink_pins
    set early inf
    set late -inf
    set late_pin ""
    foreach entry $sink_pins {
        set pin [lindex $entry 0]
        if {[get_name [get_property $pin clocks]] ne "clk_core"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $early} { set early $arrival }
        if {$arrival > $late} {
            set late $arrival
            set late_pin $pin
        }
    }
    return [list [expr {$late - $early}] $late_pin $early]
}
set skew_aim 0.55
set spread_before [lindex [clock_core_spread] 0]
puts [format {[eco] routed: clk_core arrivals spread %.3f ns, aged slow} $spread_before]

# Stop here if nothing can be mended
set changes {}
set work [expr {[dict size $clock_candidates] + [llength $redraw_nets] + ($spread_before > $skew_aim) + [llength $data_misses] + ($setup_before < 0) + ($hold_before < 0)}]
if {$work} {
    # Free the rows and open an incremental global route
    remove_fillers
    global_route -start_incremental

    # Record the cells and nets as routed
    proc cell_masters {} {
        set masters [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
        return $masters
    }
    proc net_sizes {} {
        set sizes [dict create]
        foreach net [[ord::get_db_block] getNets] {
            dict set sizes [$net getName] [$net getITermCount]
        }
        return $sizes
    }
    set nets_routed [net_sizes]

    # Resize clock drivers in place
    # A larger driver speeds its own branch and loads the net above it, so every sink's arrival is compared before
    # and after, and a resize that moves one by more than 50 ps is taken back.
    # The tree's cells are dont_touch, which each resize lifts for its own cell alone.
    set insertion_bound 0.050
    proc meets_slew_limits {net} {
        global tree_limit sink_limit
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [sta_pin $iterm]
            set sink [expr {[[[$iterm getInst] getMaster] isBlock] || [get_property $pin is_register_clock]}]
            if {[get_property $pin slew_max] > ($sink ? $sink_limit : $tree_limit)} { return 0 }
        }
        return 1
    }
    set arrivals [sink_arrivals]
    dict for {net_name entry} $clock_candidates {
        lassign $entry inst candidates slew pin_name
        set original [[$inst getMaster] getName]
        set kept $original
        set kept_arrivals $arrivals
        set net [$block findNet $net_name]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        foreach candidate $candidates {
            replace_cell [$inst getName] $candidate
            set trial [sink_arrivals]
            set shift [largest_shift $arrivals $trial]
            if {$shift > $insertion_bound} {
                puts [format {[eco] %s to %s moves a clock pin by %.0f ps, skipped} [$inst getName] $candidate [expr {$shift * 1000}]]
                break
            }
            set kept $candidate
            set kept_arrivals $trial
            if {[meets_slew_limits $net]} break
        }
        replace_cell [$inst getName] $kept
        $inst setDoNotTouch $held
        if {$kept eq $original} continue
        set shift [largest_shift $arrivals $kept_arrivals]
        set arrivals $kept_arrivals
        lappend changes [list [$inst getName] $original $kept $net_name \
            [format {clock slew %.3f ns at %s, insertion moved %.0f ps at most} $slew $pin_name [expr {$shift * 1000}]]]
    }
    puts "\[eco\] [llength $changes] clock drivers resized"

    # Shorten the chain of the latest head while clk_core's arrivals spread past skew_aim
    # The balance times the chains on a trial route, and a head whose nets the final route laid longer than the trial
    # ends late by what its chain then gives too much: on one layout of release 1.5's netlist a head came 0.29 ns after
    # its aim and alone set the skew at 0.653 ns. Each step takes the last delay cell of the latest head's chain one
    # size down the balance's list (clkdlybuf4s50, s25, s15, clkbuf_2), or out where it is a clkbuf_2, so a step is
    # 0.13 to 0.33 ns. Taking whole cells out, 0.44 to 0.70 ns each, left the three heads it trimmed on a layout of
    # release 1.6's netlist 0.52 ns early and the skew at 0.630 ns. A step that would put the head more than
    # trim_overshoot before the earliest arrival is not taken, and the trim stops there. The spread is read before
    # each step on the parasitics of the routed layout, so the stage prints it after the ECO and CI's skew check
    # judges it. A lane gate copy is not split here: a copy among the farther half of a far head's leaves cleared its
    # net's slew but moved its sinks 0.34 ns early and the skew to 0.632 ns.
    set trim_cells [dict keys $delay_cells]
    set trim_overshoot 0.05
    set trimmed 0
    for {set trim 1} {$trim <= 8} {incr trim} {
        lassign [clock_core_spread] spread late_pin early
        if {$spread <= $skew_aim} break
        # Walk from the latest pin towards the root to the last delay cell of a chain
        set cell ""
        set iterm [sta::sta_to_db_pin $late_pin]
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
            if {[regexp {_chain\d+_\d+$} [$inst getName]] && [[$inst getMaster] getName] in $trim_cells} {
                set cell $inst
                break
            }
            set input [$inst findITerm A]
            if {$input eq "NULL"} { set input [$inst findITerm CLK] }
            if {$input eq "NULL"} break
            set net [$input getNet]
        }
        if {$cell eq ""} {
            puts [format {[eco] clk_core arrivals spread %.3f ns, the latest pin %s has no chain cell, left} $spread [get_full_name $late_pin]]
            break
        }
        set name [$cell getName]
        set master [[$cell getMaster] getName]
        set position [lsearch -exact $trim_cells $master]
        set smaller [lindex $trim_cells $position+1]
        set step [expr {[dict get $delay_cells $master] - ($smaller eq "" ? 0.0 : [dict get $delay_cells $smaller])}]
        set late [get_property $late_pin arrival_max_rise]
        if {$late - $step < $early - $trim_overshoot} {
            puts [format {[eco] clk_core arrivals spread %.3f ns, a step of %.2f ns at %s would pass the earliest arrival, left} \
                $spread $step $name]
            break
        }
        set input_net [[$cell findITerm A] getNet]
        if {$smaller ne ""} {
            set held [$cell isDoNotTouch]
            $cell setDoNotTouch 0
            replace_cell $name $smaller
            $cell setDoNotTouch $held
            lappend changes [list $name $master $smaller [$input_net getName] \
                [format {clk_core arrivals spread %.3f ns, latest at %s} $spread [get_full_name $late_pin]]]
            incr trimmed
            continue
        }
        set output_net [[$cell findITerm X] getNet]
        set net_held [$input_net isDoNotTouch]
        $input_net setDoNotTouch 0
        foreach load [$output_net getITerms] {
            if {[$load isOutputSignal]} continue
            set load_inst [$load getInst]
            set held [$load_inst isDoNotTouch]
            $load_inst setDoNotTouch 0
            $load disconnect
            $load connect $input_net
            $load_inst setDoNotTouch $held
        }
        $cell setDoNotTouch 0
        $output_net setDoNotTouch 0
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output_net
        $input_net setDoNotTouch $net_held
        lappend changes [list $name $master removed [$input_net getName] \
            [format {clk_core arrivals spread %.3f ns, latest at %s} $spread [get_full_name $late_pin]]]
        incr trimmed
    }
    puts "\[eco\] $trimmed chain steps taken"

    # Keep the clock network out of the data repairs, which must add no clock buffer
    set clock_nets [lmap net [lindex [clock_network] 2] {expr {[$net isDoNotTouch] ? [continue] : [get_nets [$net getName]]}}]
    if {[llength $clock_nets]} { set_dont_touch $clock_nets }

    # Repair data-net slew, capacitance and fanout
    proc new_changes {before reason_of} {
        set found {}
        set after [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            dict set after $name $master
            if {[dict exists $before $name] && [dict get $before $name] eq $master} continue
            set old [expr {[dict exists $before $name] ? [dict get $before $name] : "inserted"}]
            set output [lsearch -inline -all -not -exact [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}] NULL]
            set net [expr {[llength $output] ? [[lindex $output 0] getName] : "-"}]
            lappend found [list $name $old $master $net [{*}$reason_of $inst]]
        }
        dict for {name master} $before {
            if {![dict exists $after $name]} { lappend found [list $name $master removed - [{*}$reason_of ""]] }
        }
        return $found
    }
    proc reason_from {table default inst} {
        if {$inst ne ""} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL"} continue
                if {[dict exists $table [$net getName]]} { return [dict get $table [$net getName]] }
                foreach other [$net getITerms] {
                    set name [[$other getInst] getName]
                    if {[dict exists $table $name]} { return [dict get $table $name] }
                }
            }
        }
        return $default
    }
    if {[llength $data_misses]} {
        set reasons [dict create]
        foreach miss $data_misses {
            lassign $miss kind name value limit corner net
            if {![dict exists $reasons $net]} { dict set reasons $net "data $kind $value at $name over $limit ($corner)" }
        }
        set masters [cell_masters]
        repair_design -slew_margin $slew_margin
        set found [new_changes $masters [list reason_from $reasons "data limit repair"]]
        lappend changes {*}$found
        puts "\[eco\] repair_design: [llength $found] changes"
    }

    # Repair setup at the aged slow corner, on cells of failing paths only
    proc failing_cells {path_delay corner} {
        set table [dict create]
        foreach path [find_timing_paths -path_delay $path_delay -scenes $corner -slack_max 0 -group_path_count 10000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            foreach point [get_property $path points] {
                set iterm [sta::sta_to_db_pin [get_property $point pin]]
                if {$iterm eq "NULL"} continue
                set inst [[$iterm getInst] getName]
                if {![dict exists $table $inst] || [lindex [dict get $table $inst] 0] > $slack} {
                    dict set table $inst [list $slack $endpoint]
                }
            }
        }
        dict map {inst entry} $table { format {%.3f ns to %s} {*}$entry }
    }
    if {$setup_before < 0} {
        set reasons [dict map {inst text} [failing_cells max slow] {string cat "setup slack " $text}]
        set masters [cell_masters]
        repair_setup_in_place -skip_pin_swap
        set found [new_changes $masters [list reason_from $reasons [format {setup repair, worst slack %.3f ns} $setup_before]]]
        lappend changes {*}$found
        puts "\[eco\] repair_timing -setup: [llength $found] changes"
    }

    # Repair hold at the fast corner
    # The margin covers the spread between this extraction and sign-off's at the fast corner.
    if {[worst_slack -min -scene fast] < 0} {
        set reasons [dict map {inst text} [failing_cells min fast] {string cat "hold slack " $text}]
        set masters [cell_masters]
        repair_hold_in_place -hold_margin 0.03
        set found [new_changes $masters [list reason_from $reasons [format {hold repair, worst slack %.3f ns} $hold_before]]]
        lappend changes {*}$found
        puts "\[eco\] repair_timing -hold: [llength $found] changes"
    }
    if {[llength $clock_nets]} { unset_dont_touch $clock_nets }

    # Legalize the new and resized cells, with the cells near them free to make room
    set moving [legalize_near [lmap change $changes {lindex $change 0}]]
    puts "\[eco\] [dict size $moving] cells legalized or moved aside"

    # Remove the wires of every net whose pins changed or moved
    set touched [dict create]
    dict for {name location} $moving {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    set nets_now [net_sizes]
    dict for {name count} $nets_now {
        if {[dict exists $nets_routed $name] && [dict get $nets_routed $name] == $count} continue
        set net [$block findNet $name]
        if {[$net getSigType] in {SIGNAL CLOCK}} { dict set touched $name $net }
    }
    foreach net $redraw_nets { dict set touched [$net getName] $net }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "\[eco\] [dict size $touched] nets to route again"

    # Route the touched nets again, then fill the rows and join the new cells to the supplies
    global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt
    puts "\[eco\] detailed route"
    route_edited_nets $out_dir eco
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
}

# Write the change list
set handle [open $out_dir/eco_changes.txt w]
puts $handle "# instance old_cell new_cell net reason"
foreach change $changes {
    puts $handle [join $change "\t"]
}
close $handle
puts "\[eco\] [llength $changes] changes (eco_changes.txt)"

# Check placement, antennas and the router's rules
check_placement -verbose
puts "\[eco\] check_placement: no fault"
set antenna_result [check_antennas -report_file $out_dir/antenna.rpt]
puts "\[eco\] check_antennas: $antenna_result (antenna.rpt)"
drt::check_drc -output_file $out_dir/drc.rpt
set report [open $out_dir/drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "\[eco\] router markers after fill: $markers (drc.rpt)"

# Measure the result
if {[llength $changes]} {
    puts "\[eco\] extracting the layout after the ECO"
    extract_corners $design_top
} else {
    foreach corner {slow fast} { file rename -force $out_dir/routed_$corner.spef $out_dir/${design_top}_$corner.spef }
}
foreach corner {slow fast} { file delete -force $out_dir/routed_$corner.spef }

# Mend the data limits and setup misses that the first round left, in up to three more rounds
# A buffer that repair places on a long net can end up with a long route of its own, which only the extraction
# after routing shows. Such buffers on the reset tree once took setup from +0.19 to -0.475 ns, so a round also
# repairs setup on the failing paths.
for {set round 2} {$round <= 4} {incr round} {
    set data_misses [data_limit_misses 1]
    set setup_slack [worst_slack -max -scene slow]
    if {![llength $data_misses] && $setup_slack >= 0} break
    puts "\[eco\] round $round: [llength $data_misses] data pins over their slew limit less $slew_margin% or another limit"
    set reasons [dict create]
    foreach miss $data_misses {
        lassign $miss kind name value limit corner net
        puts "\[eco\]   $kind $value at $name, limit $limit ($corner)"
        if {![dict exists $reasons $net]} { dict set reasons $net "data $kind $value at $name over $limit ($corner), round $round" }
    }
    remove_fillers
    global_route -start_incremental
    set nets_routed [net_sizes]
    set clock_nets [lmap net [lindex [clock_network] 2] {expr {[$net isDoNotTouch] ? [continue] : [get_nets [$net getName]]}}]
    if {[llength $clock_nets]} { set_dont_touch $clock_nets }
    set masters [cell_masters]
    if {[llength $data_misses]} { repair_design -slew_margin $slew_margin }
    set found [new_changes $masters [list reason_from $reasons "data limit repair, round $round"]]
    puts "\[eco\] round $round: repair_design made [llength $found] changes"
    if {$setup_slack < 0} {
        puts [format {[eco] round %d: setup slack %.3f ns (aged slow)} $round $setup_slack]
        set reasons [dict map {inst text} [failing_cells max slow] {string cat "setup slack " $text ", round $round"}]
        set masters [cell_masters]
        repair_setup_in_place -skip_pin_swap
        set repaired [new_changes $masters [list reason_from $reasons [format {setup repair, round %d} $round]]]
        puts "\[eco\] round $round: repair_timing -setup made [llength $repaired] changes"
        lappend found {*}$repaired
    }
    if {[llength $clock_nets]} { unset_dont_touch $clock_nets }
    lappend changes {*}$found
    set moving [legalize_near [lmap change $found {lindex $change 0}]]
    set touched [dict create]
    foreach name [dict keys $moving] {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name count} [net_sizes] {
        if {[dict exists $nets_routed $name] && [dict get $nets_routed $name] == $count} continue
        set net [$block findNet $name]
        if {[$net getSigType] in {SIGNAL CLOCK}} { dict set touched $name $net }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $out_dir/congestion_$round.rpt
    route_edited_nets $out_dir eco
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_connect
    extract_corners $design_top
}
if {[llength $changes]} {
    set handle [open $out_dir/eco_changes.txt w]
    puts $handle "# instance old_cell new_cell net reason"
    foreach change $changes { puts $handle [join $change "\t"] }
    close $handle
    check_placement -verbose
    drt::check_drc -output_file $out_dir/drc.rpt
    set report [open $out_dir/drc.rpt]
    set markers [regexp -all {violation type} [read $report]]
    close $report
    puts "\[eco\] last round: router markers after fill: $markers (drc.rpt)"
}

report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded > $out_dir/setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 3 > $out_dir/hold_paths.txt
report_slacks "after ECO"
report_clock_slews "after ECO"
puts [format {[eco] after ECO: clk_core arrivals spread %.3f ns, aged slow} [lindex [clock_core_spread] 0]]
puts "\[eco\] after ECO: [llength [data_limit_misses]] data pins over their slew, capacitance or fanout limit"
puts "\[eco\] after ECO: [llength [data_limit_misses 1]] data pins that repair may touch over their slew limit less $slew_margin% or another limit"

# Save the database, DEF and netlist
write_def $out_dir/$design_top.def
write_verilog $out_dir/$design_top.v
write_db $out_dir/eco.odb
puts "\[eco\] wrote $out_dir/eco.odb"
puts "\[eco\] done"
