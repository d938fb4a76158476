# Scan flop swap

source flow/settings.tcl
set out_dir $::env(SCAN_DIR)
file mkdir $out_dir
read_db $::env(GRID_DIR)/power_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} { error "scan_swap: port scan_en has no net" }

# Swap every flop for its scan twin
# odb cannot swap masters whose pins differ, so each flop is made anew under its own name and takes over
# the old one's nets. SCE goes to scan_en, and SCD stays open until the chains are stitched after placement.
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df|edf)([a-z]+)_(\d+)$} $master -> kind flavour drive]} continue
    set twin_name [expr {$kind eq "df" ? "sky130_fd_sc_hd__sdf${flavour}_$drive" : "sky130_fd_sc_hd__sedf${flavour}_$drive"}]
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan_swap: $master has no scan twin $twin_name" }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_en
    dict incr counts "$master -> $twin_name"
    incr swapped
}
dict for {pair count} $counts {
    puts "\[scan\] $count x $pair"
}
puts "\[scan\] $swapped flops swapped"

# Join the new flops to the supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} [[$inst getMaster] getName]]} { incr plain }
}
puts "\[scan\] plain flops left: $plain"
if {$plain} { error "scan_swap: $plain flops were not swapped" }

write_db $out_dir/scan.odb
write_def $out_dir/scan.def
puts "\[scan\] wrote $out_dir/scan.odb"
