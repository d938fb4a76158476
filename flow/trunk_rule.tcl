# Trunk rule on routed wires

# Give every met4 and met5 path of a trunk net its rule's width
# The detailed router draws a net with a non-default rule at the default width within a few tracks of each
# pin (a tapered path). On the trunk nets those pieces lie on met4 and met5, where the clock trunk rule holds
# to the pin, so each such path is written again with the rule of its layer. Paths below met4 are left
# tapered, since they only reach the pins.
proc widen_trunk_paths {{kept {}} {mode widen} {only {}}} {
    set block [ord::get_db_block]
    set trunk_layers {met4 met5}
    set nets 0
    set paths 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
        if {[llength $only] && [$net getName] ni $only} continue
        set layer_rules [dict create]
        foreach name $trunk_layers {
            set layer [[ord::get_db_tech] findLayer $name]
            dict set layer_rules $name [$rule getLayerRule $layer]
        }
        set widened [rewrite_wire $net $layer_rules $kept $mode]
        if {$widened} {
            incr nets
            incr paths $widened
        }
    }
    if {$mode eq "widen"} {
        puts "\[route\] trunk rule: $paths tapered met4 and met5 paths on $nets trunk nets drawn at the rule's width"
    } else {
        puts "\[route\] trunk rule: $paths paths on $nets trunk nets drawn tapered again where they met other metal"
    }
    return $paths
}

# Tell whether the box of a path's points comes within two microns of a kept box
proc touches_kept {points kept} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set margin 2000
    set x0 [expr {[tcl::mathfunc::min {*}$xs] - $margin}]
    set x1 [expr {[tcl::mathfunc::max {*}$xs] + $margin}]
    set y0 [expr {[tcl::mathfunc::min {*}$ys] - $margin}]
    set y1 [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
    foreach box $kept {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_x0 <= $x1 && $box_x1 >= $x0 && $box_y0 <= $y1 && $box_y1 >= $y0} { return 1 }
    }
    return 0
}

# Copy a net's wire, adding the layer's rule to each tapered path on a listed layer, except where the path
# touches one of the kept boxes (in database units)
proc rewrite_wire {net layer_rules boxes {mode widen}} {
    set block [ord::get_db_block]
    set old_wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    set ops {}
    $decoder begin $old_wire
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        set entry [list $op [$decoder getJunctionId]]
        switch $op \
            $odb::dbWireDecoder_PATH {
                lappend entry [$decoder getLayer] [$decoder getWireType]
            } $odb::dbWireDecoder_JUNCTION {
                lappend entry [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]
            } $odb::dbWireDecoder_SHORT {
                lappend entry [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]
            } $odb::dbWireDecoder_POINT {
                lappend entry [$decoder getPoint]
            } $odb::dbWireDecoder_VIA {
                lappend entry [$decoder getVia]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend entry [$decoder getTechVia]
            } $odb::dbWireDecoder_RECT {
                lappend entry [$decoder getRect]
            } $odb::dbWireDecoder_ITERM {
                lappend entry [$decoder getITerm]
            } $odb::dbWireDecoder_BTERM {
                lappend entry [$decoder getBTerm]
            } $odb::dbWireDecoder_RULE {
                lappend entry [$decoder getRule]
            } default {
                error "trunk rule: wire of [$net getName] holds an opcode ($op) that this script does not copy"
            }
        lappend ops $entry
    }

    # Find the paths to change: in widen mode the tapered paths (no rule follows them) clear of the boxes, in narrow
    # mode the paths with a rule that touch the boxes
    set widened 0
    set count [llength $ops]
    set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
    for {set index 0} {$index < $count} {incr index} {
        set op [lindex $ops $index 0]
        if {$op ni $path_ops} continue
        set layer_name [[lindex $ops $index 2] getName]
        if {![dict exists $layer_rules $layer_name]} continue
        set ruled [expr {$index + 1 < $count && [lindex $ops $index+1 0] == $odb::dbWireDecoder_RULE}]
        set points {}
        for {set next [expr {$index + 1}]} {$next < $count && [lindex $ops $next 0] ni $path_ops} {incr next} {
            if {[lindex $ops $next 0] == $odb::dbWireDecoder_POINT} { lappend points [lindex $ops $next 2] }
        }
        if {![llength $points]} continue
        if {$mode eq "widen"} {
            if {$ruled || [touches_kept $points $boxes]} continue
            lset ops $index [concat [lindex $ops $index] [list WIDEN]]
        } else {
            if {!$ruled || ![touches_kept $points $boxes]} continue
            lset ops $index [concat [lindex $ops $index] [list NARROW]]
        }
        incr widened
    }
    if {!$widened} { return 0 }

    # Write the wire again, junction by junction, with each path's rule
    odb::dbWire_destroy $old_wire
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set junctions [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set entry [lindex $ops $index]
        lassign $entry op old_id
        set new_id ""
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
            set layer [lindex $entry 2]
            set type [lindex $entry 3]
            set rule {}
            if {[lindex $entry end] eq "NARROW"} {
                set rule {}
            } elseif {$index + 1 < $count && [lindex $ops $index+1 0] == $odb::dbWireDecoder_RULE} {
                set rule [lindex $ops $index+1 2]
            } elseif {[lindex $entry end] eq "WIDEN"} {
                set rule [dict get $layer_rules [$layer getName]]
            }
            if {$op == $odb::dbWireDecoder_PATH} {
                $encoder newPath $layer $type {*}$rule
            } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
                $encoder newPath [dict get $junctions [lindex $entry 4]] $type {*}$rule
            } else {
                $encoder newPathShort [dict get $junctions [lindex $entry 4]] $layer $type {*}$rule
            }
        } elseif {$op == $odb::dbWireDecoder_POINT} {
            set new_id [$encoder addPoint {*}[lindex $entry 2]]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
            set new_id [$encoder addVia [lindex $entry 2]]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set new_id [$encoder addTechVia [lindex $entry 2]]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            $encoder addRect {*}[lindex $entry 2]
        } elseif {$op == $odb::dbWireDecoder_ITERM} {
            $encoder addITerm [lindex $entry 2]
        } elseif {$op == $odb::dbWireDecoder_BTERM} {
            $encoder addBTerm [lindex $entry 2]
        }
        if {$new_id ne ""} { dict set junctions $old_id $new_id }
    }
    $encoder end
    return $widened
}

# Read the router's markers: their count, the signal nets in them, and the boxes in database units of the markers
# between trunk wires, SRAMs and supply wires alone
proc trunk_markers {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    drt::check_drc -output_file $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set victims {}
    set boxes {}
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        set signal 0
        foreach {name_match name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet [string map {\\ {}} $name]]
            if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL" && ![$net isSpecial]} {
                lappend victims $net
                set signal 1
            }
        }
        if {!$signal} { lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] }
    }
    list [regexp -all {violation type} $text] [lsort -unique $victims] $boxes
}

# Widen the tapered trunk paths, route again the signal nets that this crowds, and taper again what still meets
# other metal
# Three rounds widen and route the crowded signal nets again. A path stays tapered where widening it met another
# trunk wire, an SRAM or a supply wire in an earlier round. The router moves some trunk wires to make way and tapers
# them again, so a last widening follows, and then each trunk path on met4 or met5 that still meets other metal is
# drawn at the default width, which gives back clean geometry there. A marker that no such path meets is left to
# the router.
proc close_trunk_rule {out_dir} {
    set kept {}
    for {set round 1} {$round <= 3} {incr round} {
        widen_trunk_paths $kept
        lassign [trunk_markers $out_dir/trunk_rule_$round.rpt] count victims boxes
        puts "\[route\] trunk rule, round $round: $count router markers, [llength $victims] signal nets to route again,\
 [llength $boxes] between trunk wires, SRAMs or supplies"
        if {$count == 0} { return }
        lappend kept {*}$boxes
        foreach net $victims {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        route_in_detail -bottom_routing_layer met1 -top_routing_layer met5 -verbose 0
    }
    widen_trunk_paths $kept
    for {set pass 1} {$pass <= 4} {incr pass} {
        set report $out_dir/trunk_rule_last_$pass.rpt
        drt::check_drc -output_file $report
        set handle [open $report]
        set text [read $handle]
        close $handle
        set count [regexp -all {violation type} $text]
        puts "\[route\] trunk rule, last widening, check $pass: $count router markers"
        if {$count == 0} { return }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set boxes {}
        foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        }
        if {![widen_trunk_paths $boxes narrow]} {
            puts "\[route\] trunk rule: no trunk path on met4 or met5 meets the markers, the router mends them"
            route_in_detail -bottom_routing_layer met1 -top_routing_layer met5 -verbose 0
        }
    }
    error "trunk rule: router markers left after the paths near them were tapered again and routed again"
}

# Trunk nets named in an antenna report
proc antenna_report_nets {report} {
    set block [ord::get_db_block]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match net_name} [regexp -all -line -inline {^Net: (\S+)} $text] {
        set net [$block findNet [string map {\\ {}} $net_name]]
        if {$net eq "NULL"} { error "trunk rule: net $net_name of $report is not in the design" }
        if {[$net getNonDefaultRule] ne "NULL" && $net ni $nets} { lappend nets $net }
    }
    return $nets
}

# Give back the rule's width near the pins of trunk nets that break an antenna rule, and let the router mend the rest
# A widened piece has twice the metal of the tapered one that the router had checked, so the ratio at a clock gate's
# small input can pass the limit. The trunk paths on met4 and met5 within 150 um of such a pin are drawn tapered
# again, and a detailed route then cures what is left with metal bridges.
# The router leaves alone the wires that this step drew, so a net still over a ratio after two rounds is routed again
# from its guides, where the router's bridges reach it: a release run kept two such nets at 424.8 against 400 (met4
# side area) and 6.30 against 6 (via4).
proc mend_trunk_antennas {out_dir} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(150 * $dbu)}]
    for {set round 1} {$round <= 2} {incr round} {
        set report $out_dir/trunk_antenna_$round.rpt
        set count [check_antennas -report_file $report]
        puts "\[route\] trunk rule, antenna check $round: $count nets over a ratio"
        if {$count == 0} { return }
        set handle [open $report]
        set text [read $handle]
        close $handle
        set boxes {}
        set nets {}
        set net "NULL"
        foreach line [split $text \n] {
            if {[regexp {^Net: (\S+)} $line -> net_name]} {
                set net [$block findNet [string map {\\ {}} $net_name]]
                continue
            }
            if {![regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} continue
            if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL"} continue
            set split [string last / $pin_name]
            set inst [$block findInst [string map {\\ {}} [string range $pin_name 0 $split-1]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range $pin_name $split+1 end]]
            lassign [$iterm getAvgXY] found x y
            lappend boxes [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
            lappend nets [$net getName]
        }
        if {[llength $boxes]} { widen_trunk_paths $boxes narrow $nets }
        route_in_detail -bottom_routing_layer met1 -top_routing_layer met5 -verbose 0
    }
    set count [check_antennas -report_file $out_dir/trunk_antenna_3.rpt]
    puts "\[route\] trunk rule, antenna check 3: $count nets over a ratio"
    if {$count} {
        set nets [antenna_report_nets $out_dir/trunk_antenna_3.rpt]
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "\[route\] trunk rule: [llength $nets] trunk nets over a ratio routed again by the router"
        route_in_detail -bottom_routing_layer met1 -top_routing_layer met5 -verbose 0
    }
    set count [check_antennas -report_file $out_dir/trunk_antenna_4.rpt]
    puts "\[route\] trunk rule, antenna check 4: $count nets over a ratio"
    if {$count} { diode_trunk_antennas $out_dir/trunk_antenna_4.rpt }
    set count [check_antennas -report_file $out_dir/trunk_antenna_last.rpt]
    puts "\[route\] trunk rule, antenna check after the last mend: $count nets over a ratio"
}

# Put a diode at the pins of trunk nets that the router's bridges leave over a ratio
# A bridge cannot lower the via4 ratio at a clock gate fed through wide via arrays (6.30 against 6 on one release
# run's layout). The nets are freed from dont_touch for this repair alone, so that it may add a diode to them; the
# diode's capacitance joins the clock net, and the clock checks measure it.
proc diode_trunk_antennas {report} {
    set nets [antenna_report_nets $report]
    if {![llength $nets]} { return }
    set held {}
    foreach net $nets {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    global_route -start_incremental
    set diodes [repair_antennas sky130_fd_sc_hd__diode_2 -diode_only]
    global_route -end_incremental
    puts "\[route\] trunk rule: [llength $diodes] diodes on [llength $nets] trunk nets over a ratio"
    route_in_detail -bottom_routing_layer met1 -top_routing_layer met5 -verbose 0
    foreach net $held { $net setDoNotTouch 1 }
}
