# Clock trunk check

# Runs inside openroad. A trunk net is a clock net that drives another clock-tree cell, so the trunk
# runs from the clock ports down to the last buffers that branch, and the leaf nets below them are left out.
set trunk_layers {met4 met5}
set clock_ports [expr {[info exists ::env(CHECK_CLOCKS)] ? $::env(CHECK_CLOCKS) : {clk_core clk_pkt}}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set preroute [expr {[info exists ::env(CHECK_PREROUTE)] && $::env(CHECK_PREROUTE) eq "1"}]

proc fail {text} {
    puts "clock_trunks: $text"
    puts "FAIL: clock trunks not measured"
    exit 1
}

# Read the layout, DEF with the views or an OpenROAD database
if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} { fail "CHECK_DB is not set" }
set db_file $::env(CHECK_DB)
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
if {![file exists $db_file]} { fail "no database at $db_file" }
if {[file extension $db_file] eq ".def"} {
    read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $kit/lef/sky130_fd_sc_hd.lef
    foreach lef [lsort [glob -nocomplain $lib_dir/sky130_sram_*.lef]] { read_lef $lef }
    read_def $db_file
} else {
    read_db $db_file
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "clock_trunks: $db_file"

# Find the least width and spacing of the trunk layers
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { fail "no layer $name" }
    dict set least_width $name [$layer getWidth]
    dict set least_spacing $name [$layer getSpacing]
    puts [format {clock_trunks: %s: least width %.3f um, spacing %.3f um, the trunk rule asks for twice that} $name \
        [expr {[$layer getWidth] / $dbu}] [expr {[$layer getSpacing] / $dbu}]]
}

# Walk the clock network from the ports and keep the nets that drive clock-tree cells
proc tree_cell {master} {
    if {[$master isBlock]} { return 0 }
    regexp {__(clkbuf|buf|bufbuf|clkinv|inv|bufinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s|sdlclkp|dlclkp|mux2i?|mux4)_} \
        [$master getName]
}
set trunks {}
set leaves 0
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![tree_cell [$inst getMaster]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        if {[llength $next]} {
            lappend trunks [list $port $net]
            lappend queue {*}$next
        } else {
            incr leaves
        }
    }
}
puts "clock_trunks: [llength $trunks] trunk nets, $leaves leaf nets left out"
if {![llength $trunks]} { fail "no trunk nets" }

# Check each trunk net's non-default rule
set rule_faults 0
set rules [dict create]
foreach entry $trunks {
    lassign $entry port net
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        if {$rule_faults < 10} { puts "clock_trunks: [$net getName] has no non-default rule" }
        incr rule_faults
        continue
    }
    dict incr rules [$rule getName]
    foreach name $trunk_layers {
        set layer_rule [$rule getLayerRule [$tech findLayer $name]]
        if {$layer_rule eq "NULL"} {
            if {$rule_faults < 10} { puts "clock_trunks: rule [$rule getName] of [$net getName] has no $name width" }
            incr rule_faults
            continue
        }
        set width [$layer_rule getWidth]
        set spacing [$layer_rule getSpacing]
        if {$width < 2 * [dict get $least_width $name] || $spacing < 2 * [dict get $least_spacing $name]} {
            if {$rule_faults < 10} {
                puts [format {clock_trunks: rule %s of %s: %s width %.3f um, spacing %.3f um} [$rule getName] [$net getName] \
                    $name [expr {$width / $dbu}] [expr {$spacing / $dbu}]]
            }
            incr rule_faults
        }
    }
}
dict for {name count} $rules {
    puts "clock_trunks: rule $name on $count trunk nets"
}
puts "clock_trunks: $rule_faults rule faults on [llength $trunks] trunk nets"

# Check the layers that the router may give clock nets
# A DEF carries no layer range, so the flow's setting stands in for it there.
set lowest [$block getMinLayerForClock]
set highest [$block getMaxLayerForClock]
if {$lowest > 0 && $highest > 0} {
    set allowed {}
    for {set level $lowest} {$level <= $highest} {incr level} {
        lappend allowed [[$tech findRoutingLayer $level] getName]
    }
    set source database
} else {
    set settings [open flow/settings.tcl]
    set found [regexp -line {^\s*set\s+clock_layers\s+(\w+)-(\w+)} [read $settings] -> bottom top]
    close $settings
    if {!$found} { fail "no clock layer range in the database or in the flow's settings" }
    set allowed {}
    set inside 0
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} continue
        if {[$layer getName] eq $bottom} { set inside 1 }
        if {$inside} { lappend allowed [$layer getName] }
        if {[$layer getName] eq $top} { set inside 0 }
    }
    set source "flow settings"
}
set layer_faults 0
foreach name $trunk_layers {
    if {$name ni $allowed} {
        puts "clock_trunks: the router may not use $name for clock nets"
        incr layer_faults
    }
}
set lower [lmap name $allowed {expr {$name in $trunk_layers ? [continue] : $name}}]
puts "clock_trunks: router layers for clock nets ($source): [join $allowed {, }]"

# Measure every routed piece of each trunk net against the rule
# A piece on met4 or met5 must be at least twice the least width. A piece below met4 is pin access when it lies
# within access_reach um of a pin of its net, where the router has to leave the trunk layers to reach the pin's
# own layer; any other piece below met4 is a fault.
set access_reach 10.0
proc add_length {table_name layer length} {
    upvar $table_name table
    if {![dict exists $table $layer]} { dict set table $layer 0.0 }
    dict set table $layer [expr {[dict get $table $layer] + $length}]
}
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}
proc near_pin {box boxes reach} {
    foreach pin $boxes {
        lassign $pin x0 y0 x1 y1
        set dx [expr {max(0, max($x0 - [$box xMax], [$box xMin] - $x1))}]
        set dy [expr {max(0, max($y0 - [$box yMax], [$box yMin] - $y1))}]
        if {$dx <= $reach && $dy <= $reach} { return 1 }
    }
    return 0
}
set routed 0
set wire_faults 0
set pieces 0
set access_pieces 0
set lengths [dict create]
set report $check_dir/clock_trunks.rpt
file mkdir $check_dir
set handle [open $report w]
puts $handle "# Every piece of every trunk net: met4 and met5 at twice the least width, below met4 only within"
puts $handle "# $access_reach um of a pin of the net (pin access)"
puts $handle [format {%-8s %-6s %9s %10s  %-7s %s} clock layer "width um" "length um" verdict net]
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach entry $trunks {
    lassign $entry port net
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set boxes [pin_boxes $net]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            set width [expr {min($dx, $dy) / $dbu}]
            set length [expr {max($dx, $dy) / $dbu}]
            add_length lengths $layer $length
            incr pieces
            if {$layer in $trunk_layers} {
                set verdict [expr {$width * $dbu < 2 * [dict get $least_width $layer] ? "FAULT" : "rule"}]
            } elseif {[near_pin $box $boxes [expr {$access_reach * $dbu}]]} {
                set verdict access
                incr access_pieces
            } else {
                set verdict FAULT
            }
            if {$verdict eq "FAULT"} {
                if {$wire_faults < 10} { puts [format {clock_trunks: %s: %.3f um wide, %.1f um long on %s} [$net getName] $width $length $layer] }
                incr wire_faults
            }
            puts $handle [format {%-8s %-6s %9.3f %10.2f  %-7s %s} $port $layer $width $length $verdict [$net getName]]
        }
    }
}
close $handle

# Sum up
if {$routed} {
    dict for {layer length} $lengths {
        puts [format {clock_trunks: %.0f um of trunk wire on %s} $length $layer]
    }
    puts "clock_trunks: $routed of [llength $trunks] trunk nets routed, $pieces pieces, $access_pieces of them pin access below met4, $wire_faults faults (every piece in $report)"
}
set faults [expr {$rule_faults + $layer_faults + $wire_faults}]
if {$faults} {
    puts "FAIL: clock trunks, $rule_faults rule faults, $layer_faults layer faults, $wire_faults wire faults"
    exit 1
}
if {$routed < [llength $trunks]} {
    if {$routed == 0 && $preroute} {
        puts "clock_trunks: not routed, so only the rules and the router's layers were checked, not the wires"
        if {[llength $lower]} { puts "clock_trunks: the router may also put trunk wires on [join $lower {, }]" }
        puts "PASS: clock trunk rules before routing (wires not measured)"
        exit 0
    }
    puts "FAIL: clock trunks, [expr {[llength $trunks] - $routed}] of [llength $trunks] trunk nets not routed"
    exit 1
}
puts "PASS: clock trunks on [join $trunk_layers { and }] at twice the least width, under a rule of twice the least spacing"
