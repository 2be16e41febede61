# Detailed routing with pin-edge strips

set_routing_layers -signal $signal_layers -clock $clock_layers

# Keep vias off the macros' M4 pins while routing: a via on the pin puts its M4 pad within spacing
# of the macro's supply stripes, which end just short of the pins, so each pin is entered by an M4
# stub and the via stands in the channel. The strips exist only in this session.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set via_layer [[ord::get_db_tech] findLayer $pin_keepout_layer]
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set inside [expr {round([lindex $pin_keepout 0] * $dbu)}]
    set outside [expr {round([lindex $pin_keepout 1] * $dbu)}]
    if {$pins_east} {
        set x0 [expr {[$box xMax] - $inside}]
        set x1 [expr {[$box xMax] + $outside}]
    } else {
        set x0 [expr {[$box xMin] - $outside}]
        set x1 [expr {[$box xMin] + $inside}]
    }
    lappend strips [odb::dbObstruction_create $block $via_layer $x0 [$box yMin] $x1 [$box yMax]]
}

detailed_route -output_drc $::env(REPORT_DIR)/${stage}_drc.rpt -bottom_routing_layer $bottom_routing_layer \
    -top_routing_layer $top_signal_layer -verbose 1
foreach strip $strips {
    odb::dbObstruction_destroy $strip
}

# Check the routes against the rules once more, without the strips
set check_report $::env(REPORT_DIR)/${stage}_check.rpt
drt::check_drc -output_file $check_report
set violations [regexp -all -line {^violation type} [read [open $check_report]]]
puts "stage detailed route: $violations violations left"

