# Deliberate test bug: ties the scan input of one flop low, which breaks its chain, for the chain trace to catch
# Usage: tclsh tests/faults/scan_chain_open.tcl NETLIST_IN NETLIST_OUT [FLOP]

lassign $argv source_file target_file flop
if {$flop eq ""} { set flop {u_output.buffer_read_address[4]$_DFFE_PP0P_} }

set channel [open $source_file]
set text [read $channel]
close $channel

# Find the flop's instance
set start [string first "\\$flop " $text]
if {$start < 0} {
    puts stderr "scan_chain_open: no instance $flop in $source_file"
    exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]

# Tie its SCD pin low
if {![regsub {\.SCD\s*\([^)]*\)} $instance {.SCD(1'b0)} faulty]} {
    puts stderr "scan_chain_open: $flop has no SCD pin"
    exit 1
}
set text [string replace $text $start $end $faulty]

set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "scan_chain_open: tied SCD of $flop low in $target_file"
