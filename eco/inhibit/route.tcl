# Trigger inhibit: detailed routes of the changed nets

set stage i2_detail_route
set previous i1_global_route
set clock_tree_built 1
source flow/load.tcl

source flow/route_nets.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "stage eco route: worst setup slack %.1f ps, worst hold slack %.1f ps on extracted routes" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
source flow/save.tcl
