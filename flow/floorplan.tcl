# Floorplan

source flow/settings.tcl
set out_dir $::env(FLOORPLAN_DIR)
file mkdir $out_dir

# Read the technology, cells, SRAMs and netlist
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $sram_masters {
    read_lef $lib_dir/$macro.lef
}
source flow/read_design.tcl
read_verilog $::env(SYNTH_DIR)/$design_top.v
link_design $design_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cell and SRAM area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set needed_area [expr {($macro_area + $cell_area) / $target_utilization}]
set needed_width [expr {sqrt(1.5 * $needed_area)}]
puts [format {[floorplan] cells %.3f mm2, SRAMs %.3f mm2, outline for %.0f%%: %.0f x %.0f um} \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {100 * $target_utilization}] $needed_width [expr {$needed_width / 1.5}]]
puts [format {[floorplan] outline %.0f x %.0f um, utilization %.1f%%} $die_width $die_height \
    [expr {100.0 * ($macro_area + $cell_area) / ($die_width * $die_height)}]]

# Make the die, rows and tracks
set core_box [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site unithd
make_tracks
source flow/read_constraints.tcl

# Find the SRAMs by master and instance name
set stager {}
set context {}
set survivor {}
set reorder {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {u_stager[./]u_bank_(\d+)[./]u_macro$} $name -> index] && $master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend stager [list $index $inst]
    } elseif {[regexp {u_context_bank_(\d+)[./]u_macro$} $name -> index] && $master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        lappend context [list $index $inst]
    } elseif {[regexp {u_survivor_bank_(\d+)[./]u_macro$} $name -> index] && $master eq "sky130_sram_1kbyte_1rw1r_8x1024_8"} {
        lappend survivor [list $index $inst]
    } elseif {[regexp {u_output[./]u_buffer[./]u_macro$} $name] && $master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        lappend reorder [list 0 $inst]
    }
}
set stager [lsort -integer -index 0 $stager]
set context [lsort -integer -index 0 $context]
set survivor [lsort -integer -index 0 $survivor]
puts "\[floorplan\] SRAMs found: [llength $stager] stager, [llength $context] context, [llength $survivor] survivor, [llength $reorder] reorder"
if {[llength $stager] != 2 || [llength $context] != 4 || [llength $survivor] != 4 || [llength $reorder] != 1} {
    error "floorplan: the netlist does not hold the 11 SRAMs under their instance names"
}

# Macro sizes in um
proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size [lindex $stager 0 1]] bank_width bank_height
lassign [master_size [lindex $survivor 0 1]] survivor_width survivor_height
lassign [master_size [lindex $reorder 0 1]] reorder_width reorder_height

# Snap a coordinate to the manufacturing grid
proc grid {value} {
    expr {round($value / 0.005) * 0.005}
}

# Input column: stager banks turned R270, port 0 data to the west pins and port 1 data to the lanes in the east
# Their supply rings then run east to west on met4, so the met5 straps of the power grid are laid over
# the lower rails (see the power grid stage), and the banks sit where no regular strap comes too near.
set stager_x [expr {$core_margin_x + $edge_strip}]
set stack [expr {2 * $bank_width + $channel}]
set stager_y [expr {($die_height - $stack) / 2}]
set strap_start [expr {$core_margin_y + $met5_pitch / 4}]
proc strap_clear {y} {
    global strap_start met5_pitch met5_width
    for {set strap $strap_start} {$strap < $y + 20} {set strap [expr {$strap + $met5_pitch / 2}]} {
        if {$strap + $met5_width / 2 > $y - 1.6 && $strap - $met5_width / 2 < $y + 8.1} { return 0 }
    }
    return 1
}
while {![strap_clear $stager_y] || ![strap_clear [expr {$stager_y + $bank_width + $channel}]]} {
    set stager_y [expr {$stager_y + 0.5}]
}
foreach entry $stager {
    lassign $entry index inst
    set y [grid [expr {$stager_y + $index * ($bank_width + $channel)}]]
    place_macro -macro_name [$inst getName] -location [list [grid $stager_x] $y] -orientation R270
}

# Context column: four banks stacked with 80 um channels
set context_x [expr {$stager_x + $bank_height + $channel}]
set stack [expr {4 * $bank_height + 5 * $channel}]
set context_y [expr {($die_height - $stack) / 2 + $channel}]
foreach entry $context {
    lassign $entry index inst
    set y [grid [expr {$context_y + $index * ($bank_height + $channel)}]]
    place_macro -macro_name [$inst getName] -location [list [grid $context_x] $y] -orientation R0
}

# Output column: survivor bank 3 below the reorder buffer, beside the east strip
# Keep a micron in hand for the snapping of place_macro
set output_x [expr {$die_width - $core_margin_x - $edge_strip - $reorder_width - 1.0}]
set stack [expr {$survivor_height + $reorder_height + 4 * $channel}]
set output_y [expr {($die_height - $stack) / 2 + $channel}]
set last_survivor [lindex $survivor end 1]
place_macro -macro_name [$last_survivor getName] -location [list [grid $output_x] [grid $output_y]] -orientation R0
set reorder_y [expr {$output_y + $survivor_height + $channel}]
place_macro -macro_name [[lindex $reorder 0 1] getName] -location [list [grid $output_x] [grid $reorder_y]] -orientation R0

# Survivor column: banks 0 to 2 stacked, with a wider channel towards the output column
set survivor_x [expr {$output_x - 1.5 * $channel - $survivor_width}]
set stack [expr {3 * $survivor_height + 4 * $channel}]
set survivor_y [expr {($die_height - $stack) / 2 + $channel}]
foreach entry [lrange $survivor 0 end-1] {
    lassign $entry index inst
    set y [grid [expr {$survivor_y + $index * ($survivor_height + $channel)}]]
    place_macro -macro_name [$inst getName] -location [list [grid $survivor_x] $y] -orientation R0
}

# Fix every SRAM and report where it lies
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    lappend macros $inst
    set box [$inst getBBox]
    puts [format {[floorplan] %-32s %-4s %8.2f %8.2f %8.2f %8.2f} [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Block the mouths of the channels between facing SRAMs, and thin out the cells inside them
# The placer fills these channels with logic and global routing then overflows there. The mouths get soft
# blockages, which repair and the detailed placer can still use, and the rest of each channel a partial
# blockage that leaves room for the read capture registers beside the pins but keeps most of it for wires.
set mouths {}
set depth [expr {round($mouth_depth * $dbu)}]
set widest [expr {round(1.6 * $channel * $dbu)}]
set channels {}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set x_low [expr {max([$a xMin], [$b xMin])}]
        set x_high [expr {min([$a xMax], [$b xMax])}]
        set y_low [expr {max([$a yMin], [$b yMin])}]
        set y_high [expr {min([$a yMax], [$b yMax])}]
        if {$x_high > $x_low && $y_low > $y_high && $y_low - $y_high <= $widest} {
            lappend mouths [list $x_low $y_high [expr {$x_low + $depth}] $y_low] [list [expr {$x_high - $depth}] $y_high $x_high $y_low]
            lappend channels [list [expr {$x_low + $depth}] $y_high [expr {$x_high - $depth}] $y_low]
        } elseif {$y_high > $y_low && $x_low > $x_high && $x_low - $x_high <= $widest} {
            lappend mouths [list $x_high $y_low $x_low [expr {$y_low + $depth}]] [list $x_high [expr {$y_high - $depth}] $x_low $y_high]
            lappend channels [list $x_high [expr {$y_low + $depth}] $x_low [expr {$y_high - $depth}]]
        }
    }
}
foreach box $mouths {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setSoft
}
foreach box $channels {
    set blockage [odb::dbBlockage_create $block {*}$box]
    $blockage setMaxDensity $channel_density
}
puts "\[floorplan\] [llength $mouths] soft blockages in channel mouths, [llength $channels] channels held to $channel_density% of cells"

# Cut rows around the SRAMs and place taps
# The SRAMs sit flush with the core edge or a channel apart, so no row piece beside one is under 14 um high,
# which would get no tap.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by port name
# West: the channelizer stream, centred on the input column
set west [lsort -dictionary [lmap port [get_ports s_axis_*] {get_full_name $port}]]
set pitch 10.0
set y [expr {$die_height / 2 - $pitch * ([llength $west] - 1) / 2}]
foreach name $west {
    place_pin -pin_name $name -layer met3 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# East: the packet engine stream, centred on the reorder buffer
set east [lsort -dictionary [lmap port [get_ports m_axis_*] {get_full_name $port}]]
set y [expr {$reorder_y + $reorder_height / 2 - $pitch * ([llength $east] - 1) / 2}]
foreach name $east {
    place_pin -pin_name $name -layer met3 -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
}

# South: clk_core at the centre, clk_pkt below the output column, resets and test controls beside them
set output_centre [expr {($output_x + $die_width) / 2}]
set centre [expr {$die_width / 2}]
set south [list \
    clk_core $centre \
    rst_core_n [expr {$centre - 40}] \
    test_mode [expr {$centre + 40}] \
    scan_en [expr {$centre + 80}] \
    clk_pkt $output_centre \
    rst_pkt_n [expr {$output_centre - 40}]]

# South: one pair of scan pins a chain, chains 0 to 6 spread under the core columns, chain 7 under the output column
for {set chain 0} {$chain < 7} {incr chain} {
    set x [expr {300.0 + $chain * 340.0}]
    lappend south "scan_in\[$chain\]" $x "scan_out\[$chain\]" [expr {$x + 20}]
}
lappend south {scan_in[7]} [expr {$output_centre + 60}] {scan_out[7]} [expr {$output_centre + 80}]
# Put the clock pins on met4, the trunk's vertical layer, and the other south pins on met2
foreach {name x} $south {
    set layer [expr {$name in {clk_core clk_pkt} ? "met4" : "met2"}]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
}
set unplaced 0
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { incr unplaced }
}
puts "\[floorplan\] pins: [llength $west] west, [llength $east] east, [expr {[llength $south] / 2}] south, $unplaced unplaced"
if {$unplaced} { error "floorplan: $unplaced ports have no pin" }

# Save the floorplan
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
puts "\[floorplan\] wrote $out_dir/floorplan.odb"
