# Hand-off views: abstract, netlist, parasitics and constraints

set stage views
set previous final
set clock_tree_built 1
set free_scan_enable 0
source flow/load.tcl
set view_dir $::env(VIEW_DIR)
set block [ord::get_db_block]

# Write the netlist and the parasitics of the routed block
write_verilog $view_dir/$::env(DESIGN).v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $view_dir/$::env(DESIGN).spef
puts "view netlist and parasitics written"

# Write the constraints as the timer reads them on the routed block
read_spef $view_dir/$::env(DESIGN).spef
write_sdc $view_dir/$::env(DESIGN).sdc
puts "view constraints written"

# Take the reserved-track obstructions out of this session before the abstract is written, so that
# its M7 obstructions cover the block's own wires and leave the reserved tracks free
set layer [[ord::get_db_tech] findLayer $reserved_layer]
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer} {
        odb::dbObstruction_destroy $obstruction
    }
}
write_abstract_lef -bloat_factor $abstract_bloat $view_dir/$::env(DESIGN).lef

# Check the abstract: no M7 obstruction within spacing of a reserved track
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {[$layer getWidth] / double($dbu) / 2}]
set clearance [expr {$half_width + [$layer getSpacing] / double($dbu)}]
set step [expr {$reserved_track_pitch * $reserved_track_period}]
set lef [open $view_dir/$::env(DESIGN).lef]
set on_layer 0
set in_obstruction 0
set rectangles 0
set blocked {}
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {set in_obstruction 1}
    if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {set in_obstruction 0}
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {set on_layer [expr {$name eq $reserved_layer}]}
    if {!$in_obstruction || !$on_layer || ![regexp {RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+} $line -> x0 x1]} continue
    incr rectangles
    set first [expr {floor(($x0 - $reserved_track_offset - $clearance) / $step)}]
    for {set track $first} {$reserved_track_offset + $track * $step < $x1 + $clearance} {set track [expr {$track + 1}]} {
        set x [expr {$reserved_track_offset + $track * $step}]
        if {$x0 < $x + $clearance - 1e-6 && $x1 > $x - $clearance + 1e-6} {
            lappend blocked "$x0..$x1 over the track at $x"
            break
        }
    }
}
close $lef
if {$rectangles == 0} {
    error "view abstract: no M7 obstruction read from the abstract, so the reserved tracks went unchecked"
}
if {[llength $blocked]} {
    error "view abstract: [llength $blocked] of $rectangles M7 obstructions cover reserved tracks, first [lrange $blocked 0 2]"
}
puts "view abstract written: $rectangles M7 obstructions, none on a reserved track"
