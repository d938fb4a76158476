# Routed-wire extraction of one RC corner

source flow/settings.tcl
set layout $::env(EXTRACT_DEF)
set rc $::env(EXTRACT_RC)
set spef $::env(EXTRACT_SPEF)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
if {![file exists $layout]} { error "extract: no layout at $layout" }
if {![file exists $rules]} { error "extract: no rules at $rules" }

# Read the routed layout
set layout_def $layout
source flow/read_layout.tcl

# Give the cut layers the kit's resistance per cut, in ohms, which the technology LEF leaves at zero
set via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
foreach {layer ohms} $via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract and write the corner
define_process_corner -ext_model_index 0 $rc
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "\[extract\] $rc RC parasitics of $layout in $spef"
