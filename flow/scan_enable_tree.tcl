# Scan enable tree

# Sourced by the placement stage after global placement, which leaves the net of scan_en alone.
# scan_en reaches every flop, clock gate and chip select, so it gets a tree of its own, built level by
# level from the pins up: each level gathers the loads of one tile of a grid behind a buffer at their
# centre, and the tiles grow from 60 um at the leaves to a quarter of the die below the port.
# The tree is kept out of timing repair afterwards, which would otherwise string inverters on it.
set tree_block [ord::get_db_block]
set tree_dbu [$tree_block getDbUnitsPerMicron]
set scan_root [[$tree_block findBTerm scan_en] getNet]
set die [$tree_block getDieArea]
set quarter [expr {max([$die dx], [$die dy]) / 2.0 / $tree_dbu + 1.0}]
set levels [list 60.0 sky130_fd_sc_hd__buf_4 240.0 sky130_fd_sc_hd__buf_8 720.0 sky130_fd_sc_hd__buf_12 $quarter sky130_fd_sc_hd__buf_16]

# Start from the input pins on the net of scan_en
set nodes {}
foreach iterm [$scan_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend nodes [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set sinks [llength $nodes]

# Gather each tile's loads behind a buffer at their centre, level by level
set level 0
set counts {}
foreach {tile_um master_name} $levels {
    set tile [expr {round($tile_um * $tree_dbu)}]
    set master [[ord::get_db] findMaster $master_name]
    set tiles [dict create]
    foreach node $nodes {
        lassign $node iterm x y
        dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $node
    }
    set next {}
    dict for {key members} $tiles {
        set x [expr {round([tcl::mathop::+ {*}[lmap node $members {lindex $node 1}]] / double([llength $members]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap node $members {lindex $node 2}]] / double([llength $members]))}]
        set name "scan_en_tree_${level}_[join $key _]"
        set inst [odb::dbInst_create $tree_block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set output [odb::dbNet_create $tree_block "${name}_net"]
        [$inst findITerm X] connect $output
        foreach node $members {
            set iterm [lindex $node 0]
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $output
        }
        lappend next [list [$inst findITerm A] $x $y]
    }
    lappend counts [llength $next]
    set nodes $next
    incr level
}

# Drive the top buffers from a buffer at the port
# With the top buffers on the port's net, repair put a buffer 612 um from the pin, and the port carried 113 fF of
# wire, which the hand-off timing model can only hold as a pin capacitance. Repair may not shrink this buffer.
set port_box [[lindex [[$tree_block findBTerm scan_en] getBPins] 0] getBBox]
set core [$tree_block getCoreArea]
set port_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $tree_dbu)}]
set port_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $tree_dbu)}]
set port_buffer [odb::dbInst_create $tree_block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] scan_en_tree_port]
$port_buffer setLocation $port_x $port_y
$port_buffer setPlacementStatus PLACED
set port_net [odb::dbNet_create $tree_block scan_en_tree_port_net]
[$port_buffer findITerm X] connect $port_net
foreach node $nodes {
    [lindex $node 0] connect $port_net
}
[$port_buffer findITerm A] connect $scan_root
$port_buffer setDoNotTouch 1
lappend counts 1
puts "\[place\] scan_en tree: $sinks pins, buffers by level from the leaves: [join $counts {, }]"
