# Utilization and outline of the floorplan database

proc fail {reason} {
    puts "utilization: FAIL, $reason"
    exit 1
}

foreach variable {DB_FILE TECH_LEF CELL_LEFS MACRO_LEFS TARGET_PCT TOLERANCE_PCT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
if {![file exists $::env(DB_FILE)]} {
    fail "no floorplan database $::env(DB_FILE)"
}

# Read the floorplan
if {[file extension $::env(DB_FILE)] eq ".odb"} {
    read_db $::env(DB_FILE)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(DB_FILE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "utilization: $::env(DB_FILE)"

# Take the core as the bounding box of the rows, since macros cut rows but never the outermost ones
set rows [$block getRows]
if {![llength $rows]} {
    fail "the database has no rows"
}
set core_x0 Inf
set core_y0 Inf
set core_x1 -Inf
set core_y1 -Inf
foreach row $rows {
    set box [$row getBBox]
    set core_x0 [expr {min($core_x0, [$box xMin])}]
    set core_y0 [expr {min($core_y0, [$box yMin])}]
    set core_x1 [expr {max($core_x1, [$box xMax])}]
    set core_y1 [expr {max($core_y1, [$box yMax])}]
}
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {($core_x1 - $core_x0) / $dbu}]
set core_height [expr {($core_y1 - $core_y0) / $dbu}]
set core_area [expr {$core_width * $core_height}]

# Sum cells, taps and macros
set area [dict create cells 0.0 taps 0.0 macros 0.0]
set count [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
        set kind taps
    } else {
        set kind cells
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
}
set used [expr {[dict get $area cells] + [dict get $area taps] + [dict get $area macros]}]
set utilization [expr {100.0 * $used / $core_area}]

# Print the outline and the areas
puts [format "utilization: die  %8.3f x %8.3f um, %10.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "utilization: core %8.3f x %8.3f um, %10.1f um2, aspect %.3f" $core_width $core_height $core_area \
    [expr {$core_height / $core_width}]]
foreach kind {cells taps macros} {
    puts [format "utilization: %-6s %6d instances, %10.1f um2" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "utilization: %.2f %% of the core, against %.1f %% within %.1f points" $utilization $::env(TARGET_PCT) \
    $::env(TOLERANCE_PCT)]

# Judge the utilization and the 2:1 outline with its long side east-west
set problems {}
if {abs($utilization - $::env(TARGET_PCT)) > $::env(TOLERANCE_PCT)} {
    lappend problems [format "utilization %.2f %% is not %.1f %%" $utilization $::env(TARGET_PCT)]
}
if {[dict get $count macros] != 18} {
    lappend problems "[dict get $count macros] macros, expected 18"
}
if {abs($core_width / $core_height - 2.0) > 0.1} {
    lappend problems [format "core %.3f x %.3f um is not 2:1 with its long side east-west" $core_width $core_height]
}
foreach problem $problems {
    puts "utilization: $problem"
}
if {[llength $problems]} {
    fail [format "%.2f %%, core %.3f x %.3f um" $utilization $core_width $core_height]
}
puts [format "utilization: PASS, %.2f %%, core %.3f x %.3f um (%.1f um2), die %.3f x %.3f um (%.1f um2)" $utilization \
    $core_width $core_height $core_area $die_width $die_height [expr {$die_width * $die_height}]]
