# Event hold-off: netlist, placement and global routes on the release 1.0 database

set stage e1_netlist
set previous start
set clock_tree_built 1
source flow/load.tcl

# Follow every change in the global routes from here
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

source eco/holdoff/edit.tcl
source flow/save.tcl

set stage e2_place
source eco/holdoff/place.tcl
source flow/save.tcl

# Take the old wires off every net whose pins changed, so that the router draws them anew
set stage e3_global_route
set rerouted 0
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
puts "eco global route: [llength [lsort -unique $touched_nets]] nets changed, $rerouted routed wires removed"

# Keep the lists of new cells and changed nets for the later steps and the record
set list [open $::env(BUILD)/new_cells.txt w]
puts $list [join $new_cells \n]
close $list
set list [open $::env(BUILD)/changed_nets.txt w]
foreach net [lsort -unique $touched_nets] {
    puts $list [$net getName]
}
close $list

estimate_parasitics -global_routing
puts [format "eco global route: worst setup slack %.1f ps, worst hold slack %.1f ps on global routes" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
source flow/save.tcl
