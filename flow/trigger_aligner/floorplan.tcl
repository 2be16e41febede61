# Trigger aligner floorplan: macros, keep-outs, pins and reserved tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# Returns the lower edge y of a macro whose M4 pins sit on the M4 tracks, at or below (down) or above y.
proc on_m4_track {master orient y direction} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin_y [expr {0.060}]
    if {$orient in {MX R180}} {
        set pin_y [expr {[$master getHeight] / double($dbu) - 0.060}]
    }
    set steps [expr {($y + $pin_y - 0.012) / 0.048}]
    set steps [expr {$direction eq "down" ? floor($steps) : ceil($steps)}]
    return [expr {$steps * 0.048 + 0.012 - $pin_y}]
}

# Find the macros by master; the bank and lane-half numbers come from the instance names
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

# Put the tap macros in the north-west corner, mirrored about a shared pin channel.
# Tap memory 0 (lanes 0 to 3) faces east, tap memory 1 (lanes 4 to 7) faces west.
set tap_macro [[dict get $taps 0] getMaster]
set tap_width [expr {[$tap_macro getWidth] / double($dbu)}]
set tap_height [expr {[$tap_macro getHeight] / double($dbu)}]
set tap_y [on_m4_track $tap_macro MY [expr {$core_y1 - $tap_height}] down]
place_macro -macro_name [[dict get $taps 0] getName] -location [list $core_x0 $tap_y] -orientation MY -exact
set tap1_x [expr {$core_x0 + $tap_width + $tap_channel}]
place_macro -macro_name [[dict get $taps 1] getName] -location [list $tap1_x $tap_y] -orientation R0 -exact
set tap_east [expr {$tap1_x + $tap_width}]

# Keep the tap pin channel free of cells
set channel [odb::dbBlockage_create $block [expr {round(($core_x0 + $tap_width) * $dbu)}] [expr {round($tap_y * $dbu)}] \
    [expr {round($tap1_x * $dbu)}] [expr {round($core_y1 * $dbu)}]]

# Place the bank rows east of the filter third: even banks against the north edge, odd against the south.
# A pair (banks 4p and 4p+2 north, 4p+1 and 4p+3 south) faces one pin channel, and the read-data pins,
# in the lowest 9 um of the pin edge, face the crossbar strip between the rows.
set bank_macro [[dict get $banks 0] getMaster]
set bank_width [expr {[$bank_macro getWidth] / double($dbu)}]
set bank_height [expr {[$bank_macro getHeight] / double($dbu)}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_x [expr {max($core_x0 + $core_width / 3.0, $tap_east + $bank_channel)}]
set row_x [expr {round($row_x / 0.054) * 0.054}]
set north_y [on_m4_track $bank_macro R0 [expr {$core_y1 - $bank_height}] down]
set south_y [on_m4_track $bank_macro MX $core_y0 up]
for {set pair 0} {$pair < 4} {incr pair} {
    set west_x [expr {$row_x + $pair * $pair_width}]
    set east_x [expr {$west_x + $bank_width + $bank_channel}]
    place_macro -macro_name [[dict get $banks [expr {4 * $pair}]] getName] -location [list $west_x $north_y] -orientation MY -exact
    place_macro -macro_name [[dict get $banks [expr {4 * $pair + 2}]] getName] -location [list $east_x $north_y] -orientation R0 -exact
    place_macro -macro_name [[dict get $banks [expr {4 * $pair + 1}]] getName] -location [list $west_x $south_y] -orientation R180 -exact
    place_macro -macro_name [[dict get $banks [expr {4 * $pair + 3}]] getName] -location [list $east_x $south_y] -orientation MX -exact

    # Keep both pin channels of the pair free of cells
    set channel_x0 [expr {round(($west_x + $bank_width) * $dbu)}]
    set channel_x1 [expr {round($east_x * $dbu)}]
    odb::dbBlockage_create $block $channel_x0 [expr {round($north_y * $dbu)}] $channel_x1 [expr {round($core_y1 * $dbu)}]
    odb::dbBlockage_create $block $channel_x0 [expr {round($core_y0 * $dbu)}] $channel_x1 \
        [expr {round(($south_y + $bank_height) * $dbu)}]
}
foreach inst [concat [dict values $banks] [dict values $taps]] {
    $inst setPlacementStatus FIRM
}

# Tie each bank's 64 write-mask pins high from one cell at the mouth of its pin channel. The net is
# kept whole (dont_touch), because one tie cell a pin, as repair makes them, crowds the channel with
# 64 nets a bank that the router could not finish at the pins. The names escape their brackets as
# the netlist's own flat names do, so that no reader takes them for bus bits.
set tie_master [[ord::get_db] findMaster $mask_tie_cell]
dict for {number bank} $banks {
    set name "u_delay_line.g_bank\\\[$number\\\].mask_tie"
    set tie [$block findInst $name]
    if {$tie eq "NULL"} {
        set net [odb::dbNet_create $block "u_delay_line.g_bank\\\[$number\\\].mask_high"]
        set tie [odb::dbInst_create $block $tie_master $name]
        [$tie findITerm H] connect $net
        foreach iterm [$bank getITerms] {
            if {[string match {wmask_in*} [[$iterm getMTerm] getName]]} {
                $iterm disconnect
                $iterm connect $net
            }
        }
        $net setDoNotTouch 1
    }
    set box [$bank getBBox]
    set pins_east [expr {[$bank getOrient] in {MY R180}}]
    set tie_x [expr {$pins_east ? [$box xMax] + round(($bank_channel / 2) * $dbu) : [$box xMin] - round(($bank_channel / 2) * $dbu)}]
    set tie_y [expr {[$bank getOrient] in {R0 MY} ? [$box yMin] - round($macro_halo * $dbu) : [$box yMax] + round($macro_halo * $dbu)}]
    $tie setLocation $tie_x $tie_y
    $tie setPlacementStatus PLACED
}

# Remove the synthesized tie cells that now drive nothing
foreach inst [$block getInsts] {
    if {![string match TIEHI* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm H] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $inst
    }
}

# Place the pins in the team's order, evenly over each group's span of its edge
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
    set track [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] [expr {$edge in {north south} ? "getGridX" : "getGridY"}]] 0]
    set pitch [expr {$layer eq $pin_layer_vertical ? 0.048 : 0.048}]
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
}
close $pin_file

# Block every third M7 track over the whole die for the chip's acquisition buses
set layer [[ord::get_db_tech] findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set offset [expr {round($reserved_track_offset * $dbu)}]
set step [expr {round($reserved_track_pitch * $reserved_track_period * $dbu)}]
for {set x $offset} {$x < [$die xMax]} {incr x $step} {
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
}

# Pins of release 1.1's abstract
if {[info exists pin_abstract]} {
    # Move every signal pin onto its shape in release 1.1's abstract, where the settings name it. Release
    # 1.0 placed ten east pins one track off their even spread, where pins of its trial floorplan still
    # stood, and the chip's floorplan holds those shapes.
    set abstract [open $pin_abstract]
    set pin ""
    set moved 0
    while {[gets $abstract line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set layer ""
            continue
        }
        if {$pin eq ""} continue
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
        if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] && $layer ne ""} {
            set bterm [$block findBTerm $pin]
            if {$bterm ne "NULL" && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
                set bpins [$bterm getBPins]
                if {[llength $bpins] != 1} {
                    error "floorplan: pin $pin has [llength $bpins] shapes, expected one"
                }
                set bpin [lindex $bpins 0]
                foreach box [$bpin getBoxes] {
                    odb::dbBox_destroy $box
                }
                odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {round($x0 * $dbu)}] \
                    [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
                incr moved
            }
            set pin ""
        }
    }
    close $abstract

    # Fail unless every signal pin took a shape from the abstract
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$moved != $signal_pins} {
        error "floorplan: $moved of $signal_pins signal pins found in $pin_abstract"
    }
    puts "floorplan: $moved pins on their shapes in $pin_abstract"
}
