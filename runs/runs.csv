run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
grid_stacks,2026-12-20,power grid,,,,,,,
first_placement_taps5,2026-12-20,detailed placement,32.0,0.0,18.5,0,,13152.9,33855
first_placement_taps6,2026-12-20,detailed placement,44.4,0.0,24.2,0,,13618.5,37118
clock_tree_trial_taps6,2026-12-20,clock tree,18.9,0.0,13.5,,,,
