# Trigger inhibit: base-layer check and the final database

set stage i4_final
set previous i3_repair
set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]

# Compare every cell, filler and tap with release 1.3's: name, master, place and orientation
set file [open $::env(BUILD)/start_cells.txt]
set start {}
foreach line [split [string trim [read $file]] \n] {
    dict set start [lindex $line 0] [lrange $line 1 end]
}
close $file
set changed {}
set count 0
foreach inst [$block getInsts] {
    incr count
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {![dict exists $start $name]} {
        lappend changed "$name added"
    } elseif {[dict get $start $name] ne $now} {
        lappend changed "$name changed from [dict get $start $name] to $now"
    }
}
if {$count != [dict size $start]} {
    lappend changed "[expr {[dict size $start] - $count}] cells fewer"
}
if {[llength $changed]} {
    error "eco base layers: [llength $changed] changes, [lrange $changed 0 4]"
}
puts "eco base layers: $count cells, fillers and taps as in release 1.3"

set legal_placement 1
source flow/check_design.tcl
source flow/save.tcl
