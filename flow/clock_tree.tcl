# Clock tree synthesis, with the block's clock settings

set stage 4_1_clock_tree
set previous 3_4_detail_place
source flow/load.tcl

source $::env(BLOCK_DIR)/clock.tcl

set legal_placement 1
source flow/check_design.tcl
source flow/report_timing.tcl
source flow/save.tcl
