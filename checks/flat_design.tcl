set out $::env(FLAT_OUT)
set groups {u_coil_group_0 u_coil_group_1 u_coil_group_2 u_coil_group_3}
file mkdir $out

# sign-off's extraction of each level's final layout, as the views read it
proc parasitics {level results signoff corner} {
    set own [file join $signoff parasitics $corner.spef]
    set def [file join $results 6_final.def]
    if {![file exists $def]} { error "$level: no final DEF in $results" }
    if {![file exists $own]} { error "$level: no sign-off extraction $own" }
    if {[file mtime $own] < [file mtime $def]} { error "$level: sign-off extraction $own is older than $def" }
    puts "parasitics $level: sign-off extraction $own"
    return $own
}

# The routed netlists leave out the antenna diodes, while the extraction keeps each diode as a
# load of its net. Every instance of a cell without outputs that the SPEF connects and the netlist
# lacks is added before the SPEF is read, so that its node and its pin capacitance are counted.
proc spef_name {names token} {
    if {[dict exists $names $token]} { set token [dict get $names $token] }
    regsub -all {\\([^][/])} $token {\1}
}

proc diode_connections {spef} {
    set file [open $spef]
    set names {}
    set without_outputs {}
    set found {}
    set net ""
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set net [lindex [split $line] 1]
        } elseif {$net eq ""} {
            if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} { dict set names $index $name }
        } elseif {[string match {\*I *} $line]} {
            lassign [split $line] - node - - cell
            if {![dict exists $without_outputs $cell]} {
                set lib_cell [sta::find_liberty_cell $cell]
                dict set without_outputs $cell [expr {$lib_cell ne "NULL"
                    && ![llength [get_lib_pins -quiet -of_objects $lib_cell -filter "direction == output"]]}]
            }
            if {[dict get $without_outputs $cell]} {
                lassign [split $node :] instance pin
                lappend found [list [spef_name $names $instance] $pin $cell [spef_name $names $net]]
            }
        }
    }
    close $file
    return $found
}

proc add_diodes {connections scope level} {
    set prefix [expr {$scope eq "" ? "" : "$scope/"}]
    set added 0
    foreach connection $connections {
        lassign $connection instance pin cell net
        if {[sta::find_instance $prefix$instance] ne "NULL"} continue
        if {[sta::find_net $prefix$net] eq "NULL"} { error "$level: no net $prefix$net for $prefix$instance" }
        make_instance $prefix$instance $cell
        connect_pin $prefix$net $prefix$instance/$pin
        incr added
    }
    puts "diodes [expr {$scope eq "" ? $level : $scope}]: $added added from the extraction"
}

# Nets that carry a load but no parasitics, found from the drivers without parasitics. A driver
# is a pin or an input port, and its loads include output ports. Unconnected outputs are skipped.
proc unannotated {} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set missing {}
    set idle 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { error "no pin $name of the parasitics report" }
        set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
        if {$net eq "NULL"} {
            incr idle
            continue
        }
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {[llength $loads]} {
            lappend missing [get_full_name $net]
        } else {
            incr idle
        }
    }
    puts "unannotated drivers without loads: $idle"
    return [lsort -unique $missing]
}

# Every message while the inputs are read means that a part of them was left out, so the
# messages are counted from a log of the reading.
log_begin [file join $out inputs.log]

foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

read_verilog $::env(FLAT_GROUP_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design nbt_top
foreach group $groups {
    if {![llength [get_cells -quiet $group]]} { error "no instance $group in the top netlist" }
}

set top_spef [parasitics nbt_top $::env(FLAT_TOP_RESULTS) $::env(FLAT_TOP_SIGNOFF) $::env(FLAT_CORNER_NAME)]
set group_spef [parasitics nbt_coil_group $::env(FLAT_GROUP_RESULTS) $::env(FLAT_GROUP_SIGNOFF) $::env(FLAT_CORNER_NAME)]
add_diodes [diode_connections $top_spef] "" nbt_top
set group_diodes [diode_connections $group_spef]
foreach group $groups {
    add_diodes $group_diodes $group nbt_coil_group
}

read_spef $top_spef
foreach group $groups {
    read_spef -path $group $group_spef
}

# The SDC places its port budgets at the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

log_end
set input_messages {}
set file [open [file join $out inputs.log]]
foreach line [split [read $file] \n] {
    if {[regexp {^(Warning|Error)} $line]} { lappend input_messages $line }
}
close $file
puts "input messages: [llength $input_messages]"

set missing [unannotated]
