# Floorplan and scan check

# Holds a routed DEF and the flow's settings to the floorplan and scan targets. Reads CHECK_DEF
# (default build/eco/niltava_demod.def) and exits 1 on the first group with a failure.
source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(ECO_DIR)/$design_top.def"}]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} {
    global failures group_start
    if {$failures == $group_start} { puts "pass: $text" }
    set group_start $failures
}
set group_start 0

# Read the layout
if {![file exists $def_file]} {
    puts "FAIL: not measured, no routed design at $def_file"
    exit 1
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $sram_masters {
    read_lef $lib_dir/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_x [expr {[$die xMax] / $dbu}]
set die_y [expr {[$die yMax] / $dbu}]
puts "check: $def_file, die $die_x x $die_y um"

# Outline and utilization
set ratio [expr {$die_x / $die_y}]
if {abs($ratio - 1.5) > 0.015} { fail "outline ratio $ratio, not 1.5:1" } else { pass "outline $die_x x $die_y um, ratio [format %.3f $ratio]" }

# Count the SRAMs and the placed cells with taps, without fill and decap, over the whole die
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![regexp {__(fill|decap)_} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *tapvpwrvgnd* [$master getName]]} { incr taps }
    }
}
set utilization [expr {($cell_area + $macro_area) / ($die_x * $die_y)}]
set low [expr {$target_utilization - 0.01}]
set high [expr {$target_utilization + 0.01}]
set counted [format {%d cells with %d taps, %.3f mm2, SRAMs %.3f mm2, die %.3f mm2} $cells $taps \
    [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$die_x * $die_y / 1e6}]]
if {$cells == 0 || $macro_area == 0.0} {
    fail "no placed cells or SRAMs counted"
} elseif {$utilization < $low || $utilization > $high} {
    fail [format {utilization %.1f%% outside %.0f%% to %.0f%% (%s)} [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}] $counted]
} else {
    pass [format {utilization %.1f%% (%s)} [expr {100 * $utilization}] $counted]
}

# Macro orientation: stager banks R270, all other SRAMs R0
if {[llength $macros] != 11} { fail "[llength $macros] SRAMs, not 11" }
foreach inst $macros {
    set name [$inst getName]
    set want [expr {[regexp {u_stager[./]u_bank_} $name] ? "R270" : "R0"}]
    if {[$inst getOrient] ne $want} { fail "$name is [$inst getOrient], not $want" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
}
pass "SRAM orientations checked"

# Keep-outs: channels between facing SRAMs and to the core edge
set core [$block getCoreArea]
set slack_um 0.5
foreach first $macros {
    set a [$first getBBox]
    foreach {side gap} [list west [expr {([$a xMin] - [$core xMin]) / $dbu}] east [expr {([$core xMax] - [$a xMax]) / $dbu}] \
                            south [expr {([$a yMin] - [$core yMin]) / $dbu}] north [expr {([$core yMax] - [$a yMax]) / $dbu}]] {
        if {$gap > $slack_um && $gap < $channel - $slack_um} { fail "[$first getName] is [format %.2f $gap] um from the core's $side edge" }
    }
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set b [$second getBBox]
        set x_gap [expr {(max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])) / $dbu}]
        set y_gap [expr {(max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])) / $dbu}]
        set gap [expr {max($x_gap, $y_gap)}]
        if {$gap < $channel - $slack_um} { fail "[$first getName] and [$second getName] are [format %.2f $gap] um apart" }
    }
}
set inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        if {[$box xMax] > [$m xMin] && [$box xMin] < [$m xMax] && [$box yMax] > [$m yMin] && [$box yMin] < [$m yMax]} { incr inside }
    }
}
if {$inside} { fail "$inside cells overlap an SRAM" }
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft == 0} { fail "no soft blockages in the channel mouths" }
pass "keep-outs: channels of $channel um, $soft soft blockages, no cell on an SRAM"

# Pin sides
proc side {bterm} {
    global dbu die_x die_y
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$x < 1} { return west }
    if {$x > $die_x - 1} { return east }
    if {$y < 1} { return south }
    if {$y > $die_y - 1} { return north }
    return inside
}
set pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match s_axis_* $name]} {
        set want west
    } elseif {[string match m_axis_* $name]} {
        set want east
    } else {
        set want south
    }
    if {![llength [$bterm getBPins]]} { fail "$name has no pin"; continue }
    set got [side $bterm]
    if {$got ne $want} { fail "$name is on the $got side, not $want" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met1 met2 met3 met4}} { fail "$name has a pin on $layer" }
            if {$name in {clk_core clk_pkt} && $layer ne "met4"} { fail "$name has a pin on $layer, not on the trunk's met4" }
        }
    }
    incr pins
}
set clock_core [[[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox] xMin]
if {abs($clock_core / $dbu - $die_x / 2) > 100} { fail "clk_core is not at the centre of the south edge" }
pass "sides and layers of $pins signal pins"

# Routing layers of the settings and the supply pins
if {$signal_layers ne "met1-met4"} { fail "signal layers are $signal_layers, not met1-met4" }
if {[lindex [split $clock_layers -] 1] ne "met5"} { fail "clock layers are $clock_layers, which do not reach met5" }
foreach supply {VPWR VGND} {
    set layers {}
    set bterm [$block findBTerm $supply]
    if {$bterm eq "NULL"} { fail "no supply pin $supply"; continue }
    set west 0
    set east 0
    set inside 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            if {[$box xMin] <= 0} { incr west }
            if {[$box xMax] >= [$die xMax]} { incr east }
            if {[$box xMin] > 0 && [$box xMax] < [$die xMax]} { incr inside }
        }
    }
    if {[lsort -unique $layers] ne "met5"} { fail "$supply pins on [lsort -unique $layers], not met5 alone" }
    if {!$west || !$east} { fail "$supply pins do not reach both the west and the east edge" }
    if {$inside} { fail "$supply has $inside pins inside the die" }
}
pass "routing layers: signals $signal_layers, clocks $clock_layers, supply pins on met5 at both edges (wires on met5: checks/met5_use.tcl)"

# Scan chains
proc clock_root {iterm} {
    for {set level 0} {$level < 32} {incr level} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clkbuf|clkinv|buf|inv|bufinv|bufbuf|clkdlybuf4s\d+|dlygate4sd\d+)_[0-9]+$} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Follow a net through buffers, inverters and delay cells to the next scan input or scan_out port
proc next_links {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {[regexp {__(clkbuf|clkinv|buf|inv|bufinv|bufbuf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}

set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} { incr scan_flops }
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]} { incr plain_flops }
}
if {$plain_flops} { fail "$plain_flops flops have no scan" }
set on_chains 0
for {set chain 0} {$chain < 8} {incr chain} {
    set want [expr {$chain < 7 ? "clk_core" : "clk_pkt"}]
    set links [next_links [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set last ""
    set wrong 0
    while {1} {
        if {[llength $links] != 1} { fail "chain $chain forks or breaks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"; break }
        set link [lindex $links 0]
        if {[string match scan_out* $link]} {
            if {$link ne "scan_out\[$chain\]"} { fail "chain $chain ends at $link" }
            break
        }
        incr length
        if {$length > $scan_flops} { fail "chain $chain loops"; break }
        if {[clock_root [$link findITerm CLK]] ne $want} { incr wrong }
        set last $link
        set links [next_links [[$link findITerm Q] getNet]]
    }
    if {$wrong} { fail "chain $chain has $wrong flops not on $want" }
    if {$last ne "" && [string match *_sync_meta* [$last getName]]} { fail "chain $chain ends on a synchroniser's first stage [$last getName]" }
    puts "check: chain $chain, $length flops on $want"
    incr on_chains $length
}
if {$on_chains != $scan_flops} { fail "$on_chains flops on chains, $scan_flops scan flops in the design" }
pass "8 scan chains hold all $scan_flops scan flops"

if {$failures} {
    puts "floorplan and scan check: FAIL ($failures failures)"
    exit 1
}
puts "floorplan and scan check: PASS"
