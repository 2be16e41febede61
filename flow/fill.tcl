# Fill and the final database

set stage 6_1_fill
set previous 5_3_eco
set clock_tree_built 1
source flow/load.tcl

# Fill every gap in the rows; the taps stay where they are
filler_placement $fill_cells
global_connect
check_placement -verbose

set legal_placement 1
source flow/check_design.tcl
source flow/save.tcl
