# Trigger aligner floorplan of the deep derivative on a compact outline: tap memories stacked on the
# west edge, bank rows flush east, pins, channel keep-outs and reserved tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Lower edge y of a macro whose first M4 pin (0.060 um from its lower edge in R0) lands on an M4
# track, at or below (down) or at or above (up) y
proc on_m4_track {master orient y direction} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin_y 0.060
    if {$orient in {MX R180}} {
        set pin_y [expr {[$master getHeight] / double($dbu) - 0.060}]
    }
    set steps [expr {($y + $pin_y - 0.012) / 0.048}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {$steps * 0.048 + 0.012 - $pin_y}]
}

# Placement blockage over a box in um
proc block_area {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    return [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# Macros by master, numbered from their instance names
set banks {}
set taps {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
        dict set banks $number $inst
    } elseif {$master eq $tap_master && [regexp {g_memory\\?\[(\d+)\\?\]} [$inst getName] -> number]} {
        dict set taps $number $inst
    }
}
if {[dict size $banks] != 16 || [dict size $taps] != 2} {
    error "floorplan: found [dict size $banks] delay banks and [dict size $taps] tap macros, expected 16 and 2"
}

# Tap memories on the west edge, pins east: tap memory 0 in the north-west corner (read pins at its
# foot), tap memory 1 in the south-west corner turned about (read pins at its head)
set tap_macro [[dict get $taps 0] getMaster]
set tap_width [expr {[$tap_macro getWidth] / double($dbu)}]
set tap_height [expr {[$tap_macro getHeight] / double($dbu)}]
lassign $tap_stack_orient tap0_orient tap1_orient
set tap0_y [on_m4_track $tap_macro $tap0_orient [expr {$core_y1 - $tap_height}] down]
set tap1_y [on_m4_track $tap_macro $tap1_orient $core_y0 up]
place_macro -macro_name [[dict get $taps 0] getName] -location [list $core_x0 $tap0_y] -orientation $tap0_orient -exact
place_macro -macro_name [[dict get $taps 1] getName] -location [list $core_x0 $tap1_y] -orientation $tap1_orient -exact
set tap_east [expr {$core_x0 + $tap_width}]

# A strip free of cells along each memory's pin edge, beyond its halo and the end caps that the rows
# start with there, where the 521 M4 pins of a memory turn onto the layers above and below
set end_cap [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double($dbu)}]
set keepout_x [expr {ceil(($tap_east + $macro_halo) / 0.054 - 1e-6) * 0.054 + $end_cap}]
foreach y [list $tap0_y $tap1_y] {
    block_area $keepout_x $y [expr {$keepout_x + $tap_pin_keepout}] [expr {$y + $tap_height}]
}
puts [format "floorplan: tap memories x %.3f to %.3f um, y %.3f to %.3f and %.3f to %.3f um, gap %.3f um" \
    $core_x0 $tap_east $tap1_y [expr {$tap1_y + $tap_height}] $tap0_y [expr {$tap0_y + $tap_height}] \
    [expr {$tap0_y - $tap1_y - $tap_height}]]

# Bank rows against the core's east edge, even banks north and odd banks south. Banks 4p and 4p+2
# (north) and 4p+1 and 4p+3 (south) face one pin channel each, read pins toward the strip.
set bank_macro [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_macro getWidth] / double($dbu)}]
set bank_height [expr {[$bank_macro getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_x [expr {floor(($core_x1 - 4 * $pair_width) / 0.054 + 1e-6) * 0.054}]
set filter_width [expr {$row_x - $tap_east - 2 * $macro_halo}]
if {$filter_width < 0} {
    error "floorplan: the bank rows overlap the tap memories by [format %.3f [expr {-$filter_width}]] um"
}
set north_y [on_m4_track $bank_macro R0 [expr {$core_y1 - $bank_height}] down]
set south_y [on_m4_track $bank_macro MX $core_y0 up]
set strip_y0 [expr {$south_y + $bank_height}]
set strip_y1 $north_y
puts [format "floorplan: bank rows x %.3f to %.3f um, pairs of %.3f um, filter column %.3f um, strip y %.3f to %.3f um" \
    $row_x [expr {$row_x + 4 * $pair_width}] $pair_width $filter_width $strip_y0 $strip_y1]
for {set pair 0} {$pair < 4} {incr pair} {
    set west_x [expr {$row_x + $pair * $pair_width}]
    set east_x [expr {$west_x + $bank_width + $bank_channel}]
    place_macro -macro_name [[dict get $banks [expr {4 * $pair}]] getName] -location [list $west_x $north_y] -orientation MY -exact
    place_macro -macro_name [[dict get $banks [expr {4 * $pair + 2}]] getName] -location [list $east_x $north_y] -orientation R0 -exact
    place_macro -macro_name [[dict get $banks [expr {4 * $pair + 1}]] getName] -location [list $west_x $south_y] -orientation R180 -exact
    place_macro -macro_name [[dict get $banks [expr {4 * $pair + 3}]] getName] -location [list $east_x $south_y] -orientation MX -exact

    # Both pin channels of the pair stay free of cells
    block_area [expr {$west_x + $bank_width}] $north_y $east_x $core_y1
    block_area [expr {$west_x + $bank_width}] $core_y0 $east_x [expr {$south_y + $bank_height}]
}
foreach inst [concat [dict values $banks] [dict values $taps]] {
    $inst setPlacementStatus FIRM
}

# Regions of an earlier pass
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Each bank's clock gate and the drivers of its address and enable pins stay at its channel's mouth,
# since those pins sit at the channel's far end
dict for {number bank} $banks {
    set pair [expr {$number / 4}]
    set side [expr {$number % 2 == 0 ? "north" : "south"}]
    set name "channel_mouth_${pair}_$side"
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        set channel_x0 [expr {$row_x + $pair * $pair_width + $bank_width}]
        set channel_x1 [expr {$channel_x0 + $bank_channel}]
        if {$side eq "north"} {
            set mouth_y1 [expr {$north_y - $macro_halo}]
            set mouth_y0 [expr {$mouth_y1 - $bank_mouth_depth}]
        } else {
            set mouth_y0 [expr {$south_y + $bank_height + $macro_halo}]
            set mouth_y1 [expr {$mouth_y0 + $bank_mouth_depth}]
        }
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [expr {round(($channel_x0 - $bank_mouth_overhang) * $dbu)}] [expr {round($mouth_y0 * $dbu)}] \
            [expr {round(min($channel_x1 + $bank_mouth_overhang, $core_x1) * $dbu)}] [expr {round($mouth_y1 * $dbu)}]
        set group [odb::dbGroup_create $region $name]
    }
    set members 0
    foreach iterm [$bank getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match wd_in* [[$iterm getMTerm] getName]]} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [[$driver getInst] getGroup] eq "NULL"} {
                $group addInst [$driver getInst]
                incr members
            }
        }
    }
    if {$members == 0} {
        error "floorplan: bank $number has no driver of its address, enable or clock pins to hold at its channel"
    }
}

# Pins in release 1.6's order on each edge, spread evenly over each group's span
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set pin_file [open $pin_order_file]
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set ports {}
    foreach word [lrange $line 3 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        } else {
            lappend ports $word
        }
    }
    lassign $line edge from to
    set count [llength $ports]
    set length [expr {$edge in {north south} ? $die_width : $die_height}]
    set layer [expr {$edge in {north south} ? $pin_layer_vertical : $pin_layer_horizontal}]
    set track [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] \
        [expr {$edge in {north south} ? "getGridX" : "getGridY"}]] 0]
    set pitch 0.048
    for {set index 0} {$index < $count} {incr index} {
        set position [expr {$length * ($from + ($to - $from) * ($index + 0.5) / $count)}]
        set position [expr {round(($position - $track / double($dbu)) / $pitch) * $pitch + $track / double($dbu)}]
        switch $edge {
            north {set location [list $position $die_height]}
            south {set location [list $position 0]}
            west {set location [list 0 $position]}
            east {set location [list $die_width $position]}
        }
        place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -force_to_die_boundary
    }
    puts [format "floorplan: %-14s %-5s %3d pins from %.3f to %.3f um" [lindex $line 3] $edge $count \
        [expr {$length * $from}] [expr {$length * $to}]]
}
close $pin_file

# Every third M7 track over the whole die stays free for the chip's acquisition buses
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set offset [expr {round($reserved_track_offset * $dbu)}]
set step [expr {round($reserved_track_pitch * $reserved_track_period * $dbu)}]
for {set x $offset} {$x < [$die xMax]} {incr x $step} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}
