# Clock network reading for the clock checks

# Read the layout, DEF with the views or an OpenROAD database
set db_file $::env(CHECK_DB)
set lib_dir [expr {[info exists ::env(LIB_DIR)] ? $::env(LIB_DIR) : "build/lib"}]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
if {![file exists $db_file]} { fail "no database at $db_file" }
if {[file extension $db_file] eq ".def"} {
    read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $kit/lef/sky130_fd_sc_hd.lef
    foreach lef [lsort [glob -nocomplain $lib_dir/sky130_sram_*.lef]] { read_lef $lef }
    read_def $db_file
} else {
    read_db $db_file
}

# Read the corner's libraries, the SRAMs' typical view at every corner
set cell_libs [dict create \
    ss_100C_1v60_aged $lib_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib \
    ss_100C_1v60 $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    tt_025C_1v80 $kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
    ff_n40C_1v95 $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![dict exists $cell_libs $corner]} { fail "unknown corner $corner" }
set libs [concat [dict get $cell_libs $corner] [lsort [glob -nocomplain $lib_dir/sky130_sram_*_TT_1p8V_25C.lib]]]
if {[llength $libs] != 4} { fail "expected the cell library and three SRAM views, found: $libs" }
foreach lib $libs {
    if {![file exists $lib]} { fail "no library $lib" }
    read_liberty $lib
}

# Read the mode's constraints with the clocks propagated
# clock_tree_built stays unset, so the port budgets are read against the ideal clock, which no figure here uses.
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Read or estimate the parasitics
if {$spef ne ""} {
    if {![file exists $spef]} { fail "no parasitics at $spef" }
    read_spef $spef
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
}

# Sort a cell of the clock network by its master
proc cell_kind {master} {
    set name [$master getName]
    if {[$master isBlock]} { return sram }
    if {[regexp {__diode_\d+$} $name]} { return diode }
    if {[regexp {__(sdlclkp|dlclkp)_} $name]} { return gate }
    if {[regexp {__(mux2i?|mux4)_} $name]} { return mux }
    if {[regexp {__(clkinv|inv|bufinv|clkinvlp)_} $name]} { return inverter }
    if {[regexp {__(clkbuf|buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d+|dlymetal6s\d+s)_} $name]} { return buffer }
    return other
}

# Walk the clock network from the ports, stopping at register and SRAM clock pins
# The result maps each pin to its kind: port, sram, register, diode, or the kind of its clock-tree cell. An antenna
# diode's pin is a load of its net and ends the walk there.
proc clock_network_pins {ports} {
    set block [ord::get_db_block]
    set found [dict create]
    set queue {}
    set visited [dict create]
    foreach port $ports {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "no clock port $port" }
        dict set found $port port
        lappend queue [$bterm getNet]
    }
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            set kind [cell_kind [$inst getMaster]]
            if {$kind in {sram diode}} {
                dict set found $name $kind
                continue
            }
            if {[get_property [get_pins $name] is_register_clock]} {
                dict set found $name register
                continue
            }
            if {$kind eq "other"} { fail "clock reaches $name, which is neither a clock-tree cell nor a clock pin" }
            dict set found $name $kind
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                dict set found "[$inst getName]/[[$output getMTerm] getName]" $kind
                lappend queue [$output getNet]
            }
        }
    }
    return $found
}
