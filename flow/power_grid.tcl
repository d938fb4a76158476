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
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] \
    -extend_to_boundary

# Lay a pair of met5 straps centred on the lower supply rails of each SRAM turned R270
# Their met4 rails run west to east there, parallel to the regular met5 straps, which therefore never
# cross them. The pair spans the whole core, so that it also meets the met4 straps.
set core_bottom [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst getOrient] ni {R90 R270}} continue
    set bottom [expr {([[$inst getBBox] yMin] - $core_bottom) / double($dbu)}]
    add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 1.8 -pitch 1000 -offset [expr {$bottom + 2.23}] \
        -number_of_straps 1 -starts_with GROUND -extend_to_boundary
    puts "\[power_grid\] met5 pair over the rails of [$inst getName]"
}
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM grid: vias from the met5 straps down to each SRAM's met4 supply rails
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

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
