# Layout pictures

source flow/settings.tcl
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set def_file [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$::env(PLACE_DIR)/$design_top.def"}]
set out_dir [file dirname $def_file]

# Read the layout
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $sram_masters {
    read_lef $lib_dir/$macro.lef
}
read_def $def_file

# Draw the cells and SRAMs without the supply nets, then the grid alone
save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out_dir/${stage}.png
save_image -resolution 2.5 -display_option {Nets/Signal false} -display_option {Nets/Clock false} $out_dir/${stage}_grid.png
puts "\[picture\] wrote $out_dir/${stage}.png and $out_dir/${stage}_grid.png"
