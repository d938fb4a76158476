# Scan chain stitching by location

# Sourced by the placement stage after global placement. Chains 0 to 6 take the clk_core flops in
# seven strips from west to east, chain 7 the clk_pkt flops. Each chain runs north through the west half
# of its strip and back south through the east half, so that both its pins lie on the south edge.
set scan_block [ord::get_db_block]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set band_height [expr {round(40.0 * $scan_dbu)}]

# Trace a clock pin back through buffers, inverters and clock gates to its port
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
        if {[string match *sdlclkp* $master] || [string match *dlclkp* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {__(clkbuf|clkinv|buf|inv|bufinv|bufbuf)_[0-9]+$} $master]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Sort flops into a serpentine through bands of rows, northwards or southwards
proc serpentine {flops band_height northwards} {
    set bands [dict create]
    foreach flop $flops {
        lassign $flop name x y
        dict lappend bands [expr {$y / $band_height}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$northwards} { set keys [lreverse $keys] }
    set order {}
    set eastwards 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $bands $key]]
        if {!$eastwards} { set row [lreverse $row] }
        lappend order {*}$row
        set eastwards [expr {!$eastwards}]
    }
    return $order
}

# Collect the scan flops with their clock and place
set by_clock [dict create clk_core {} clk_pkt {}]
set falling {}
set partner [dict create]
set unclocked 0
foreach inst [$scan_block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} $master]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { set root [clock_root [$inst findITerm CLK_N]] }
    if {![dict exists $by_clock $root]} { incr unclocked; continue }
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[string match *sdfrtn* $master] || [string match *CLK_N* [lmap t [$inst getITerms] {[$t getMTerm] getName}]]} {
        lappend falling $name
    }
    dict lappend by_clock $root [list $name $x $y]
}
if {$unclocked} { error "scan_stitch: $unclocked scan flops reach neither clk_core nor clk_pkt" }

# Keep each synchroniser's first stage just ahead of its second, so that no chain ends on it
# and the first stage drives nothing but the second.
foreach clock {clk_core clk_pkt} {
    set names [lmap flop [dict get $by_clock $clock] {lindex $flop 0}]
    foreach name $names {
        if {![string match *_sync_meta* $name]} continue
        set second [string map {_sync_meta _sync_out} $name]
        if {$second in $names} { dict set partner $name $second }
    }
}
set seconds [dict values $partner]

# Split clk_core into seven strips of equal count by x
set core_flops [lsort -integer -index 1 [dict get $by_clock clk_core]]
set core_flops [lmap flop $core_flops {expr {[lindex $flop 0] in $seconds ? [continue] : $flop}}]
set groups {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
    lappend groups [lrange $core_flops [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend groups [lmap flop [dict get $by_clock clk_pkt] {expr {[lindex $flop 0] in $seconds ? [continue] : $flop}}]

# Order and stitch each chain
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set group [lsort -integer -index 1 [lindex $groups $chain]]
    set half [expr {[llength $group] / 2}]
    set order [concat [serpentine [lrange $group 0 [expr {$half - 1}]] $band_height 1] \
                      [serpentine [lrange $group $half end] $band_height 0]]
    set names {}
    foreach flop $order {
        set name [lindex $flop 0]
        lappend names $name
        if {[dict exists $partner $name]} { lappend names [dict get $partner $name] }
    }

    # Falling-edge flops go first, so that no bit moves twice in one shift cycle
    set early [lmap name $names {expr {$name in $falling ? $name : [continue]}}]
    set late [lmap name $names {expr {$name in $falling ? [continue] : $name}}]
    set names [concat $early $late]

    set previous [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $names {
        set inst [$scan_block findInst $name]
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        set previous [$q getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $scan_block "scan_chain${chain}_$stitched"]
            $q connect $previous
        }
        incr stitched
    }

    # Hand the last flop's output to scan_out in place of the tie-off
    set port [$scan_block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $previous
    if {[string match *_sync_meta* [lindex $names end]]} { error "scan_stitch: chain $chain ends on [lindex $names end]" }
    puts [format {[place] chain %d: %d flops, %s to %s} $chain [llength $names] [lindex $names 0] [lindex $names end]]
}
puts "\[place\] $stitched flops stitched, [llength $falling] on the falling edge, [dict size $partner] synchroniser pairs kept together"

# Remove the tie-offs and port buffers that drove scan_out and now drive nothing
set removed 1
while {$removed} {
    set removed 0
    foreach inst [$scan_block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {![llength $outputs]} continue
        set loads 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0 && [regexp {__(conb|buf)_} [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
