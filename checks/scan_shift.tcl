# Scan chain tracer

# Usage: tclsh checks/scan_shift.tcl NETLIST HEADER
# Follows every chain from scan_out back to scan_in through SCD pins and the buffers that repair put
# on the chain, and writes the chain lengths and shift latencies for the scan shift testbench.
if {[llength $argv] != 2} {
    puts "scan_shift: usage: tclsh checks/scan_shift.tcl NETLIST HEADER"
    puts "FAIL: scan chain trace did not run"
    exit 2
}
lassign $argv netlist_file header_file
set chain_count 8

proc fail {text} {
    puts "scan_shift: $text"
    puts "FAIL: scan chain trace"
    exit 1
}

# Read the netlist
if {![file readable $netlist_file]} { fail "no netlist at $netlist_file" }
puts "scan_shift: reading $netlist_file"
set handle [open $netlist_file]
set text [read $handle]
close $handle

# Collect drivers and scan flops
# Escaped names end at a space, and every statement ends at a semicolon outside such a name.
set drivers [dict create]
set scan_enables [dict create]
set falling [dict create]
set instances 0
set through_pins {A X Y}
foreach statement [split $text ";"] {
    if {[regexp {^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$} $statement -> left right]} {
        dict set drivers $left [list assign $right buf]
        continue
    }
    if {![regexp {^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> master name body]} continue
    incr instances
    set pins [dict create]
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)} $body] {
        dict set pins $pin [string trim $net]
    }
    if {[regexp {__s(e)?df\w*_\d+$} $master]} {
        if {![dict exists $pins SCD] || ![dict exists $pins SCE]} { fail "scan flop $name has no SCD or SCE" }
        dict set scan_enables $name [dict get $pins SCE]
        if {[dict exists $pins CLK_N]} { dict set falling $name 1 }
        foreach output {Q Q_N} sense {buf inv} {
            if {[dict exists $pins $output]} {
                dict set drivers [dict get $pins $output] [list $name [dict get $pins SCD] $sense flop]
            }
        }
    } elseif {[regexp {__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|bufbuf)_\d+$} $master]} {
        # Antenna repair leaves buffers whose output drives nothing, and these are on no chain.
        if {[dict exists $pins X] && [dict exists $pins A]} {
            dict set drivers [dict get $pins X] [list $name [dict get $pins A] buf]
        }
    } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
        if {[dict exists $pins Y] && [dict exists $pins A]} {
            dict set drivers [dict get $pins Y] [list $name [dict get $pins A] inv]
        }
    }
}
unset text
puts "scan_shift: $instances instances, [dict size $scan_enables] scan flops, [dict size $falling] on the falling edge"
if {![dict size $scan_enables]} { fail "no scan flops in $netlist_file" }

# Follow a net back through buffers and inverters, returning the source net and whether it is inverted
proc source_of {net} {
    global drivers
    set inverted 0
    for {set hop 0} {$hop < 1000} {incr hop} {
        if {![dict exists $drivers $net]} { return [list $net $inverted] }
        lassign [dict get $drivers $net] name input sense kind
        if {$kind eq "flop"} { return [list $net $inverted] }
        if {$sense eq "inv"} { set inverted [expr {!$inverted}] }
        set net $input
    }
    return [list $net $inverted]
}

# Check that every scan enable comes from scan_en without inversion
set bad_enables 0
dict for {name net} $scan_enables {
    lassign [source_of $net] root inverted
    if {$root ne "scan_en" || $inverted} {
        if {$bad_enables < 5} { puts "scan_shift: $name takes SCE from $root, inverted $inverted" }
        incr bad_enables
    }
}
if {$bad_enables} { fail "$bad_enables scan flops do not take SCE from scan_en" }
puts "scan_shift: every SCE comes from scan_en"

# Trace each chain back from its scan_out
set lengths {}
set latencies {}
set inversions {}
set seen [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net "scan_out\[$chain\]"
    set order {}
    set inversion 0
    while 1 {
        lassign [source_of $net] net inverted
        set inversion [expr {$inversion ^ $inverted}]
        if {$net eq "scan_in\[$chain\]"} break
        if {![dict exists $drivers $net]} { fail "chain $chain stops at net $net, [llength $order] flops from scan_out" }
        lassign [dict get $drivers $net] name input sense kind
        if {$kind ne "flop"} { fail "chain $chain stops at $name" }
        if {[dict exists $seen $name]} { fail "flop $name lies on chains [dict get $seen $name] and $chain" }
        dict set seen $name $chain
        if {$sense eq "inv"} { set inversion [expr {!$inversion}] }
        set order [linsert $order 0 $name]
        set net $input
    }

    # Count the shift latency in half cycles from the rising edge before a scan_in change
    # The testbench samples scan_out three quarters into a cycle, so a capture on a falling edge shows in its own cycle.
    set time 0
    foreach name $order {
        if {[dict exists $falling $name]} {
            set time [expr {$time % 2 ? $time + 2 : $time + 1}]
        } else {
            set time [expr {$time % 2 ? $time + 1 : $time + 2}]
        }
    }
    set latency [expr {$time / 2}]
    lappend lengths [llength $order]
    lappend latencies $latency
    lappend inversions $inversion
    puts [format {scan_shift: chain %d: %d flops, shift latency %d cycles, %s, first %s, last %s} $chain \
        [llength $order] $latency [expr {$inversion ? "inverting" : "not inverting"}] [lindex $order 0] [lindex $order end]]
}

# Every scan flop must lie on a chain
set missing [expr {[dict size $scan_enables] - [dict size $seen]}]
if {$missing} { fail "$missing scan flops lie on no chain" }
puts "scan_shift: all [dict size $seen] scan flops lie on the $chain_count chains"

# Write the header for the testbench
file mkdir [file dirname $header_file]
set handle [open $header_file w]
puts $handle "// Generated by checks/scan_shift.tcl from $netlist_file"
puts $handle "localparam int CHAIN_LENGTH \[$chain_count\] = '{[join $lengths {, }]};"
puts $handle "localparam int CHAIN_LATENCY \[$chain_count\] = '{[join $latencies {, }]};"
puts $handle "localparam bit CHAIN_INVERTS \[$chain_count\] = '{[join $inversions {, }]};"
close $handle
puts "scan_shift: wrote $header_file"
puts "PASS: scan chain trace, [dict size $seen] flops on $chain_count chains"
