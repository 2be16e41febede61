# Repairs on the routed database

set stage 5_3_eco
set previous 5_2_detail_route
set clock_tree_built 1
source flow/load.tcl

source $::env(BLOCK_DIR)/eco.tcl
source flow/route_nets.tcl

# Report the slack on the extracted routes
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "stage eco: worst setup slack %.1f ps, worst hold slack %.1f ps on extracted routes" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set legal_placement 1
source flow/check_design.tcl
source flow/save.tcl

# Keep the database for a look, but fail the stage on any violation
if {$violations} {
    file delete $::env(BUILD)/$stage.odb
    error "stage eco: $violations violations, see $check_report"
}
