# Clock-pin slew check

# Run by tclsh, the script starts an openroad session of its own for each corner and mode, and sums them up.
set limit 0.35
set corners {ss_100C_1v60_aged tt_025C_1v80 ff_n40C_1v95}
set modes {func shift capture}
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]

# Sum up the sessions
if {[info commands read_db] eq ""} {
    set session [expr {[info exists ::env(STA_RUN)] ? $::env(STA_RUN) : "openroad -no_init -no_splash -threads 4 -exit"}]
    if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
        puts "clock_slew: no clock-tree database (CHECK_DB)"
        puts "FAIL: clock-pin slew not measured"
        exit 1
    }
    file mkdir $check_dir
    set results {}
    set failed 0
    foreach corner $corners {
        foreach mode $modes {
            set log $check_dir/clock_slew_${corner}_$mode.log
            puts "clock_slew: $corner, $mode (log in $log)"
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_MODE) $mode
            set status [catch {exec {*}$session [info script] > $log 2>@1}]
            set handle [open $log]
            set text [read $handle]
            close $handle
            if {![regexp -line {^clock_slew: worst ([0-9.]+) ns at (\S+) \((\S+)\), (\d+) pins, (\d+) over} $text -> worst pin kind pins over]} {
                puts "clock_slew: $corner, $mode: no result in $log"
                lappend results [list $corner $mode - - - - "no result"]
                incr failed
                continue
            }
            set verdict [expr {$status == 0 && [regexp -line {^PASS: } $text] ? "pass" : "fail"}]
            if {$verdict eq "fail"} { incr failed }
            lappend results [list $corner $mode $worst $pin $pins $over $verdict]
            puts "clock_slew: $corner, $mode: worst $worst ns at $pin, $over of $pins pins over $limit ns, $verdict"
        }
    }

    # Print the table
    puts ""
    puts [format {%-20s %-8s %8s %7s %6s %-6s %s} corner mode "worst ns" pins over result "worst pin"]
    foreach row $results {
        lassign $row corner mode worst pin pins over verdict
        puts [format {%-20s %-8s %8s %7s %6s %-6s %s} $corner $mode $worst $pins $over $verdict $pin]
    }
    if {$failed} {
        puts "FAIL: clock-pin slew, $failed of [llength $results] corner and mode runs over $limit ns or not measured"
        exit 1
    }
    puts "PASS: clock-pin slew at most $limit ns at every corner and mode"
    exit 0
}

proc fail {text} {
    puts "clock_slew: $text"
    puts "FAIL: clock-pin slew not measured"
    exit 1
}

# Pick the corner and mode
foreach name {CHECK_DB CHECK_CORNER CHECK_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
if {$corner ni $corners} { fail "unknown corner $corner" }
if {$mode ni $modes} { fail "unknown mode $mode" }
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string map [list \{corner\} $corner] $::env(CHECK_SPEF)] : ""}]
puts "clock_slew: corner $corner, mode $mode"
# Read the layout, DEF with the views or an OpenROAD database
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

# Read the corner's libraries, the SRAMs' typical view at every corner
set cell_libs [dict create \
    ss_100C_1v60_aged $lib_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib \
    tt_025C_1v80 $kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff_n40C_1v95 $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set libs [concat [dict get $cell_libs $corner] [lsort [glob -nocomplain $lib_dir/sky130_sram_*_TT_1p8V_25C.lib]]]
if {[llength $libs] != 4} { fail "expected the cell library and three SRAM views, found: $libs" }
foreach lib $libs {
    if {![file exists $lib]} { fail "no library $lib" }
    read_liberty $lib
}

# Read the mode's constraints with the clocks propagated
# clock_tree_built stays unset, so the port budgets are read against the ideal clock, which no figure here uses.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
if {$spef ne ""} {
    if {![file exists $spef]} { fail "no parasitics at $spef" }
    read_spef $spef
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# Walk the clock network from the ports, stopping at register and SRAM clock pins
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return sram }
    if {[regexp {__(sdlclkp|dlclkp)_} $name]} { return gate }
    if {[regexp {__(mux2i?|mux4)_} $name]} { return mux }
    if {[regexp {__(clkinv|inv|bufinv|clkinvlp)_} $name]} { return inverter }
    if {[regexp {__(clkbuf|buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_} $name]} { return buffer }
    return other
}
proc clock_network_pins {} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    set visited [dict create]
    foreach port {clk_core clk_pkt} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
        dict set found $port port
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set kind [cell_kind [$inst getMaster]]
            if {$kind eq "sram"} {
                dict set found $name sram
                continue
            }
            if {[get_property [get_pins $name] is_register_clock]} {
                dict set found $name register
                continue
            }
            if {$kind eq "other"} { fail "clock reaches $name, which is neither a clock-tree cell nor a clock pin" }
            dict set found $name $kind
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                dict set found "[$inst getName]/[[$output getMTerm] getName]" $kind
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}

# Collect the clock network and read its slews
set network [clock_network_pins]
set worst 0.0
set worst_pin ""
set worst_kind ""
set over {}
set unclocked {}
set counts [dict create]
dict for {name kind} $network {
    set object [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    if {$kind ne "port" && ![sta::is_clock $object]} {
        if {[llength $unclocked] < 10} { puts "clock_slew: no clock arrives at $name" }
        lappend unclocked $name
        continue
    }
    set slew [get_property $object slew_max]
    if {![string is double -strict $slew]} { fail "no slew at $name" }
    dict incr counts $kind
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
        set worst_kind $kind
    }
    if {$slew > $limit} { lappend over [list $slew $name $kind] }
}
dict for {kind count} $counts {
    puts "clock_slew: $count $kind pins"
}

# Report the pins over the limit, worst first
set report $check_dir/clock_slew_${corner}_$mode.rpt
set handle [open $report w]
puts $handle "Clock pins over $limit ns, corner $corner, mode $mode, [dict size $network] pins"
foreach entry [lsort -real -decreasing -index 0 $over] {
    lassign $entry slew name kind
    puts $handle [format {%8.3f  %-10s %s} $slew $kind $name]
}
close $handle
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew name kind
    puts [format {clock_slew: over: %.3f ns at %s (%s)} $slew $name $kind]
}
puts [format {clock_slew: worst %.3f ns at %s (%s), %d pins, %d over %.2f ns (list in %s)} \
    $worst $worst_pin $worst_kind [dict size $network] [llength $over] $limit $report]
if {[llength $unclocked]} {
    puts "clock_slew: [llength $unclocked] pins of the clock network carry no clock in this mode"
}
if {[llength $over] || [llength $unclocked]} {
    puts "FAIL: clock-pin slew, $corner, $mode"
    exit 1
}
puts "PASS: clock-pin slew, $corner, $mode"
