# Hand-off parasitics

source flow/handoff_read.tcl
set rc $::env(HANDOFF_RC)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
if {![file exists $rules]} { error "handoff: no extraction rules $rules" }

# Extract one RC corner from the kit's rules
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $rules
file mkdir $handoff_dir/spef
write_spef $handoff_dir/spef/$design_top.$rc.spef
puts "\[handoff\] wrote $handoff_dir/spef/$design_top.$rc.spef"
