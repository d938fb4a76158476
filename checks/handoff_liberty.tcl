# Hand-off timing model check

# Run by tclsh, the script starts two openroad sessions for each corner, one on the routed block with its
# parasitics and one on the model alone, and compares what each gives at the ports.
# Outputs are also measured at 50 fF, where the model interpolates between its table points at 33.5 and 96 fF,
# which gave up to 0.036 ns on the aged slow corner, so figures at that load get a wider tolerance.
set tolerance 0.03
set interpolated_load 0.05
set interpolated_tolerance 0.05
set corners {ss_100C_1v60_aged ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set clocks {clk_core 9.765625 clk_pkt 16.0}
set loads [list 0.01 $interpolated_load]
set design_top [expr {[info exists ::env(DESIGN_TOP)] ? $::env(DESIGN_TOP) : "niltava_demod"}]

proc fail {text} {
    puts "handoff_liberty: $text"
    puts "FAIL: timing models not checked"
    exit 1
}
foreach name {HANDOFF_DIR HANDOFF_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set handoff_dir $::env(HANDOFF_DIR)
if {[info exists ::env(HANDOFF_MODEL_DIR)] && $::env(HANDOFF_MODEL_DIR) ne ""} {
    set model_dir $::env(HANDOFF_MODEL_DIR)
} else {
    set model_dir $handoff_dir/lib
}

# Sum up the sessions
if {[info commands read_db] eq ""} {
    set session [expr {[info exists ::env(STA_RUN)] ? $::env(STA_RUN) : "openroad -no_init -no_splash -threads 4 -exit"}]
    set check_dir $handoff_dir/checks
    file mkdir $check_dir
    set rows {}
    set failed 0
    foreach corner $corners {
        set figures {}
        foreach part {block model} {
            set log $check_dir/liberty_${corner}_$part.log
            puts "handoff_liberty: $corner, $part (log in $log)"
            set ::env(CHECK_CORNER) $corner
            set ::env(CHECK_PART) $part
            set status [catch {exec {*}$session [info script] > $log 2>@1}]
            set handle [open $log]
            set text [read $handle]
            close $handle
            if {$status || ![regexp -line {^handoff_liberty: measured (\d+) figures} $text -> count] || $count == 0} {
                fail "$corner, $part: no figures in $log"
            }
            foreach {line port clock check value} [regexp -all -line -inline {^FIGURE (\S+) (\S+) (\S+) (\S+)$} $text] {
                dict set figures $part "$port $clock $check" $value
            }
        }

        # Compare every figure of the block with the model's
        set worst 0.0
        set worst_key ""
        set misses 0
        set keys [lsort -unique [concat [dict keys [dict get $figures block]] [dict keys [dict get $figures model]]]]
        foreach key $keys {
            set block [expr {[dict exists $figures block $key] ? [dict get $figures block $key] : ""}]
            set model [expr {[dict exists $figures model $key] ? [dict get $figures model $key] : ""}]
            if {$block eq "" || $model eq ""} {
                puts "handoff_liberty: $corner: $key only in the [expr {$block eq "" ? "model" : "block"}]"
                incr misses
                continue
            }
            set difference [expr {abs($block - $model)}]
            if {$difference > $worst} {
                set worst $difference
                set worst_key $key
            }
            set allowed [expr {[string match "*@$interpolated_load" $key] ? $interpolated_tolerance : $tolerance}]
            if {$difference > $allowed} {
                puts [format {handoff_liberty: %s: %s block %.4f model %.4f, %.4f ns apart} $corner $key $block $model $difference]
                incr misses
            }
        }
        set verdict [expr {$misses ? "fail" : "pass"}]
        if {$misses} { incr failed }
        lappend rows [list $corner [llength $keys] $misses $worst $worst_key $verdict]
        puts [format {handoff_liberty: %s: %d figures, %d misses, largest difference %.4f ns (%s)} \
            $corner [llength $keys] $misses $worst $worst_key]
    }

    # Print the table
    puts ""
    puts [format {%-20s %8s %7s %14s %-6s %s} corner figures misses "largest ns" result "largest at"]
    foreach row $rows {
        lassign $row corner count misses worst worst_key verdict
        puts [format {%-20s %8d %7d %14.4f %-6s %s} $corner $count $misses $worst $verdict $worst_key]
    }
    if {$failed} {
        puts "FAIL: timing models, $failed of [llength $rows] corners differ from the block by more than $tolerance ns ($interpolated_tolerance ns at [expr {$interpolated_load * 1000}] fF)"
        exit 1
    }
    puts "PASS: timing models within $tolerance ns ($interpolated_tolerance ns at [expr {$interpolated_load * 1000}] fF) of the block at every port, clock and corner"
    exit 0
}

# Pick the corner and the view
foreach name {CHECK_CORNER CHECK_PART LIB_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set corner $::env(CHECK_CORNER)
set part $::env(CHECK_PART)
set lib_dir $::env(LIB_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set cell_libs [dict create \
    ss_100C_1v60_aged [list $lib_dir/sky130_fd_sc_hd__ss_100C_1v60_aged.lib max] \
    ss_100C_1v60 [list $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib max] \
    tt_025C_1v80 [list $kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib nom] \
    ff_n40C_1v95 [list $kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib min]]
if {![dict exists $cell_libs $corner]} { fail "unknown corner $corner" }
lassign [dict get $cell_libs $corner] cell_lib rc
set model_lib $model_dir/${design_top}_$corner.lib
foreach file_name [list $cell_lib $model_lib] {
    if {![file exists $file_name]} { fail "no file $file_name" }
}
puts "handoff_liberty: corner $corner, $part"

if {$part eq "block"} {
    # Read the routed block with the corner's parasitics
    set ::env(HANDOFF_DIR) $handoff_dir
    source flow/handoff_read.tcl
    read_liberty $cell_lib
    foreach lib $sram_libs {
        read_liberty $lib
    }
    set spef $handoff_dir/spef/$design_top.$rc.spef
    if {![file exists $spef]} { fail "no parasitics at $spef" }
    read_spef $spef

    # Read the constraints as the model was written from them
    # The bound on the reset wires is taken off, so that their recovery checks show, which the model holds.
    set sdc_test_pins_free 1
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    unset_path_exceptions -setup -from [get_ports {rst_core_n rst_pkt_n}]
} elseif {$part eq "model"} {
    # Hang the model in a top of its own, one wire to each port
    set abstract $handoff_dir/lef/$design_top.lef
    if {![file exists $abstract]} { fail "no abstract at $abstract" }
    read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $kit/lef/sky130_fd_sc_hd.lef
    read_lef $abstract
    read_liberty $cell_lib
    read_liberty $model_lib
    set ports [dict create]
    set handle [open $model_lib]
    set text [read $handle]
    close $handle
    foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;} $text] {
        if {$name in {VPWR VGND}} continue
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        set width [expr {$bit eq "" ? 0 : $bit + 1}]
        if {![dict exists $ports $base] || [lindex [dict get $ports $base] 1] < $width} {
            dict set ports $base [list $direction $width]
        }
    }
    if {[dict size $ports] < 10} { fail "only [dict size $ports] ports in $model_lib" }
    set wrapper [file rootname $model_lib].top.v
    set out [open $wrapper w]
    puts $out "module model_top ([join [dict keys $ports] {, }]);"
    dict for {base shape} $ports {
        lassign $shape direction width
        puts $out "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$base;"
    }
    puts $out "  $design_top u_block ([join [lmap base [dict keys $ports] { string cat .$base ( $base ) }] {, }]);"
    puts $out "endmodule"
    close $out
    read_verilog $wrapper
    link_design model_top
    file delete $wrapper

    # Set the clocks, drivers and loads of the constraints
    dict for {clock period} $clocks {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]

    # Derate the model's cell arcs as the chip will
    # The setup and hold values already hold the block's derates, but its clock-to-output tables do not.
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
} else {
    fail "unknown part $part"
}

# Worst slack of the paths that start or end with one edge at a port, of one kind and one clock
proc worst_slack {side direction edge port clock} {
    set worst ""
    set option [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
    set property [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]
    foreach path [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
        set path_clock [get_property $path $property]
        if {$path_clock eq "" || [get_name $path_clock] ne $clock} continue
        if {$direction eq "input" && [get_property [get_property $path endpoint] is_port]} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Measure every port against each clock, from an ideal edge at the clock pin, rising and falling apart
set figures 0
set clock_ports [dict keys $clocks]
foreach port [lsort [lmap port [all_inputs] { get_full_name $port }]] {
    if {$port in $clock_ports} continue
    foreach clock $clock_ports {
        set_input_delay 0 -clock $clock [get_ports $port]
        foreach {side check} {max setup min hold} {
            foreach edge {rise fall} {
                set slack [worst_slack $side input $edge $port $clock]
                if {$slack eq ""} continue
                puts [format {FIGURE %s %s %s_%s %.4f} $port $clock $check $edge $slack]
                incr figures
            }
        }
    }
}
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
    foreach clock $clock_ports {
        set_output_delay 0 -clock $clock [get_ports $port]
        foreach load $loads {
            set_load $load [get_ports $port]
            foreach {side check} {max late min early} {
                foreach edge {rise fall} {
                    set slack [worst_slack $side output $edge $port $clock]
                    if {$slack eq ""} continue
                    puts [format {FIGURE %s %s %s_%s@%s %.4f} $port $clock $check $edge $load $slack]
                    incr figures
                }
            }
        }
    }
}
puts "handoff_liberty: measured $figures figures"
