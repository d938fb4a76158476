# Trunk spacing report

# Read the routed layout, a database or a DEF with the kit's and the SRAMs' views
source flow/settings.tcl
if {![info exists ::env(SPACING_DB)] || ![file exists $::env(SPACING_DB)]} {
    error "trunk spacing: no layout at [expr {[info exists ::env(SPACING_DB)] ? $::env(SPACING_DB) : {SPACING_DB (unset)}}]"
}
if {[file extension $::env(SPACING_DB)] eq ".def"} {
    set layout_def $::env(SPACING_DB)
    source flow/read_layout.tcl
} else {
    read_db $::env(SPACING_DB)
}
source flow/trunk_rule.tcl
source flow/trunk_spacing.tcl

# List the places and count them by kind
set report $::env(SPACING_REPORT)
set places [trunk_spacing_places $report]
trunk_spacing_summary $places spacing
puts "\[spacing\] $::env(SPACING_DB): [llength $places] places inside a trunk net's doubled spacing ($report)"
