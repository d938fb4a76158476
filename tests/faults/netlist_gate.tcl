# Deliberate test bug: turns one NAND gate of the output path into a NOR, for the equivalence check to catch

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh tests/faults/netlist_gate.tcl NETLIST_IN NETLIST_OUT"
    exit 1
}
lassign $argv source_file target_file

set channel [open $source_file]
set text [read $channel]
close $channel

# Find the first two-input NAND of the output path
if {![regexp -indices {sky130_fd_sc_hd__nand2_1(\s+\\u_output\.\S+)} $text match name]} {
    puts stderr "netlist_gate: no nand2_1 cell under u_output in $source_file"
    exit 1
}
lassign $match first last
set instance [string trim [string range $text {*}$name]]

# Swap its cell for the NOR of the same pins
set text [string replace $text $first $last "sky130_fd_sc_hd__nor2_1 $instance"]

set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "netlist_gate: $instance is now a nor2_1 in $target_file"
