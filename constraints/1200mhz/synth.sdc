# Trigger aligner, 1.2 GHz grade, synthesis target

# Clocks
# Aim synthesis 40 ps beyond the core period. It meets its target with nothing to spare by its own
# layout estimate, and the placed grade then needs repairs on wires that the estimate misses.
set_clock_uncertainty -setup 67 [get_clocks clk_core]
