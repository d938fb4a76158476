# Extra load on a clock trunk net
# Usage: FAULT_DEF=IN.def FAULT_OUT=OUT.def openroad -exit tests/faults/clock_trunk_load.tcl
# FAULT_MASTER names the cell (default sky130_fd_sc_hd__diode_2, which the clock checks must accept as a load of
# the net), FAULT_NET the trunk net (default clk_core_pin_buffer_net). A logic cell such as sky130_fd_sc_hd__and2_1
# is the bad input, on which the clock slew and skew checks must fail.

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set master_name [expr {[info exists ::env(FAULT_MASTER)] ? $::env(FAULT_MASTER) : "sky130_fd_sc_hd__diode_2"}]
set net_name [expr {[info exists ::env(FAULT_NET)] ? $::env(FAULT_NET) : "clk_core_pin_buffer_net"}]

# Read the layout
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob -nocomplain $lib_dir/sky130_sram_*.lef]] { read_lef $lef }
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]

# Find the net and the load beside which the cell goes
set net [$block findNet $net_name]
if {$net eq "NULL"} {
    puts "clock_trunk_load: no net $net_name"
    exit 1
}
set load ""
foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { set load [$iterm getInst] }
}
if {$load eq ""} {
    puts "clock_trunk_load: $net_name has no load"
    exit 1
}

# Place the cell on the load's location and tie its first input to the net
set master [[ord::get_db] findMaster $master_name]
if {$master eq "NULL"} {
    puts "clock_trunk_load: no cell $master_name"
    exit 1
}
set inst [odb::dbInst_create $block $master clock_trunk_load]
$inst setLocation {*}[$load getLocation]
$inst setPlacementStatus PLACED
set input ""
foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "DIODE"} {
        set input $iterm
        break
    }
}
if {$input eq ""} {
    puts "clock_trunk_load: $master_name has no input"
    exit 1
}
$input connect $net
puts "clock_trunk_load: $master_name/[[$input getMTerm] getName] on $net_name beside [$load getName]"
write_def $::env(FAULT_OUT)
puts "clock_trunk_load: wrote $::env(FAULT_OUT)"
