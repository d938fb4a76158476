# Clock-pin slew check

# Run by tclsh, the script starts an openroad session of its own for each corner and mode, and sums them up.
set limit 0.35
# Register and SRAM clock pins are held to 0.24 ns at the aged slow corner, because sign-off holds them to 150 ps at
# the typical corner, which reads about 1.65 times faster.
set sink_limit 0.24
set sink_corner ss_100C_1v60_aged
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
    set unmeasured 0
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
                incr unmeasured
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
    if {$unmeasured} {
        puts "FAIL: clock-pin slew not measured in $unmeasured of [llength $results] corner and mode runs"
        exit 1
    }
    if {$failed} {
        puts "FAIL: clock-pin slew, $failed of [llength $results] corner and mode runs over $limit ns"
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
if {$mode ni $modes} { fail "unknown mode $mode" }
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string map [list \{corner\} $corner] $::env(CHECK_SPEF)] : ""}]
puts "clock_slew: corner $corner, mode $mode"

# Read the layout, libraries, constraints and parasitics, and find the clock network
source [file join [file dirname [info script]] clock_network.tcl]

# Collect the clock network and read its slews
set network [clock_network_pins {clk_core clk_pkt}]
set worst 0.0
set worst_pin ""
set worst_kind ""
set worst_sink 0.0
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
    set pin_limit [expr {$kind in {register sram} && $corner eq $sink_corner ? $sink_limit : $limit}]
    if {$slew > $pin_limit} { lappend over [list $slew $name $kind] }
    if {$kind in {register sram} && $slew > $worst_sink} { set worst_sink $slew }
}
puts [format {clock_slew: worst register or SRAM clock pin %.3f ns} $worst_sink]
dict for {kind count} $counts {
    puts "clock_slew: $count $kind pins"
}

# Report the pins over the limit, worst first
set report $check_dir/clock_slew_${corner}_$mode.rpt
set handle [open $report w]
puts $handle "Clock pins over $limit ns (clock pins of registers and SRAMs at $sink_corner over $sink_limit ns), corner $corner, mode $mode, [dict size $network] pins"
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
