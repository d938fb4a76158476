# Hand-off timing model

source flow/handoff_read.tcl
set corner $::env(HANDOFF_CORNER)
lassign [dict get $handoff_corners $corner] cell_lib rc

# Read one corner only, since a second corner would lend its delays to this one
read_liberty $cell_lib
foreach lib $sram_libs {
    read_liberty $lib
}
read_spef $handoff_dir/spef/$design_top.$rc.spef

# Read the functional constraints with test_mode and scan_en free, so that the model also holds the scan arcs
# Inputs have no driver here, since the model would count the clock port's driver into every arc.
set sdc_test_pins_free 1
set sdc_ideal_inputs 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Leave the clock uncertainty to the chip's own constraints, which will apply theirs to the model's arcs
set_clock_uncertainty 0 [all_clocks]

# Write the model
file mkdir $handoff_dir/lib
set model $handoff_dir/lib/${design_top}_$corner.lib
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $model
puts "\[handoff\] wrote $model"
