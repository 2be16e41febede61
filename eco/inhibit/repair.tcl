# Trigger inhibit: setup and hold on the routed wires, with spare buffers for any miss

set stage i3_repair
set previous i2_detail_route
set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Aim hold at sign-off's view: add the allowance measured on release 1.3's database to every
# clock's hold uncertainty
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
    error "stage eco repair: no hold uncertainty found in $::env(SDC_FILE)"
}

# Returns the endpoints of paths with negative slack, setup (max) or hold (min)
proc misses {kind} {
    set pins {}
    foreach path [find_timing_paths -path_delay $kind -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
        lappend pins [list [get_full_name [$path pin]] [format %.1f [expr {[$path slack] * 1e12}]]]
    }
    return $pins
}

# Spare buffers still tied, with their places
proc free_buffers {} {
    set free {}
    foreach inst [$::block getInsts] {
        if {![string match spare_*_buf* [$inst getName]]} continue
        if {[[[$inst findITerm A] getNet] getName] ne [string map {_buf0 _low _buf1 _low} [$inst getName]]} continue
        lappend free $inst
    }
    return $free
}

# Put the nearest free spare buffer in front of a late pin
proc delay_pin {pin_name} {
    lassign [split $pin_name /] name mterm
    set inst [$::block findInst $name]
    set iterm [$inst findITerm $mterm]
    set box [$inst getBBox]
    set best ""
    foreach buffer [free_buffers] {
        set buffer_box [$buffer getBBox]
        set distance [expr {abs([$buffer_box xMin] - [$box xMin]) + abs([$buffer_box yMin] - [$box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $buffer
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "stage eco repair: no free spare buffer for $pin_name"
    }
    set net [$iterm getNet]
    set tie [[$best findITerm A] getNet]
    set delayed [odb::dbNet_create $::block eco_hold_[$best getName]]
    [$best findITerm A] disconnect
    [$best findITerm A] connect $net
    [$best findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    foreach changed [list $net $tie $delayed] {
        set wire [$changed getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts [format "eco repair: %s in front of %s, %.1f um away" [$best getName] $pin_name \
        [expr {double($best_distance) / $::dbu}]]
    lappend ::used_buffers [$best getName]
}

# Time, then mend hold misses round by round; a setup miss cannot be mended with spares
set used_buffers {}
set_routing_layers -signal $signal_layers -clock $clock_layers
for {set round 1} {$round <= 3} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set setup [misses max]
    set hold [misses min]
    puts [format "eco repair: round %d, worst setup %.1f ps, worst hold %.1f ps with the allowance, %d setup and %d hold misses" \
        $round [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
        [llength $setup] [llength $hold]]
    if {[llength $setup]} {
        error "stage eco repair: setup misses [lrange $setup 0 4]"
    }
    if {![llength $hold]} break
    if {$round == 3} {
        error "stage eco repair: hold misses left after two rounds [lrange $hold 0 4]"
    }
    global_route -start_incremental
    foreach miss $hold {
        delay_pin [lindex $miss 0]
    }
    global_route -end_incremental
    source flow/route_nets.tcl
}

set list [open $::env(BUILD)/repair_buffers.txt w]
puts $list [join $used_buffers \n]
close $list
puts "eco repair: [llength $used_buffers] spare buffers used for hold"

# Report the paths that the change touched, at the slow corner with the allowance left out
read_constraints
report_checks -through [get_nets eco_fire_allow] -path_delay max -digits 1
report_checks -from [get_pins {u_edge_detector.armed_q$_SDFF_PP0_/CLK}] -to [get_pins {u_edge_detector.armed_q$_SDFF_PP0_/D}] \
    -path_delay max -digits 1
report_checks -through [get_nets eco_inhibit_force_d] -path_delay max -digits 1
report_checks -through [get_nets eco_read_data2] -path_delay max -digits 1
report_checks -through [get_nets eco_inhibit_received] -path_delay min -digits 1
puts [format "stage eco repair: worst setup slack %.1f ps, worst hold slack %.1f ps on extracted routes" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
source flow/save.tcl
