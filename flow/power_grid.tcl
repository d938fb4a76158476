# Power grid

source flow/settings.tcl
set out_dir $::env(GRID_DIR)
file mkdir $out_dir
read_db $::env(FLOORPLAN_DIR)/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join every supply pin to VPWR and VGND
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Core grid: met1 rails, met4 straps north to south, met5 straps west to east
# The met5 straps run out to the west and east edges, where they are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with GROUND
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]

# Place the met5 straps every half pitch, alternating VGND and VPWR, with none within rib_corridor um of a rib line
# A strap beside a rib left its trunk no full-width met5 track at the taps, so the router tapered the trunk there.
source flow/trunk_lines.tcl
set ribs [rib_heights]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set met5 [[ord::get_db_tech] findLayer met5]
set clear_centre [expr {$rib_corridor + 2 * [$met5 getSpacing] / double($dbu) + $met5_width / 2}]
set index 0
for {set regular [expr {$core_bottom + $met5_pitch / 4}]} {$regular < $core_top - $met5_width} {set regular [expr {$regular + $met5_pitch / 2}]} {
    set y $regular
    foreach rib $ribs {
        if {abs($y - $rib) < $clear_centre} {
            set y [expr {$rib + ($y < $rib ? -$clear_centre : $clear_centre)}]
        }
    }
    add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$y - $core_bottom}] \
        -number_of_straps 1 -nets [expr {$index % 2 ? "VPWR" : "VGND"}] -extend_to_boundary
    incr index
}
puts [format {[power_grid] %d met5 straps, ribs at y %s} $index [join [lmap rib $ribs {format %.1f $rib}] {, }]]

# Lay a pair of met5 straps centred on the lower supply rails of each SRAM turned R270
# Their met4 rails run west to east there, parallel to the regular met5 straps, which therefore never
# cross them. The pair spans the whole core, so that it also meets the met4 straps.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
    set bottom [expr {[[$inst getBBox] yMin] / double($dbu) - $core_bottom}]
    add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 1.8 -pitch 1000 -offset [expr {$bottom + 2.23}] \
        -number_of_straps 1 -starts_with GROUND -extend_to_boundary
    puts "\[power_grid\] met5 pair over the rails of [$inst getName]"
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid: vias from the met5 straps down to each SRAM's met4 supply rails
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Build the grids with each rib's corridor blocked on met5
# The met4 straps in a channel between two stacked SRAMs end at the SRAMs, and pdngen gives a channel a short met5
# strap of each net that no strap crosses. It lays that strap along the channel's middle, where a rib runs, unless
# the middle is blocked, and then beside the blockage.
set corridors {}
foreach rib $ribs {
    lappend corridors [odb::dbObstruction_create $block $met5 [$core xMin] [expr {round(($rib - $rib_corridor) * $dbu)}] \
        [$core xMax] [expr {round(($rib + $rib_corridor) * $dbu)}]]
}
pdngen
foreach corridor $corridors {
    odb::dbObstruction_destroy $corridor
}

# Bridge the ends of same-net met5 pieces that stop closer than the met5 spacing
# pdngen lays the short straps of two channels that meet end to end at slightly different heights, as between the
# stager banks and the context banks at the middle rib, and their ends then stand too close.
set spacing [$met5 getSpacing]
set bridges 0
foreach supply {VPWR VGND} {
    set pieces {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
        }
    }
    for {set first 0} {$first < [llength $pieces]} {incr first} {
        lassign [lindex $pieces $first] ax0 ay0 ax1 ay1 swire
        for {set second [expr {$first + 1}]} {$second < [llength $pieces]} {incr second} {
            lassign [lindex $pieces $second] bx0 by0 bx1 by1
            set dx [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
            set dy [expr {max($ay0, $by0) - min($ay1, $by1)}]
            if {($dx <= 0 && $dy <= 0) || hypot(max($dx, 0), max($dy, 0)) >= $spacing} continue
            if {$dx >= 0} {
                set box [list [expr {min($ax1, $bx1) - $spacing}] [expr {min($ay0, $by0)}] \
                    [expr {max($ax0, $bx0) + $spacing}] [expr {max($ay1, $by1)}]]
            } else {
                set box [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
            }
            odb::dbSBox_create $swire $met5 {*}$box STRIPE
            puts [format {[power_grid] %s met5 bridge from (%.2f, %.2f) to (%.2f, %.2f)} $supply \
                {*}[lmap value $box {expr {$value / double($dbu)}}]]
            incr bridges
        }
    }
}
puts "\[power_grid\] $bridges met5 bridges"

# Check that no met5 shape of the grid lies within the corridor of a rib
set crowded 0
foreach supply {VPWR VGND} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set bottom [expr {[$box yMin] / double($dbu)}]
            set top [expr {[$box yMax] / double($dbu)}]
            foreach rib $ribs {
                if {$bottom < $rib + $rib_corridor && $top > $rib - $rib_corridor} {
                    puts [format {[power_grid] %s met5 from y %.2f to %.2f, x %.1f to %.1f, lies in the corridor of the rib at y %.2f} \
                        $supply $bottom $top [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $rib]
                    incr crowded
                }
            }
        }
    }
}
if {$crowded} { error "power grid: $crowded met5 shapes inside the ribs' corridors" }
puts "\[power_grid\] no met5 shape within $rib_corridor um of a rib"

# Keep the supply pins at the west and east edges only
# pdngen makes a pin of every met5 shape, short pieces between the SRAMs too, so each supply pin is made
# anew from the shapes that touch an edge.
set die [$block getDieArea]
set dropped 0
foreach supply {VPWR VGND} {
    set bterm [$block findBTerm $supply]
    set kept {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
                lappend kept [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                incr dropped
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
        odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
}
puts "\[power_grid\] $dropped supply pin shapes inside the die dropped"

# Check that every supply pin of cells and SRAMs reaches the grid
check_power_grid -net VPWR
check_power_grid -net VGND
puts "\[power_grid\] VPWR and VGND checked"

write_db $out_dir/power_grid.odb
write_def $out_dir/power_grid.def
puts "\[power_grid\] wrote $out_dir/power_grid.odb"
