# Clock trunks

set trunk_cell sky130_fd_sc_hd__clkbuf_16
set gate_cell sky130_fd_sc_hd__sdlclkp_4
set trunk_master [[ord::get_db] findMaster $trunk_cell]
set gate_master [[ord::get_db] findMaster $gate_cell]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]

# Collect the SRAM boxes by column
proc box_of {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}
}
set macro_boxes {}
set context_boxes {}
set stager_boxes {}
set survivor_boxes {}
set output_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_of $inst]
    lappend macro_boxes $box
    set name [$inst getName]
    if {[regexp {u_context_bank_\d} $name]} {
        lappend context_boxes $box
    } elseif {[regexp {u_stager} $name]} {
        lappend stager_boxes $box
    } elseif {[regexp {u_survivor_bank_3|u_output} $name]} {
        lappend output_boxes $box
    } else {
        lappend survivor_boxes $box
    }
}
set context_boxes [lsort -real -index 1 $context_boxes]
proc column_edge {boxes index function} {
    tcl::mathfunc::$function {*}[lmap box $boxes {lindex $box $index}]
}

# Place the spine above the clk_core pin, so that the pin buffer's long net runs straight north
set lane_west [column_edge $context_boxes 2 max]
set lane_east [column_edge $survivor_boxes 0 min]
set west_taps [expr {([column_edge $context_boxes 0 min] + 2 * [column_edge $context_boxes 2 max]) / 3}]
set east_taps [expr {([column_edge $survivor_boxes 2 max] + [column_edge $output_boxes 0 min]) / 2}]
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set spine_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# Put the ribs on the strips and on the channels between the context banks
source flow/trunk_lines.tcl
set rib_heights [rib_heights]


# Offer taps in the vertical channels and over the columns, and keep those clear of the SRAMs
# The lane column gets three taps a rib, none in the channel beside the context banks, whose mouths the crossbar and
# broadcast wires fill. The input column's registers hang on taps in the channel between the stager and the
# context banks, which lie beyond the reach of one rib driver (far sites, below).
set lane_width [expr {$lane_east - $lane_west}]
set input_taps [expr {([column_edge $stager_boxes 2 max] + [column_edge $context_boxes 0 min]) / 2}]
set tap_columns [list \
    $input_taps \
    $west_taps \
    [expr {$lane_west + $lane_width / 6}] \
    $spine_x \
    [expr {$lane_east - $lane_width / 6}] \
    [expr {([column_edge $survivor_boxes 0 min] + [column_edge $survivor_boxes 2 max]) / 2}] \
    $east_taps]
set tap_clearance 12.0
proc clear_of_macros {x y {clearance {}}} {
    global macro_boxes tap_clearance
    if {$clearance eq ""} { set clearance $tap_clearance }
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $clearance && $x < $x1 + $clearance && $y > $y0 - $clearance && $y < $y1 + $clearance} {
            return 0
        }
    }
    return 1
}

# Move a point along its rib in steps of step um until it lies clearance um clear of every SRAM
proc clear_along_rib {x y step clearance} {
    while {![clear_of_macros $x $y $clearance]} { set x [expr {$x + $step}] }
    return $x
}
set taps {}
foreach y $rib_heights {
    foreach x $tap_columns {
        if {[clear_of_macros $x $y]} { lappend taps [list $x $y] }
    }
}
puts "\[cts\] trunk: spine at x [format %.1f $spine_x], ribs at y [join [lmap y $rib_heights {format %.1f $y}] {, }],\
 [llength $taps] tap sites"

# Mark the far tap sites, beyond the reach of a rib driver at the spine
# A far site's rib driver drives a repeater halfway to the site, which drives its taps. Its heads get one cell less
# (a free head one buffer, a gated head no buffer behind its gate), so that every register stays the same number of
# cells from the port. A rib driver's net stays within about 700 um over the channels. The strips' ribs run over
# rows of cells, where met5 reads more capacitance, so their sites are far from 600 um: on release 1.1 the north
# strip's site at x 1,042 um hung on 655 um of met5 (0.20 pF of wire, 0.16 pF of it to ground) and read 0.364 ns.
set rib_reach 700.0
set strip_reach 600.0
set strips [list [lindex $rib_heights 0] [lindex $rib_heights end]]
set far_taps {}
set index 0
foreach site $taps {
    lassign $site x y
    set reach [expr {$y in $strips ? $strip_reach : $rib_reach}]
    if {abs($x - $spine_x) > $reach} { lappend far_taps $index }
    incr index
}

# Add a clock buffer, placed with its centre at x y in um, and its output net
proc add_buffer {name x y master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    set x0 [expr {round($x * $dbu - [$master getWidth] / 2.0)}]
    set y0 [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setLocation $x0 $y0
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $inst
}
proc drive {inst net} {
    [$inst findITerm A] connect $net
}
proc output_net {inst} {
    [$inst findITerm X] getNet
}

# Find the nearest tap of a pin, by the sum of both distances
proc nearest {sites x y {skip {}}} {
    set best 0
    set best_distance inf
    set index 0
    foreach site $sites {
        lassign $site site_x site_y
        set distance [expr {abs($site_x - $x) + abs($site_y - $y)}]
        if {$distance < $best_distance && $index ni $skip} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    return $best
}
proc pin_location {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Split points into k groups of about equal size, halving along the longer side of their box
proc split_points {points k} {
    if {$k <= 1 || [llength $points] <= 1} { return [list $points] }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set first_k [expr {$k / 2}]
    set cut [expr {round([llength $points] * double($first_k) / $k)}]
    concat [split_points [lrange $sorted 0 $cut-1] $first_k] [split_points [lrange $sorted $cut end] [expr {$k - $first_k}]]
}
proc centre_of {points} {
    set x_sum 0.0
    set y_sum 0.0
    foreach point $points {
        set x_sum [expr {$x_sum + [lindex $point 0]}]
        set y_sum [expr {$y_sum + [lindex $point 1]}]
    }
    list [expr {$x_sum / [llength $points]}] [expr {$y_sum / [llength $points]}]
}
proc span_of {points} {
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
# Split points into groups of at most size points, halving any group whose span exceeds span
proc split_groups {points size span} {
    set groups {}
    set pending [split_points $points [expr {([llength $points] + $size - 1) / $size}]]
    while {[llength $pending]} {
        set pending [lassign $pending group]
        if {[llength $group] > 1 && [span_of $group] > $span} {
            lappend pending {*}[split_points $group 2]
        } else {
            lappend groups $group
        }
    }
    return $groups
}
proc sink_points {iterms} {
    lmap iterm $iterms {concat [pin_location $iterm] [list $iterm]}
}

# Hang leaf buffers of at most leaf_size pins each straight on a head's net
# A leaf's pins span at most leaf_span um (half the perimeter of their box), because the sparse registers of the
# input column would otherwise share a leaf across hundreds of microns. Each SRAM clock pin gets a leaf of its own.
set leaf_size 24
set leaf_span 150.0
set leaf_count 0
set head_leaf_pins [dict create]
proc add_leaves {name net iterms {head ""}} {
    global leaf_size leaf_span trunk_master leaf_count head_leaf_pins
    if {$head eq ""} { set head $name }
    set points {}
    set groups {}
    foreach point [sink_points $iterms] {
        if {[[[[lindex $point 2] getInst] getMaster] isBlock]} {
            lappend groups [list $point]
        } else {
            lappend points $point
        }
    }
    if {[llength $points]} {
        lappend groups {*}[split_groups $points $leaf_size $leaf_span]
    }
    set leaves {}
    set index 0
    foreach group $groups {
        set leaf [add_buffer "${name}_leaf$index" {*}[centre_of $group] $trunk_master]
        drive $leaf $net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect [output_net $leaf]
        }
        dict lappend head_leaf_pins $head "[$leaf getName]/X"
        lappend leaves [concat [centre_of $group] [list $leaf]]
        incr index
        incr leaf_count
    }
    return $leaves
}

# Hang copies of a second-level clock gate on a head's net, each beside at most gate_leaf_size of its pins
# A clock gate drives no more than a few pins within gate_leaf_span um at the slew that the clock pins need.
set gate_leaf_size 6
set gate_leaf_span 100.0
set gate_leaf_count 0
proc add_gate_leaves {name net iterms gate} {
    global gate_leaf_size gate_leaf_span gate_master gate_leaf_count head_leaf_pins
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach group [split_groups [sink_points $iterms] $gate_leaf_size $gate_leaf_span] {
        lassign [centre_of $group] x y
        regexp {(\d+)$} $name -> head_number
        set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy${head_number}_$index"]
        $copy setLocation [expr {round($x * $dbu - [$gate_master getWidth] / 2.0)}] [expr {round($y * $dbu - [$gate_master getHeight] / 2.0)}]
        $copy setPlacementStatus PLACED
        [$copy findITerm GATE] connect [[$gate findITerm GATE] getNet]
        [$copy findITerm SCE] connect [[$gate findITerm SCE] getNet]
        [$copy findITerm CLK] connect $net
        set gated [odb::dbNet_create $block "[$copy getName]_net"]
        $gated setSigType CLOCK
        [$copy findITerm GCLK] connect $gated
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $gated
        }
        dict lappend head_leaf_pins $name "[$copy getName]/GCLK"
        incr index
        incr gate_leaf_count
    }
}

# Take the sinks off the clk_core port: free ones go to their nearest tap site, lane gates are kept aside
set port_net [[$block findBTerm clk_core] getNet]
set heads {}
set free_sinks [lrepeat [llength $taps] {}]
set lane_gates {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend lane_gates $inst
        continue
    }
    set index [nearest $taps {*}[pin_location $iterm]]
    lset free_sinks $index [concat [lindex $free_sinks $index] [list $iterm]]
}

# Split a sink list into heads of at most head_size pins each, whose pins span at most head_span um (half the
# perimeter of their box), so that a head drives its leaves on short wires
set head_size [expr {8 * $leaf_size}]
set head_span 320.0
proc add_heads {kind tap iterms gate {size 0} {span 0}} {
    global heads head_size head_span taps far_taps
    if {$size == 0} { set size $head_size }
    if {$span == 0} { set span $head_span }
    foreach group [split_groups [sink_points $iterms] $size $span] {
        set members [lmap point $group {lindex $point 2}]
        if {$kind eq "viterbi"} { set tap [nearest $taps {*}[centre_of $group] $far_taps] }
        lappend heads [list $kind $tap $members $gate]
    }
}
set index 0
foreach sinks $free_sinks {
    if {[llength $sinks]} { add_heads free $index $sinks {} }
    incr index
}

# Sort each lane gate's registers to the tap sites, and give its Viterbi gate's registers heads of their own
# A lane head at a far site has its gate copy drive the leaves, so it gets at most three leaves' pins and half the
# span of the others: a gate copy that drove four leaves over 47 fF read 0.398 ns at the aged slow corner, and one
# with two leaves reads about 0.3 ns. Viterbi heads keep off the far sites, since their gate copies already stand at
# the registers.
set viterbi_gates {}
foreach gate $lane_gates {
    set groups [lrepeat [llength $taps] {}]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
            set viterbi_sinks [lmap sink [[[$inst findITerm GCLK] getNet] getITerms] {
                expr {[$sink isOutputSignal] ? [continue] : $sink}
            }]
            add_heads viterbi 0 $viterbi_sinks [list $gate $inst] [expr {8 * $gate_leaf_size}]
            lappend viterbi_gates $inst
            continue
        }
        set index [nearest $taps {*}[pin_location $iterm]]
        lset groups $index [concat [lindex $groups $index] [list $iterm]]
    }
    set index 0
    foreach group $groups {
        if {[llength $group] && $index in $far_taps} {
            add_heads lane $index $group $gate [expr {3 * $leaf_size}] [expr {$head_span / 2}]
        } elseif {[llength $group]} {
            add_heads lane $index $group $gate
        }
        incr index
    }
}

# Build the trunk from the port: pin buffer, two centre buffers, a spine driver for each side of each rib, rib
# drivers of at most rib_taps taps of one site each, then the taps
# A rib driver serves one site only. Shared between the spine's site and the lane column's site 390 um out, seven rib
# nets of rib 1 ran side by side over that length among the heads' nets, and the router moved one up and down the
# band in met4 jogs until it read 0.412 ns.
# A clkbuf_16 at the aged slow corner gives about 0.30 ns of output slew into 0.14 pF and 0.35 ns into 0.18 pF, and
# routed trunk wire reads about 0.25 fF/um over cells (less over an SRAM), so a net that the router lengthens much
# beyond 600 um of wire breaks the limit.
set used_taps [lsort -integer -unique [lmap head $heads {lindex $head 1}]]
foreach iterm [$port_net getITerms] { $iterm disconnect }
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set row_height 2.72
set pin_buffer [add_buffer clk_core_pin_buffer $pin_x [expr {[lindex $core_box 1] + 1.5 * $row_height}] $trunk_master]
drive $pin_buffer $port_net
set middle_index [expr {[llength $rib_heights] / 2}]
set middle [lindex $rib_heights $middle_index]

# Split the centre between two buffers, one for the south half of the spine drivers and one for the north half
# One centre buffer drove all ten spine drivers over 790 um of wire at the middle rib and read 0.373 ns at the aged
# slow corner with sign-off's parasitics.
# Both stand centre_drop um south of the middle rib, which moves that much of the spine from the pin buffer's net
# (1,146 um of met4 and 0.370 ns on release 1.1) to the centre buffers' nets.
set centre_drop 150.0
set centre_y [expr {$middle - $centre_drop}]
set centre_south [add_buffer clk_core_centre_south $spine_x [expr {$centre_y - 2 * $row_height}] $trunk_master]
set centre_north [add_buffer clk_core_centre_north $spine_x [expr {$centre_y + 3 * $row_height}] $trunk_master]
drive $centre_south [output_net $pin_buffer]
drive $centre_north [output_net $pin_buffer]
set inner_reach 500.0
# The spine drivers of the strips' ribs sit outer_spine_step um towards them, which shares their 1 mm of spine
# between the centre buffer's net and their own. The south one stands further out, because the centre buffers stand
# south of the middle rib: its spine nets read up to 0.391 ns at the aged slow corner over 837 um, and the south
# centre buffer's own net 0.19 ns. At 200 um the north spine nets read 0.350 ns on release 1.2, and at 330 um the south
# one with eight rib drivers 0.356 ns on a layout of release 1.5's netlist.
set outer_spine_step 300.0
set south_spine_step 400.0
# The middle rib meets the spine at the centre buffers and spine drivers, where its rib drivers' wires jogged around
# each other and its outer rib nets carried up to 1.5 times their reach in wire. Its outer and far units therefore
# get their rib drivers rib_step um out along the rib, fed by the short spine driver net of that rib.
set rib_step 250.0
# A far repeater whose halfway point falls on an SRAM stands repeater_clearance um clear of it on the spine side,
# out of the SRAM's pin strip, where the buffers in front of its inputs and the crossbar wires crowd met1 to met4.
set repeater_clearance 30.0
set tap_buffers [dict create]
# The taps of a site on the spine stand spine_tap_offset um from it towards their heads, each on its own side of the
# crossing. In a row along the rib there, the middle rib's drivers and the site's taps met on met4 and met5 in most of
# the trunk pieces that stayed off the rule on release 1.1.
set spine_tap_offset 60.0
set tap_heads 3
set tap_reach 800.0
set rib_taps 3
# A spine driver drives eight rib drivers at most, and a side with more gets a second one beside it. The middle rib's
# east side has twelve, nine of them at the spine and three 250 um out, and their one spine driver's net read 0.356 to
# 0.371 ns on layouts of release 1.5's netlist.
set spine_units 8
set tap_count 0
set rib_count 0
set spine_count 0

# Split the heads of a tap site into groups of tap_heads at most, each for its own tap buffer, and start a new
# group where the wires to the heads would pass tap_reach um
proc site_groups {index} {
    global heads taps tap_heads tap_reach
    lassign [lindex $taps $index] x y
    set site_heads {}
    set head_number 0
    foreach head $heads {
        if {[lindex $head 1] == $index} {
            lassign [centre_of [sink_points [lindex $head 2]]] head_x head_y
            set angle [expr {atan2($head_y - $y, $head_x - $x)}]
            set reach [expr {abs($head_x - $x) + abs($head_y - $y)}]
            lappend site_heads [list $angle $reach $head_number]
        }
        incr head_number
    }
    set groups {}
    set group {}
    set group_reach 0.0
    foreach entry [lsort -real -index 0 $site_heads] {
        lassign $entry angle reach head_number
        if {[llength $group] && ([llength $group] >= $tap_heads || $group_reach + $reach > $tap_reach)} {
            lappend groups [list $index $group]
            set group {}
            set group_reach 0.0
        }
        lappend group $head_number
        set group_reach [expr {$group_reach + $reach}]
    }
    if {[llength $group]} { lappend groups [list $index $group] }
    return $groups
}

set rib_index 0
foreach y $rib_heights {
    foreach side {west east} side_offset {-1 1} {
        set sites {}
        foreach index [lsort -command {apply {{a b} {
            global taps spine_x
            expr {abs([lindex $taps $a 0] - $spine_x) < abs([lindex $taps $b 0] - $spine_x) ? -1 : 1}
        }}} $used_taps] {
            lassign [lindex $taps $index] x tap_y
            if {$tap_y != $y || ($side eq "west") != ($x < $spine_x)} continue
            set groups [site_groups $index]
            puts [format {[cts] tap site %.0f %.0f: %d heads on %d taps} $x $y [llength [concat {*}[lmap g $groups {lindex $g 1}]]] [llength $groups]]
            lappend sites $groups
        }
        set units {}
        foreach groups $sites {
            for {set first 0} {$first < [llength $groups]} {incr first $rib_taps} {
                lappend units [lrange $groups $first [expr {$first + $rib_taps - 1}]]
            }
        }
        if {![llength $units]} continue
        set spine_y [expr {$middle + ($rib_index == 0 ? -$south_spine_step : 0) + ($rib_index == [llength $rib_heights] - 1 ? $outer_spine_step : 0)}]
        set centre [expr {$rib_index < $middle_index || ($rib_index == $middle_index && $side eq "west") ? $centre_south : $centre_north}]
        set spines {}
        for {set first 0} {$first < [llength $units]} {incr first $spine_units} {
            set number [llength $spines]
            set name [expr {$number ? "clk_core_spine${rib_index}_${side}_$number" : "clk_core_spine${rib_index}_$side"}]
            set spine [add_buffer $name [expr {$spine_x + 6.0 * $side_offset * ($rib_index + 1)}] \
                [expr {$spine_y + 2 * $number * $row_height}] $trunk_master]
            drive $spine [output_net $centre]
            lappend spines $spine
            incr spine_count
        }
        set unit_index 0
        set outer_index 0
        foreach unit $units {
            set site_x [lindex $taps [lindex $unit 0 0] 0]
            set rib_x [expr {$spine_x + $side_offset * (4.0 + 6.0 * $unit_index)}]
            if {$rib_index == $middle_index && abs($site_x - $spine_x) > $inner_reach} {
                set rib_x [clear_along_rib [expr {$spine_x + $side_offset * ($rib_step + 6.0 * $outer_index)}] $y \
                    [expr {-2.0 * $side_offset}] $tap_clearance]
                incr outer_index
            }
            set rib [add_buffer "clk_core_rib${rib_index}_${side}_$unit_index" $rib_x $y $trunk_master]
            drive $rib [output_net [lindex $spines [expr {$unit_index / $spine_units}]]]
            incr rib_count
            set far_index [lindex $unit 0 0]
            if {$far_index in $far_taps} {
                set far_x [expr {($site_x + $rib_x) / 2 + 6.0 * $side_offset * $unit_index}]
                if {![clear_of_macros $far_x $y $repeater_clearance]} {
                    set far_x [clear_along_rib $far_x $y [expr {-2.0 * $side_offset}] $repeater_clearance]
                }
                set repeater [add_buffer "clk_core_rib${rib_index}_${side}_${unit_index}_far" $far_x $y $trunk_master]
                drive $repeater [output_net $rib]
                set rib $repeater
            }
            incr unit_index
            foreach entry $unit {
                lassign $entry index group
                lassign [lindex $taps $index] x
                set tap_x [expr {$x + 6.0 * ($tap_count % 8)}]
                set tap_y [expr {$y + $row_height}]
                if {$x == $spine_x} {
                    lassign [centre_of [concat {*}[lmap head_number $group {sink_points [lindex $heads $head_number 2]}]]] head_x head_y
                    set reach [expr {hypot($head_x - $x, $head_y - $y)}]
                    set step [expr {min($spine_tap_offset, $reach)}]
                    if {$reach > 0 && [clear_of_macros [expr {$x + $step * ($head_x - $x) / $reach}] [expr {$y + $step * ($head_y - $y) / $reach}]]} {
                        set tap_x [expr {$x + $step * ($head_x - $x) / $reach}]
                        set tap_y [expr {$y + $step * ($head_y - $y) / $reach}]
                    }
                }
                set tap [add_buffer [format {clk_core_tap_%.0f_%.0f_%d} $x $y $tap_count] $tap_x $tap_y $trunk_master]
                drive $tap [output_net $rib]
                foreach head_number $group { dict set tap_buffers $head_number $tap }
                incr tap_count
            }
        }
    }
    incr rib_index
}

# Hang the heads on the taps

# Both cells of a head sit at the middle of its sinks, so that the tap's clkbuf_16 and not a clock gate drives the
# way there. A Viterbi head's buffer drives copies of the Viterbi gate, each beside a few of its registers.
# A lane head of more than lane_buffer_pins pins has two gate buffers beside its gate copy, each driving the leaves of
# one half of the pins, because one clkbuf_16 drove up to 162 fF of trunk wire to eight leaves there and read
# 0.373 ns at the aged slow corner. A free head of that size has two second buffers for the same reason (156 fF and
# 0.36 ns on release 1.6's netlist).
set lane_buffer_pins [expr {4 * $leaf_size}]
set head_index 0
set gate_copies 0
set head_inputs {}
foreach head $heads {
    lassign $head kind tap iterms gate
    set tap_net [output_net [dict get $tap_buffers $head_index]]
    lassign [centre_of [sink_points $iterms]] x y
    set name "clk_core_head$head_index"
    if {$kind eq "free"} {
        set first [add_buffer "${name}_first" $x $y $trunk_master]
        drive $first $tap_net
        if {$tap in $far_taps} {
            add_leaves $name [output_net $first] $iterms
        } elseif {[llength $iterms] > $lane_buffer_pins} {
            set half 0
            foreach part [split_points [sink_points $iterms] 2] {
                set second [add_buffer "${name}_second$half" $x $y $trunk_master]
                drive $second [output_net $first]
                add_leaves "${name}_part$half" [output_net $second] [lmap point $part {lindex $point 2}] $name
                incr half
            }
        } else {
            set second [add_buffer "${name}_second" $x $y $trunk_master]
            drive $second [output_net $first]
            add_leaves $name [output_net $second] $iterms
        }
        lappend head_inputs [list $name [$first findITerm A]]
        incr head_index
        continue
    }
    set lane_gate [lindex $gate 0]
    set copy [odb::dbInst_create $block $gate_master "[$lane_gate getName]_copy$head_index"]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    [$copy findITerm GATE] connect [[$lane_gate findITerm GATE] getNet]
    [$copy findITerm SCE] connect [[$lane_gate findITerm SCE] getNet]
    [$copy findITerm CLK] connect $tap_net
    set gated [odb::dbNet_create $block "${name}_gated"]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    lappend head_inputs [list $name [$copy findITerm CLK]]
    incr gate_copies
    if {$kind eq "lane" && $tap in $far_taps} {
        add_leaves $name $gated $iterms
        incr head_index
        continue
    }
    if {$kind eq "lane" && [llength $iterms] > $lane_buffer_pins} {
        set half 0
        foreach part [split_points [sink_points $iterms] 2] {
            set buffer [add_buffer "${name}_gate_buffer$half" $x $y $trunk_master]
            drive $buffer $gated
            add_leaves "${name}_part$half" [output_net $buffer] [lmap point $part {lindex $point 2}] $name
            incr half
        }
        incr head_index
        continue
    }
    set buffer [add_buffer "${name}_gate_buffer" $x $y $trunk_master]
    drive $buffer $gated
    if {$kind eq "lane"} {
        add_leaves $name [output_net $buffer] $iterms
    } else {
        add_gate_leaves $name [output_net $buffer] $iterms [lindex $gate 1]
    }
    incr head_index
}

# Remove the gates that the copies replace
foreach gate [concat $viterbi_gates $lane_gates] {
    set gated [[$gate findITerm GCLK] getNet]
    [$gate findITerm CLK] disconnect
    odb::dbInst_destroy $gate
    if {![llength [$gated getITerms]]} { odb::dbNet_destroy $gated }
}
puts "\[cts\] clk_core: $tap_count taps on $rib_count rib drivers and $spine_count spine drivers, $head_index heads\
 ([llength $lane_gates] lane gates copied $gate_copies times, [llength $viterbi_gates] Viterbi gates $gate_leaf_count times),\
 $leaf_count leaf buffers"

# Give clk_pkt a pin buffer and one tap at the middle of its sinks, with leaf buffers below
set pkt_net [[$block findBTerm clk_pkt] getNet]
set pkt_sinks [$pkt_net getITerms]
foreach iterm $pkt_sinks { $iterm disconnect }
set pin_box [[lindex [[$block findBTerm clk_pkt] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set pkt_pin_y [expr {[lindex $core_box 1] + 1.5 * $row_height}]
set pkt_pin_buffer [add_buffer clk_pkt_pin_buffer $pin_x $pkt_pin_y $trunk_master]
drive $pkt_pin_buffer $pkt_net
lassign [centre_of [sink_points $pkt_sinks]] pkt_tap_x pkt_tap_y
set pkt_feed [output_net $pkt_pin_buffer]

# Feed the tap through repeaters up the channel east of the output column, at most a rib driver's reach apart
# The output column's SRAMs block met4 between the clk_pkt pin and the middle of the sinks, so the feed runs round the
# column's east side. On release 1.7's first layout the pin buffer drove the tap alone over about 2,000 um and read
# 0.449 ns at the tap; with one repeater halfway the tap's own net, which also ran round the column, read 0.370 ns.
set pkt_channel_x [expr {([column_edge $output_boxes 2 max] + [lindex $core_box 2]) / 2}]
set pkt_path [expr {abs($pkt_channel_x - $pin_x) + abs($pkt_tap_y - $pkt_pin_y) + abs($pkt_channel_x - $pkt_tap_x)}]
set pkt_repeater ""
set pkt_repeaters [expr {int(ceil($pkt_path / $rib_reach)) - 1}]
for {set index 0} {$index < $pkt_repeaters} {incr index} {
    set along [expr {$pkt_path * ($index + 1) / ($pkt_repeaters + 1) - abs($pkt_channel_x - $pin_x)}]
    set y [expr {$pkt_pin_y + max(0.0, min($along, abs($pkt_tap_y - $pkt_pin_y)))}]
    set pkt_repeater [add_buffer clk_pkt_repeater_$index $pkt_channel_x $y $trunk_master]
    drive $pkt_repeater $pkt_feed
    set pkt_feed [output_net $pkt_repeater]
    puts [format {[cts] clk_pkt: repeater %d at %.1f, %.1f} $index $pkt_channel_x $y]
}
set pkt_tap [add_buffer clk_pkt_tap $pkt_tap_x $pkt_tap_y $trunk_master]
drive $pkt_tap $pkt_feed
set pkt_leaves [add_leaves clk_pkt [output_net $pkt_tap] $pkt_sinks]

# Drive clk_pkt's leaves through levels of buffers, each driving three at most, so that no net spans the output column
# With four, a level buffer's net to its buffers across the output column read 0.351 ns on release 1.5's netlist.
# The buffers of the first level are heads of the balance below, because a branch that reaches a far sink (the
# packet reset synchronizer stands 700 um south of the others) crosses more long nets, and each clkbuf_16 on a
# long net took 0.44 ns against 0.23 ns on a short one; unbalanced, clk_pkt's sinks spread over 0.62 ns.
set pkt_fanout 3
set level 0
while {[llength $pkt_leaves] > $pkt_fanout} {
    set nodes {}
    set index 0
    foreach group [split_points $pkt_leaves [expr {([llength $pkt_leaves] + $pkt_fanout - 1) / $pkt_fanout}]] {
        set buffer [add_buffer "clk_pkt_level${level}_$index" {*}[centre_of $group] $trunk_master]
        drive $buffer [output_net $pkt_tap]
        foreach node $group {
            [[lindex $node 2] findITerm A] disconnect
            drive [lindex $node 2] [output_net $buffer]
        }
        if {$level == 0} {
            dict set head_leaf_pins [$buffer getName] [lmap node $group {format %s/X [[lindex $node 2] getName]}]
            lappend head_inputs [list [$buffer getName] [$buffer findITerm A]]
        }
        lappend nodes [concat [centre_of $group] [list $buffer]]
        incr index
    }
    set pkt_leaves $nodes
    incr level
}

# Hang the top buffers east of the output column on the last repeater, which runs up that channel, so that the tap's
# net stays on the west and north of the column
if {$pkt_repeater ne ""} {
    foreach node $pkt_leaves {
        if {[lindex $node 0] > [column_edge $output_boxes 2 max]} {
            [[lindex $node 2] findITerm A] disconnect
            drive [lindex $node 2] $pkt_feed
            puts "\[cts\] clk_pkt: [[lindex $node 2] getName] hangs on [$pkt_repeater getName]"
        }
    }
}

# Connect the supplies of the new cells
global_connect
