# Global routing, with a repair of timing on the routed estimates

set stage 5_1_global_route
set previous 4_1_clock_tree
set clock_tree_built 1
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Route; the stage fails on overflow, which detailed routing would not clear
global_route -congestion_iterations $routing_iterations -verbose \
    -congestion_report_file $::env(REPORT_DIR)/${stage}_congestion.rpt
puts "stage global route: first route done"

# Repair setup and hold on the routed estimates, and route what changed
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
set setup_options {}
if {[info exists setup_margin]} {
    lappend setup_options -setup_margin $setup_margin
}
repair_timing -setup -repair_tns 100 {*}$setup_options
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/${stage}_congestion_repaired.rpt

estimate_parasitics -global_routing
source flow/check_design.tcl
source flow/report_timing.tcl
source flow/save.tcl
