# Event hold-off: setup and hold repair on the routed wires, as in release 1.0's repair stage

set stage e5_eco
set previous e4_detail_route
set clock_tree_built 1
source flow/load.tcl

# Keep the repairs off the start cells: only new cells may change size, and buffers may go on
# any net
set block [ord::get_db_block]
set file [open $::env(BUILD)/new_cells.txt]
set new_cells_sorted [lsort [split [string trim [read $file]] \n]]
close $file
set kept 0
foreach inst [$block getInsts] {
    if {[lsearch -exact -sorted $new_cells_sorted [$inst getName]] >= 0} continue
    $inst setDoNotTouch true
    incr kept
}
puts "eco repair: $kept start cells kept from resizing"

# Repair with the margins and the allowance of release 1.0, then route what changed
source $::env(BLOCK_DIR)/eco.tcl
source flow/route_nets.tcl

foreach inst [$block getInsts] {
    $inst setDoNotTouch false
}
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts [format "stage eco repair: worst setup slack %.1f ps, worst hold slack %.1f ps on extracted routes" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

set legal_placement 1
source flow/check_design.tcl
source flow/save.tcl

# Keep the database for a look, but fail the step on any violation
if {$violations} {
    file delete $::env(BUILD)/$stage.odb
    error "stage eco repair: $violations violations, see $check_report"
}
