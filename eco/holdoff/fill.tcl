# Event hold-off: fill and the final database

set stage e6_fill
set previous e5_eco
set clock_tree_built 1
source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Mark the sites that cells take, row by row
set taken {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Put back each start filler that no cell covers, under its own name
set file [open $::env(BUILD)/start_fillers.txt]
set restored 0
set given_way {}
foreach line [split [string trim [read $file]] \n] {
    lassign $line name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clear 1
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                set clear 0
                break
            }
        }
    }
    if {!$clear} {
        lappend given_way $name
        continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
close $file
set file [open $::env(BUILD)/fillers_given_way.txt w]
puts $file [join $given_way \n]
close $file
puts "eco fill: $restored start fillers put back, [llength $given_way] gave way to new cells"

# Fill what is left with fillers of their own names
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

set legal_placement 1
source flow/check_design.tcl
source flow/save.tcl
