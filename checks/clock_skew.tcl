# Clock skew and insertion delay check

# Runs inside openroad at the aged slow corner, in the functional mode unless CHECK_MODE names another. CHECK_CORNER
# names another corner for the integration notes' arrivals; the limits apply at every corner, and bind at the aged one.
set skew_limit 0.6
set insertion_limit 4.5
set corner [expr {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne "" ? $::env(CHECK_CORNER) : "ss_100C_1v60_aged"}]
set mode [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
set check_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/checks"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [string map [list \{corner\} $corner] $::env(CHECK_SPEF)] : ""}]

proc fail {text} {
    puts "clock_skew: $text"
    puts "FAIL: clock skew and insertion delay not measured"
    exit 1
}

if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} { fail "CHECK_DB is not set" }
if {$mode ni {func shift capture}} { fail "unknown mode $mode" }
puts "clock_skew: corner $corner, mode $mode"

# Read the layout, libraries, constraints and parasitics, and find the clock network
source [file join [file dirname [info script]] clock_network.tcl]

# Read the late arrival of the clock's rising edge at a sink, through an inverting path too
proc rising_arrival {clock name} {
    sta::with_output_to_variable text [list report_arrival -digits 4 [get_pins $name]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        fail "no arrival of $clock at $name: $text"
    }
    if {[string is double -strict $rise_late]} { return $rise_late }
    if {[string is double -strict $fall_late]} { return $fall_late }
    fail "no arrival of $clock at $name: $text"
}

# Measure each clock
set sink_arrival [dict create]
set report $check_dir/clock_skew.rpt
file mkdir $check_dir
set handle [open $report w]
puts $handle "Late clock arrival at every sink, corner $corner, mode $mode"
set failed 0
set rows {}
foreach clock {clk_core clk_pkt} {
    set arrivals {}
    set srams 0
    dict for {name kind} [clock_network_pins $clock] {
        if {$kind ni {register sram}} continue
        if {$kind eq "sram"} { incr srams }
        set arrival [rising_arrival $clock $name]
        lappend arrivals [list $arrival $name $kind]
        dict set sink_arrival $name $arrival
        puts $handle [format {%-8s %8.4f  %-8s %s} $clock $arrival $kind $name]
    }
    if {![llength $arrivals]} { fail "$clock reaches no register" }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    puts [format {clock_skew: %s: %d sinks (%d SRAM clock pins), arrival %.3f to %.3f ns, mean %.3f ns} \
        $clock [llength $arrivals] $srams $earliest $latest $mean]
    puts "clock_skew: $clock: earliest $earliest_pin, latest $latest_pin"
    foreach entry $arrivals {
        lassign $entry arrival name kind
        if {$kind eq "sram"} { puts [format {clock_skew: %s: SRAM %s at %.3f ns} $clock $name $arrival] }
    }
    set verdict pass
    if {$skew > $skew_limit || $latest > $insertion_limit} {
        set verdict fail
        incr failed
    }
    lappend rows [list $clock [llength $arrivals] $latest $skew $verdict]
}
close $handle

# Read each head against the balance's aim for it, at the aged slow corner in the functional mode
# The aim is the last balance trial's arrival at the head's leaf outputs plus the chain that its round added. This
# is a reading for the tree's record; the limits above are the check.
set aims [expr {[info exists ::env(CHECK_AIMS)] ? $::env(CHECK_AIMS) : ""}]
if {$aims ne "" && $corner eq "ss_100C_1v60_aged" && $mode eq "func"} {
    if {![file exists $aims]} { fail "no balance aims at $aims" }
    set block [ord::get_db_block]
    set heads {}
    set handle [open $aims]
    while {[gets $handle line] >= 0} {
        if {[string match "#*" $line]} continue
        if {[llength $line] < 7} { fail "unreadable line in $aims: $line" }
        set pins [lassign $line head trial chain aim x y]
        set clock [expr {[string match clk_pkt_* $head] ? "clk_pkt" : "clk_core"}]
        set leaf_arrival [tcl::mathfunc::max {*}[lmap pin $pins {rising_arrival $clock $pin}]]
        set sinks {}
        foreach pin $pins {
            lassign [split $pin /] inst_name term
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { fail "no leaf $inst_name of $head" }
            foreach iterm [[[$inst findITerm $term] getNet] getITerms] {
                set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                if {[dict exists $sink_arrival $sink]} { lappend sinks [dict get $sink_arrival $sink] }
            }
        }
        if {![llength $sinks]} { fail "no register under $head" }
        lappend heads [list $head $x $y [llength $sinks] $aim $leaf_arrival [expr {$leaf_arrival - $aim}] \
            [tcl::mathfunc::max {*}$sinks]]
    }
    close $handle
    set handle [open $check_dir/clock_heads.rpt w]
    puts $handle [format {%-18s %8s %8s %5s %8s %8s %8s %8s} head x_um y_um sinks aim_ns leaf_ns diff_ns sink_ns]
    set off 0
    foreach entry [lsort -real -decreasing -index 6 $heads] {
        puts $handle [format {%-18s %8.1f %8.1f %5d %8.3f %8.3f %8.3f %8.3f} {*}$entry]
        if {abs([lindex $entry 6]) > 0.05} { incr off }
    }
    close $handle
    set diffs [lmap entry $heads {lindex $entry 6}]
    puts [format {clock_skew: %d heads read against their balance aims, %.3f to %+.3f ns, %d more than 50 ps off (%s)} \
        [llength $heads] [tcl::mathfunc::min {*}$diffs] [tcl::mathfunc::max {*}$diffs] $off $check_dir/clock_heads.rpt]
}

if {$aims eq ""} { puts "clock_skew: no balance aims given, heads not read" }

# Print the table
puts ""
puts [format {%-10s %7s %14s %9s %s} clock sinks "insertion ns" "skew ns" result]
foreach row $rows {
    lassign $row clock sinks latest skew verdict
    puts [format {%-10s %7d %14.3f %9.3f %s} $clock $sinks $latest $skew $verdict]
}
puts "clock_skew: limits $insertion_limit ns insertion and $skew_limit ns skew, arrivals in $report"
if {$failed} {
    puts "FAIL: clock skew and insertion delay, $failed of [llength $rows] clocks over the limits"
    exit 1
}
puts "PASS: clock skew and insertion delay within the limits on both clocks"
