# Scan enable tree of the deep derivative

set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm $scan_enable_port] getNet]

# Collect the enable pins behind the port, and the buffers and inverters that global placement's
# repair strung in front of them. Every pin must see an even number of inversions.
set loads {}
set strung {}
set queue [list $port_net 0]
while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            lappend strung $inst
            lappend queue [[$inst findITerm Y] getNet] [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [regexp {^(SDF|ICG)} $master]} {
            if {$inversions % 2} {
                error "scan enable tree: [$inst getName]/SE sees an inverted enable"
            }
            lappend loads $iterm
        } else {
            error "scan enable tree: $scan_enable_port reaches [$inst getName]/[[$iterm getMTerm] getName] of $master, no enable pin"
        }
    }
}
puts "scan enable tree: [llength $loads] enable pins, [llength $strung] buffers and inverters removed"

# Remove the strung cells with their nets, and free every enable pin
foreach inst $strung {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
set items {}
foreach iterm $loads {
    $iterm disconnect
    set box [[$iterm getInst] getBBox]
    lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Returns count groups of items {x y iterm}, cut in turn across the wider side at the share of
# items that each half's number of groups asks for
proc bisect_items {items count} {
    if {$count <= 1} {
        return [list $items]
    }
    set xs [lsort -integer [lmap item $items {lindex $item 0}]]
    set ys [lsort -integer [lmap item $items {lindex $item 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set left [expr {$count / 2}]
    set cut [expr {round(double([llength $items]) * $left / $count)}]
    return [concat [bisect_items [lrange $sorted 0 [expr {$cut - 1}]] $left] \
        [bisect_items [lrange $sorted $cut end] [expr {$count - $left}]]]
}

# Places a buffer at the centre of its loads, drives them from a new net, and returns its input as
# an item of the level above. Buffer and net names differ, because a parasitics reader takes an
# instance pin whose instance shares its net's name for a node of that net.
proc drive_group {name master group} {
    set block [ord::get_db_block]
    set x 0
    set y 0
    foreach item $group {
        incr x [lindex $item 0]
        incr y [lindex $item 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    [$inst findITerm Y] connect $net
    foreach item $group {
        [lindex $item 2] connect $net
    }
    return [list $x $y [$inst findITerm A]]
}

# Build the levels from the enable pins up: leaves of at most the leaf fanout, then branches, until
# one root can drive what is left
set level 0
set fanout $scan_enable_leaf_fanout
set master [$db findMaster $scan_enable_leaf_buffer]
while {[llength $items] > $scan_enable_branch_fanout || $level == 0} {
    set count [expr {([llength $items] + $fanout - 1) / $fanout}]
    set next {}
    set index 0
    foreach group [bisect_items $items $count] {
        lappend next [drive_group scan_enable_${level}_$index $master $group]
        incr index
    }
    puts "scan enable tree: level $level, $count buffers of [$master getName] for [llength $items] loads"
    set items $next
    incr level
    set fanout $scan_enable_branch_fanout
    set master [$db findMaster $scan_enable_branch_buffer]
}
set root [drive_group scan_enable_root [$db findMaster $scan_enable_root_buffer] $items]
[lindex $root 2] connect $port_net

# Keep the tree from later repair
$port_net setDoNotTouch 1
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}
puts "scan enable tree: root of [llength $items] loads, [expr {$level + 1}] buffer levels from $scan_enable_port"
global_connect
