# Spare ties of both values beside the ID's low byte

# A metal change can then set any bit of a new ID from a tie within reach of the read-back
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set id_ties [lmap inst [$block getInsts] {
    expr {[string match $id_tie_pattern [$inst getName]] && [string match TIE* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $id_ties] != $id_tie_count} {
    error "id ties: [llength $id_ties] ID tie cells match $id_tie_pattern, expected $id_tie_count"
}
set sum_x 0
set sum_y 0
foreach inst $id_ties {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set centre_x [expr {$sum_x / max(1, $id_tie_count)}]
set centre_y [expr {$sum_y / max(1, $id_tie_count)}]

# Place a tie of each value at the centre of the ID ties; detailed placement legalizes them
set offset 0
foreach short {low high} master_name [list $spare_tie_cell $spare_high_tie_cell] {
    set master [$db findMaster $master_name]
    set net [odb::dbNet_create $block spare_id_$short]
    set inst [odb::dbInst_create $block $master spare_id_tie_$short]
    $inst setLocation [expr {$centre_x + $offset}] $centre_y
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
        } else {
            $iterm connect $net
        }
    }
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
}
puts [format "stage id ties: %d ID ties, spare ties of both values at %.2f %.2f um" $id_tie_count \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]]
