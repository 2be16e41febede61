# Repair after global placement: port buffers, electrical limits, setup

set stage 3_3_resize
set previous 3_2_scan_chains
source flow/load.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Give every port that switches a buffer of its own
buffer_ports

# Repair slew, capacitance and fanout (the scan enable gets its tree here), then setup
repair_design
set setup_options {}
if {[info exists setup_margin]} {
    lappend setup_options -setup_margin $setup_margin
}
repair_timing -setup -repair_tns 100 {*}$setup_options

source flow/check_design.tcl
source flow/save.tcl
