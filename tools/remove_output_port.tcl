# Output port removal for equivalence

if {[llength $argv] < 4} {
    puts stderr "usage: tclsh tools/remove_output_port.tcl NETLIST_IN NETLIST_OUT TOP PORT"
    exit 1
}
lassign $argv source_file target_file top port

set channel [open $source_file]
set text [read $channel]
close $channel

# Drop the port from the module header
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;" $text -> header]} {
    puts stderr "remove_output_port: no module $top in $source_file"
    exit 1
}
lassign $header first last
set ports {}
foreach name [split [string range $text $first $last] ,] {
    set name [string trim $name]
    if {$name ne $port} { lappend ports $name }
}
if {[llength $ports] == [llength [split [string range $text $first $last] ,]]} {
    puts stderr "remove_output_port: $top has no port $port"
    exit 1
}
set text [string replace $text $first $last [join $ports ",\n    "]]

# Keep its net as an inner wire, so that the cells that drove it still connect
set declaration "output\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
if {![regsub $declaration $text "wire \\1$port;" text]} {
    puts stderr "remove_output_port: no output declaration of $port"
    exit 1
}

set channel [open $target_file w]
puts -nonewline $channel $text
close $channel
puts "remove_output_port: $port removed from $top in $target_file"
