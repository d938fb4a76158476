# Met5 use check

# Holds the routed DEF to the specification's layer rule: met5 carries the supply straps and the clock trunks
# (the nets with the trunk rule) alone. Reads CHECK_DEF (default build/eco/niltava_demod.def), lists the nets
# other than the trunks that have wire on met5, and exits 1 if there is one.
source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(ECO_DIR)/$design_top.def"}]
set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}

# Read the layout
if {![file exists $def_file]} {
    puts "FAIL: not measured, no routed design at $def_file"
    exit 1
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $sram_masters {
    read_lef $lib_dir/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
puts "check: $def_file"

# Find the wire on met5 of every net but the supplies and the trunks
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set routed 0
set on_met5 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set found 0
    while {!$found && [$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
            set found 1
            break
        }
    }
    if {$found} {
        if {$on_met5 < 20} { puts "check: [$net getName] has wire on met5" }
        incr on_met5
    }
}
if {$routed == 0} { fail "no routed signal net" }
if {$on_met5} { fail "$on_met5 nets other than clock trunks on met5" }

if {$failures} {
    puts "met5 use check: FAIL ($on_met5 nets other than the trunks on met5)"
    exit 1
}
puts "met5 use check: PASS, $routed routed nets other than the trunks, none on met5"
