# Metal ECO site picture, shapes

# Runs inside openroad and writes every met4 and met5 shape in the window SITE_WINDOW (x1 y1 x2 y2 in um) of the
# layout PICTURE_DEF, one box a line in um, for eco/site_picture.py to draw. The nets named in SITE_NETS are marked.
source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set out_file $::env(PICTURE_BOXES)
set marked $::env(SITE_NETS)
lassign $::env(SITE_WINDOW) window_x0 window_y0 window_x1 window_y1
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $sram_masters {
    read_lef $lib_dir/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set handle [open $out_file w]
puts $handle [format {window %.2f %.2f %.2f %.2f} $window_x0 $window_y0 $window_x1 $window_y1]
proc write_box {kind layer box} {
    global handle dbu window_x0 window_y0 window_x1 window_y1
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    if {$x1 < $window_x0 || $x0 > $window_x1 || $y1 < $window_y0 || $y0 > $window_y1} return
    puts $handle [format {%s_%s %.3f %.3f %.3f %.3f} $kind $layer $x0 $y0 $x1 $y1]
}

# Write the supply straps and their via arrays on met4 and met5
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set shapes {}
                $box getViaBoxes shapes
                foreach shape $shapes {
                    set layer [[$shape getTechLayer] getName]
                    if {$layer in {met4 met5}} { write_box supply $layer $shape }
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {met4 met5}} { write_box supply $layer $box }
        }
    }
}

# Write the wires of the other nets, the trunk and the marked nets, via pads included
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set kind signal
    if {[$net getNonDefaultRule] ne "NULL"} { set kind trunk }
    if {[$net getName] in $marked} { set kind marked }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                lassign [$box getViaXY] via_x via_y
                foreach via_box [$via getBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer ni {met4 met5}} continue
                    set moved [odb::Rect]
                    $moved init [expr {[$via_box xMin] + $via_x}] [expr {[$via_box yMin] + $via_y}] \
                        [expr {[$via_box xMax] + $via_x}] [expr {[$via_box yMax] + $via_y}]
                    write_box $kind $layer $moved
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer in {met4 met5}} { write_box $kind $layer $box }
        }
    }
}
close $handle
puts "\[picture\] shapes of the window $::env(SITE_WINDOW) written to $out_file"
