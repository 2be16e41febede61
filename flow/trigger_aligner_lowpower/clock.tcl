# Trigger aligner clock trees of the low-power base

# Estimate clock wires on M5 (19 ohm/um) rather than the kit's 51 ohm/um average
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build both trees from the smallest buffers that meet the slew aim, within the same skew bound as
# the compact outline's tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr root_only

# Delay the clock of each write-data copy behind its gate. A copy sits beside its four banks, and
# its next row leaves the register at the edge on which the bank before writes; the banks' write
# clocks arrive about 18 ps after the copy's and the memory wants 50 ps of hold, which took two
# buffers on each of the 1,024 write-data pins (trial lowpower_1). The copies' own inputs have over
# 50 ps of hold and 500 ps of setup to spare.
set write_clock_delays 0
foreach gate [get_cells -quiet $write_group_gate_pattern] {
    set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    for {set index 0} {$index < $write_clock_delay_buffers} {incr index} {
        insert_buffer -buffer_cell $write_clock_delay_cell -net $net -buffer_name write_clock_delay
        incr write_clock_delays
    }
}
if {$write_clock_delays != 4 * $write_clock_delay_buffers} {
    error "clock tree: $write_clock_delays write clock delays for four write-data gates"
}

# Restitch the scan chains by leaf before any hold repair
source $::env(BLOCK_DIR)/scan_restitch.tcl

# Time the port budgets against the built tree, then repair the new scan wires, setup and hold
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -digits 1
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_delay_cells

# Add the spare ties of the ID, then legalize
source $::env(BLOCK_DIR)/id_ties.tcl
detailed_placement
check_placement
