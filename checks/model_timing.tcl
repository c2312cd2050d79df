set view $::env(MODEL_VIEW)
set corner $::env(MODEL_CORNER)
set periods {core_clk 7.142 axi_clk 14.284}
set interfaces {
    samples {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}
    residual {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready}
    registers {s_axi_*}
    test {scan_in* scan_out*}
}

# sign-off's extraction of the level's final layout, as the views read it
proc parasitics {level results signoff} {
    set own [file join $signoff parasitics $::env(MODEL_CORNER_NAME).spef]
    set def [file join $results 6_final.def]
    if {![file exists $def]} { error "$level: no final DEF in $results" }
    if {![file exists $own]} { error "$level: no sign-off extraction $own" }
    if {[file mtime $own] < [file mtime $def]} { error "$level: sign-off extraction $own is older than $def" }
    puts "parasitics $level: sign-off extraction $own"
    return $own
}

# a netlist that holds the top's timing model in place of its logic
proc write_wrapper {netlist path} {
    set source [open $netlist r]
    set inside 0
    set declarations {}
    while {[gets $source line] >= 0} {
        if {[string match "module nbt_top *" $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\S+);} $line -> direction range name]} {
            lappend declarations [list $direction $range $name]
        } elseif {[llength $declarations]} {
            break
        }
    }
    close $source
    if {![llength $declarations]} { error "no ports of nbt_top in $netlist" }
    set names [lmap declaration $declarations { lindex $declaration 2 }]
    set target [open $path w]
    puts $target "module nbt_top_model ([join $names {, }]);"
    foreach declaration $declarations {
        lassign $declaration direction range name
        puts $target "  $direction $range $name;"
    }
    puts $target "  nbt_top u_top ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $target "endmodule"
    close $target
}

proc interface_of {name} {
    foreach {interface patterns} $::interfaces {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { return $interface }
        }
    }
    return ""
}

# worst path of one kind, or nothing
proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} { return "" }
    return [get_property [lindex $paths 0] slack]
}

if {[catch {

    foreach library $::env(MODEL_LIBS) {
        read_liberty $library
    }
    if {$view eq "flat"} {
        # A message while the netlists and parasitics are read means that part of them was
        # dropped, such as the SPEF entries of cells that a netlist leaves out.
        set log [file join $::env(MODEL_OUT) inputs.log]
        log_begin $log
        read_verilog $::env(MODEL_GROUP_NETLIST)
        read_verilog $::env(MODEL_TOP_NETLIST)
        link_design nbt_top
        set groups [get_cells -quiet {u_coil_group_0 u_coil_group_1 u_coil_group_2 u_coil_group_3}]
        if {[llength $groups] != 4} { error "the top netlist holds [llength $groups] coil groups, not 4" }
        read_spef [parasitics nbt_top $::env(MODEL_TOP_RESULTS) $::env(MODEL_TOP_SIGNOFF)]
        set group_spef [parasitics nbt_coil_group $::env(MODEL_GROUP_RESULTS) $::env(MODEL_GROUP_SIGNOFF)]
        foreach group {u_coil_group_0 u_coil_group_1 u_coil_group_2 u_coil_group_3} {
            read_spef -path $group $group_spef
        }
        log_end
        set file [open $log]
        set messages [lsearch -all -inline -regexp [split [read $file] \n] {^(Warning|Error)}]
        close $file
        puts "input messages: [llength $messages]"
        if {[llength $messages]} { error "[llength $messages] messages while reading the flat design, first: [lindex $messages 0]" }
    } elseif {$view in {model budget}} {
        read_liberty $::env(MODEL_LIBERTY)
        set wrapper [file join $::env(MODEL_OUT) nbt_top_model.v]
        write_wrapper $::env(MODEL_TOP_NETLIST) $wrapper
        read_verilog $wrapper
        link_design nbt_top_model
    } else {
        error "MODEL_VIEW must be flat, model or budget, not $view"
    }

    # the model against the port budgets of the integration SDC
    if {$view eq "budget"} {
        set nbt_sdc_mode func
        set nbt_corner $corner
        read_sdc $::env(MODEL_SDC)
        set_propagated_clock [all_clocks]
        set setup [worst_slack -max]
        set hold [worst_slack -min]
        puts [format "model budgets %s: setup slack %.3f ns, hold slack %.3f ns" $corner $setup $hold]
        if {$setup < 0 || $hold < 0} {
            report_checks -path_delay min_max -format end
            puts "model timing budget $corner: FAIL, the model misses the integration SDC"
            exit 1
        }
        puts "model timing budget $corner: PASS"
        exit 0
    }

    # Both views get the same constraints. The inputs are driven as at sign-off, while the
    # clocks stay ideal at the port because the model counts from its clock pin.
    foreach {clock period} $periods {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[interface_of $name] eq ""} continue
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $inputs
    set_load 0.010 $outputs

    # Figures against each clock in turn, at zero port delay: setup and hold constraints at
    # inputs, clock-to-output at outputs, all from the clock edge at the clock port.
    set file [open [file join $::env(MODEL_OUT) figures.txt] w]
    set count 0
    foreach {clock period} $periods {
        set_input_delay 0 -clock $clock $inputs
        set_output_delay 0 -clock $clock $outputs
        foreach port $inputs {
            set name [get_full_name $port]
            set setup [slack_of -from $port -to [get_clocks $clock] -path_delay max]
            set hold [slack_of -from $port -to [get_clocks $clock] -path_delay min]
            if {$setup ne ""} {
                puts $file [format "%s %s %s setup %.4f" [interface_of $name] $name $clock [expr {$period - $setup}]]
                incr count
            }
            if {$hold ne ""} {
                puts $file [format "%s %s %s hold %.4f" [interface_of $name] $name $clock [expr {-$hold}]]
                incr count
            }
        }
        foreach port $outputs {
            set name [get_full_name $port]
            set late [slack_of -from [get_clocks $clock] -to $port -path_delay max]
            set early [slack_of -from [get_clocks $clock] -to $port -path_delay min]
            if {$late ne ""} {
                puts $file [format "%s %s %s output_max %.4f" [interface_of $name] $name $clock [expr {$period - $late}]]
                incr count
            }
            if {$early ne ""} {
                puts $file [format "%s %s %s output_min %.4f" [interface_of $name] $name $clock $early]
                incr count
            }
        }
    }
    close $file
    if {!$count} { error "no timed port" }
    puts "model timing $view $corner: $count figures"

} message]} {
    puts "model timing $view $corner: FAIL, $message"
    exit 1
}
exit 0
