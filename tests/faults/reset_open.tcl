# Deliberate test bug: ties the reset of one scheduler flop inactive, for the four-state reset check to catch

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh tests/faults/reset_open.tcl NETLIST_IN NETLIST_OUT \[FLOP\]"
    exit 1
}
lassign $argv source_file target_file flop
if {$flop eq ""} { set flop {u_scheduler.drain_count[0]} }

set channel [open $source_file]
set text [read $channel]
close $channel

# Find the flop's instance
set start [string first "\\$flop\$_DFF" $text]
if {$start < 0} {
    puts stderr "reset_open: no instance of $flop in $source_file"
    exit 1
}
set end [string first ";" $text $start]
set instance [string range $text $start $end]

# Tie its reset pin high
if {![regsub {\.RESET_B\s*\([^)]*\)} $instance {.RESET_B(1'b1)} faulty]} {
    puts stderr "reset_open: $flop has no RESET_B pin"
    exit 1
}
set text [string replace $text $start $end $faulty]

set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "reset_open: tied RESET_B of $flop high in $target_file"
