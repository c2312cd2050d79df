set failures {}
set unclassified {}
set paths {}
set groups {}
set roles {}
set startpoints {}
set clears {}

# functional mode
set mode_values {test_mode 0 scan_en 0}

# clear pins with their asserting value, data pins and clock pins of a library cell, from its arcs
proc cell_roles {cell} {
    global roles
    set name [get_full_name $cell]
    if {[dict exists $roles $name]} { return [dict get $roles $name] }
    set clears {}
    set data {}
    set clock {}
    foreach arcs [$cell timing_arc_sets] {
        set role [$arcs role]
        if {$role eq "Reg Set/Clr"} {
            set edge [[lindex [$arcs timing_arcs] 0] from_edge]
            dict set clears [[$arcs from] name] [expr {$edge eq "v" ? 0 : 1}]
        } elseif {$role eq "setup"} {
            lappend data [[$arcs to] name]
            lappend clock [[$arcs from] name]
        }
    }
    set found [dict create clears $clears data [lsort -unique $data] clock [lsort -unique $clock]]
    dict set roles $name $found
    return $found
}

proc instance_pin {instance port} {
    set pin [$instance find_pin $port]
    if {$pin eq "NULL"} { error "no pin $port on [get_full_name $instance]" }
    return $pin
}

proc fanin_startpoints {pin} {
    global startpoints
    set name [get_full_name $pin]
    if {![dict exists $startpoints $name]} {
        set found {}
        foreach point [get_fanin -to $pin -startpoints_only -flat] {
            if {[get_full_name $point] ne $name} { lappend found $point }
        }
        dict set startpoints $name $found
    }
    return [dict get $startpoints $name]
}

# How a register's clear pins are asserted in functional mode: a list of "kind source pins",
# where kind is none, synchronous or asynchronous. A clear that an input port reaches through
# logic, or through the clear of another register, is asserted asynchronously. A clear driven
# only from register outputs whose own clears are synchronous or tied off changes on a clock edge.
proc clear_kind {instance} {
    global clears registers unclassified
    set name [get_full_name $instance]
    if {[dict exists $clears $name]} {
        set kind [dict get $clears $name]
        if {$kind eq "busy"} { error "clear of $name reaches itself" }
        return $kind
    }
    dict set clears $name busy
    set kind none
    set sources {}
    set pins {}
    dict for {port asserting} [dict get [cell_roles [get_lib_cells -of_objects $instance]] clears] {
        set pin [instance_pin $instance $port]
        set value [sta::pin_sim_logic_value $pin]
        if {$value eq [expr {1 - $asserting}]} continue
        if {$value eq $asserting} {
            lappend unclassified "[get_full_name $pin] is held at its asserting value $value"
            continue
        }
        set points [fanin_startpoints $pin]
        if {![llength $points]} {
            lappend unclassified "[get_full_name $pin] has no driver and no constant value"
            continue
        }
        lappend pins $port
        if {$kind eq "none"} { set kind synchronous }
        foreach point $points {
            if {[sta::object_type $point] ne "Pin" || [$point is_top_level_port]} {
                set kind asynchronous
                lappend sources [get_full_name $point]
                continue
            }
            set driver [$point instance]
            set driver_name [get_full_name $driver]
            if {![dict exists $registers $driver_name]} {
                lappend unclassified "[get_full_name $pin] is reached from [get_full_name $point], neither a port nor a register"
                continue
            }
            set driver_kind [clear_kind $driver]
            if {[lindex $driver_kind 0] eq "asynchronous"} {
                set kind asynchronous
                lappend sources "$driver_name ([join [lindex $driver_kind 1] {, }])"
            }
        }
    }
    set result [list $kind [lsort -unique $sources] $pins]
    dict set clears $name $result
    return $result
}

# register or pin name without bit indices and the synthesis suffix
proc bus {name} {
    regsub -all {\[[0-9]+\]} $name {} name
    regsub -all {\$_[A-Z0-9_]+} $name {} name
    return $name
}

proc add_path {source target role line} {
    global paths groups
    lappend paths $line
    dict incr groups "[bus $source] -> [bus $target] $role"
}

# The register behind a startpoint when it has the given clock and is cleared asynchronously,
# as "name (clock) cleared by source", or an empty string.
proc asynchronous_source {point clock} {
    global register_pins registers sources
    set full [get_full_name $point]
    if {![dict exists $register_pins $full]} { return "" }
    set source [dict get $register_pins $full]
    if {[dict get $registers $source] ne $clock} { return "" }
    set kind [clear_kind [get_cells $source]]
    if {[lindex $kind 0] ne "asynchronous"} { return "" }
    dict set sources $source 1
    return "$source ($clock) cleared by [join [lindex $kind 1] {, }]"
}

if {[catch {

    foreach variable {CLEARS_NETLIST CLEARS_LIBS CLEARS_SDC CLEARS_REPORT} {
        if {![info exists ::env($variable)]} { error "$variable is not set" }
    }
    set top [expr {[info exists ::env(CLEARS_TOP)] ? $::env(CLEARS_TOP) : "nbt_top"}]
    file mkdir [file dirname $::env(CLEARS_REPORT)]
    close [open $::env(CLEARS_REPORT) w]
    set report_file $::env(CLEARS_REPORT)
    foreach input [concat $::env(CLEARS_LIBS) [list $::env(CLEARS_NETLIST) $::env(CLEARS_SDC)]] {
        if {![file readable $input]} { error "cannot read $input" }
    }

    # inputs
    # Every message while reading means that a part of the inputs was left out.
    set input_log [file rootname $report_file].inputs.log
    log_begin $input_log
    foreach library $::env(CLEARS_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(CLEARS_NETLIST)
    link_design $top
    read_sdc $::env(CLEARS_SDC)
    log_end
    set file [open $input_log]
    set messages [regexp -all -inline -line {^(?:Warning|Error).*$} [read $file]]
    close $file
    if {[llength $messages]} {
        error "[llength $messages] messages while reading the inputs, first: [lindex $messages 0]"
    }

    dict for {port value} $mode_values {
        set found [sta::pin_sim_logic_value [sta::get_port_pin_error port [get_ports $port]]]
        if {$found ne $value} { error "$port is $found, not $value: the constraints are not in functional mode" }
    }

    # registers by clock
    set clocks [lmap clock [all_clocks] { get_name $clock }]
    if {[llength $clocks] < 2} { error "[llength $clocks] clocks defined, the check needs two or more" }
    set registers {}
    foreach clock $clocks {
        foreach instance [all_registers -clock $clock] {
            set name [get_full_name $instance]
            if {[dict exists $registers $name] && [dict get $registers $name] ne $clock} {
                lappend unclassified "$name is clocked by both [dict get $registers $name] and $clock"
            }
            dict set registers $name $clock
        }
    }
    foreach instance [all_registers] {
        if {![dict exists $registers [get_full_name $instance]]} {
            lappend unclassified "[get_full_name $instance] is clocked by no defined clock"
        }
    }
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set register_pins [get_full_name $pin] [get_full_name [$pin instance]]
    }

    # clock gates
    # A gate is a cell outside the registers with a setup check on an input, the enable, against
    # its clock pin. Every register that its output reaches is clocked through it.
    set gates {}
    set gated {}
    set clock_cells {}
    foreach clock $clocks {
        foreach source [get_fanout -from [get_property [get_clocks $clock] sources] -flat] {
            if {[dict exists $register_pins [get_full_name $source]]} continue
            if {[sta::object_type $source] ne "Pin" || [$source is_top_level_port]} continue
            dict set clock_cells [get_full_name [$source instance]] $clock
        }
    }
    foreach name [dict keys $clock_cells] {
        set instance [get_cells $name]
        set cell [get_lib_cells -of_objects $instance]
        set pin_roles [cell_roles $cell]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
        if {![llength [dict get $pin_roles data]] || [llength [dict get $pin_roles clock]] != 1} {
            lappend unclassified "$name ([get_name $cell]) is in a clock path and is neither a buffer, an inverter nor a clock gate"
            continue
        }
        set clock_pin [instance_pin $instance [dict get $pin_roles clock]]
        set gate_clocks [lmap clock [get_property $clock_pin clocks] { get_name $clock }]
        if {[llength $gate_clocks] != 1} {
            lappend unclassified "$name is clocked by [llength $gate_clocks] clocks"
            continue
        }
        set enables {}
        foreach port [dict get $pin_roles data] {
            lappend enables [instance_pin $instance $port]
        }
        dict set gates $name [dict create clock [lindex $gate_clocks 0] enables $enables]
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
            foreach pin [get_fanout -from $output -flat] {
                set full [get_full_name $pin]
                if {[dict exists $register_pins $full]} {
                    dict lappend gated [dict get $register_pins $full] $name
                }
            }
        }
    }

    # registers read by the other domain
    # Their outputs reach a data or clear pin of a register, or a clock gate enable, of another clock.
    set read_by {}
    foreach reader $clocks {
        set sinks [all_registers -clock $reader -data_pins]
        dict for {name gate} $gates {
            if {[dict get $gate clock] eq $reader} { lappend sinks {*}[dict get $gate enables] }
        }
        if {![llength $sinks]} continue
        foreach point [get_fanin -to $sinks -startpoints_only -flat] {
            set full [get_full_name $point]
            if {![dict exists $register_pins $full]} continue
            set name [dict get $register_pins $full]
            if {[dict get $registers $name] ne $reader} { dict lappend read_by $name $reader }
        }
    }
    set direction_counts {}
    foreach launch $clocks {
        foreach reader $clocks {
            if {$launch eq $reader} continue
            set count 0
            dict for {name readers} $read_by {
                if {[dict get $registers $name] eq $launch && $reader in $readers} { incr count }
            }
            dict set direction_counts "$launch $reader" $count
            if {!$count} {
                lappend failures "no register of $launch is read by $reader, so the crossings were not found"
            }
        }
    }

    # every clear in the design
    set asynchronous {}
    dict for {name clock} $registers {
        set kind [clear_kind [get_cells $name]]
        if {[lindex $kind 0] eq "asynchronous"} { dict incr asynchronous $clock }
    }

    # violations
    # A register read by the other domain must not be cleared from a pin, and neither may any
    # register of its own clock that reaches its data input or the enable of its clock gate.
    set sources {}
    set gated_read {}
    dict for {name readers} [lsort -stride 2 -index 0 $read_by] {
        set clock [dict get $registers $name]
        set reading [join [lsort -unique $readers] ,]
        set kind [clear_kind [get_cells $name]]
        if {[lindex $kind 0] eq "asynchronous"} {
            foreach port [lindex $kind 2] {
                add_path $name $name/$port "own clear" \
                    "$name ($clock) cleared by [join [lindex $kind 1] {, }] -> $name/$port ($clock, read by $reading) own clear"
            }
            dict set sources $name 1
        }

        foreach port [dict get [cell_roles [get_lib_cells -of_objects [get_cells $name]]] data] {
            set pin [instance_pin [get_cells $name] $port]
            foreach point [fanin_startpoints $pin] {
                set full [get_full_name $point]
                if {[dict exists $register_pins $full] && [dict get $register_pins $full] eq $name} continue
                set source [asynchronous_source $point $clock]
                if {$source eq ""} continue
                add_path [dict get $register_pins $full] [get_full_name $pin] data \
                    "$source -> [get_full_name $pin] ($clock, read by $reading) data"
            }
        }
        if {[dict exists $gated $name]} {
            foreach gate [dict get $gated $name] {
                dict lappend gated_read $gate $name
            }
        }
    }

    # One line per path into a gate enable, whatever the number of registers behind the gate.
    dict for {gate names} $gated_read {
        set clock [dict get $gates $gate clock]
        set names [lsort -unique $names]
        set reading {}
        foreach name $names { lappend reading {*}[dict get $read_by $name] }
        set reading [join [lsort -unique $reading] ,]
        foreach pin [dict get $gates $gate enables] {
            foreach point [fanin_startpoints $pin] {
                set source [asynchronous_source $point $clock]
                if {$source eq ""} continue
                add_path [dict get $register_pins [get_full_name $point]] [get_full_name $pin] "clock gate enable" \
                    "$source -> [get_full_name $pin] ($clock) clock gate enable of [llength $names] registers read by $reading, such as [lindex $names 0]"
            }
        }
    }

} message]} {
    lappend failures "error: $message"
}

# report
set lines {}
if {[info exists direction_counts]} {
    dict for {pair count} $direction_counts {
        lassign $pair launch reader
        lappend lines "registers of $launch read by $reader: $count"
    }
}
if {[info exists asynchronous]} {
    foreach clock [lsort [dict keys $asynchronous]] {
        lappend lines "registers of $clock cleared asynchronously: [dict get $asynchronous $clock]"
    }
}
if {[info exists gates]} {
    lappend lines "clock gates: [dict size $gates]"
}
if {[info exists sources]} {
    lappend lines "asynchronously cleared sources in violation: [dict size $sources]"
}
foreach item $unclassified { lappend lines "unclassified: $item" }
foreach path $paths { lappend lines "violation: $path" }
foreach group [lsort [dict keys $groups]] {
    lappend lines [format "group: %6d %s" [dict get $groups $group] $group]
}
lappend lines "violating paths: [llength $paths]"
foreach failure $failures { lappend lines "failure: $failure" }

set causes {}
if {[llength $paths]} { lappend causes "[llength $paths] paths" }
if {[llength $unclassified]} { lappend causes "[llength $unclassified] unclassified pins or cells" }
lappend causes {*}$failures
if {[llength $causes]} {
    set verdict "reset clears: FAIL, [join $causes {, }]"
} else {
    set verdict "reset clears: PASS"
}
lappend lines $verdict

foreach line $lines { puts $line }
if {[info exists report_file]} {
    set file [open $report_file w]
    puts $file [join $lines \n]
    close $file
}
exit [expr {$verdict eq "reset clears: PASS" ? 0 : 1}]
