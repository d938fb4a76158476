# Synthesis of NILTAVA-DEMOD

# Inputs from the make include
set top $env(DESIGN_TOP)
set rtl_files $env(RTL_FILES)
set lib_dir $env(LIB_DIR)
set out_dir $env(SYNTH_DIR)
set kit $env(PDK_ROOT)/sky130A/libs.ref
set macros {
    sky130_sram_2kbyte_1rw1r_32x512_8
    sky130_sram_1kbyte_1rw1r_8x1024_8
    sky130_sram_1kbyte_1rw1r_32x256_8
}

set_thread_count 8

# Read the aged slow library, then the SRAM views
puts "synth: reading libraries"
read_liberty $lib_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib
foreach macro $macros {
    read_liberty $lib_dir/${macro}_TT_1p8V_25C.lib
}
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $lib_dir/$macro.lef
}

# Bar cells the flow does not take
# Scan flops come from the scan swap after the floorplan, and clock gates only from the RTL.
set_dont_use {
    sky130_fd_sc_hd__probe_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlclkp*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Read the RTL
puts "synth: reading [llength $rtl_files] source files, top $top"
read_rtl -top $top -include rtl {*}$rtl_files

# Keep module names, registers as written and their polarity
set_keep_hierarchy -all -across
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Time at the functional clocks with the test controls free
set sdc_test_pins_free 1
read_sdc -read_dir /opt/signoff constraints/func.sdc

puts "synth: building"
synthesize -stages $out_dir/stages

# Write the netlist and the counts
report_results
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
