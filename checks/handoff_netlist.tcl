set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
file mkdir $out

# SPEF names escape every special character, the netlist's names only the brackets
proc spef_name {names token} {
    if {[dict exists $names $token]} { set token [dict get $names $token] }
    regsub -all {\\([^][/])} $token {\1}
}

# nets and connections of the SPEF that the netlist lacks
proc unmatched_spef {spef} {
    set file [open $spef]
    set names {}
    set nets 0
    set pins 0
    set missing {}
    set net ""
    while {[gets $file line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set net [spef_name $names [lindex [split $line] 1]]
            incr nets
            if {[sta::find_net $net] eq "NULL"} { lappend missing "net $net" }
        } elseif {$net eq ""} {
            if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} { dict set names $index $name }
        } elseif {[regexp {^\*I (\S+)} $line -> node]} {
            incr pins
            set split [string last : $node]
            set instance [spef_name $names [string range $node 0 [expr {$split - 1}]]]
            set pin [string range $node [expr {$split + 1}] end]
            if {[sta::find_pin $instance/$pin] eq "NULL"} { lappend missing "pin $instance/$pin" }
        } elseif {[regexp {^\*P (\S+)} $line -> node]} {
            incr pins
            set port [spef_name $names $node]
            if {[sta::find_pin $port] eq "NULL"} { lappend missing "port $port" }
        }
    }
    close $file
    puts "spef $::level $::corner: $nets nets, $pins connections"
    return $missing
}

# Instances of the layout with a signal pin on a net, from the connections of the DEF's NETS
# section. Special nets are the supplies and are skipped.
proc layout_connections {def} {
    set file [open $def]
    set section ""
    set heading 0
    set connections {}
    set components {}
    while {[gets $file line] >= 0} {
        if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) } $line -> section]} continue
        if {[string match "END *" $line]} {
            set section ""
            continue
        }
        if {$section eq "COMPONENTS"} {
            if {[regexp {^\s*- (\S+) (\S+)} $line -> instance cell]} { dict set components $instance $cell }
        } elseif {$section eq "NETS"} {
            if {[regexp {^\s*- \S+(.*)$} $line -> rest]} {
                set heading 1
                set line $rest
            }
            if {!$heading} continue
            set end [string first + $line]
            if {$end < 0} { set end [string first ";" $line] }
            if {$end >= 0} {
                set line [string range $line 0 [expr {$end - 1}]]
                set heading 0
            }
            foreach {whole instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
                if {$instance ne "PIN"} { lappend connections [list $instance $pin] }
            }
        }
    }
    close $file
    return [list $components $connections]
}

set failures {}
if {[catch {

    # Any message while the inputs are read means that part of them was dropped.
    log_begin [file join $out inputs.log]
    foreach library $::env(HANDOFF_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $level
    read_spef $::env(HANDOFF_SPEF)
    log_end
    set messages {}
    set file [open [file join $out inputs.log]]
    foreach line [split [read $file] \n] {
        if {[regexp {^(Warning|Error)} $line]} { lappend messages $line }
    }
    close $file
    puts "input messages $level $corner: [llength $messages]"
    if {[llength $messages]} {
        lappend failures "[llength $messages] messages while reading, first: [lindex $messages 0]"
    }

    set unmatched [unmatched_spef $::env(HANDOFF_SPEF)]
    puts "unmatched spef entries $level $corner: [llength $unmatched]"
    if {[llength $unmatched]} {
        lappend failures "[llength $unmatched] SPEF entries not in the netlist, first [lindex $unmatched 0]"
    }

    # every connected instance of the layout in the netlist, as the same cell with the same pin
    lassign [layout_connections $::env(HANDOFF_DEF)] components connections
    if {![llength $connections]} { error "no connection in $::env(HANDOFF_DEF)" }
    set absent {}
    set changed {}
    set unwired {}
    set wired_instances {}
    foreach connection $connections {
        lassign $connection instance pin
        if {[dict exists $wired_instances $instance]} {
            if {[dict get $wired_instances $instance] eq "absent"} continue
        } else {
            set cell [sta::find_instance $instance]
            if {$cell eq "NULL"} {
                dict set wired_instances $instance absent
                lappend absent "$instance ([dict get $components $instance])"
                continue
            }
            dict set wired_instances $instance present
            set master [get_property $cell ref_name]
            if {$master ne [dict get $components $instance]} {
                lappend changed "$instance ($master, layout [dict get $components $instance])"
            }
        }
        set netlist_pin [sta::find_pin $instance/$pin]
        if {$netlist_pin eq "NULL" || [$netlist_pin net] eq "NULL"} { lappend unwired $instance/$pin }
    }
    puts "layout $level: [dict size $components] instances, [dict size $wired_instances] with a connected pin,\
        [llength $connections] connected pins"
    puts "layout instances missing from the netlist $level: [llength $absent]"
    foreach {list text} [list $absent "connected instances of the layout missing from the netlist" \
        $changed "instances of another cell than in the layout" $unwired "connected pins of the layout without a net"] {
        if {[llength $list]} { lappend failures "[llength $list] $text, first [lindex $list 0]" }
    }

    # and no instance of the netlist that the layout lacks or leaves without a connection,
    # such as a fill cell, the layout's names keeping their escapes
    set placed {}
    foreach instance [dict keys $components] {
        dict set placed [string map {\\ ""} $instance] $instance
    }
    set foreign {}
    set idle {}
    foreach cell [get_cells *] {
        set name [get_full_name $cell]
        if {![dict exists $placed $name]} {
            lappend foreign $name
        } elseif {![dict exists $wired_instances [dict get $placed $name]]} {
            lappend idle $name
        }
    }
    foreach {list text} [list $foreign "netlist instances not in the layout" \
        $idle "netlist instances without a connected pin in the layout"] {
        if {[llength $list]} { lappend failures "[llength $list] $text, first [lindex $list 0]" }
    }
    puts "netlist $level: [llength [get_cells *]] instances"

} message]} {
    lappend failures "no verdict, $message"
}

if {[llength $failures]} {
    puts "handoff netlist $level $corner: FAIL, [join $failures {; }]"
    exit 1
}
puts "handoff netlist $level $corner: PASS"
exit 0
