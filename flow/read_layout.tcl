# Routed layout from DEF

# Read the kit's and the SRAMs' views, then the DEF named by layout_def
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $sram_masters {
    read_lef $lib_dir/$macro.lef
}
read_def $layout_def
