# Trigger aligner clock trees

# Both clocks enter on the north edge. clk_core gets one balanced tree, whose sinks include the
# sixteen banks' read and write gates and the two tap-memory gates, so the macros' clock pins hang
# behind their own clock gates on the register tree and never form a tree of their own.

# Estimate clock wires on M5 (19 ohm/um) rather than the kit's 51 ohm/um average
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build both trees from strong buffers; keep skew within the port-register rule (5 % of 889 ps, or
# 30 ps), with margin for routing
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root BUFx24_ASAP7_75t_R
set clock_max_skew 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_max_skew \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 -apply_ndr root_only

# Time the port budgets against the built tree: the helper then gives each budget its reference pin
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup, then hold (at the slow corner until the fast one is loaded), and legalize the new cells
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement
