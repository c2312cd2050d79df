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
