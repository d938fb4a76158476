# Hand-off abstract check

# Runs inside openroad. It reads the abstract beside the routed layout and compares the outline and every pin
# shape, then looks at the obstructions of each metal layer.
set design_top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "niltava_demod"}]
set closed_layers {met1 met2 met3 met4}

proc fail {text} {
    puts "handoff_lef: $text"
    puts "FAIL: abstract not checked"
    exit 1
}
foreach name {HANDOFF_DIR HANDOFF_DEF LIB_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set abstract [expr {[info exists ::env(HANDOFF_LEF)] && $::env(HANDOFF_LEF) ne "" ? $::env(HANDOFF_LEF) : "$::env(HANDOFF_DIR)/lef/$design_top.lef"}]
if {![file exists $abstract]} { fail "no abstract at $abstract" }
puts "handoff_lef: $abstract against $::env(HANDOFF_DEF)"

# Read the routed layout, then the abstract
source flow/handoff_read.tcl
read_lef $abstract
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} { fail "the abstract holds no macro $design_top" }
set die [$block getDieArea]
set origin_x [$die xMin]
set origin_y [$die yMin]

# Shapes of a pin as text, layer and corners from the origin
proc shape_text {layer box} {
    format {%s %d %d %d %d} [$layer getName] [expr {[$box xMin] - $::origin_x}] [expr {[$box yMin] - $::origin_y}] \
        [expr {[$box xMax] - $::origin_x}] [expr {[$box yMax] - $::origin_y}]
}
set faults 0
proc fault {text} {
    puts "handoff_lef: $text"
    incr ::faults
}

# Compare the outline
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
puts "handoff_lef: outline [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um, abstract [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
if {[$master getWidth] != $width || [$master getHeight] != $height} { fault "outline differs" }

# Compare every pin, its direction and its shapes
set layout_pins [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [shape_text [$box getTechLayer] $box]
        }
    }
    dict set layout_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort -unique $shapes]]
}
set abstract_pins [dict create]
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [shape_text [$box getTechLayer] $box]
        }
    }
    dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort -unique $shapes]]
}
set compared 0
foreach name [lsort -unique [concat [dict keys $layout_pins] [dict keys $abstract_pins]]] {
    if {![dict exists $abstract_pins $name]} { fault "pin $name is missing from the abstract"; continue }
    if {![dict exists $layout_pins $name]} { fault "pin $name is not in the layout"; continue }
    lassign [dict get $layout_pins $name] layout_direction layout_use layout_shapes
    lassign [dict get $abstract_pins $name] abstract_direction abstract_use abstract_shapes
    if {$layout_direction ne $abstract_direction} { fault "pin $name is $abstract_direction in the abstract, $layout_direction in the layout" }
    if {($layout_use in {POWER GROUND} || $abstract_use in {POWER GROUND}) && $layout_use ne $abstract_use} {
        fault "pin $name is $abstract_use in the abstract, $layout_use in the layout"
    }
    if {$layout_shapes ne $abstract_shapes} {
        fault "pin $name: shapes differ, layout {[lrange $layout_shapes 0 2]} abstract {[lrange $abstract_shapes 0 2]}"
    }
    incr compared
}
puts "handoff_lef: $compared of [dict size $layout_pins] pins compared by name, direction, layer and position"

# Sum the obstructions of each layer
set obstruction_area [dict create]
set outside 0
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstruction_area $layer [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} { incr outside }
}
if {$outside} { fault "$outside obstructions reach outside the outline" }
set outline_area [expr {double($width) * $height}]
foreach layer [concat $closed_layers met5] {
    set share [expr {[dict exists $obstruction_area $layer] ? [dict get $obstruction_area $layer] / $outline_area : 0.0}]
    puts [format {handoff_lef: %s obstructions cover %.1f%% of the outline} $layer [expr {100 * $share}]]
    if {$layer in $closed_layers && $share < 0.999} { fault "$layer is not closed over the outline" }
    if {$layer eq "met5" && ($share <= 0.0 || $share >= 0.999)} { fault "met5 obstructions are missing or close the whole outline" }
}

if {$faults} {
    puts "FAIL: abstract, $faults faults"
    exit 1
}
puts "PASS: abstract outline, [dict size $layout_pins] pins and obstructions agree with the routed layout"
