# Hand-off constraints check

# Run by tclsh, the script starts an openroad session for each mode, which reads the hand-off netlist, the aged
# slow library and the mode's hand-off constraints alone, and sums them up.
set design_top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "niltava_demod"}]
set modes {func shift capture}

proc fail {text} {
    puts "handoff_sdc: $text"
    puts "FAIL: hand-off constraints not checked"
    exit 1
}
foreach name {HANDOFF_DIR LIB_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set handoff_dir $::env(HANDOFF_DIR)
set sdc_dir [expr {[info exists ::env(HANDOFF_SDC_DIR)] && $::env(HANDOFF_SDC_DIR) ne "" ? $::env(HANDOFF_SDC_DIR) : "$handoff_dir/sdc"}]

# Sum up the sessions
if {[info commands read_db] eq ""} {
    set session [expr {[info exists ::env(STA_RUN)] ? $::env(STA_RUN) : "openroad -no_init -no_splash -threads 4 -exit"}]
    set check_dir $handoff_dir/checks
    file mkdir $check_dir
    set rows {}
    set failed 0
    foreach mode $modes {
        set log $check_dir/sdc_$mode.log
        puts "handoff_sdc: $mode (log in $log)"
        set ::env(CHECK_MODE) $mode
        set status [catch {exec {*}$session [info script] > $log 2>@1}]
        set handle [open $log]
        set text [read $handle]
        close $handle

        # Take the messages between the start and the end of reading the file
        if {![regexp {handoff_sdc: reading \S+\n(.*)handoff_sdc: read \S+\n} $text -> reading]} {
            puts "handoff_sdc: $mode: the constraints were not read, see $log"
            lappend rows [list $mode - - - "not read"]
            incr failed
            continue
        }
        set messages [regexp -all -line -inline {^.*(?:WARNING|ERROR|Warning|Error).*$} $reading]
        if {![regexp -line {^handoff_sdc: (\d+) unconstrained endpoints, (\d+) clocks$} $text -> unconstrained clock_count]} {
            puts "handoff_sdc: $mode: no endpoint count, see $log"
            lappend rows [list $mode [llength $messages] - - "no result"]
            incr failed
            continue
        }
        foreach message $messages { puts "handoff_sdc: $mode: $message" }
        set verdict [expr {$status == 0 && ![llength $messages] && $unconstrained == 0 && $clock_count == 2 ? "pass" : "fail"}]
        if {$verdict eq "fail"} { incr failed }
        lappend rows [list $mode [llength $messages] $unconstrained $clock_count $verdict]
        puts "handoff_sdc: $mode: [llength $messages] messages while reading, $unconstrained unconstrained endpoints, $verdict"
    }

    # Print the table
    puts ""
    puts [format {%-8s %9s %14s %7s %s} mode messages unconstrained clocks result]
    foreach row $rows { puts [format {%-8s %9s %14s %7s %s} {*}$row] }
    if {$failed} {
        puts "FAIL: hand-off constraints, $failed of [llength $modes] modes read with messages or unconstrained endpoints"
        exit 1
    }
    puts "PASS: hand-off constraints of every mode read alone, with every name matched and every endpoint constrained"
    exit 0
}

# Read the netlist and the aged slow views
set mode $::env(CHECK_MODE)
set sdc $sdc_dir/$design_top.$mode.sdc
set netlist $handoff_dir/netlist/$design_top.v
foreach file_name [list $sdc $netlist] {
    if {![file exists $file_name]} { fail "no file $file_name" }
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob -nocomplain $::env(LIB_DIR)/sky130_sram_*.lef]] { read_lef $lef }
read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
foreach lib [lsort [glob -nocomplain $::env(LIB_DIR)/sky130_sram_*_TT_1p8V_25C.lib]] { read_liberty $lib }
read_verilog $netlist
link_design $design_top

# Count the unconstrained endpoints as check_setup reports them
proc unconstrained_endpoints {} {
    sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $report -> count]} { return $count }
    if {[string trim $report] eq ""} { return 0 }
    fail "unparsed report of check_setup: [string range $report 0 200]"
}

# See the count work once on the design without constraints, where every endpoint is unconstrained
set before [unconstrained_endpoints]
if {$before == 0} { fail "check_setup finds no unconstrained endpoint before the constraints are read" }
puts "handoff_sdc: $before unconstrained endpoints before the constraints"

# Read the constraints alone
puts "handoff_sdc: reading $sdc"
read_sdc $sdc
puts "handoff_sdc: read $sdc"
set unconstrained [unconstrained_endpoints]
puts "handoff_sdc: $unconstrained unconstrained endpoints, [llength [all_clocks]] clocks"
