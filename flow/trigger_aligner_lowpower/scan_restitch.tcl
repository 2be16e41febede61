# Scan chains in the order of the clock tree's leaves

# Each chain keeps its flops, so the chain count and balance stay as stitched after placement. Only
# the order changes: the leaves that share a parent net go together, and groups, leaves and flops
# are each taken nearest first from the flop chained last. Neighbours on one leaf see no skew in the shift mode's hold check, where neighbours whose
# clock paths part at the root buffer needed a hold buffer each.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Returns the net one level up the tree from a clock net, or "" at the port.
proc parent_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach pin {A CLK} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [$input getNet]
            }
        }
    }
    return ""
}

# Returns the next flop of a chain whose SI a net reaches, directly or through buffers and inverters.
proc next_scan_flop {net members_name {depth 0}} {
    upvar 1 $members_name members
    if {$net eq "NULL" || $depth > 6} {
        return ""
    }
    set through {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [info exists members($inst)]} {
            return $inst
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend through [[$inst findITerm Y] getNet]
        }
    }
    foreach next_net $through {
        set found [next_scan_flop $next_net members [expr {$depth + 1}]]
        if {$found ne ""} {
            return $found
        }
    }
    return ""
}

# Returns the index of the entry nearest a point: entries are units (level 0), leaf nets (level 1)
# or lists of leaf nets (level 2), and an entry's distance is that of its nearest flop.
proc nearest_index {entries point units_name level} {
    upvar 1 $units_name units
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $entries]} {incr index} {
        set entry [lindex $entries $index]
        switch $level {
            0 {set candidates [list $entry]}
            1 {set candidates $units($entry)}
            2 {set candidates [concat {*}[lmap leaf $entry {set units($leaf)}]]}
        }
        foreach unit $candidates {
            set here [centre [lindex [lindex $unit 1] 0]]
            set distance [expr {abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
        }
    }
    return $best
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Returns 1 if a flop's clock passes a buffer that delays it on purpose (clock.tcl's write clock
# delays), else 0.
proc behind_clock_delay {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 16 && $net ne "" && $net ne "NULL"} {incr depth} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match write_clock_delay* [[$iterm getInst] getName]]} {
                return 1
            }
        }
        set net [parent_clock_net $net]
    }
    return 0
}

# Returns the summed Manhattan distance between neighbours of a flop list, in um.
proc chain_length {flops} {
    set length 0.0
    set previous ""
    foreach flop $flops {
        set here [centre $flop]
        if {$previous ne ""} {
            set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
        }
        set previous $here
    }
    return [expr {$length / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Returns the number of neighbour pairs whose clock pins share one net.
proc same_leaf_pairs {flops} {
    set count 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
        set before [[[lindex $flops [expr {$index - 1}]] findITerm CLK] getNet]
        if {$before eq [[[lindex $flops $index] findITerm CLK] getNet]} {
            incr count
        }
    }
    return $count
}

set chain_files [lsort -dictionary [glob -nocomplain $::env(SCAN_DIR)/chain_*.txt]]
if {![llength $chain_files]} {
    error "scan restitch: no chain files in $::env(SCAN_DIR)"
}
set totals {flops 0 before_pairs 0 after_pairs 0 before_um 0.0 after_um 0.0}
foreach chain_file $chain_files {
    set handle [open $chain_file]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set header [lrange $lines 0 1]
    if {![regexp {^# chain (\d+), clock (\S+),} [lindex $header 0] -> chain clock]} {
        error "scan restitch: $chain_file has no chain header"
    }
    array unset member
    foreach name [lrange $lines 2 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "scan restitch: $name of chain $chain is not in the design"
        }
        set member($inst) 1
    }

    # Follow the present chain in the database from scan_in through SI and QN, across any buffers or
    # inverters that repairs put on the way; the file gives the members, and stage reruns leave its
    # order behind
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
        set next [next_scan_flop $net member]
        if {$next eq ""} break
        if {[lsearch -exact $flops $next] >= 0} {
            error "scan restitch: chain $chain loops at [$next getName]"
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    if {[llength $flops] != [array size member]} {
        error "scan restitch: chain $chain has [llength $flops] flops in the database and [array size member] in $chain_file"
    }

    # Units: a synchronizer's first stage stays in front of its second
    set units {}
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        set members [list $inst]
        if {[regexp {^(.*)\.meta_q(\$.*)$} [$inst getName] -> prefix suffix]} {
            set next [lindex $flops [expr {$index + 1}]]
            if {$next eq "" || [$next getName] ne "$prefix.sync_q$suffix"} {
                error "scan restitch: [$inst getName] is not followed by its second stage in chain $chain"
            }
            lappend members $next
            incr index
        }
        lappend units [list $index $members]
    }

    # Group the units by leaf net, and the leaves by parent net
    array unset leaf_units
    array unset leaf_sum
    array unset parent_leaves
    array unset parent_sum
    array unset parent_count
    foreach unit $units {
        lassign $unit position members
        set leaf [[[lindex $members 0] findITerm CLK] getNet]
        if {$leaf eq "NULL"} {
            error "scan restitch: [[lindex $members 0] getName] has no clock net"
        }
        if {![info exists leaf_units($leaf)]} {
            set parent [parent_clock_net $leaf]
            lappend parent_leaves($parent) $leaf
            set leaf_sum($leaf) 0.0
        }
        lappend leaf_units($leaf) $unit
        set leaf_sum($leaf) [expr {$leaf_sum($leaf) + $position}]
    }
    set parents {}
    foreach parent [array names parent_leaves] {
        set sum 0.0
        set count 0
        set leaves {}
        foreach leaf $parent_leaves($parent) {
            set sum [expr {$sum + $leaf_sum($leaf)}]
            incr count [llength $leaf_units($leaf)]
            lappend leaves [list [expr {$leaf_sum($leaf) / [llength $leaf_units($leaf)]}] $leaf]
        }
        lappend parents [list [expr {$sum / $count}] [lmap entry [lsort -real -index 0 $leaves] {lindex $entry 1}]]
    }

    # Order the flops: from the chain's head take the nearest parent group, in it the nearest leaf,
    # and in the leaf the nearest flop, each time from the flop chained last
    set order {}
    set last [centre [lindex $flops 0]]
    set groups [lmap parent $parents {lindex $parent 1}]
    while {[llength $groups]} {
        set best_group [nearest_index $groups $last leaf_units 2]
        set leaves [lindex $groups $best_group]
        set groups [lreplace $groups $best_group $best_group]
        while {[llength $leaves]} {
            set best_leaf [nearest_index $leaves $last leaf_units 1]
            set left $leaf_units([lindex $leaves $best_leaf])
            set leaves [lreplace $leaves $best_leaf $best_leaf]
            while {[llength $left]} {
                set best [nearest_index $left $last leaf_units 0]
                set members [lindex [lindex $left $best] 1]
                lappend order {*}$members
                set last [centre [lindex $members end]]
                set left [lreplace $left $best $best]
            }
        }
    }

    # End the chain on a flop whose clock is not delayed on purpose
    # The last flop drives scan_out, whose functional budget makes it a port register, and a
    # write-data copy's clock arrives about 70 ps after the mean, past the port register skew limit.
    # The last undelayed flop, which came just before the delayed ones, moves to the end.
    if {[behind_clock_delay [lindex $order end]]} {
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set flop [lindex $order $index]
            if {![behind_clock_delay $flop] && ![regexp {\.(meta|sync)_q\$} [$flop getName]]} break
        }
        if {$index < 0} {
            error "scan restitch: chain $chain has no flop on an undelayed clock to end on"
        }
        set order [concat [lreplace $order $index $index] [list $flop]]
        puts "stage scan restitch: chain $chain ends on [$flop getName], since its last flop's clock is delayed"
    }
    if {[llength $order] != [llength $flops] || [lsort $order] ne [lsort $flops]} {
        error "scan restitch: chain $chain lost or gained flops"
    }

    # Find the scan input net of the old first flop, and the buffer that drives scan_out. Between it
    # and the old last flop, repairs may have put buffers or inverter pairs that also serve logic, so
    # the new last flop feeds the output's buffer directly, and the cells that served only the scan
    # output are removed below. The path must not invert, or the chain's polarity would change.
    set head_net [[[lindex $flops 0] findITerm SI] getNet]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set output_buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {set output_buffer [$iterm getInst]}
    }
    if {$output_buffer eq "" || ![string match BUF* [[$output_buffer getMaster] getName]]} {
        error "scan restitch: scan_out\[$chain\] is not driven by a buffer"
    }
    set tail_pin [$output_buffer findITerm A]
    set net [$tail_pin getNet]
    set inversions 0
    for {set depth 0} {$net ne [[[lindex $flops end] findITerm QN] getNet]} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {set driver [$iterm getInst]}
        }
        if {$depth > 8 || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            error "scan restitch: the last flop of chain $chain does not reach scan_out\[$chain\] through buffers and inverters"
        }
        if {[string match INV* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$inversions % 2} {
        error "scan restitch: the path from the last flop of chain $chain to scan_out\[$chain\] inverts"
    }

    # Stitch the new order from the scan input net through SI and QN to the scan output's buffer
    set net $head_net
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $tail_pin disconnect
    $tail_pin connect $net

    # Write the new order for the shift simulation
    set handle [open $chain_file w]
    puts $handle [format "# chain %d, clock %s, scan_in\[%d\] to scan_out\[%d\], %d flops" $chain $clock $chain $chain [llength $order]]
    puts $handle [lindex $header 1]
    foreach flop $order {
        puts $handle [$flop getName]
    }
    close $handle

    set before_pairs [same_leaf_pairs $flops]
    set after_pairs [same_leaf_pairs $order]
    set before_um [chain_length $flops]
    set after_um [chain_length $order]
    puts [format "stage scan restitch: chain %d on %s, %d flops, neighbours on one leaf %d -> %d, neighbour distance %.0f -> %.0f um" \
        $chain $clock [llength $order] $before_pairs $after_pairs $before_um $after_um]
    dict incr totals flops [llength $order]
    dict incr totals before_pairs $before_pairs
    dict incr totals after_pairs $after_pairs
    dict set totals before_um [expr {[dict get $totals before_um] + $before_um}]
    dict set totals after_um [expr {[dict get $totals after_um] + $after_um}]
}

# Remove the buffers that served only the old scan connections
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set output [$inst findITerm Y]
        if {$output eq "NULL"} continue
        set net [$output getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
        set again 1
    }
}
puts [format "stage scan restitch: %d flops in %d chains, neighbours on one leaf %d -> %d, neighbour distance %.0f -> %.0f um, %d idle buffers removed" \
    [dict get $totals flops] [llength $chain_files] [dict get $totals before_pairs] [dict get $totals after_pairs] \
    [dict get $totals before_um] [dict get $totals after_um] $removed]
