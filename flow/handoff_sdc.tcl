# Hand-off constraints by mode

source flow/handoff_read.tcl
set mode $::env(HANDOFF_MODE)
if {$mode ni {func shift capture}} { error "handoff: unknown mode $mode" }

# Read every corner, so that the port delays refer to a register near the mean clock arrival at all of them
define_corners {*}[dict keys $handoff_corners]
dict for {corner view} $handoff_corners {
    lassign $view cell_lib rc
    read_liberty -corner $corner $cell_lib
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner $handoff_dir/spef/$design_top.$rc.spef
}

# Note each exception as the constraints set it, with the comment above it in its file
set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path
    set_disable_timing set_clock_groups set_clock_sense}
set source_exceptions {}
proc object_words {words} {
    lmap word $words {
        if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} { string cat $kind: [get_full_name $word] } else { set word }
    }
}
proc note_exception {command operation} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [dict exists $frame line]} break
    }
    if {$level == 0} { error "handoff: [lindex $command 0] does not come from a constraint file" }
    set words [lmap word [lrange $command 1 end] { object_words $word }]
    lappend ::source_exceptions [list [lindex $command 0] $words [dict get $frame file] [dict get $frame line]]
}
foreach command $exception_commands {
    trace add execution $command enter note_exception
}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach command $exception_commands {
    trace remove execution $command enter note_exception
}
set written_file $handoff_dir/sdc/$design_top.$mode.sdc.tmp
file mkdir $handoff_dir/sdc
write_sdc -digits 6 $written_file

# Read the comment block right above a line
proc comment_above {file_name line_number} {
    if {![info exists ::file_lines($file_name)]} {
        set handle [open $file_name]
        set ::file_lines($file_name) [split [read $handle] \n]
        close $handle
    }
    set comment {}
    for {set index [expr {$line_number - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $::file_lines($file_name) $index]]
        if {![string match "#*" $text]} break
        set comment [linsert $comment 0 [string trim [string range $text 1 end]]]
    }
    return $comment
}

# Sort the words of a command into flags, values and objects by option
proc command_shape {words} {
    set value_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through -group -name -comment}
    set shape [dict create flags {} positional {}]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[string match -* $word] && ![string is double -strict $word]} {
            if {$word in $value_options} {
                incr index
                dict lappend shape $word {*}[concat {*}[lindex $words $index]]
            } else {
                dict lappend shape flags $word
            }
        } elseif {[string is double -strict $word]} {
            dict lappend shape positional [format %.6g $word]
        } else {
            dict lappend shape positional {*}[concat {*}$word]
        }
    }
    return $shape
}

# Match a noted exception to a written one: same flags and values, and its objects among the written ones
proc shape_covers {written noted} {
    if {[lsort [dict get $written flags]] ne [lsort [dict get $noted flags]]} { return 0 }
    if {[lsort -unique [dict keys $written]] ne [lsort -unique [dict keys $noted]]} { return 0 }
    dict for {key words} $noted {
        if {$key eq "flags"} continue
        foreach word $words {
            if {$word ni [dict get $written $key]} { return 0 }
        }
    }
    return 1
}

# Evaluate the written commands with object queries that return names
set reader [interp create -safe]
foreach {query kind} {get_ports Port get_pins Pin get_clocks Clock get_cells Instance get_nets Net get_lib_cells LibertyCell} {
    $reader eval [list proc $query {args} "lmap name \[lindex \$args end\] { string cat $kind: \$name }"]
}
$reader eval {proc shape_of {args} { return $args }}

# Split the written file into whole commands
set handle [open $written_file]
set commands {}
set pending ""
while {[gets $handle line] >= 0} {
    if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} continue
    append pending $line \n
    if {[string index $line end] ne "\\"} {
        lappend commands [string trimright $pending \n]
        set pending ""
    }
}
close $handle
file delete $written_file

# Give every written exception the comments of the noted ones it covers
set noted_shapes [lmap noted $source_exceptions { command_shape [lindex $noted 1] }]
set used [lrepeat [llength $source_exceptions] 0]
set comments_of {}
foreach text $commands {
    set name [lindex [split $text] 0]
    if {$name ni $exception_commands} continue
    set call "shape_of [string range [string map {\\\n " "} $text] [string length $name] end]"
    set written_shape [command_shape [$reader eval $call]]
    set comment {}
    set index -1
    foreach noted $source_exceptions noted_shape $noted_shapes {
        incr index
        if {[lindex $noted 0] ne $name || ![shape_covers $written_shape $noted_shape]} continue
        lset used $index [expr {[lindex $used $index] + 1}]
        lassign $noted command words file_name line_number
        set reason [comment_above $file_name $line_number]
        if {![llength $reason]} { error "handoff: $command at $file_name:$line_number has no written reason" }
        foreach line $reason {
            if {$line ni $comment} { lappend comment $line }
        }
    }
    if {![llength $comment]} { error "handoff: written exception matches none that the constraints set: $text" }
    dict set comments_of $text $comment
}
foreach noted $source_exceptions count $used {
    if {$count != 1} { error "handoff: [lindex $noted 0] at [lindex $noted 2]:[lindex $noted 3] matches $count written commands" }
}
interp delete $reader

# Label each group of commands
proc group_of {name} {
    switch -- $name {
        current_design { return "" }
        create_clock - create_generated_clock - set_clock_uncertainty - set_propagated_clock - set_clock_latency { return "Clocks" }
        set_input_delay - set_output_delay { return "Port delays from the clock pin of the register nearest the mean clock arrival" }
        set_load - set_driving_cell { return "Port loads and drivers" }
        set_timing_derate { return "On-chip variation" }
        set_max_transition - set_max_capacitance - set_max_fanout { return "Transition limits" }
        default { return "Other" }
    }
}

# Write the file
set sdc_file $handoff_dir/sdc/$design_top.$mode.sdc
set out [open $sdc_file w]
puts $out "# NILTAVA-DEMOD constraints, $mode mode"
puts $out ""
puts $out "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc on the routed layout. The file sources nothing."
puts $out "# Port budgets count from the mean clock arrival at the registers, so each port delay refers to the clock pin"
puts $out "# of the register nearest that mean at every corner (-reference_pin), and the clocks are propagated."
set group ""
set written_lines {}
foreach text $commands {
    set name [lindex [split $text] 0]

    # Name library cells by cell alone, since the library's name depends on the view that the chip reads
    set written_text $text
    regsub -all {get_lib_cells \{[^/\}]+/} $written_text "get_lib_cells \{*/" written_text

    # Write each line once, since every corner's library gave the SRAM derates anew
    if {$written_text in $written_lines} continue
    lappend written_lines $written_text

    if {[dict exists $comments_of $text]} {
        puts $out ""
        foreach line [dict get $comments_of $text] {
            puts $out "# $line"
        }
        puts $out $written_text
        set group ""
        continue
    }
    if {[group_of $name] ne $group} {
        set group [group_of $name]
        puts $out ""
        if {$group ne ""} { puts $out "# $group" }
    }
    puts $out $written_text
}
close $out
puts "\[handoff\] wrote $sdc_file, [dict size $comments_of] exceptions with their reasons"
