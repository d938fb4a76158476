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
        puts "\[trunk\] $paths tapered met4 and met5 paths on $nets trunk nets drawn at the rule's width"
    } else {
        puts "\[trunk\] $paths paths on $nets trunk nets drawn tapered again where they met other metal"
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

# Sort the routed nets into trunk nets, which carry the trunk rule, and the other signal nets
proc trunk_nets {} {
    lmap net [[ord::get_db_block] getNets] {expr {[$net getNonDefaultRule] eq "NULL" || [$net isSpecial] ? [continue] : $net}}
}
proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {expr {[$net getNonDefaultRule] ne "NULL" || [$net isSpecial] ? [continue] : $net}}
}

# Guide the trunk nets along the tree's own geometry
# The global router keeps no net on met5 over an SRAM and moves trunk nets down to met1 and met3, so a rib that
# crosses an SRAM was guided round it through the channel below, and the trunk drawn in those guides carried more
# than twice its reach in wire (far east site, 1,337 um for 583). Each trunk net therefore gets a straight trunk of
# guides from its driver: a met5 corridor at the driver's height where the pins spread further west to east than
# north to south, else a met4 corridor on the driver's column, with a met4 or met5 branch to each pin and every layer
# at the pins. The corridors are a few gcells wide, so that the nets of one rib can run side by side. A net keeps the
# global router's guides unless they run guide_detour times as far as that trunk and guide_slack gcells more, since a tap's net to heads on
# every side is shorter as the router's tree (all nets guided so came out 5% longer on the tap nets).
set guide_gcell 6.9
set guide_corridor 3
set guide_detour 1.2
set guide_slack 4
proc guide_trunk_nets {{named {}}} {
    global guide_gcell guide_corridor guide_detour guide_slack
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($guide_gcell * $dbu)}]
    set die [$block getDieArea]
    set pin_layers [lmap name {li1 met1 met2 met3 met4 met5} {$tech findLayer $name}]
    set met4 [$tech findLayer met4]
    set met5 [$tech findLayer met5]
    set nets [expr {[llength $named] ? [lmap name $named {$block findNet $name}] : [trunk_nets]}]
    set guided 0
    foreach net $nets {
        set driver {}
        set pins {}
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            lappend pins [list [expr {$x / $step}] [expr {$y / $step}]]
            if {[$term isOutputSignal]} { set driver [lindex $pins end] }
        }
        foreach term [$net getBTerms] {
            set box [$term getBBox]
            lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2 / $step}] [expr {([$box yMin] + [$box yMax]) / 2 / $step}]]
            if {[$term getIoType] eq "INPUT"} { set driver [lindex $pins end] }
        }
        if {![llength $driver] || [llength $pins] < 2} continue
        set columns [lmap pin $pins {lindex $pin 0}]
        set rows [lmap pin $pins {lindex $pin 1}]
        set west [tcl::mathfunc::min {*}$columns]
        set east [tcl::mathfunc::max {*}$columns]
        set south [tcl::mathfunc::min {*}$rows]
        set north [tcl::mathfunc::max {*}$rows]
        lassign $driver driver_column driver_row
        set across [expr {$east - $west >= $north - $south}]
        set trunk_length [expr {$across ? $east - $west : $north - $south}]
        foreach pin $pins {
            lassign $pin column row
            set trunk_length [expr {$trunk_length + ($across ? abs($row - $driver_row) : abs($column - $driver_column))}]
        }
        set routed_length 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set routed_length [expr {$routed_length + max([$box dx], [$box dy]) / $step - 1}]
        }
        if {$routed_length > 0 && $routed_length <= $guide_detour * $trunk_length + $guide_slack} continue
        $net clearGuides
        set boxes {}
        if {$across} {
            lappend boxes [list $met5 $west [expr {$driver_row - $guide_corridor}] $east [expr {$driver_row + $guide_corridor}]]
            foreach pin $pins {
                lassign $pin column row
                lappend boxes [list $met4 [expr {$column - 1}] [expr {min($row, $driver_row) - 1}] [expr {$column + 1}] \
                    [expr {max($row, $driver_row) + 1}]]
            }
        } else {
            lappend boxes [list $met4 [expr {$driver_column - $guide_corridor}] $south [expr {$driver_column + $guide_corridor}] $north]
            foreach pin $pins {
                lassign $pin column row
                lappend boxes [list $met5 [expr {min($column, $driver_column) - 1}] [expr {$row - 1}] \
                    [expr {max($column, $driver_column) + 1}] [expr {$row + 1}]]
            }
        }
        foreach pin $pins {
            lassign $pin column row
            foreach layer $pin_layers {
                lappend boxes [list $layer [expr {$column - 1}] [expr {$row - 1}] [expr {$column + 1}] [expr {$row + 1}]]
            }
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            set rect [odb::Rect]
            $rect init [expr {max([$die xMin], $x0 * $step)}] [expr {max([$die yMin], $y0 * $step)}] \
                [expr {min([$die xMax], ($x1 + 1) * $step)}] [expr {min([$die yMax], ($y1 + 1) * $step)}]
            odb::dbGuide_create $net $layer $layer $rect 0
        }
        incr guided
    }
    return $guided
}

# Read the router's markers: their count and their boxes in database units
proc router_markers {report} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    drt::check_drc -output_file $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set boxes {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    }
    list [regexp -all {violation type} $text] $boxes
}

# Tell whether a trunk net has wire below met4 farther than access_reach um from its pins
set access_reach 10.0
proc low_trunk_wire {net} {
    global access_reach
    set reach [expr {$access_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia] || [[$box getTechLayer] getName] in {met4 met5}} continue
            set near 0
            foreach pin $pins {
                lassign $pin x0 y0 x1 y1
                set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
                set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
                if {$dx <= $reach && $dy <= $reach} {
                    set near 1
                    break
                }
            }
            if {!$near} { return 1 }
        }
    }
    return 0
}

# Route the trunk nets alone on met4 and met5, ways into pins aside
# Every other signal net is held as a special net for the call, so the router neither routes it nor moves its wires.
# The router stops a call early when the count falls slowly, so the call is made again, up to four times, while it
# leaves markers and gains.
proc route_trunk_alone {} {
    set held [signal_nets]
    foreach net $held { $net setSpecial }
    set before inf
    for {set call 1} {$call <= 4} {incr call} {
        route_in_detail -bottom_routing_layer met4 -top_routing_layer met5 -verbose 0
        set count [lindex [router_markers $::trunk_report] 0]
        if {$count == 0 || $count >= $before} break
        set before $count
    }
    foreach net $held { $net clearSpecial }
    return $count
}

# Draw the trunk at the rule's width before the signal nets are routed around it
# The trunk nets keep the wires of a first route, in which they went first, and every other signal net is held
# out, unrouted in the routing stage and as routed in the ECO. Trunk nets without wire, and those that the first
# route led below met4 away from their pins, are routed again on met4 and met5; only the named nets are looked at
# for the latter, or all with none named. Each round then widens every tapered met4 and met5 path, and the router,
# with the trunk alone, mends the markers that this leaves by moving trunk wires, tapering some again. A path stays
# tapered in the rounds where it met other metal in an earlier round. A last widening then takes every tapered path,
# those too, and is followed by tapering again each path that still meets a marker, because a path left tapered
# where the router had since moved the other metal away stayed off the rule (two met5 pieces of 3.8 um on a layout
# of release 1.6's netlist). Returns the markers left.
set trunk_rounds 6
proc draw_trunk {out_dir stage {named {}} {supplies 1}} {
    global trunk_rounds
    set ::trunk_report $out_dir/trunk_alone.rpt
    set candidates [expr {[llength $named] ? [lmap name $named {[ord::get_db_block] findNet $name}] : [trunk_nets]}]
    set low [lmap net $candidates {expr {[$net getWire] ne "NULL" && ![low_trunk_wire $net] ? [continue] : $net}}]
    foreach net [trunk_nets] {
        if {[$net getWire] eq "NULL" && $net ni $low} { lappend low $net }
    }
    foreach net $low {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    route_trunk_alone
    puts "\[$stage\] trunk: [llength $low] trunk nets routed on met4 and met5 alone"
    set kept {}
    for {set round 1} {$round <= $trunk_rounds} {incr round} {
        widen_trunk_paths $kept
        lassign [router_markers $out_dir/trunk_round_$round.rpt] count boxes
        puts "\[$stage\] trunk, round $round: $count router markers after widening"
        if {$count == 0} break
        lappend kept {*}$boxes
        route_trunk_alone
    }
    widen_trunk_paths {}
    for {set pass 1} {$pass <= 4} {incr pass} {
        lassign [router_markers $out_dir/trunk_last_$pass.rpt] count boxes
        puts "\[$stage\] trunk, last widening, check $pass: $count router markers"
        if {$count == 0} { return 0 }
        if {$supplies && $pass == 1 && [redraw_beside_supplies $out_dir/trunk_last_1.rpt $stage]} continue
        if {[free_signals_in_markers $out_dir/trunk_last_$pass.rpt $stage]} continue
        if {![widen_trunk_paths $boxes narrow]} { return $count }
    }
    return $count
}

# Take the wires off the signal nets that the last widening put against the trunk
# Only the ECO draws the trunk with signals in place, and those nets are routed again around the trunk after it, as
# the routing stage routes every signal. Tapering the trunk there instead left five met4 pieces of head 257's nets at
# the default width on a layout of release 1.6's netlist. Returns the number of nets freed.
proc free_signals_in_markers {report stage} {
    set block [ord::get_db_block]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set freed {}
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            lappend freed $name
        }
    }
    if {[llength $freed]} { puts "\[$stage\] trunk: [llength $freed] signal nets against the widened trunk freed for the signal route" }
    return [llength $freed]
}

# Route again, clear of the supplies, the trunk nets that the last widening put against a supply
# The router keeps only the least spacing to the grid's fixed wires, so a path that it draws tapered beside a strap
# end meets the strap once widened, and tapering it again leaves it off the rule (two met5 jogs of 3.8 um beside the
# VGND channel pieces at x 1,286 um on a layout of release 1.6's netlist). For the call, every met4 and met5 shape of
# the supplies within supply_reach um of such a net's pins is covered by an obstruction that reaches the rule's extra
# spacing and half its extra width further out, so the path that the router draws there takes the rule's width.
set supply_reach 100.0
proc redraw_beside_supplies {report stage} {
    global supply_reach
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set handle [open $report]
    set text [read $handle]
    close $handle
    set nets {}
    foreach {match sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
        if {![regexp {net:(VGND|VPWR)\M} $sources]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getNonDefaultRule] eq "NULL" || $net in $nets} continue
            lappend nets $net
        }
    }
    if {![llength $nets]} { return 0 }
    set reach [expr {round($supply_reach * $dbu)}]
    set areas {}
    foreach net $nets {
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            lappend areas [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
        }
    }
    set obstructions {}
    foreach supply {VGND VPWR} {
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getName] ni {met4 met5}} continue
                if {![touches_kept [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMax]]] $areas]} continue
                set grow [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
                lappend obstructions [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $grow}] \
                    [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
            }
        }
    }
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    route_trunk_alone
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    widen_trunk_paths {}
    puts "\[$stage\] trunk: [llength $nets] trunk nets against a supply routed again clear of it\
 ([llength $obstructions] supply shapes covered)"
    return [llength $nets]
}

# Collect the met4 and met5 boxes of a routed net's wire
# Each box is {layer x0 y0 x1 y1 ruled via}, ruled where the path carries the net's non-default rule.
proc wire_boxes {net} {
    set boxes {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        set ruled [expr {[$path cget -rule] ne "NULL"}]
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                lassign [$box getViaXY] x y
                foreach via_box [[$box getTechVia] getBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer ni {met4 met5}} continue
                    lappend boxes [list $layer [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
                        [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] $ruled 1]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met4 met5}} continue
            lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $ruled 0]
        }
    }
    return $boxes
}

# Route the signal nets around the drawn trunk, on met1 to met4
# The trunk nets are held as special nets, whose wires the router keeps and routes around at the least spacing,
# so each widened met4 and met5 piece is also covered, for the call, by an obstruction that reaches one more
# spacing out. That keeps the rule's double spacing to the signals. The router counts the obstructions over the
# held trunk wires as violations of its own and says so; the markers that count are read after they are removed.
# Guides of the trunk nets are cleared, since a guide on met5 stops a route whose top layer is met4.
proc route_around_trunk {args} {
    set block [ord::get_db_block]
    set trunks [trunk_nets]
    set obstructions {}
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net $trunks {
        $net clearGuides
        $net setSpecial
        if {[$net getWire] eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $shape]} {
                set box [$shape cget -shape]
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getName] ni {met4 met5}} continue
                if {[$box getDX] < 2 * [$layer getWidth] || [$box getDY] < 2 * [$layer getWidth]} continue
                set spacing [$layer getSpacing]
                lappend obstructions [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $spacing}] \
                    [expr {[$box yMin] - $spacing}] [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }
    route_in_detail -bottom_routing_layer met1 -top_routing_layer met4 {*}$args
    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    foreach net $trunks { $net clearSpecial }
    return [llength $obstructions]
}

# Route the whole design: a first route with the trunk nets first, then the trunk drawn alone and the signals
# routed again around it
# The trial routes of the clock tree stage leave out the antenna mends and the redraw beside the supplies, which
# moved the balance of a whole layout when the trials took it (the trunk spacing went from 16 to 96 places).
proc route_with_trunk {out_dir stage {antennas 1}} {
    puts "\[$stage\] trunk: [guide_trunk_nets] trunk nets guided along the tree"
    route_first_in_detail [lmap net [trunk_nets] {$net getName}] -bottom_routing_layer met1 -top_routing_layer met5 \
        -output_drc $out_dir/first_route_drc.rpt -verbose 0
    puts "\[$stage\] first route, trunk first: [lindex [router_markers $out_dir/first_route.rpt] 0] router markers"
    foreach net [signal_nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set left [draw_trunk $out_dir $stage {} $antennas]
    if {$left} { puts "\[$stage\] trunk: $left router markers left on the trunk" }
    if {$antennas} { mend_trunk_antennas $out_dir $stage }
    for {set pass 1} {$pass <= 2} {incr pass} {
        set covered [route_around_trunk -output_drc $out_dir/signal_route_drc.rpt -verbose 0]
        lassign [router_markers $out_dir/signal_route_$pass.rpt] count boxes
        puts "\[$stage\] signals routed on met1 to met4 around the trunk ($covered trunk pieces at double spacing),\
 $count router markers"
        if {$count == 0} break
    }
    return $count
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

# Mend the trunk nets that break an antenna rule, with the trunk alone routed
# A widened piece has twice the metal of the tapered one that the router had checked, so the ratio at a clock gate's
# small input can pass the limit. The trunk paths on met4 and met5 within 150 um of such a pin are drawn tapered
# again and the router mends the rest with metal bridges; a net still over a ratio is routed again from its guides,
# and one over it after that gets a diode at the pin. There is no layer above met5 for a bridge, and a release run
# kept a via4 ratio of 6.30 against 6 at a clock gate fed through wide via arrays.
proc mend_trunk_antennas {out_dir stage} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round(150 * $dbu)}]
    for {set round 1} {$round <= 2} {incr round} {
        set report $out_dir/trunk_antenna_$round.rpt
        set count [check_antennas -report_file $report]
        puts "\[$stage\] trunk, antenna check $round: $count nets over a ratio"
        if {$count == 0} { return 0 }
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
        route_trunk_alone
    }
    set count [check_antennas -report_file $out_dir/trunk_antenna_3.rpt]
    puts "\[$stage\] trunk, antenna check 3: $count nets over a ratio"
    if {$count} {
        set nets [antenna_report_nets $out_dir/trunk_antenna_3.rpt]
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "\[$stage\] trunk: [llength $nets] trunk nets over a ratio routed again"
        route_trunk_alone
    }
    set count [check_antennas -report_file $out_dir/trunk_antenna_4.rpt]
    puts "\[$stage\] trunk, antenna check 4: $count nets over a ratio"
    if {$count} { diode_trunk_antennas $out_dir/trunk_antenna_4.rpt $stage }
    set count [check_antennas -report_file $out_dir/trunk_antenna_last.rpt]
    puts "\[$stage\] trunk, antenna check after the last mend: $count nets over a ratio"
    return $count
}

# Put a diode at the pins of trunk nets that the router's bridges leave over a ratio
# The nets are freed from dont_touch for this repair alone, so that it may add a diode to them; the diode's
# capacitance joins the clock net, and the clock checks count the diode's pin as a load.
proc diode_trunk_antennas {report stage} {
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
    puts "\[$stage\] trunk: [llength $diodes] diodes on [llength $nets] trunk nets over a ratio"
    route_trunk_alone
    foreach net $held { $net setDoNotTouch 1 }
}

# Route the nets whose wires an edit removed: trunk nets drawn again with the trunk alone, then the signal nets
# around the whole trunk
proc route_edited_nets {out_dir stage} {
    set trunks [lmap net [trunk_nets] {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
    if {[llength $trunks]} {
        guide_trunk_nets $trunks
        set left [draw_trunk $out_dir $stage $trunks]
        if {$left} { puts "\[$stage\] trunk: $left router markers left on the trunk" }
        mend_trunk_antennas $out_dir $stage
    }
    puts "\[$stage\] [llength $trunks] trunk nets drawn again"
    for {set pass 1} {$pass <= 2} {incr pass} {
        route_around_trunk -output_drc $out_dir/signal_route_drc.rpt -verbose 0
        lassign [router_markers $out_dir/signal_route_$pass.rpt] count boxes
        puts "\[$stage\] signals routed on met1 to met4 around the trunk, $count router markers"
        if {$count == 0} break
    }
}
