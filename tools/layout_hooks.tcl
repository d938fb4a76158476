# Layout hooks for laypnr

# Hold nets to a range of routing layers in global and detailed routing
proc hold_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Route globally, keeping the detailed router to the design's tracks
# Without -keep_to_tracks laypnr gives the upper layers closer tracks, and the detailed route moves.
proc route_globally {args} {
    global_route {*}$args -keep_to_tracks
}

# Open a trial that undo_trial takes back with its wiring and parasitics
proc open_trial {} {
    begin_trial
}

proc undo_trial {} {
    end_trial -undo
}

# Route in detail, curing antennas with metal bridges alone
proc route_in_detail {args} {
    detailed_route {*}$args -bridge_antennas
}

# Route in detail with the given nets routed first, giving way last
proc route_first_in_detail {nets args} {
    detailed_route {*}$args -bridge_antennas -first_nets $nets
}

# Repair setup on a routed layout a few cells at a time, leaving every other cell in place
proc repair_setup_in_place {args} {
    repair_timing -setup {*}$args -few_cells -skip_cell_moves
}

# Repair hold on a routed layout, leaving every other cell in place
proc repair_hold_in_place {args} {
    repair_timing -hold {*}$args -skip_cell_moves
}

# Count opens, dead ends, rings and joints by metal alone, listing every one
proc wiring_faults {} {
    check_wiring -verbose
}
