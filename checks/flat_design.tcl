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

set missing [unannotated]
