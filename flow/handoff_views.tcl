# Hand-off netlists and abstract

source flow/handoff_read.tcl
set block [ord::get_db_block]
file mkdir $handoff_dir/netlist $handoff_dir/lef

# Write the netlist with supplies, fill and taps included
write_verilog -include_pwr_gnd $handoff_dir/netlist/$design_top.pg.v
puts "\[handoff\] wrote $handoff_dir/netlist/$design_top.pg.v"

# Write the netlist without supplies, leaving out cells that have no signal pin (fill, taps)
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical_only} continue
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} { lappend physical_only [$master getName] }
}
write_verilog -remove_cells $physical_only $handoff_dir/netlist/$design_top.v
puts "\[handoff\] wrote $handoff_dir/netlist/$design_top.v without [join [lsort $physical_only] {, }]"

# Write two abstracts, one closed on every layer in use and one shape by shape
set closed_lef $handoff_dir/lef/closed.lef.tmp
set shapes_lef $handoff_dir/lef/shapes.lef.tmp
write_abstract_lef -bloat_occupied_layers $closed_lef
write_abstract_lef -bloat_factor 1 $shapes_lef

# Take met5's obstructions shape by shape and keep the other layers closed
# Only the power straps and the clock trunks use met5, so the chip can still route between them there.
proc obstruction_layers {file_name} {
    set handle [open $file_name]
    set layers [dict create]
    set in_obstruction 0
    set layer ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            dict lappend layers $layer $line
        } elseif {$in_obstruction} {
            dict lappend layers $layer $line
        }
    }
    close $handle
    return $layers
}
set met5_lines [dict get [obstruction_layers $shapes_lef] met5]
set handle [open $closed_lef]
set closed_text [read $handle]
close $handle
set lef_file $handoff_dir/lef/$design_top.lef
set out [open $lef_file w]
set in_obstruction 0
set skipping 0
set replaced 0
foreach line [split [string trimright $closed_text \n] \n] {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0; set skipping 0 }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skipping [expr {$layer eq "met5"}]
        if {$skipping} {
            puts $out [join $met5_lines \n]
            incr replaced
        }
    }
    if {!$skipping} { puts $out $line }
}
close $out
file delete $closed_lef $shapes_lef
if {$replaced != 1} { error "handoff: met5 obstruction found $replaced times in the closed abstract" }
puts "\[handoff\] wrote $lef_file, met5 obstructions [expr {[llength $met5_lines] - 1}] rectangles"
