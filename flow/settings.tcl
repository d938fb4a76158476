# Flow settings

set design_top $::env(DESIGN_TOP)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set lib_dir $::env(LIB_DIR)
set sram_masters {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

# Floorplan
# Outline: utilization counts the SRAMs and the placed standard cells with taps, without fill or decap, over the
# whole die. The routed block holds 2.711 mm2 of SRAMs and about 1.52 mm2 of cells with taps, so 55% asks for
# (2.711 + 1.52) / 0.55 = 7.69 mm2, which at 1.5:1 is 3,396 x 2,264 um. The die is 3,392 x 2,261 um (7.669 mm2).
# The context column sets the least height: 4 x 416.54 um of banks and 5 x 80 um of channels is 2,066 um.
# The floorplan stage prints the outline that the cell area of each new netlist asks for.
set die_width 3392.0
set die_height 2261.0
set core_margin_x 10.12
set core_margin_y 10.88
set target_utilization 0.55
set channel 80.0
set edge_strip 80.0
set mouth_depth 40.0
set channel_density 10.0
set macro_halo 2.0

# Power grid
set rail_width 0.48
set met4_width 1.2
set met4_pitch 60.0
set met5_width 3.2
# A met5 strap every 84 um leaves 80 um corridors, where the clock ribs and their tap nets run at twice the width
# and spacing (6.4 um a wire); at 42 um the corridors at the rib heights could not hold them without tapering.
set met5_pitch 168.0
# Room kept free of met5 straps either side of each clock rib line. A rib's drivers, taps and heads spread their
# trunk nets about 60 um either side of it, and on release 1.2 the trunk was tapered beside straps 0.3 and 6.8 um
# from its rib. 31 um leaves room for a strap at each edge of an 80 um channel between two SRAMs.
set rib_corridor 31.0

# Routing layers
set signal_layers met1-met4
set clock_layers met1-met5

# Clock tree
# Delay cells of the head chains and their delays in a chain at the aged slow corner, longest first, for the balance
# and the ECO's chain trim
set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 0.88
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.55
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.42
    sky130_fd_sc_hd__clkbuf_2 0.21
}

# Placement
set place_density 0.62
set place_routability 0
set hold_margin 0.1
set setup_target -0.49

# Routing
# Global-route capacity held back on each signal layer
# None is held back. At 0.05 on met1, one or two gcell edges at the top of the channel beside the context banks
# stayed over capacity while all of them had free tracks.
set route_adjustments {met1 0.0 met2 0.0 met3 0.0 met4 0.0}
