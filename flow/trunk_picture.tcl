# Clock trunk picture, shapes

# Runs inside openroad and writes the die, the SRAMs, the met4 and met5 straps and every met4 and met5 piece of the
# trunk nets, one box a line in um, for flow/trunk_picture.py to draw.
source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set out_file $::env(PICTURE_BOXES)
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $sram_masters {
    read_lef $lib_dir/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $out_file w]
proc write_box {kind box} {
    global handle dbu
    puts $handle [format {%s %.2f %.2f %.2f %.2f} $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Write the die and the SRAMs
write_box die [$block getDieArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { write_box sram [$inst getBBox] }
}

# Write the supply straps on met4 and met5
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {met4 met5}} { write_box strap_$layer $box }
        }
    }
}

# Write the trunk pieces on met4 and met5
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set count 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
    incr count
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in {met4 met5}} { write_box trunk_$layer $box }
        }
    }
}
close $handle
puts "\[picture\] $count trunk nets written to $out_file"
