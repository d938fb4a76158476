# Routed-wire extraction for the flow's timing

# Extract the routed layout at each corner in a process of its own, as sign-off does, and read it back
# Every stage that judges routed timing goes through here: the balance trials, the routing stage and the ECO's rounds.
proc extract_routed {out_dir name {keep_layout 0}} {
    set layout $out_dir/${name}_extract.def
    write_def $layout
    set jobs {}
    foreach {corner rc} {slow max fast min} {
        set ::env(EXTRACT_DEF) $layout
        set ::env(EXTRACT_RC) $rc
        set ::env(EXTRACT_SPEF) $out_dir/${name}_$corner.spef
        lappend jobs $corner [open "|$::env(EXTRACT_RUN) flow/extract.tcl 2>@1"]
    }
    foreach {corner job} $jobs {
        set log [read $job]
        if {[catch {close $job} result] || ![regexp {\[extract\] \S+ RC parasitics} $log]} {
            error "extraction at the $corner corner failed: [string range $log end-1500 end]"
        }
    }
    if {!$keep_layout} { file delete $layout }
    foreach corner {slow fast} {
        read_spef -corner $corner $out_dir/${name}_$corner.spef
    }
    puts "\[extract\] $name: routed wires at the slow (max RC) and fast (min RC) corners"
}
