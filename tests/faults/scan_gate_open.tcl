# Deliberate test bug: ties the test enable of one lane clock gate low, for the scan shift simulation to catch
# Usage: tclsh tests/faults/scan_gate_open.tcl NETLIST_IN NETLIST_OUT [GATE]

lassign $argv source_file target_file gate
if {$gate eq ""} { set gate {g_lane[1].g_present.u_lane_gate.u_cell} }

set channel [open $source_file]
set text [read $channel]
close $channel

# Find the clock gate's instance
set start [string first "\\$gate " $text]
if {$start < 0} {
    puts stderr "scan_gate_open: no instance $gate in $source_file"
    exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]

# Tie its SCE pin low
if {![regsub {\.SCE\s*\([^)]*\)} $instance {.SCE(1'b0)} faulty]} {
    puts stderr "scan_gate_open: $gate has no SCE pin"
    exit 1
}
set text [string replace $text $start $end $faulty]

set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "scan_gate_open: tied SCE of $gate low in $target_file"
