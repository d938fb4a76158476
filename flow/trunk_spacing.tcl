# Trunk spacing places

# Collect the met4 and met5 boxes of a supply net's special wires, via arrays cut by cut
proc special_boxes {net} {
    set boxes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach via_box [$sbox getViaBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer ni {met4 met5}} continue
                    lappend boxes [list $layer [$via_box xMin] [$via_box yMin] [$via_box xMax] [$via_box yMax] 0 1]
                }
                continue
            }
            set layer [[$sbox getTechLayer] getName]
            if {$layer ni {met4 met5}} continue
            lappend boxes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] 0 0]
        }
    }
    return $boxes
}

# Collect the met4 and met5 pins and obstructions of the SRAMs
proc macro_boxes {inst} {
    set boxes {}
    set transform [$inst getTransform]
    set master [$inst getMaster]
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] { lappend shapes {*}[$mpin getGeometry] }
    }
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {met4 met5}} continue
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] 0 0]
    }
    return $boxes
}

# Find every place where metal of another net lies inside a ruled trunk piece's doubled spacing
# A trunk piece is a met4 or met5 box of a path that carries the trunk rule, via pads included. Tapered paths
# keep only the least spacing, as the router treats them. Metal closer to a piece than the rule's spacing of the
# layer makes a place, counted once for each piece and neighbouring net, which follows the router's own count to
# a few places. Writes one line a place to report and returns the places as a list of dicts.
proc trunk_spacing_places {report} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set bin [expr {20 * $dbu}]
    set spacing [dict create]
    set trunk_count 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        incr trunk_count
        foreach name {met4 met5} {
            set layer_rule [$rule getLayerRule [$tech findLayer $name]]
            if {$layer_rule eq "NULL"} { error "trunk spacing: rule [$rule getName] of [$net getName] has no $name spacing" }
            set value [$layer_rule getSpacing]
            if {![dict exists $spacing $name] || $value > [dict get $spacing $name]} { dict set spacing $name $value }
        }
    }
    if {!$trunk_count} { error "trunk spacing: no net carries a non-default rule" }

    # Index the ruled trunk pieces by bins of 20 um
    set pieces {}
    set bins [dict create]
    set wired 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        incr wired
        foreach box [wire_boxes $net] {
            lassign $box layer x0 y0 x1 y1 ruled via
            set index [llength $pieces]
            lappend pieces [list $net {*}$box]
            if {!$ruled} continue
            set gap [dict get $spacing $layer]
            for {set column [expr {($x0 - $gap) / $bin}]} {$column <= ($x1 + $gap) / $bin} {incr column} {
                for {set row [expr {($y0 - $gap) / $bin}]} {$row <= ($y1 + $gap) / $bin} {incr row} {
                    dict lappend bins "$layer,$column,$row" $index
                }
            }
        }
    }
    if {!$wired} { error "trunk spacing: no trunk net is routed" }
    puts "\[trunk spacing\] $wired routed trunk nets, [llength $pieces] met4 and met5 pieces,\
 spacing [join [lmap {name value} $spacing {format {%s %.2f um} $name [expr {$value / double($dbu)}]}] {, }]"

    # Collect the other metal: trunk pieces, signal wires, supplies, SRAM pins and obstructions
    set others {}
    set index 0
    foreach piece $pieces {
        lassign $piece net layer x0 y0 x1 y1 ruled via
        lappend others [list $index $net [expr {$ruled ? "trunk" : "tapered trunk"}] {*}[lrange $piece 1 end]]
        incr index
    }
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} continue
        if {[$net isSpecial]} {
            set kind supply
            set boxes [special_boxes $net]
        } elseif {[$net getWire] ne "NULL"} {
            set kind signal
            set boxes [wire_boxes $net]
        } else {
            continue
        }
        foreach box $boxes { lappend others [list "" $net $kind {*}$box] }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach box [macro_boxes $inst] { lappend others [list "" $inst sram {*}$box] }
    }

    # Pair every ruled trunk piece with the metal closer than the spacing
    set found [dict create]
    set places {}
    foreach other $others {
        lassign $other other_index owner kind layer x0 y0 x1 y1 ruled via
        set seen {}
        for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
            for {set row [expr {$y0 / $bin}]} {$row <= $y1 / $bin} {incr row} {
                if {![dict exists $bins "$layer,$column,$row"]} continue
                foreach index [dict get $bins "$layer,$column,$row"] {
                    if {$index in $seen || $index == $other_index} continue
                    lappend seen $index
                    lassign [lindex $pieces $index] net - px0 py0 px1 py1 - pvia
                    if {$net eq $owner} continue
                    set dx [expr {max(0, max($px0 - $x1, $x0 - $px1))}]
                    set dy [expr {max(0, max($py0 - $y1, $y0 - $py1))}]
                    set distance [expr {hypot($dx, $dy)}]
                    if {$distance >= [dict get $spacing $layer]} continue
                    set key [list $index $owner]
                    if {[dict exists $found $key] || ($other_index ne "" && [dict exists $found [list $other_index $net]])} continue
                    dict set found $key 1
                    lappend places [dict create net [$net getName] layer $layer piece [expr {$pvia ? "via pad" : "wire"}] \
                        kind $kind neighbour [$owner getName] neighbour_piece [expr {$via ? "via pad" : "wire"}] \
                        distance [expr {$distance / $dbu}] \
                        x [expr {(max($px0, $x0) + min($px1, $x1)) / 2.0 / $dbu}] \
                        y [expr {(max($py0, $y0) + min($py1, $y1)) / 2.0 / $dbu}] \
                        box [list $px0 $py0 $px1 $py1] other_box [list $x0 $y0 $x1 $y1]]
                }
            }
        }
    }

    # Write one line a place
    set handle [open $report w]
    foreach place $places {
        dict with place {
            puts $handle [format {%-5s %-8s %-14s %-8s %6.3f um at (%9.2f, %9.2f)  %s  beside  %s  {%s} {%s}} $layer $piece \
                $kind $neighbour_piece $distance $x $y $net $neighbour $box $other_box]
        }
    }
    close $handle
    return $places
}

# Count places by layer, piece and neighbour
proc trunk_spacing_summary {places stage} {
    set counts [dict create]
    foreach place $places {
        dict with place { dict incr counts "$layer $piece beside $kind $neighbour_piece" }
    }
    puts "\[$stage\] trunk spacing: [llength $places] places inside a trunk piece's doubled spacing"
    foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        puts [format {[%s] trunk spacing: %5d %s} $stage $count $group]
    }
}
