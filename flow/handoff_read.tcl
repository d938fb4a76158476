# Hand-off layout and corners

source flow/settings.tcl
set handoff_dir $::env(HANDOFF_DIR)
set handoff_def $::env(HANDOFF_DEF)

# Corners of the timing views: cell library and the RC corner of its parasitics
# The SRAMs have a typical view only, which every corner takes.
set handoff_corners [dict create \
    ss_100C_1v60_aged [list $lib_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib max] \
    ss_100C_1v60 [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib max] \
    tt_025C_1v80 [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib nom] \
    ff_n40C_1v95 [list $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib min]]
set sram_libs [lmap macro $sram_masters { string cat $lib_dir/${macro}_TT_1p8V_25C.lib }]

# Read the routed layout
if {![file exists $handoff_def]} { error "handoff: no routed layout at $handoff_def" }
set layout_def $handoff_def
source flow/read_layout.tcl
