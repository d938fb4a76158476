# Clock head balance

set lead_cell sky130_fd_sc_hd__clkbuf_16
set lead_delay 0.27
set balance_step 0.12

# Read the late rising arrival at a pin
proc late_arrival {pin} {
    set late [get_property [get_pins [string map {[ \\[ ] \\]} $pin]] arrival_max_rise]
    if {![string is double -strict $late]} { error "clock balance: no arrival at $pin" }
    return $late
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
        if {$missing < $lead_delay - $balance_step / 2} { return 0.0 }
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
    set listed 0.0
    foreach cell $cells {
        set listed [expr {$listed + ($cell eq $lead_cell ? $lead_delay : [dict get $delay_cells $cell])}]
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
    return $listed
}

# Balance in two rounds, since each round moves the slews and wires a little
# Both rounds route the design in a trial, which is taken back, and read its extracted wires, because the placement
# estimate missed the routed delays of some heads by 0.5 ns. Chains came out about a quarter slower than the delays
# above, and a head that a chain made too late then set the insertion delay of the whole tree. The first round
# therefore fills only part of each head's gap, and the second measures what the chains gave and fills the rest,
# never asking more than the listed delays, so that a head ends a little early rather than late.
# Each trial routes as the routing stage does, with the trunk drawn alone at the rule's width before the other nets,
# so that the balance is measured on the trunk's final form, since a trunk that the router draws with tapered pieces
# has another RC and the margins are about 0.1 ns. The new chain nets take the trunk rule before the next trial: left
# unruled in the trial, they were routed there on the lower layers and the tree came out with 0.664 ns of skew.
set first_fill 0.7
set asked [dict create]
set chain_scale 1.0
for {set round 1} {$round <= 2} {incr round} {
    open_trial
    route_globally
    route_with_trunk $out_dir cts 0
    foreach report [glob -nocomplain $out_dir/first_route.rpt $out_dir/trunk_alone.rpt $out_dir/trunk_round_*.rpt $out_dir/trunk_last_*.rpt] {
        file rename -force $report $out_dir/trial${round}_[file tail $report]
    }
    extract_routed $out_dir trial$round 1
    file delete $out_dir/trial${round}_fast.spef
    set head_arrival [dict create]
    dict for {head pins} $head_leaf_pins {
        if {![string match clk_core_* $head] && ![string match clk_pkt_level0_* $head]} continue
        dict set head_arrival $head [tcl::mathfunc::max {*}[lmap pin $pins {late_arrival $pin}]]
    }
    undo_trial
    set before $chain_cells

    # Measure what the first round's chains gave, against the drift of the heads without a chain
    if {$round > 1} {
        set drift [lmap {head arrival} $head_arrival {
            expr {[dict exists $asked $head] ? [continue] : $arrival - [dict get $first_arrival $head]}
        }]
        set drift [lindex [lsort -real $drift] [expr {[llength $drift] / 2}]]
        set ratios [lmap {head amount} $asked {
            expr {([dict get $head_arrival $head] - [dict get $first_arrival $head] - $drift) / $amount}
        }]
        if {[llength $ratios]} {
            set chain_scale [lindex [lsort -real $ratios] [expr {[llength $ratios] / 2}]]
            set chain_scale [expr {min(1.6, max(1.0, $chain_scale))}]
        }
        puts [format {[cts] balance round %d: heads drifted %.3f ns, chains gave %.2f times their listed delay} \
            $round $drift $chain_scale]
    }
    set first_arrival $head_arrival

    # Name the latest heads and the delay that they were given before
    set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $head_arrival] 0 5]
    puts "\[cts\] balance round $round: latest heads [join [lmap {head arrival} $latest {format {%s %.3f (chain %.2f)} $head $arrival [expr {[dict exists $asked $head] ? [dict get $asked $head] : 0}]}] {, }]"

    # Bring every head towards the latest of its clock
    foreach clock {clk_core clk_pkt} {
        set arrivals [dict values [dict filter $head_arrival key ${clock}_*]]
        dict set target $clock [expr {[llength $arrivals] ? [tcl::mathfunc::max {*}$arrivals] : 0.0}]
    }
    set fill [expr {$round == 1 ? $first_fill : 1.0}]
    set added [dict create]
    foreach entry $head_inputs {
        lassign $entry name input
        set clock [expr {[string match clk_pkt_* $name] ? "clk_pkt" : "clk_core"}]
        set missing [expr {$fill * ([dict get $target $clock] - [dict get $head_arrival $name]) / $chain_scale}]
        dict set added $name 0.0
        if {$missing > $balance_step} {
            dict set added $name [add_chain $input $missing $name]
            dict set asked $name [expr {[dict exists $asked $name] ? [dict get $asked $name] + $missing : $missing}]
        }
    }

    # Keep each head's trial arrival and its aim, which adds the new chain as the balance times it
    # Heads are named in build order, so the file also gives each head's place and its leaf pins.
    set handle [open $out_dir/balance_round_$round.txt w]
    puts $handle "# head trial_ns chain_ns aim_ns x_um y_um leaf_pins"
    foreach entry $head_inputs {
        lassign $entry name input
        set chain [expr {[dict get $added $name] * $chain_scale}]
        set arrival [dict get $head_arrival $name]
        lassign [[$input getInst] getLocation] x y
        puts $handle [format {%s %.4f %.4f %.4f %.1f %.1f %s} $name $arrival $chain [expr {$arrival + $chain}] \
            [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] \
            [dict get $head_leaf_pins $name]]
    }
    close $handle
    file copy -force $out_dir/balance_round_$round.txt $out_dir/balance_aims.txt
    set core_arrivals [dict values [dict filter $head_arrival key clk_core_*]]
    puts [format {[cts] balance round %d: heads reach their leaves %.3f to %.3f ns (trial route), %d delay cells added} \
        $round [tcl::mathfunc::min {*}$core_arrivals] [dict get $target clk_core] [expr {$chain_cells - $before}]]
    set pkt_arrivals [dict values [dict filter $head_arrival key clk_pkt_*]]
    if {[llength $pkt_arrivals]} {
        puts [format {[cts] balance round %d: clk_pkt heads reach their leaves %.3f to %.3f ns (trial route)} \
            $round [tcl::mathfunc::min {*}$pkt_arrivals] [dict get $target clk_pkt]]
    }
    if {$chain_cells == $before} break
    global_connect
    detailed_placement
    rule_trunks
}
puts "\[cts\] balance: $chain_cells delay cells"
