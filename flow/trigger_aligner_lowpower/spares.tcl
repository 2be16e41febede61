# Spare cells of the low-power base

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Keep-outs: macros with their halo, and the pin channel blockages
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Returns the pieces {x0 x1} of a row that no keep-out covers.
proc free_pieces {row keepouts} {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
        set left {}
        foreach piece $pieces {
            lassign $piece start end
            if {$x1 <= $start || $x0 >= $end} {
                lappend left $piece
                continue
            }
            if {$x0 > $start} {lappend left [list $start $x0]}
            if {$x1 < $end} {lappend left [list $x1 $end]}
        }
        set pieces $left
    }
    return $pieces
}

# Cells of one cluster, west to east: both ties, the gates, one scan flop a clock, then the AND2
# and scan flop of the flop with synchronous reset on the core clock
set db [ord::get_db]
set members [list [list tie [$db findMaster $spare_tie_cell] ""] [list tiehigh [$db findMaster $spare_high_tie_cell] ""]]
foreach {short name count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
        lappend members [list $short$index [$db findMaster $name] ""]
    }
}
set flop_master [$db findMaster $spare_flop]
set index 0
foreach clock $spare_clocks {
    set port [$block findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "spares: no clock port $clock"
    }
    lappend members [list flop$index $flop_master [$port getNet]]
    incr index
}
lappend members [list resetand0 [$db findMaster $spare_reset_gate] ""]
lappend members [list resetflop0 $flop_master [[$block findBTerm [lindex $spare_clocks 0]] getNet]]
set cluster_width 0
foreach member $members {
    set master [lindex $member 1]
    if {$master eq "NULL"} {
        error "spares: a spare cell master is missing from the libraries"
    }
    incr cluster_width [$master getWidth]
}

# Free row pieces wide enough for a whole cluster
set pieces {}
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    foreach piece [free_pieces $row $keepouts] {
        lassign $piece x0 x1
        if {$x1 - $x0 >= $cluster_width} {
            lappend pieces [list $row $x0 $x1 $y]
        }
    }
}

# Grid over the core, its pitch stretched to whole columns and rows
set columns [expr {max(1, round([$core dx] / double($dbu) / $spare_pitch))}]
set rows [expr {max(1, round([$core dy] / double($dbu) / $spare_pitch))}]
set pitch_x [expr {[$core dx] / double($columns)}]
set pitch_y [expr {[$core dy] / double($rows)}]
set search [expr {$spare_search * $dbu}]
set report [open $::env(REPORT_DIR)/spares.txt w]
puts $report [format "# spare clusters: %d columns by %d rows, pitch %.2f by %.2f um" $columns $rows \
    [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
puts $report "# lower-left corner of each cluster, and its distance from the grid point"
puts $report [format "%-16s %9s %9s %9s" cluster x_um y_um moved_um]
set clusters 0
set dropped {}
set counts {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
    for {set column 0} {$column < $columns} {incr column} {
        set name spare_${column}_${row_index}
        set point_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set point_y [expr {[$core yMin] + ($row_index + 0.5) * $pitch_y}]

        # Find the nearest free row piece, centring the cluster on the point where the piece allows
        set best ""
        set best_distance 1e30
        foreach piece $pieces {
            lassign $piece row x0 x1 y
            set height [[$row getBBox] dy]
            set left [expr {min(max($point_x - $cluster_width / 2.0, $x0), $x1 - $cluster_width)}]
            set dx [expr {$left + $cluster_width / 2.0 - $point_x}]
            set dy [expr {$y + $height / 2.0 - $point_y}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $row $left]
            }
        }
        if {$best eq "" || $best_distance > $search} {
            lappend dropped $name
            puts $report [format "# dropped %s at %.2f %.2f: no free row within %.1f um" $name \
                [expr {$point_x / $dbu}] [expr {$point_y / $dbu}] $spare_search]
            continue
        }
        lassign $best row left

        # Snap to the row's sites
        set origin [lindex [$row getOrigin] 0]
        set site [[$row getSite] getWidth]
        set x [expr {$origin + int(ceil(($left - $origin) / double($site))) * $site}]
        set y [[$row getBBox] yMin]
        set cluster_x $x

        # Create the tie nets, the reset flop's D net and the cells, abutted along the row
        set low [odb::dbNet_create $block ${name}_low]
        set high [odb::dbNet_create $block ${name}_high]
        set reset_data [odb::dbNet_create $block ${name}_reset_data]
        foreach member $members {
            lassign $member short master clock_net
            set inst [odb::dbInst_create $block $master ${name}_$short]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            dict incr counts $short
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set type [[$iterm getMTerm] getSigType]
                if {$type in {POWER GROUND}} {
                    $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
                } elseif {$short eq "tie"} {
                    $iterm connect $low
                } elseif {$short eq "tiehigh"} {
                    $iterm connect $high
                } elseif {$pin eq "CLK"} {
                    $iterm connect $clock_net
                } elseif {$short eq "resetand0" && $pin eq "Y"} {
                    $iterm connect $reset_data
                } elseif {$short eq "resetflop0" && $pin eq "D"} {
                    $iterm connect $reset_data
                } elseif {$short eq "resetand0" && $pin eq "B"} {
                    # Hold the reset input inactive
                    $iterm connect $high
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
            # The tree builder stops at a dont_touch flop, so only the gates and tie are kept.
            if {$clock_net eq ""} {
                $inst setDoNotTouch 1
            }
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        $reset_data setDoNotTouch 1
        incr clusters
        puts $report [format "%-16s %9.3f %9.3f %9.2f" $name [expr {$cluster_x / double($dbu)}] \
            [expr {$y / double($dbu)}] [expr {$best_distance / $dbu}]]
    }
}
close $report

# Report the clusters by cell type
set types {}
set cells 0
dict for {short count} $counts {
    regsub {\d+$} $short {} type
    dict incr types $type $count
    incr cells $count
}
set summary [join [lmap {type count} $types {list $type $count}] ", "]
puts "stage spares: $clusters clusters, $cells cells ($summary)"
if {[llength $dropped]} {
    puts "stage spares: [llength $dropped] grid points dropped, no free row within $spare_search um: $dropped"
}

# Keep the ties of the ID's low byte where the placer put them, beside the read-back; their spare
# ties of both values follow after the scan chains are stitched (id_ties.tcl), since that step
# removes unloaded ties
set id_ties [lmap inst [$block getInsts] {
    expr {[string match $id_tie_pattern [$inst getName]] && [string match TIE* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
if {[llength $id_ties] != $id_tie_count} {
    error "spares: [llength $id_ties] ID tie cells match $id_tie_pattern, expected $id_tie_count"
}
foreach inst $id_ties {
    $inst setDoNotTouch 1
}
