set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set insertion_limit $::env(FLAT_INSERTION_LIMIT)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set groups {u_coil_group_0 u_coil_group_1 u_coil_group_2 u_coil_group_3}
file mkdir $out

# By default sign-off's own extraction is read where it is newer than the level's final DEF.
# Otherwise the flow's extraction is read with its capacitance scaled by the corner's factor, as
# sign-off does.
proc parasitics {level results signoff corner scale out} {
    set own [file join $signoff parasitics $corner.spef]
    set def [file join $results 6_final.def]
    if {![file exists $def]} { error "$level: no final DEF in $results" }
    set choice $::env(FLAT_PARASITICS)
    if {$choice eq "auto"} {
        set choice [expr {[file exists $own] && [file mtime $own] >= [file mtime $def] ? "signoff" : "flow"}]
    }
    if {$choice eq "signoff"} {
        if {![file exists $own]} { error "$level: no sign-off extraction $own" }
        puts "parasitics $level: sign-off extraction $own"
        return $own
    }
    if {$choice ne "flow"} { error "FLAT_PARASITICS must be auto, signoff or flow, not $choice" }
    set flow [file join $results 6_final.spef]
    if {![file exists $flow]} { error "$level: no extraction in $results" }
    puts "parasitics $level: flow extraction $flow, capacitance scaled by $scale"
    set copy [file join $out $level.spef]
    set source [open $flow r]
    set target [open $copy w]
    set found 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
            puts $target "*C_UNIT [expr {$unit * $scale}] $name"
            set found 1
            break
        }
        puts $target $line
    }
    if {!$found} { error "$level: no *C_UNIT line in $flow" }
    fcopy $source $target
    close $source
    close $target
    return $copy
}

# loaded nets without parasitics
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $text \n] {
        set name [lindex $line 0]
        if {$name eq "" || [string match "Found*" $name]} continue
        set pins [get_pins -quiet $name]
        if {![llength $pins]} continue
        set net [get_nets -quiet -of_objects $pins]
        if {![llength $net]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads]} { lappend missing [get_full_name $net] }
    }
    return $missing
}

proc partition {pin groups} {
    set name [get_full_name $pin]
    foreach group $groups {
        if {[string match $group/* $name]} { return $group }
    }
    return top
}

set failures {}
if {[catch {

    foreach library $::env(FLAT_LIBS) {
        read_liberty $library
    }

    read_verilog $::env(FLAT_GROUP_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    link_design nbt_top
    foreach group $groups {
        if {![llength [get_cells -quiet $group]]} { error "no instance $group in the top netlist" }
    }

    set top_spef [parasitics nbt_top $::env(FLAT_TOP_RESULTS) $::env(FLAT_TOP_SIGNOFF) \
        $::env(FLAT_CORNER_NAME) $::env(FLAT_RC_SCALE) $out]
    set group_spef [parasitics nbt_coil_group $::env(FLAT_GROUP_RESULTS) $::env(FLAT_GROUP_SIGNOFF) \
        $::env(FLAT_CORNER_NAME) $::env(FLAT_RC_SCALE) $out]
    read_spef $top_spef
    foreach group $groups {
        read_spef -path $group $group_spef
    }

    # The SDC places its port budgets at the mean arrival of the built tree.
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)

    set missing [unannotated]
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
