# Libraries, corners and constraints

# Corners: setup at the aged slow library, hold at the fast one
define_corners slow fast
read_liberty -corner slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
read_liberty -corner fast $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# The SRAMs have a typical view only, which both corners take
foreach macro $sram_masters {
    read_liberty -corner slow $lib_dir/${macro}_TT_1p8V_25C.lib
    read_liberty -corner fast $lib_dir/${macro}_TT_1p8V_25C.lib
}
