# Trigger aligner ECO on the routed database

# An ECO keeps the frozen database and scripts: its edits come from eco/NAME.tcl, a list of
# commands on named cells and nets, run here on a copy of the routed database.
set eco_file $::env(ECO_FILE)

# Take the extracted parasitics of sign-off, so that repairs see the routed wires
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}
set_propagated_clock [all_clocks]

# Hold every cell of the frozen design, so that only new and resized cells move
set block [ord::get_db_block]
set frozen {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend frozen $inst
        $inst setPlacementStatus LOCKED
    }
}

# Apply the edits inside an incremental global route
global_route -start_incremental
source $eco_file
detailed_placement
foreach inst $frozen {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental

# Route what changed, then fill and reconnect the supply of new cells
detailed_route
filler_placement $fill_cells
global_connect
check_placement
