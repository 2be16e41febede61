# Trigger aligner repairs on the routed database

# Time the routed wires as extracted, at both corners
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold every placed cell, so that only new and resized cells move
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
        $inst setPlacementStatus LOCKED
    }
}

# Mend slew and load, then setup and hold, inside an incremental global route
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Aim hold repair at sign-off's view: add the measured allowance to every clock's hold uncertainty,
# and aim just under zero slack, because any margin of zero or more also pads ends that meet hold
set sdc [open $::env(SDC_FILE)]
set widened 0
foreach line [split [read $sdc] \n] {
    if {[regexp {^set_clock_uncertainty -hold (\S+) (.+)$} $line -> uncertainty clocks]} {
        eval set_clock_uncertainty -hold [expr {$uncertainty + $hold_allowance}] $clocks
        incr widened
    }
}
close $sdc
if {!$widened} {
    error "stage eco: no hold uncertainty found in $::env(SDC_FILE)"
}
repair_timing -hold -hold_margin $hold_margin
read_constraints

# Mend the slew that hold buffers leave behind. A BUFx2 that the hold repair put on a bank's write
# data drove the bank's pin at 0.41 ns at SS, past the 0.32 ns limit, since hold repair does not
# look at slew.
repair_design
detailed_placement
foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
global_route -end_incremental
