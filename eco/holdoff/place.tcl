# Event hold-off placement, clock leaves and scan chains

set dbu [$block getDbUnitsPerMicron]

# Keep the start fillers, so that the fill step puts back those that no new cell covers
set filler_file [open $::env(BUILD)/start_fillers.txt w]
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    puts $filler_file "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    incr fillers
}
close $filler_file
remove_fillers
puts "eco place: $fillers fillers removed and kept in start_fillers.txt"

# Lock every start cell, so that only new cells move
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Returns the nets of a clock branch that feed sinks of the given kind (flip-flops or clock
# gates), from the branch's root net through its buffers, without entering clock gates
proc branch_leaves {root {kind flop}} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {$kind eq "flop" && [$inst findITerm SI] ne "NULL"} {
                incr sinks
            } elseif {$kind eq "gate" && [string match ICG* [[$inst getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [placed_point [$iterm getInst]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [$box xMin] [$box yMin]]
    }
    error "eco place: net [$net getName] has no driver"
}

# A flip-flop behind a clock gate of few leaves is drawn towards them
proc gated_leaf_points {inst} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [llength [[$clock_pin getNet] getBTerms]]} {
        return {}
    }
    set leaves [branch_leaves [$clock_pin getNet]]
    if {[llength $leaves] > 4} {
        return {}
    }
    set points {}
    foreach leaf $leaves {
        set point [net_driver_point $leaf]
        if {$point ne ""} {
            lappend points $point
        }
    }
    return $points
}

# Start each new cell at the mean of the cells and ports on its nets, leaving out clock, scan
# enable and other wide nets. Three passes let cells that only see new cells follow the others.
set new_insts {}
foreach name $new_cells {
    lappend new_insts [$block findInst $name]
}
proc placed_point {inst} {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        return {}
    }
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} continue
            foreach other [$net getITerms] {
                set point [placed_point [$other getInst]]
                if {[$other getInst] ne $inst && $point ne ""} {
                    lappend xs [lindex $point 0]
                    lappend ys [lindex $point 1]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        foreach point [gated_leaf_points $inst] {
            lappend xs {*}[lrepeat 12 [lindex $point 0]]
            lappend ys {*}[lrepeat 12 [lindex $point 1]]
        }
        if {[llength $xs] == 0} continue
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
# Put a new clock buffer amid the clock pins that it drives
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "PLACED" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach sink [[[$inst findITerm Y] getNet] getITerms] {
        set point [placed_point [$sink getInst]]
        if {$point ne ""} {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
        }
    }
    if {[llength $xs]} {
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        error "eco place: [$inst getName] has no placed neighbour"
    }
}

# Legalize the new cells in free sites
detailed_placement
check_placement -verbose
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco place: [llength $new_insts] new cells legalized, [llength $locked] start cells held"

# Move each new clock pin from its branch's root to the nearest leaf of that branch that feeds
# sinks of its kind: a flip-flop goes where flip-flops are clocked, and a clock gate where the tree
# clocks the other gates, ahead of the flip-flops by the gate's own delay
set leaves_of {}
foreach inst $new_insts {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "flop"}]
    set root [$clock_pin getNet]
    if {![dict exists $leaves_of "[$root getName] $kind"]} {
        dict set leaves_of "[$root getName] $kind" [branch_leaves $root $kind]
    }
    lassign [placed_point $inst] x y
    set best ""
    foreach leaf [dict get $leaves_of "[$root getName] $kind"] {
        lassign [net_driver_point $leaf] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco place: the clock branch of [$inst getName] has no leaf"
    }
    if {$best ne $root} {
        $clock_pin disconnect
        lappend touched_nets $root
        connect $inst CLK $best
    }
    puts [format "eco clock: %s on %s, %.1f um from its driver" [$inst getName] [$best getName] \
        [expr {$best_distance / double($dbu)}]]
}

# Returns the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 30} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    error "eco scan: no clock port behind [[$iterm getInst] getName]"
}

# Returns the flip-flop that drives a scan link, through the hold buffers on it
proc shift_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm SI] ne "NULL"} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Read the start chains
set joined_on_leaf 0
set chain_members {}
set chain_clock {}
foreach path [lsort -dictionary [glob $::env(START_SCAN_DIR)/chain_*.txt]] {
    regexp {chain_(\d+)\.txt$} $path -> chain
    set file [open $path]
    set members {}
    foreach line [split [read $file] \n] {
        if {[regexp {^# chain \d+, clock (\S+),} $line -> clock]} {
            dict set chain_clock $chain $clock
        }
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend members [$block findInst $line]
    }
    close $file
    if {[lsearch -exact $members NULL] >= 0} {
        error "eco scan: chain $chain names a cell that the database lacks"
    }
    dict set chain_members $chain $members
}

# Join each new flip-flop into the chain of its clock, right in front of a member on its own clock
# leaf where there is one, else in front of the nearest member. The link's hold buffers then lead
# to the new flip-flop, whose shift into the member shares one leaf and needs none. The member
# must not follow a synchronizer's first stage, which feeds nothing but the second.
foreach inst $new_insts {
    if {[$inst findITerm SI] eq "NULL"} continue
    set clock [clock_port [$inst findITerm CLK]]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [placed_point $inst] x y
    set best ""
    dict for {chain members} $chain_members {
        if {[dict get $chain_clock $chain] ne $clock} continue
        for {set position 1} {$position < [llength $members]} {incr position} {
            set member [lindex $members $position]
            if {[string match {*.meta_q*} [[lindex $members [expr {$position - 1}]] getName]]} continue
            lassign [placed_point $member] member_x member_y
            set shared [expr {[[$member findITerm CLK] getNet] eq $leaf}]
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$best eq "" || $shared > $best_shared || ($shared == $best_shared && $distance < $best_distance)} {
                set best [list $chain $position]
                set best_shared $shared
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "eco scan: no chain on $clock for [$inst getName]"
    }
    lassign $best chain position
    set members [dict get $chain_members $chain]
    set before [lindex $members [expr {$position - 1}]]
    set after [lindex $members $position]
    set link [[$after findITerm SI] getNet]
    if {[shift_source $link] ne $before} {
        error "eco scan: [$after getName] does not shift from [$before getName]"
    }
    [$after findITerm SI] disconnect
    connect $inst SI $link
    connect $after SI [[$inst findITerm QN] getNet]
    dict set chain_members $chain [linsert $members $position $inst]
    incr joined_on_leaf $best_shared
}
puts "eco scan: $joined_on_leaf new flip-flops joined in front of a member on their own clock leaf"

# Write the chains in the layout's order files
file mkdir $::env(SCAN_DIR)
dict for {chain members} $chain_members {
    set clock [dict get $chain_clock $chain]
    set file [open [format "%s/chain_%d.txt" $::env(SCAN_DIR) $chain] w]
    puts $file "# chain $chain, clock $clock, scan_in\[$chain\] to scan_out\[$chain\], [llength $members] flops"
    puts $file "# Every flop loads SI and drives QN, so each stage inverts the shifted bit."
    foreach member $members {
        puts $file [$member getName]
    }
    close $file
    puts "eco scan: chain $chain on $clock has [llength $members] flops"
}
