# Design checks of a placed stage: constraints, macros and supply

# Report unconstrained endpoints; make fails the stage on them
check_setup -unconstrained_endpoints -no_clock -verbose

# Macros: fixed, inside the core, never turned by 90 degrees, and overlapping no other macro
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set core [odb::Rect x [expr {[$die xMin] + round($core_margin_x * $dbu)}] [expr {[$die yMin] + round($core_margin_y * $dbu)}] \
    [expr {[$die xMax] - round($core_margin_x * $dbu)}] [expr {[$die yMax] - round($core_margin_y * $dbu)}]]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set illegal {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend illegal "[$inst getName] not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend illegal "[$inst getName] turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] \
                && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend illegal "[$inst getName] overlaps [$other getName]"
        }
    }
}
if {[llength $illegal]} {
    error "check macros: [llength $illegal] illegal macros: [lrange $illegal 0 4]"
}
puts "check macros: [llength $macros] legal"

# Supply: every supply pin on its net, and both nets in one piece
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    error "check supply: [llength $open] unconnected supply pins: [lrange $open 0 4]"
}
# Cells join the rails only once they are legal, so before that only the grid itself is checked.
foreach net {VDD VSS} {
    if {[info exists legal_placement] && $legal_placement} {
        check_power_grid -net $net
    } else {
        check_power_grid -net $net -floorplanning
    }
}
puts "check supply: every supply pin connected, VDD and VSS in one piece"
