# Detailed placement

set stage 3_4_detail_place
set previous 3_3_resize
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose

set legal_placement 1
source flow/check_design.tcl
source flow/report_timing.tcl
source flow/save.tcl
