# Clock skew and insertion delay check

# Runs inside openroad at the aged slow corner, in the functional mode unless CHECK_MODE names another.
set skew_limit 0.6
set insertion_limit 4.5
set corner ss_100C_1v60_aged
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

# Walk the clock network from a port, stopping at register and SRAM clock pins
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return sram }
    if {[regexp {__(sdlclkp|dlclkp)_} $name]} { return gate }
    if {[regexp {__(mux2i?|mux4)_} $name]} { return mux }
    if {[regexp {__(clkinv|inv|bufinv|clkinvlp)_} $name]} { return inverter }
    if {[regexp {__(clkbuf|buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_} $name]} { return buffer }
    return other
}
proc clock_network_pins {port} {
    set block [ord::get_db_block]
    set found [dict create]
    set visited [dict create]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
    set queue [list [$bterm getNet]]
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
