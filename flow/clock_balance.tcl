# Clock head balance

# Delay cells and their delays in a chain at the aged slow corner
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.88
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.42
    sky130_fd_sc_hd__clkbuf_2 0.21
}
set lead_cell sky130_fd_sc_hd__clkbuf_16
set lead_delay 0.27
set balance_step 0.12
set rules $::env(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules

# Read the late rising arrival at a pin
proc late_arrival {pin} {
    set late [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $late]} { error "clock balance: no arrival at $pin" }
    return $late
}

# Find each head's mids and each mid's leaves
set head_mids [dict create]
set mid_leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(clk_core_head\d+)_leaf\d+$} [$inst getName] -> head]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set mid [[$iterm getInst] getName] }
    }
    if {![dict exists $mid_leaves $mid]} { dict lappend head_mids $head $mid }
    dict lappend mid_leaves $mid "[$inst getName]/X"
}

# Put a chain in front of an input pin, led by a clkbuf_16 where the pin hangs on a long trunk net
# A delay cell's small input gate at the end of a long wire breaks the antenna rule.
set chain_cells 0
proc add_chain {input missing name} {
    global delay_cells lead_cell lead_delay balance_step chain_cells block
    set cells {}
    set long_net 1
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal] && [regexp {_chain\d+_\d+$} [[$iterm getInst] getName]]} { set long_net 0 }
    }
    if {$long_net} {
        if {$missing < $lead_delay - $balance_step / 2} { return }
        lappend cells $lead_cell
        set missing [expr {$missing - $lead_delay}]
    }
    foreach {cell delay} $delay_cells {
        while {$missing >= $delay - $balance_step / 2} {
            lappend cells $cell
            set missing [expr {$missing - $delay}]
        }
    }
    set box [[$input getInst] getBBox]
    foreach cell $cells {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${name}_chain${chain_cells}_[llength $cells]"]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block "[$inst getName]_net"]
        $net setSigType CLOCK
        set feed [$input getNet]
        $input disconnect
        [$inst findITerm A] connect $feed
        [$inst findITerm X] connect $net
        $input connect $net
        incr chain_cells
    }
}

# Balance in three rounds, since each round moves the slews and wires a little
# Each head whose leaves are early gets a chain at its input, up to the latest head, and each mid that is early
# within its head one at its own input. The first round goes by the placement estimate. The next two route the
# design in a trial, which is taken back, and read its extracted wires, because global routes missed the routed
# delays of some heads by 0.5 ns.
for {set round 1} {$round <= 3} {incr round} {
    if {$round > 1} {
        begin_trial
        global_route -keep_to_tracks
        detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -verbose 0
        extract_parasitics -for_timing -ext_model_file $rules
        set source "trial route"
    } else {
        estimate_parasitics -placement
        set source "estimate"
    }
    set mid_arrival [dict create]
    dict for {mid leaves} $mid_leaves {
        dict set mid_arrival $mid [tcl::mathfunc::max {*}[lmap pin $leaves {late_arrival $pin}]]
    }
    if {$round > 1} { end_trial -undo }
    set head_arrival [dict create]
    dict for {head mids} $head_mids {
        dict set head_arrival $head [tcl::mathfunc::max {*}[lmap mid $mids {dict get $mid_arrival $mid}]]
    }
    set before $chain_cells

    # Bring the early mids of each head to its latest, after the placement estimate
    if {$round > 1} {
        dict for {head mids} $head_mids {
            foreach mid $mids {
                set missing [expr {[dict get $head_arrival $head] - [dict get $mid_arrival $mid]}]
                if {$missing > $balance_step} { add_chain [[$block findInst $mid] findITerm A] $missing $mid }
            }
        }
    }

    # Bring every head to the latest
    set target [tcl::mathfunc::max {*}[dict values $head_arrival]]
    foreach entry $head_inputs {
        lassign $entry name input
        set missing [expr {$target - [dict get $head_arrival $name]}]
        if {$missing > $balance_step} { add_chain $input $missing $name }
    }
    puts [format {[cts] balance round %d: mids reach their leaves %.3f to %.3f ns (%s), %d delay cells added} \
        $round [tcl::mathfunc::min {*}[dict values $mid_arrival]] $target $source [expr {$chain_cells - $before}]]
    if {$chain_cells == $before} break
    global_connect
    detailed_placement
}
puts "\[cts\] balance: $chain_cells delay cells"
