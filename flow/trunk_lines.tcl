# Clock rib lines

# Return the rib heights in um: the middle of each channel between the context banks and of the strips
# above and below them
proc rib_heights {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {u_context_bank_\d} [$inst getName]]} {
            set box [$inst getBBox]
            lappend banks [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
    if {[llength $banks] != 4} { error "rib heights: found [llength $banks] context banks" }
    set banks [lsort -real -index 0 $banks]
    set heights [list [expr {([$core yMin] / double($dbu) + [lindex $banks 0 0]) / 2}]]
    for {set index 1} {$index < [llength $banks]} {incr index} {
        lappend heights [expr {([lindex $banks $index-1 1] + [lindex $banks $index 0]) / 2}]
    }
    lappend heights [expr {([lindex $banks end 1] + [$core yMax] / double($dbu)) / 2}]
    return $heights
}
