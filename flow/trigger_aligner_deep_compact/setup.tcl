# Trigger aligner settings of the deep derivative on a compact outline, by stage: release 1.6's, with
# these changes (Trigger aligner layout, "The compact deep derivative")

source flow/trigger_aligner_deep/setup.tcl

# Floorplan: a die of at most 31,261 um2 at about 2 to 1. 145 times 1.728 um (three M7 tracks on the
# site grid) gives a die 250.560 um wide, and 454 rows of 0.27 um a core 122.580 um high, so the die
# is 250.560 by 124.740 um (31,254.9 um2) and the core 247.104 by 122.580 um.
set core_size {247.104 122.580}
set utilization 0.65
set pin_order_file $::env(BLOCK_DIR)/pin_order.txt

# Tap memories: stacked on the west edge with their pins facing east, tap memory 0 (lanes 0 to 3) in
# the north-west corner and tap memory 1 (lanes 4 to 7) in the south-west corner. The gap between
# them takes the sample inputs.
set tap_stack_orient {MY R180}

# Width of the strip kept free of cells along each tap memory's pin edge, beyond the halo
set tap_pin_keepout 3.0

# Routing: release 1.6's share of each layer held back in global routing, set here as well because
# the congestion map reads it from this file
set routing_adjustment 0.25

# Spares: release 1.6's grid, searched up to 12 um from each grid point. The grid points over the
# tap memories find their free rows beyond the pin-edge keep-outs, 10 to 12 um away; at release 1.6's
# 10 um those clusters were dropped and cells at the memories' pin edges lay 17.5 um from a cluster.
set spare_search 12.0
