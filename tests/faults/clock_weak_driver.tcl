# Deliberate test bug: puts the weakest clock buffer in front of one leaf of clk_pkt, for the clock slew and skew checks to catch
# Usage: FAULT_DB=IN.odb FAULT_OUT=OUT.odb openroad -exit tests/faults/clock_weak_driver.tcl (FAULT_PIN to choose the pin)

set pin_name [expr {[info exists ::env(FAULT_PIN)] ? $::env(FAULT_PIN) : {u_output.m_axis_tlast$_DFF_PP0_/CLK}}]
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

# Find the buffer that drives the pin
lassign [split $pin_name /] inst_name term_name
set inst [$block findInst $inst_name]
if {$inst eq "NULL"} {
    puts "clock_weak_driver: no instance $inst_name"
    exit 1
}
set net [[$inst findITerm $term_name] getNet]
set driver ""
foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
}
if {$driver eq "" || ![string match *clkbuf* [[$driver getMaster] getName]]} {
    puts "clock_weak_driver: $pin_name is not driven by a clock buffer"
    exit 1
}

# Swap it for a clkbuf_1
set weak [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_1]
puts "clock_weak_driver: [$driver getName] [[$driver getMaster] getName] -> clkbuf_1, driving [llength [$net getITerms]] pins"
$driver swapMaster $weak
write_db $::env(FAULT_OUT)
