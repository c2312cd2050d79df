set corner $::env(FLAT_CORNER)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)

proc partition {pin groups} {
    set name [get_full_name $pin]
    foreach group $groups {
        if {[string match $group/* $name]} { return $group }
    }
    return top
}

set failures {}
if {[catch {

    source [file join [file dirname [info script]] flat_design.tcl]
    if {[llength $input_messages]} {
        lappend failures "[llength $input_messages] messages while reading the inputs, first: [lindex $input_messages 0]"
    }
    puts "unannotated loaded nets: [llength $missing]"
    if {[llength $missing]} {
        lappend failures "[llength $missing] loaded nets without parasitics, first [lindex $missing 0]"
    }

    # setup and hold
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns [worst_slack -min]
    set hold_tns [total_negative_slack -min]
    foreach {side name} {max setup_paths.rpt min hold_paths.rpt} {
        with_output_to_variable text [list report_checks -path_delay $side -group_path_count 10 -sort_by_slack \
            -fields {slew cap fanout} -digits 3]
        set file [open [file join $out $name] w]
        puts $file $text
        close $file
    }
    if {$setup_wns < 0} { lappend failures "setup WNS [format %.3f $setup_wns] ns" }
    if {$hold_wns < 0} { lappend failures "hold WNS [format %.3f $hold_wns] ns" }

    # Arrivals at the register clock pins are the late rise arrivals, so they carry the late
    # derate. RAM clock pins are reported apart and are not part of the skew.
    set port_arrival [get_property [sta::get_port_pin_error port [get_ports core_clk]] arrival_max_rise]
    set sinks [all_registers -clock core_clk -edge_triggered -clock_pins]
    set low {}
    set high {}
    set count {}
    set register_sum 0.0
    set file [open [file join $out core_clk_arrivals.txt] w]
    foreach pin $sinks {
        set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} { error "no arrival at [get_full_name $pin]" }
        set latency [expr {$arrival - $port_arrival}]
        set kind [expr {[get_property $cell is_memory] ? "ram" : "register"}]
        set where [partition $pin $groups]
        puts $file "$kind $where [get_full_name $pin] [format %.4f $latency]"
        if {$kind eq "register"} { set register_sum [expr {$register_sum + $latency}] }
        foreach key [list "$kind $where" "$kind all"] {
            if {![dict exists $low $key]} {
                dict set low $key $latency
                dict set high $key $latency
                dict set count $key 0
            }
            dict set low $key [expr {min([dict get $low $key], $latency)}]
            dict set high $key [expr {max([dict get $high $key], $latency)}]
            dict incr count $key
        }
    }
    close $file
    if {![dict exists $count "register all"]} { error "core_clk reaches no register" }

    set insertion [dict get $high "register all"]
    set skew [expr {$insertion - [dict get $low "register all"]}]
    if {$insertion > $insertion_limit} {
        lappend failures "core_clk insertion delay [format %.3f $insertion] ns over $insertion_limit"
    }
    if {$skew > $skew_limit} {
        lappend failures "core_clk skew [format %.3f $skew] ns over $skew_limit"
    }

    # crossings between the clocks
    set crossing {}
    foreach {from to} {axi_clk core_clk core_clk axi_clk} {
        foreach {side name} {max setup min hold} {
            set path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
            if {![llength $path]} { error "no timed path from $from to $to" }
            dict set crossing "$from $to $name" [get_property [lindex $path 0] slack]
        }
    }

    # A later axi_clk edge at its pin costs the setup of paths into the core and the hold of paths
    # out of it, an earlier one the other two.
    set axi_late [expr {min([dict get $crossing "axi_clk core_clk setup"], [dict get $crossing "core_clk axi_clk hold"])}]
    set axi_early [expr {min([dict get $crossing "core_clk axi_clk setup"], [dict get $crossing "axi_clk core_clk hold"])}]

    set file [open [file join $out figures.txt] w]
    foreach channel [list stdout $file] {
        puts $channel "corner $::env(FLAT_CORNER_NAME)"
        puts $channel "setup_wns_ns [format %.3f $setup_wns]"
        puts $channel "setup_tns_ns [format %.3f $setup_tns]"
        puts $channel "hold_wns_ns [format %.3f $hold_wns]"
        puts $channel "hold_tns_ns [format %.3f $hold_tns]"
        puts $channel "core_clk_insertion_ns [format %.3f $insertion]"
        puts $channel "core_clk_skew_ns [format %.3f $skew]"
        puts $channel "core_clk_mean_insertion_ns [format %.3f [expr {$register_sum / [dict get $count {register all}]}]]"
        dict for {key slack} $crossing {
            lassign $key from to name
            puts $channel "crossing_${from}_to_${to}_${name}_ns [format %.3f $slack]"
        }
        puts $channel "axi_clk_late_tolerance_ns [format %.3f $axi_late]"
        puts $channel "axi_clk_early_tolerance_ns [format %.3f $axi_early]"
        puts $channel [format "%-10s %-16s %6s %8s %8s %8s" kind partition sinks earliest latest spread]
        foreach key [lsort [dict keys $count]] {
            lassign $key kind where
            puts $channel [format "%-10s %-16s %6d %8.3f %8.3f %8.3f" $kind $where [dict get $count $key] \
                [dict get $low $key] [dict get $high $key] [expr {[dict get $high $key] - [dict get $low $key]}]]
        }
    }
    close $file

} message]} {
    puts "flat timing $corner: FAIL, $message"
    exit 1
}

if {[llength $failures]} {
    foreach failure $failures { puts "flat timing $corner: FAIL, $failure" }
    exit 1
}
puts "flat timing $corner: PASS"
exit 0
