# Floorplan and scan check of a placed DEF against the flow's settings

source $::env(BLOCK_DIR)/setup.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Prints one check's verdict and counts failures.
proc verdict {name problems detail} {
    global failures
    if {[llength $problems]} {
        incr failures
        puts "check $name: FAIL $detail; [llength $problems] problems, first: [lrange $problems 0 4]"
    } else {
        puts "check $name: PASS $detail"
    }
}

# Utilization of the floorplan database (cells, taps and macros of the floorplan DEF over the core)
# The core is the die less the flow's margins, since rows that the macros cut no longer show its edges.
set die [$block getDieArea]
set core [odb::Rect x [expr {[$die xMin] + round($core_margin_x * $dbu)}] [expr {[$die yMin] + round($core_margin_y * $dbu)}] \
    [expr {[$die xMax] - round($core_margin_x * $dbu)}] [expr {[$die yMax] - round($core_margin_y * $dbu)}]]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set area 0.0
set in_components 0
set floorplan [open $::env(FLOORPLAN_DEF)]
while {[gets $floorplan line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {set in_components 1}
    if {[string match "END COMPONENTS*" $line]} {set in_components 0}
    if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
        set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    }
    if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
        set floorplan_die [list $x0 $y0 $x1 $y1]
    }
}
close $floorplan
set floorplan_utilization [expr {100.0 * $area / $core_area}]
set problems {}
if {abs($floorplan_utilization - 100.0 * $utilization) > 0.3} {
    lappend problems [format "floorplan %.2f %% against %.0f %%" $floorplan_utilization [expr {100.0 * $utilization}]]
}
if {$floorplan_die ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    lappend problems "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] differs from the floorplan's $floorplan_die"
}
set width [expr {[$core dx] / double($dbu)}]
set height [expr {[$core dy] / double($dbu)}]
if {abs($height / $width - $aspect_ratio) > 0.05} {
    lappend problems [format "core %.1f x %.1f um is not 2 to 1" $width $height]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
verdict utilization $problems [format "core %.3f x %.3f um, floorplan %.2f %%, placed %.2f %%" \
    $width $height $floorplan_utilization [expr {100.0 * $placed_area / $core_area}]]

# Macro orientation: even banks north at R0 or MY, odd banks south at MX or R180, tap memories
# in the north-west corner or stacked on the west edge as the settings say, and no macro turned by
# 90 degrees
set problems {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is not fixed"
    }
    if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
        set north [expr {[$box yMax] > ([$core yMin] + [$core yMax]) / 2}]
        if {$bank % 2 == 0 && !($north && $orient in {R0 MY})} {
            lappend problems "bank $bank at $orient"
        }
        if {$bank % 2 == 1 && !(!$north && $orient in {MX R180})} {
            lappend problems "bank $bank at $orient"
        }
    } elseif {[regexp {g_memory\\?\[(\d+)\\?\]} $name -> half] && [info exists tap_stack_orient]} {
        # Stacked on the west edge, pins east: memory 0 in the north-west corner, memory 1 in the south-west
        set north [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
        if {[$box xMin] != [$core xMin] || $north != ($half == 0)} {
            lappend problems "tap memory $half is not on the west edge in the [expr {$half == 0 ? "north" : "south"}]-west corner"
        }
        if {$orient ne [lindex $tap_stack_orient $half] || $orient ni {MY R180}} {
            lappend problems "tap memory $half at $orient"
        }
    } elseif {[regexp {g_memory\\?\[(\d+)\\?\]} $name -> half]} {
        if {[$box xMin] > [$core xMin] + [$core dx] / 3 || [$box yMax] < [$core yMax] - [$core dy] / 3} {
            lappend problems "tap memory $half is not in the north-west corner"
        }
        if {$orient ni {R0 MY}} {
            lappend problems "tap memory $half at $orient"
        }
    } else {
        lappend problems "unknown macro $name"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
}
verdict macro_orientation $problems "[llength $macros] macros"

# Pairs: each bank's pin edge faces its partner across a pin channel
set problems {}
foreach inst $macros {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} continue
    set pins_east [expr {[$inst getOrient] in {MY R180}}]
    set box [$inst getBBox]
    set facing {}
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box yMin] != [$box yMin]} continue
        set gap [expr {$pins_east ? [$other_box xMin] - [$box xMax] : [$box xMin] - [$other_box xMax]}]
        if {abs($gap - round($bank_channel * $dbu)) <= 1} {
            set facing $other
        }
    }
    if {$facing eq ""} {
        lappend problems "bank $bank has no partner $bank_channel um across its pin edge"
    }
}
verdict macro_pairs $problems "channel $bank_channel um"

# Keep-outs: a placement blockage over each pin channel, and no cell in a blockage or a macro halo
set problems {}
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}
# Eight bank channels, and the tap channel unless the tap memories are stacked
set expected_keepouts [expr {[info exists tap_stack_orient] ? 8 : 9}]
if {[llength $keepouts] < $expected_keepouts} {
    lappend problems "[llength $keepouts] pin channel blockages, expected $expected_keepouts"
}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [odb::Rect x [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
            lappend problems [$inst getName]
            break
        }
    }
}
verdict keepouts $problems "[llength [$block getBlockages]] channel blockages, halo $macro_halo um"

# Reserved M7 tracks: an obstruction over the whole die height on every third track, and no supply
# metal or via on any of them
set problems {}
set layer [$tech findLayer $reserved_layer]
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]
set offset [expr {round($reserved_track_offset * $dbu)}]
set step [expr {round($reserved_track_pitch * $reserved_track_period * $dbu)}]
set covered {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set tracks 0
for {set x $offset} {$x < [$die xMax]} {incr x $step} {
    incr tracks
    if {![dict exists $covered $x]} {
        lappend problems "track at [expr {$x / double($dbu)}] um not blocked"
    }
}
set shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set pieces {}
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] via_x via_y
                foreach piece [$via getBoxes] {
                    if {[$piece getTechLayer] eq $layer} {
                        lappend pieces [list [expr {$via_x + [$piece xMin]}] [expr {$via_x + [$piece xMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $layer} {
                lappend pieces [list [$box xMin] [$box xMax]]
            }
            foreach piece $pieces {
                incr shapes
                lassign $piece x0 x1
                # Nearest reserved track at or left of the piece, and the one after it
                set first [expr {$offset + (($x0 - $offset) / $step) * $step}]
                foreach track [list $first [expr {$first + $step}]] {
                    if {$x0 < $track + $half_width + $spacing && $x1 > $track - $half_width - $spacing} {
                        lappend problems "[$net getName] M7 shape [expr {$x0 / double($dbu)}]..[expr {$x1 / double($dbu)}] um"
                    }
                }
            }
        }
    }
}
verdict reserved_tracks $problems "$tracks tracks, $shapes supply shapes on $reserved_layer"

# Pin sides and order, from the team's pin order file
set problems {}
set listed {}
set pin_file [open $pin_order_file]
while {[gets $pin_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line edge from to
    set last -1
    foreach word [lrange $line 3 end] {
        set ports $word
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> name first final]} {
            set ports {}
            for {set bit $first} {$bit <= $final} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
        foreach port $ports {
            dict set listed $port 1
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
                lappend problems "$port has no pin"
                continue
            }
            set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
            switch $edge {
                north {set on_edge [expr {[$box yMax] == [$die yMax]}]; set place [$box xMin]}
                south {set on_edge [expr {[$box yMin] == [$die yMin]}]; set place [$box xMin]}
                west {set on_edge [expr {[$box xMin] == [$die xMin]}]; set place [$box yMin]}
                east {set on_edge [expr {[$box xMax] == [$die xMax]}]; set place [$box yMin]}
            }
            if {!$on_edge} {
                lappend problems "$port not on the $edge edge"
            }
            if {$place <= $last} {
                lappend problems "$port out of order"
            }
            set last $place
        }
    }
}
close $pin_file
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $listed [$bterm getName]]} {
        lappend problems "[$bterm getName] is not in the pin order"
    }
}
verdict pin_sides $problems "[dict size $listed] ports from [file tail $pin_order_file]"

# Routing layers: signal pins and wires up to the top signal layer, supply pins on the supply pin layer
set problems {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$supply && $level != $supply_level} {
                lappend problems "[$bterm getName] pin on [[$box getTechLayer] getName]"
            }
            if {!$supply && $level > $top_level} {
                lappend problems "[$bterm getName] pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend problems "[$net getName] routed on [[$shape getTechLayer] getName]"
        }
    }
}
if {[lindex [split $signal_layers -] end] ne $top_signal_layer} {
    lappend problems "signal layers $signal_layers end above $top_signal_layer"
}
verdict routing_layers $problems "signals up to $top_signal_layer, supply pins on $supply_pin_layer"

# Supply: every instance's supply pins on VDD and VSS, both nets with pins
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] == 0 || [llength [$net getSWires]] == 0} {
        lappend problems "$name has no pins or grid"
    }
}
verdict supply $problems "VDD and VSS"

# Scan: every flip-flop a scan flip-flop with its enable on the scan enable port (through buffers)
# and its scan input connected; clock gates keep their test enable on the same port. Spare flops
# have their scan pins tied low and are counted apart.
set problems {}
set flops 0
set gates 0
set spares 0
set scan_port [$block findBTerm $scan_enable_port]
set enable_levels 0
set deepest_enable ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend problems "[$inst getName] is a plain $master"
        continue
    }
    if {[regexp {^SDF} $master] && [string match spare_* [$inst getName]]} {
        incr spares
        continue
    } elseif {[regexp {^SDF} $master]} {
        incr flops
        set enable [$inst findITerm SE]
        set input [$inst findITerm SI]
    } elseif {[regexp {^ICG} $master]} {
        incr gates
        set enable [$inst findITerm SE]
        set input {}
    } else {
        continue
    }
    # Walk back from the enable through buffers and inverter pairs to the port, counting the levels
    # The bound only ends a walk round a loop.
    set net [$enable getNet]
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        if {[llength [$net getBTerms]]} break
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {set driver $iterm}
        }
        set kind [expr {$driver eq "" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {![regexp {^(BUF|INV|CKINV|HB)} $kind]} {
            set net NULL
            break
        }
        if {[regexp {^(INV|CKINV)} $kind]} {incr inversions}
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [lsearch -exact [$net getBTerms] $scan_port] < 0 || $inversions % 2} {
        lappend problems "[$inst getName]/SE is not on $scan_enable_port"
    } elseif {$depth > $enable_levels} {
        set enable_levels $depth
        set deepest_enable [$inst getName]
    }
    if {$input ne "" && [$input getNet] eq "NULL"} {
        lappend problems "[$inst getName]/SI is open"
    }
}
if {$flops == 0} {
    lappend problems "no scan flip-flops"
}
set spare_note [expr {$spares ? ", $spares spare flip-flops apart" : ""}]
verdict scan $problems "$flops scan flip-flops, $gates clock gates$spare_note"

# Depth of the scan enable: buffer and inverter levels from the port to the deepest enable pin,
# against the block's bound where it sets one
set problems {}
set enable_bound "no bound set"
if {[info exists scan_enable_levels]} {
    set enable_bound "at most $scan_enable_levels"
    if {$enable_levels > $scan_enable_levels} {
        lappend problems "$deepest_enable/SE is $enable_levels levels from $scan_enable_port"
    }
}
verdict scan_enable $problems "$enable_levels buffer and inverter levels from $scan_enable_port to $deepest_enable/SE, $enable_bound"

# Returns the scan loads reached from a net through buffers and inverters: SI pins and scan outputs.
proc scan_loads {net} {
    set found {}
    set queue [list $net 0]
    for {set depth 0} {[llength $queue] && $depth < 2000} {incr depth} {
        set queue [lassign $queue net inversions]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {lappend found [list port [$bterm getName] $inversions]}
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet] [expr {$inversions + [string match INV* $master]}]
                }
            }
        }
    }
    return $found
}

# Returns the clock port behind a flop's clock pin, through gates, buffers and inverters.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {set driver [$iterm getInst]}
        }
        if {$driver eq ""} break
        set pin [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        if {[$driver findITerm $pin] eq "NULL"} break
        set net [[$driver findITerm $pin] getNet]
    }
    return ""
}

# Chains: trace each chain from its scan input to its scan output; each holds at most the limit of
# flops of one clock, ends on no synchronizer's first stage, and every scan flop is on one chain
set problems {}
set on_chain {}
set chain 0
set lengths {}
dict for {clock count} $scan_chains {
    for {set index 0} {$index < $count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set loads [expr {$bterm eq "NULL" ? {} : [scan_loads [$bterm getNet]]}]
        set length 0
        set last ""
        while {1} {
            if {[llength $loads] != 1} {
                lappend problems "chain $chain breaks after $length flops at $last: [llength $loads] loads [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [[lindex $load 1] getName]}}]"
                break
            }
            lassign [lindex $loads 0] kind item inversions
            if {$inversions % 2} {
                lappend problems "chain $chain inverts between stages after $length flops"
            }
            if {$kind eq "port"} {
                if {$item ne "scan_out\[$chain\]"} {lappend problems "chain $chain ends on $item"}
                break
            }
            if {[dict exists $on_chain [$item getName]]} {
                lappend problems "chain $chain meets [$item getName] a second time"
                break
            }
            dict set on_chain [$item getName] $chain
            if {[clock_port $item] ne $clock} {
                lappend problems "chain $chain on $clock holds [$item getName] of [clock_port $item]"
            }
            incr length
            set last [$item getName]
            set loads [scan_loads [[$item findITerm QN] getNet]]
        }
        if {$length > $scan_chain_limit} {
            lappend problems "chain $chain holds $length flops, over $scan_chain_limit"
        }
        if {[string match {*.meta_q$*} $last]} {
            lappend problems "chain $chain ends on the first stage $last"
        }
        lappend lengths $length
        incr chain
    }
}
set chained [llength [lsearch -all -inline -not [dict keys $on_chain] spare_*]]
if {$chained != $flops} {
    lappend problems "[expr {$flops - $chained}] of $flops scan flip-flops are on no chain"
}
if {$spares} {
    append spare_note " ([expr {[dict size $on_chain] - $chained}] on a chain)"
}
verdict chains $problems "$chain chains of [join $lengths {, }] flops$spare_note"

if {$failures} {
    puts "FAIL: $failures checks failed"
    exit 1
}
puts "PASS: floorplan and scan checks"
