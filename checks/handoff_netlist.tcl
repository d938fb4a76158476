# Hand-off netlist check

# Run by tclsh, the script starts an openroad session on the routed layout and one on each netlist, and compares
# their ports and instances. The netlist without supplies leaves out the cells that have no signal pin.
set design_top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "niltava_demod"}]

proc fail {text} {
    puts "handoff_netlist: $text"
    puts "FAIL: netlists not checked"
    exit 1
}
foreach name {HANDOFF_DIR HANDOFF_DEF LIB_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set handoff_dir $::env(HANDOFF_DIR)
set netlist_dir [expr {[info exists ::env(HANDOFF_NETLIST_DIR)] && $::env(HANDOFF_NETLIST_DIR) ne "" ? $::env(HANDOFF_NETLIST_DIR) : "$handoff_dir/netlist"}]
set check_dir $handoff_dir/checks
set parts [dict create layout "" plain $netlist_dir/$design_top.v supplies $netlist_dir/$design_top.pg.v]

# Sum up the sessions
if {[info commands read_db] eq ""} {
    set session [expr {[info exists ::env(STA_RUN)] ? $::env(STA_RUN) : "openroad -no_init -no_splash -threads 4 -exit"}]
    file mkdir $check_dir
    set listing [dict create]
    dict for {part netlist} $parts {
        set log $check_dir/netlist_$part.log
        puts "handoff_netlist: reading the [expr {$part eq "layout" ? "routed layout" : $netlist}] (log in $log)"
        set ::env(CHECK_PART) $part
        set ::env(CHECK_LISTING) $check_dir/netlist_$part.txt
        if {[catch {exec {*}$session [info script] > $log 2>@1}] || ![file exists $check_dir/netlist_$part.txt]} {
            fail "$part: session failed, see $log"
        }
        set handle [open $check_dir/netlist_$part.txt]
        set lines [split [string trimright [read $handle] \n] \n]
        close $handle
        set ports {}
        set instances {}
        set unconnected -1
        foreach line $lines {
            switch -- [lindex $line 0] {
                port { lappend ports [lrange $line 1 end] }
                instance { lappend instances [lrange $line 1 end] }
                unconnected_supplies { set unconnected [lindex $line 1] }
                physical_only { dict set listing physical_only [lrange $line 1 end] }
                default { fail "$part: unparsed line in the listing: $line" }
            }
        }
        dict set listing $part ports [lsort $ports]
        dict set listing $part instances [lsort -index 0 $instances]
        dict set listing $part unconnected $unconnected
        puts "handoff_netlist: $part: [llength $ports] ports, [llength $instances] instances"
    }

    # Compare each netlist with the layout
    set physical_only [dict get $listing physical_only]
    set layout_ports [dict get $listing layout ports]
    set layout_instances [dict get $listing layout instances]
    set signal_ports [lmap port $layout_ports {expr {[lindex $port 2] in {POWER GROUND} ? [continue] : $port}}]
    set kept_instances [lmap instance $layout_instances {expr {[lindex $instance 1] in $physical_only ? [continue] : $instance}}]
    set faults 0
    set rows {}
    foreach {part expected_ports expected_instances} [list plain $signal_ports $kept_instances supplies $layout_ports $layout_instances] {
        set ports [dict get $listing $part ports]
        set instances [dict get $listing $part instances]
        set messages {}
        if {[lmap port $ports {lrange $port 0 1}] ne [lmap port $expected_ports {lrange $port 0 1}]} {
            lappend messages "ports differ from the layout's"
        }
        if {[llength $instances] != [llength $expected_instances]} {
            lappend messages "[llength $instances] instances against [llength $expected_instances]"
        }
        set masters [dict create]
        foreach instance $instances { dict incr masters [lindex $instance 1] }
        set expected_masters [dict create]
        foreach instance $expected_instances { dict incr expected_masters [lindex $instance 1] }
        foreach master [lsort -unique [concat [dict keys $masters] [dict keys $expected_masters]]] {
            set count [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
            set expected [expr {[dict exists $expected_masters $master] ? [dict get $expected_masters $master] : 0}]
            if {$count != $expected} { lappend messages "$master: $count against $expected" }
        }
        if {$instances ne $expected_instances} { lappend messages "instance names or masters differ" }
        if {$part eq "supplies" && [dict get $listing $part unconnected] != 0} {
            lappend messages "[dict get $listing $part unconnected] supply pins unconnected"
        }
        foreach message $messages { puts "handoff_netlist: $part: $message" }
        set verdict [expr {[llength $messages] ? "fail" : "pass"}]
        if {[llength $messages]} { incr faults }
        lappend rows [list $part [llength $ports] [llength $instances] [dict size $masters] $verdict]
    }

    # Print the table
    puts ""
    puts [format {%-10s %7s %10s %8s %s} netlist ports instances masters result]
    foreach row $rows { puts [format {%-10s %7d %10d %8d %s} {*}$row] }
    puts "handoff_netlist: left out of the plain netlist: [join $physical_only {, }]"
    if {$faults} {
        puts "FAIL: netlists, $faults of 2 differ from the routed layout"
        exit 1
    }
    puts "PASS: both netlists have the routed layout's ports, instances and masters"
    exit 0
}

# Read one view
set part $::env(CHECK_PART)
if {![dict exists $parts $part]} { fail "unknown part $part" }
if {$part eq "layout"} {
    source flow/handoff_read.tcl
} else {
    set netlist [dict get $parts $part]
    if {![file exists $netlist]} { fail "no netlist at $netlist" }
    set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
    read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $kit/lef/sky130_fd_sc_hd.lef
    foreach lef [lsort [glob -nocomplain $::env(LIB_DIR)/sky130_sram_*.lef]] { read_lef $lef }
    read_verilog $netlist
    link_design $design_top
}
set block [ord::get_db_block]

# List ports, instances and, for the layout, the cells without a signal pin
set out [open $::env(CHECK_LISTING) w]
foreach bterm [$block getBTerms] {
    puts $out [list port [$bterm getName] [$bterm getIoType] [$bterm getSigType]]
}
set physical_only {}
set unconnected 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    puts $out [list instance [$inst getName] [$master getName]]
    set signals 0
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            incr signals
        } elseif {[$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
    if {!$signals && [$master getName] ni $physical_only} { lappend physical_only [$master getName] }
}
if {$part eq "layout"} { puts $out [list physical_only {*}[lsort $physical_only]] }
if {$part eq "supplies"} { puts $out [list unconnected_supplies $unconnected] }
close $out
puts "handoff_netlist: listed [llength [$block getBTerms]] ports and [llength [$block getInsts]] instances"
