# Detailed routing

set stage 5_2_detail_route
set previous 5_1_global_route
set clock_tree_built 1
source flow/load.tcl

source flow/route_nets.tcl

set legal_placement 1
source flow/check_design.tcl
source flow/save.tcl

# Keep the database for a look, but fail the stage on any violation
if {$violations} {
    file delete $::env(BUILD)/$stage.odb
    error "stage detailed route: $violations violations, see $check_report"
}
