# Trigger aligner clock trees of the low-power base

# Estimate clock wires on M5 (19 ohm/um) rather than the kit's 51 ohm/um average
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build both trees from the smallest buffers that meet the slew aim, within the same skew bound as
# the compact outline's tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr root_only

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
repair_timing -hold -hold_margin $hold_margin

# Add the spare ties of the ID, then legalize
source $::env(BLOCK_DIR)/id_ties.tcl
detailed_placement
check_placement
