read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# cells of the layout by whether any of their instances has a signal pin on a net
set connected {}
set idle {}
foreach instance [$block getInsts] {
    set master [[$instance getMaster] getName]
    set wired 0
    foreach pin [$instance getITerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        if {[$pin getNet] ne "NULL"} {
            set wired 1
            break
        }
    }
    if {$wired} {
        dict incr connected $master
    } else {
        dict incr idle $master
    }
}

# A cell is left out only when none of its instances is wired, so a cell with a few idle
# instances stays whole and the check of the netlist reports it.
set removed {}
dict for {master count} $idle {
    if {[dict exists $connected $master]} {
        puts "netlist: $master keeps $count instances without a connected pin"
    } else {
        lappend removed $master
    }
}
set kept 0
dict for {master count} $connected { incr kept $count }
puts "netlist: [llength [dict keys $connected]] cells kept, $kept instances"
puts "netlist: left out [join [lsort $removed] {, }]"

write_verilog -remove_cells $removed $::env(NETLIST)
