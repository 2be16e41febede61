# Congestion of the placed design: a trial global route, not saved

set stage 3_4_detail_place
set previous 3_4_detail_place
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose -allow_congestion -congestion_report_file $::env(REPORT_DIR)/${stage}_congestion.rpt
puts "stage congestion: trial global route of $stage done"
