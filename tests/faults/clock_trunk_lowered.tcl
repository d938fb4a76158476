# Deliberate test bug: takes the non-default rule off the first clk_pkt trunk net and draws its wire on met2, for the clock trunk check to catch
# Usage: FAULT_DB=IN.odb FAULT_OUT=OUT.odb openroad -exit tests/faults/clock_trunk_lowered.tcl

read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set net [[$block findBTerm clk_pkt] getNet]
$net setNonDefaultRule NULL

# Redraw the net as one met2 wire across its pins
set wire [$net getWire]
if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
set xs {}
set ys {}
foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
}
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [expr {max([tcl::mathfunc::max {*}$xs], $x_low + 20000)}]
set y [lindex $ys 0]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer met2] ROUTED
$encoder addPoint $x_low $y
$encoder addPoint $x_high $y
$encoder end
puts "clock_trunk_lowered: [$net getName] without a rule, [expr {($x_high - $x_low) / 1000.0}] um on met2"
write_db $::env(FAULT_OUT)
